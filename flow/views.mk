SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

PNR_DIR ?= build/pnr
VIEW_DIR ?= $(PNR_DIR)/views
VIEW_JOBS ?= 3
SIGNOFF_DIR ?= build/signoff/cdm_chip
VIEW_CORNERS := slow typical fast
VIEW_MODES := func mbist shift
VIEW_OPENROAD := openroad -exit -no_init -threads 1
export PNR_DIR VIEW_DIR

# The database is named by its absolute path so that a view never runs the flow's own rule for it, which would
# rebuild stages inside PNR_DIR.  Views are made from the finished database as it stands.
VIEW_DATABASE := $(abspath $(PNR_DIR))/final.odb
VIEW_GDS := $(abspath $(PNR_DIR))/final.gds
VIEW_SPEFS := $(VIEW_CORNERS:%=$(VIEW_DIR)/cdm_chip_%.spef)
VIEW_SDCS := $(VIEW_MODES:%=$(VIEW_DIR)/cdm_chip_%.sdc)
VIEW_LIBS := $(VIEW_CORNERS:%=$(VIEW_DIR)/cdm_chip_%.lib) $(VIEW_CORNERS:%=$(VIEW_DIR)/cdm_chip_%_early.lib)
VIEW_FILES := $(VIEW_DIR)/cdm_chip.gds $(VIEW_DIR)/cdm_chip.lef $(VIEW_DIR)/cdm_chip.v $(VIEW_DIR)/cdm_chip_physical.v \
  $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_LIBS)

.PHONY: views view-files view-check view-items pad-table
.DELETE_ON_ERROR:

VIEW_MAKE_FLAGS = --no-print-directory -f flow/views.mk PNR_DIR=$(PNR_DIR) VIEW_DIR=$(VIEW_DIR) SIGNOFF_DIR=$(SIGNOFF_DIR)

views:
	@$(MAKE) $(VIEW_MAKE_FLAGS) -j$(VIEW_JOBS) view-files
	@ls -l $(VIEW_DIR)

view-files: $(VIEW_FILES)

# run a view step into its log, and show the log's end when it fails
define view_step
	@mkdir -p $(VIEW_DIR)/logs
	@echo "views: $(1)"
	@if ! $(2) $(VIEW_OPENROAD) flow/views.tcl > $(VIEW_DIR)/logs/$(1).log 2>&1; then \
	  tail -n 20 $(VIEW_DIR)/logs/$(1).log; echo "views: $(1) failed, see $(VIEW_DIR)/logs/$(1).log"; exit 1; \
	fi
endef

$(VIEW_DIR)/cdm_chip.gds: $(VIEW_GDS)
	@mkdir -p $(VIEW_DIR)
	cp $< $@

# abstract, netlists and the extraction
$(VIEW_DIR)/cdm_chip.lef $(VIEW_DIR)/cdm_chip.v $(VIEW_DIR)/cdm_chip_physical.v $(VIEW_DIR)/cdm_chip_typical.spef &: \
    $(VIEW_DATABASE) flow/views.tcl
	$(call view_step,layout,VIEW_STEP=layout)

# The extraction rules hold one corner.  The slow and fast files scale every capacitance of that extraction by
# 1.12 and 0.88 through the SPEF's C_UNIT, as the sign-off does for its slow and fast corners.
$(VIEW_DIR)/cdm_chip_slow.spef: VIEW_CAP_SCALE := 1.12
$(VIEW_DIR)/cdm_chip_fast.spef: VIEW_CAP_SCALE := 0.88
$(VIEW_DIR)/cdm_chip_slow.spef $(VIEW_DIR)/cdm_chip_fast.spef: $(VIEW_DIR)/cdm_chip_typical.spef
	@grep -q -m1 -x '\*C_UNIT 1 PF' $< || { echo "views: $< has no '*C_UNIT 1 PF' line"; exit 1; }
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(VIEW_CAP_SCALE) PF/' $< > $@

$(VIEW_SDCS): $(VIEW_DIR)/cdm_chip_%.sdc: $(VIEW_DATABASE) constraints/cdm_chip_%.sdc constraints/cdm_chip_common.sdc flow/views.tcl
	$(call view_step,sdc_$*,VIEW_STEP=constraints VIEW_MODE=$*)

# late and early models of a corner, from one session
$(VIEW_DIR)/cdm_chip_%.lib $(VIEW_DIR)/cdm_chip_%_early.lib: $(VIEW_DATABASE) $(VIEW_DIR)/cdm_chip_%.spef \
    constraints/cdm_chip_func.sdc constraints/cdm_chip_common.sdc flow/views.tcl
	$(call view_step,liberty_$*,VIEW_STEP=liberty VIEW_CORNER=$*)

# view check: the views read as an integrator reads them, against the sign-off run of the same database
# Every item runs, and the summary judges each item by its log, so that a timing item's miss does not stop the
# budget item that reads its port slacks.
VIEW_TIMING_ITEMS := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=timing_$(mode)_%))
VIEW_BUDGET_ITEMS := $(VIEW_CORNERS:%=budget_%)
VIEW_ITEMS := $(VIEW_TIMING_ITEMS) $(VIEW_BUDGET_ITEMS)

view-check:
	@rm -rf $(VIEW_DIR)/check
	@mkdir -p $(VIEW_DIR)/check
	@$(MAKE) $(VIEW_MAKE_FLAGS) -k -j$(VIEW_JOBS) view-items || true
	@status=0; \
	for item in $(VIEW_ITEMS); do \
	  log=$(VIEW_DIR)/check/$$item.log; \
	  if [ ! -s $$log ]; then echo "FAIL $$item: no log"; status=1; continue; fi; \
	  grep -E '^(PASS|FAIL) ' $$log || { echo "FAIL $$item: no verdict in $$log"; status=1; }; \
	  if grep -q '^FAIL ' $$log || ! grep -q '^PASS ' $$log || [ "$$(tail -n 1 $$log)" != "VIEW CHECK DONE" ]; then status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "VIEW CHECK PASS"; else echo "VIEW CHECK FAIL"; fi; \
	exit $$status

.PHONY: $(VIEW_ITEMS)
view-items: $(VIEW_ITEMS)

$(VIEW_TIMING_ITEMS): timing_%:
	@mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2); \
	CHECK_ITEM=timing CHECK_MODE=$$mode CHECK_CORNER=$$corner SIGNOFF_DIR=$(SIGNOFF_DIR) \
	  sta -no_init -no_splash -exit flow/view_check.tcl > $(VIEW_DIR)/check/timing_$*.log 2>&1 || true

$(VIEW_BUDGET_ITEMS): budget_%: timing_func_%
	@CHECK_ITEM=budget CHECK_MODE=func CHECK_CORNER=$* SIGNOFF_DIR=$(SIGNOFF_DIR) \
	  sta -no_init -no_splash -exit flow/view_check.tcl > $(VIEW_DIR)/check/budget_$*.log 2>&1

# pad table of the integration notes, from the final DEF
PAD_TABLE ?= doc/integration_pads.inc
pad-table:
	@log=$$(PAD_TABLE=$(PAD_TABLE) $(VIEW_OPENROAD) flow/pad_table.tcl 2>&1) || { echo "$$log" | tail -n 20; exit 1; }; \
	echo "$$log" | tail -n 1
