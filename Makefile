SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

THREADS ?= 8
BUILD := build
SYNTH_DIR ?= $(BUILD)/synth
PNR_DIR ?= $(BUILD)/pnr
STAMP_DIR := $(BUILD)/stamps/$(notdir $(PNR_DIR))
export THREADS SYNTH_DIR PNR_DIR
export EXTRACT_STAGE := 9_route

RTL := $(sort $(wildcard rtl/*.sv))
SDC := $(sort $(wildcard constraints/*.sdc))
COMMON := flow/common.tcl
OPENROAD := openroad -exit -no_init -threads $(THREADS)
SIGNOFF_CONFIG := signoff/cdm_chip.toml

.PHONY: FORCE gds views signoff scan-shift reset-x power-shares picture targets all synth floorplan scan_replace pdn gplace stitch place tree cts hold grt route eco eco2 eco3 finish check-floorplan check-flow early ci signoff-function function-and-place

# a stage reruns when the content of its inputs changes, whatever their dates
# $(call inputs,STAGE,FILES) keeps build/stamps/STAGE.sha, rewritten only when a hash differs
define inputs
$(STAMP_DIR)/$(1).sha: $(filter $(BUILD)/%,$(2)) FORCE
	@mkdir -p $(STAMP_DIR)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# run a stage into its log, and show the log's end when it fails
define stage
	@mkdir -p $(PNR_DIR)/logs
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	if $(OPENROAD) $(2) > $(PNR_DIR)/logs/$(1).log 2>&1; then \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 30 $(PNR_DIR)/logs/$(1).log; echo "$(1): failed, see $(PNR_DIR)/logs/$(1).log"; exit 1; \
	fi
endef

all: place

# synthesis

$(eval $(call inputs,synth,flow/synth.tcl $(RTL)))

synth: $(SYNTH_DIR)/cdm_chip.v

# abc hangs with an unset TERM and a long TMPDIR
$(SYNTH_DIR)/cdm_chip.v: $(STAMP_DIR)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: flow/synth.tcl"
	@TMPDIR=/tmp yosys -c flow/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/units.txt

# placement stages, one checkpoint each

$(eval $(call inputs,floorplan,flow/floorplan.tcl $(COMMON) $(SYNTH_DIR)/cdm_chip.v))
$(eval $(call inputs,scan_replace,flow/scan_replace.tcl $(COMMON) $(PNR_DIR)/1_floorplan.odb))
$(eval $(call inputs,pdn,flow/pdn.tcl $(COMMON) $(PNR_DIR)/2_scan.odb))
$(eval $(call inputs,gplace,flow/global_place.tcl $(COMMON) $(SDC) $(PNR_DIR)/3_pdn.odb))
$(eval $(call inputs,stitch,flow/scan_stitch.tcl $(COMMON) $(PNR_DIR)/4_gplace.odb))
$(eval $(call inputs,place,flow/detail_place.tcl $(COMMON) $(SDC) $(PNR_DIR)/5_stitch.odb))

$(eval $(call inputs,tree,flow/cts.tcl flow/clock_tree.tcl $(COMMON) $(SDC) $(PNR_DIR)/6_place.odb))
$(eval $(call inputs,cts,flow/cts_repair.tcl $(COMMON) $(SDC) $(PNR_DIR)/7_tree.odb))
$(eval $(call inputs,hold,flow/shift_hold.tcl $(COMMON) $(SDC) $(PNR_DIR)/7_cts.odb))
$(eval $(call inputs,grt,flow/global_route.tcl $(COMMON) $(SDC) $(PNR_DIR)/7_hold.odb))
$(eval $(call inputs,route,flow/detail_route.tcl $(COMMON) $(PNR_DIR)/8_grt.odb))
# ECO_SPEF_DIR names the sign-off's parasitics folder of the routed database (signoff run --only parasitics on
# the final database that FINISH_FROM=9_route writes), which the ECO then repairs against
ECO_SPEF_DIR ?=
export ECO_SPEF_DIR
ECO_SPEFS := $(if $(ECO_SPEF_DIR),$(wildcard $(ECO_SPEF_DIR)/*.spef))
$(eval $(call inputs,eco,flow/eco.tcl flow/eco_antenna.tcl flow/antenna_diodes.tcl flow/extract.tcl flow/clock_tree.tcl $(COMMON) $(SDC) $(PNR_DIR)/9_route.odb $(ECO_SPEFS)))
# Further rounds: eco2 reads 10_eco and writes 10_eco2, eco3 reads 10_eco2 and writes 10_eco3.  Each repairs against
# the sign-off's parasitics of the round before, finished (ECO2_SPEF_DIR, ECO3_SPEF_DIR: signoff run --only
# parasitics on FINISH_FROM=10_eco, or 10_eco2); finish the last with FINISH_FROM=10_eco2 or 10_eco3.
# $(call eco_round,TARGET,FROM,SPEF_DIR)
define eco_round
$(1)_SPEFS := $$(if $$($(3)),$$(wildcard $$($(3))/*.spef))
$$(eval $$(call inputs,$(1),flow/eco.tcl flow/eco_antenna.tcl flow/antenna_diodes.tcl flow/clock_tree.tcl $$(COMMON) $$(SDC) $$(PNR_DIR)/$(2).odb $$($(1)_SPEFS)))
$(1): $$(PNR_DIR)/10_$(1).odb
$$(PNR_DIR)/10_$(1).odb: export ECO_FROM := $(2)
$$(PNR_DIR)/10_$(1).odb: export ECO_NAME := 10_$(1)
$$(PNR_DIR)/10_$(1).odb: export ECO_SPEF_DIR := $$($(3))
$$(PNR_DIR)/10_$(1).odb: $$(STAMP_DIR)/$(1).sha
	$$(call stage,$(1),flow/eco.tcl)
	$$(call stage,$(1)_antenna,flow/eco_antenna.tcl)
endef
ECO2_SPEF_DIR ?=
ECO3_SPEF_DIR ?=
$(eval $(call eco_round,eco2,10_eco,ECO2_SPEF_DIR))
$(eval $(call eco_round,eco3,10_eco2,ECO3_SPEF_DIR))
FINISH_FROM ?= 10_eco
export FINISH_FROM
$(eval $(call inputs,finish,flow/finish.tcl $(COMMON) $(PNR_DIR)/$(FINISH_FROM).odb))

floorplan: $(PNR_DIR)/1_floorplan.odb
scan_replace: $(PNR_DIR)/2_scan.odb
pdn: $(PNR_DIR)/3_pdn.odb
gplace: $(PNR_DIR)/4_gplace.odb
stitch: $(PNR_DIR)/5_stitch.odb
place: $(PNR_DIR)/6_place.odb
tree: $(PNR_DIR)/7_tree.odb
cts: $(PNR_DIR)/7_cts.odb
hold: $(PNR_DIR)/7_hold.odb
grt: $(PNR_DIR)/8_grt.odb
route: $(PNR_DIR)/9_route.odb
eco: $(PNR_DIR)/10_eco.odb
finish: $(PNR_DIR)/final.odb

$(PNR_DIR)/1_floorplan.odb: $(STAMP_DIR)/floorplan.sha
	$(call stage,floorplan,flow/floorplan.tcl)

$(PNR_DIR)/2_scan.odb: $(STAMP_DIR)/scan_replace.sha
	$(call stage,scan_replace,flow/scan_replace.tcl)

$(PNR_DIR)/3_pdn.odb: $(STAMP_DIR)/pdn.sha
	$(call stage,pdn,flow/pdn.tcl)

$(PNR_DIR)/4_gplace.odb: $(STAMP_DIR)/gplace.sha
	$(call stage,gplace,flow/global_place.tcl)

$(PNR_DIR)/5_stitch.odb: $(STAMP_DIR)/stitch.sha
	$(call stage,stitch,flow/scan_stitch.tcl)

$(PNR_DIR)/6_place.odb: $(STAMP_DIR)/place.sha
	$(call stage,place,flow/detail_place.tcl)

$(PNR_DIR)/7_tree.odb: $(STAMP_DIR)/tree.sha
	$(call stage,tree,flow/cts.tcl)

$(PNR_DIR)/7_cts.odb: $(STAMP_DIR)/cts.sha
	$(call stage,cts,flow/cts_repair.tcl)

$(PNR_DIR)/7_hold.odb: $(STAMP_DIR)/hold.sha
	$(call stage,hold,flow/shift_hold.tcl)

$(PNR_DIR)/8_grt.odb: $(STAMP_DIR)/grt.sha
	$(call stage,grt,flow/global_route.tcl)

$(PNR_DIR)/9_route.odb: $(STAMP_DIR)/route.sha
	$(call stage,route,flow/detail_route.tcl)

$(PNR_DIR)/10_eco.odb: $(STAMP_DIR)/eco.sha
	$(call stage,extract,flow/extract.tcl)
	$(call stage,eco,flow/eco.tcl)
	$(call stage,eco_antenna,flow/eco_antenna.tcl)

$(PNR_DIR)/final.odb: $(STAMP_DIR)/finish.sha
	$(call stage,finish,flow/finish.tcl)

# the GDS: the kit's cell layouts, the seal ring and metal fill
gds: $(PNR_DIR)/final.gds

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.odb flow/stream.py flow/fill.py flow/gds.mk
	$(MAKE) --no-print-directory -f flow/gds.mk gds DEF=$(PNR_DIR)/final.def GDS=$@

# the project's own scripts on the final netlist
scan-shift reset-x: $(PNR_DIR)/final.odb
	$(MAKE) --no-print-directory -f tb/gate.mk $@ NETLIST=$(PNR_DIR)/final.v

power-shares: $(PNR_DIR)/final.odb
	$(MAKE) --no-print-directory -f flow/power.mk $@ NETLIST=$(PNR_DIR)/final.v ODB=$(PNR_DIR)/final.odb

# The whole sign-off: every stage to the GDS, the sign-off command in every mode and corner, and the project's own
# scripts.  Each part runs whatever the others gave, and any miss fails the target.
signoff: gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	for target in scan-shift reset-x power-shares; do $(MAKE) --no-print-directory $$target || status=1; done; \
	$(MAKE) --no-print-directory targets TARGET_STAGE=final || status=1; \
	exit $$status

# checks on the placed database

# judges the placed database as it stands, so that a damaged copy is never rebuilt before the check
check-floorplan:
	@mkdir -p $(PNR_DIR)/logs
	$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(PNR_DIR)/logs/check_floorplan.log

early: $(PNR_DIR)/6_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/6_place.odb

include tb/bench.mk
include flow/views.mk
include model/model.mk

# continuous integration: each step is counted by .ci/run

CI_STEPS := unit-mult function-and-place check-flow early check-floorplan

# the function sign-off and the flow share nothing, so they run side by side
function-and-place:
	$(MAKE) --no-print-directory -j2 signoff-function place

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

ci: $(CI_STEPS)

# the flow's own gates: every mode's constraints match and constrain, macros are legal, supplies are connected
check-flow:
	@mkdir -p $(PNR_DIR)/logs
	@for mode in flow func mbist shift; do \
	  CHECK_MODE=$$mode $(OPENROAD) flow/check_sdc.tcl 2>&1 | tee $(PNR_DIR)/logs/check_sdc_$$mode.log | grep -E "^    |pass|FAIL|note" || exit 1; \
	done
	$(OPENROAD) flow/check_flow.tcl 2>&1 | tee $(PNR_DIR)/logs/check_flow.log | grep -E "^ |pass|FAIL|CHECK"

# layout picture of a stage, for the records
PICTURE_STAGE ?= 6_place
picture:
	@mkdir -p runs/figures
	echo 'read_db $(PNR_DIR)/$(PICTURE_STAGE).odb; write_def $(PNR_DIR)/$(PICTURE_STAGE).def' > $(PNR_DIR)/picture.tcl
	$(OPENROAD) $(PNR_DIR)/picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1
	$$PYTHON_EXE flow/picture.py $(PNR_DIR)/$(PICTURE_STAGE).def runs/figures/$(PICTURE_STAGE).png

# the specification's targets that the sign-off command does not measure
TARGET_STAGE ?= 6_place
targets:
	@mkdir -p $(PNR_DIR)/logs
	TARGET_STAGE=$(TARGET_STAGE) $(OPENROAD) flow/targets.tcl 2>&1 | tee $(PNR_DIR)/logs/targets.log | grep -E "pass|FAIL|report|not measured|TARGETS"
