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

.PHONY: FORCE clock-power gds views signoff scan-shift scan-capture gate-bist gate-bist-faults reset-x power-shares picture targets all synth floorplan scan_replace pdn gplace stitch place tree cts hold grt route eco trim setup finish check-floorplan check-flow early ci signoff-function function-and-place check-routes

# a stage reruns when the content of its inputs changes, whatever their dates
# $(call inputs,STAGE,FILES) keeps build/stamps/STAGE.sha, rewritten only when a hash differs.  Each make writes
# the new hashes to a temporary file of its own: the sign-off's scripts run three makes side by side, and in run
# 39 two of them checked the same stamp at once, so that one removed the other's file ("cannot remove
# build/stamps/pnr/scan_replace.sha.new") and the power shares and clock power did not run.
define inputs
$(STAMP_DIR)/$(1).sha: $(filter $(BUILD)/%,$(2)) FORCE
	@mkdir -p $(STAMP_DIR)
	@new=$$$$(mktemp $$@.XXXXXX) && sha256sum $(2) > $$$$new && \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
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
# ECO rounds on the routed database
# Round 1 repairs 9_route against the parasitics that ECO_PARASITICS names: signoff, the sign-off command's
# extraction of the finished database, or flow, flow/extract.tcl's.  Each further round finishes the round before,
# has the sign-off command extract it, and repairs against that.  The last of ECO_ROUNDS rounds is finished for the
# GDS and sign-off.  A round takes about an hour at eight threads (run 33: 902 s, 1,298 s for its antenna rounds and
# about 4 min for the extraction); two are the default.
ECO_ROUNDS ?= 2
ECO_PARASITICS ?= signoff
ROUND_NUMBERS := 1 2 3 4 5 6 7 8 9
ifeq ($(filter $(ECO_ROUNDS),$(ROUND_NUMBERS)),)
$(error ECO_ROUNDS is "$(ECO_ROUNDS)", and must be 1 to 9)
endif
# Round N writes 10_ecoN (10_eco for the first) and closes its open nets into 10_ecoN_closed, which the next round
# or the finish reads.
eco_checkpoint = 10_eco$(filter-out 1,$(1))
ECO_CHECKPOINTS := 9_route $(foreach round,$(wordlist 1,$(ECO_ROUNDS),$(ROUND_NUMBERS)),$(call eco_checkpoint,$(round))_closed)
ECO_LAST := $(lastword $(ECO_CHECKPOINTS))
ECO_INPUTS := flow/eco.tcl flow/eco_antenna.tcl flow/antenna_diodes.tcl flow/route_check.tcl flow/clock_tree.tcl $(COMMON) $(SDC)
SIGNOFF_CORNERS := slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C
eco_spefs = $(foreach corner,$(2),$(PNR_DIR)/so_eco$(1)/parasitics/$(corner).spef)

# the sign-off command's parasitics check on a round's configuration, into the round's folder
define signoff_parasitics_run
	@mkdir -p $(PNR_DIR)/logs
	@echo "$(1): signoff run $(2) --only parasitics"
	@start=$$(date +%s); \
	if signoff run $(2) --only parasitics -j $(THREADS) --out $(PNR_DIR)/$(1) > $(PNR_DIR)/logs/$(1).log 2>&1 \
	  && grep -q '^PASS  parasitics' $(PNR_DIR)/logs/$(1).log; then \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 20 $(PNR_DIR)/logs/$(1).log; echo "$(1): failed, see $(PNR_DIR)/logs/$(1).log"; exit 1; \
	fi
endef

# $(call signoff_parasitics,ROUND,CHECKPOINT): CHECKPOINT finished as CHECKPOINT_final, and the sign-off's SPEFs of
# it in so_ecoROUND/parasitics.  The round's configuration is the project's with [files] pointed at this build,
# and is written again only when its content changes.
define signoff_parasitics
$$(eval $$(call inputs,finish_$(2),flow/finish.tcl $$(COMMON) $$(PNR_DIR)/$(2).odb))
$$(PNR_DIR)/$(2)_final.odb: override export FINISH_FROM := $(2)
$$(PNR_DIR)/$(2)_final.odb: override export FINISH_NAME := $(2)_final
$$(PNR_DIR)/$(2)_final.odb: $$(STAMP_DIR)/finish_$(2).sha
	$$(call stage,finish_$(2),flow/finish.tcl)

$$(PNR_DIR)/so_eco$(1).toml: $$(SIGNOFF_CONFIG) FORCE
	@mkdir -p $$(@D)
	@sed -e 's|^synth = .*|synth = "$$(SYNTH_DIR)/cdm_chip.v"|' -e 's|^odb = .*|odb = "$$(PNR_DIR)/$(2)_final.odb"|' \
	  -e '/^gds = /d' $$(SIGNOFF_CONFIG) > $$@.new
	@grep -qx 'synth = "$$(SYNTH_DIR)/cdm_chip.v"' $$@.new && grep -qx 'odb = "$$(PNR_DIR)/$(2)_final.odb"' $$@.new \
	  || { rm $$@.new; echo "so_eco$(1): $$(SIGNOFF_CONFIG) has no synth or odb entry to point at this build"; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$(eval $$(call inputs,so_eco$(1),$$(PNR_DIR)/so_eco$(1).toml $$(PNR_DIR)/$(2)_final.odb))
$$(call eco_spefs,$(1),$$(SIGNOFF_CORNERS)) &: $$(STAMP_DIR)/so_eco$(1).sha
	$$(call signoff_parasitics_run,so_eco$(1),$$(PNR_DIR)/so_eco$(1).toml)
endef

# $(call eco_round,ROUND,FROM,TO): round ROUND reads checkpoint FROM and writes TO, against the sign-off's SPEFs of
# FROM finished
define eco_round
$$(eval $$(call signoff_parasitics,$(1),$(2)))
$$(eval $$(call inputs,$(3:10_%=%),$$(ECO_INPUTS) $$(PNR_DIR)/$(2).odb $$(call eco_spefs,$(1),slow_1p08V_125C fast_1p32V_m40C)))
.PHONY: $(3:10_%=%)
$(3:10_%=%): $$(PNR_DIR)/$(3).odb
$$(PNR_DIR)/$(3).odb: override export ECO_FROM := $(2)
$$(PNR_DIR)/$(3).odb: override export ECO_NAME := $(3)
$$(PNR_DIR)/$(3).odb: override export ECO_SPEF_DIR := $$(PNR_DIR)/so_eco$(1)/parasitics
$$(PNR_DIR)/$(3).odb: $$(STAMP_DIR)/$(3:10_%=%).sha
	$$(call stage,$(3:10_%=%),flow/eco.tcl)
	$$(call stage,$(3:10_%=%)_antenna,flow/eco_antenna.tcl)
$$(eval $$(call eco_opens,$(3)))
endef

# $(call eco_opens,CHECKPOINT): the nets that CHECKPOINT's own extraction finds open are routed again, into
# CHECKPOINT_closed
define eco_opens
$$(eval $$(call inputs,$(1:10_%=%)_opens,flow/eco_opens.tcl flow/route_check.tcl $$(COMMON) $$(SDC) $$(PNR_DIR)/$(1).odb))
$$(PNR_DIR)/$(1)_closed.odb: override export ECO_NAME := $(1)
$$(PNR_DIR)/$(1)_closed.odb: $$(STAMP_DIR)/$(1:10_%=%)_opens.sha
	$$(call stage,$(1:10_%=%)_opens,flow/eco_opens.tcl)
endef

ifeq ($(ECO_PARASITICS),signoff)
$(eval $(call eco_round,1,9_route,10_eco))
else ifeq ($(ECO_PARASITICS),flow)
$(eval $(call inputs,eco,$(ECO_INPUTS) flow/extract.tcl $(PNR_DIR)/9_route.odb))
$(PNR_DIR)/10_eco.odb: override export ECO_FROM := 9_route
$(PNR_DIR)/10_eco.odb: override export ECO_NAME := 10_eco
$(PNR_DIR)/10_eco.odb: override export ECO_SPEF_DIR :=
$(PNR_DIR)/10_eco.odb: $(STAMP_DIR)/eco.sha
	$(call stage,extract,flow/extract.tcl)
	$(call stage,eco,flow/eco.tcl)
	$(call stage,eco_antenna,flow/eco_antenna.tcl)
$(eval $(call eco_opens,10_eco))
else
$(error ECO_PARASITICS is "$(ECO_PARASITICS)", and must be signoff or flow)
endif
$(foreach round,$(wordlist 2,$(ECO_ROUNDS),$(ROUND_NUMBERS)),\
  $(eval $(call eco_round,$(round),$(word $(round),$(ECO_CHECKPOINTS)),$(call eco_checkpoint,$(round)))))

# Shift mode's hold is repaired on the last round's routes against the sign-off's parasitics of its finished copy,
# since the rounds repair hold with the flow's constraints alone (run 40: -0.003 ns in shift mode at sign-off).
$(eval $(call signoff_parasitics,_shift,$(ECO_LAST)))
$(eval $(call inputs,eco_shift,flow/eco_shift_hold.tcl flow/eco_antenna.tcl flow/antenna_diodes.tcl flow/route_check.tcl \
  $(COMMON) $(SDC) $(PNR_DIR)/$(ECO_LAST).odb $(call eco_spefs,_shift,$(SIGNOFF_CORNERS))))
$(PNR_DIR)/10_eco_shift.odb: override export ECO_FROM := $(ECO_LAST)
$(PNR_DIR)/10_eco_shift.odb: override export ECO_NAME := 10_eco_shift
$(PNR_DIR)/10_eco_shift.odb: override export ECO_SPEF_DIR := $(PNR_DIR)/so_eco_shift/parasitics
$(PNR_DIR)/10_eco_shift.odb: $(STAMP_DIR)/eco_shift.sha
	$(call stage,eco_shift,flow/eco_shift_hold.tcl)
	$(call stage,eco_shift_antenna,flow/eco_antenna.tcl)
$(eval $(call eco_opens,10_eco_shift))

# The clock trim brings the core clock's skew within the specification's on the shift-hold
# stage's routes, judged on that stage's own extraction (the open-net stage's SPEF), since the rounds balance the tree
# ahead of their repair and routing, which moved it again (run 43: 0.75 ns of skew).  Each mode's slack, the skew and
# the clock-pin slew of the trimmed routes are then checked on their own extraction.
$(PNR_DIR)/reports/10_eco_shift_closed.spef: $(PNR_DIR)/10_eco_shift_closed.odb ;
$(eval $(call inputs,clock_trim,flow/eco_clock_trim.tcl flow/clock_tree.tcl flow/eco_antenna.tcl flow/antenna_diodes.tcl flow/route_check.tcl \
  $(COMMON) $(SDC) $(PNR_DIR)/10_eco_shift_closed.odb $(PNR_DIR)/reports/10_eco_shift_closed.spef))
$(PNR_DIR)/10_eco_trim.odb: override export ECO_FROM := 10_eco_shift_closed
$(PNR_DIR)/10_eco_trim.odb: override export ECO_NAME := 10_eco_trim
$(PNR_DIR)/10_eco_trim.odb: $(STAMP_DIR)/clock_trim.sha
	$(call stage,clock_trim,flow/eco_clock_trim.tcl)
	$(call stage,clock_trim_antenna,flow/eco_antenna.tcl)
$(eval $(call eco_opens,10_eco_trim))

CLOCK_CHECK_MODES := func mbist shift
$(eval $(call inputs,clock_trim_check,flow/eco_clock_check.tcl $(COMMON) $(SDC) $(PNR_DIR)/10_eco_trim_closed.odb))
$(PNR_DIR)/reports/clock_trim_check.txt: override export CLOCK_CHECK_STAGE := 10_eco_trim_closed
$(PNR_DIR)/reports/clock_trim_check.txt: $(STAMP_DIR)/clock_trim_check.sha
	@mkdir -p $(PNR_DIR)/logs
	@for mode in $(CLOCK_CHECK_MODES); do \
	  echo "clock_trim_check: flow/eco_clock_check.tcl, $$mode"; \
	  CHECK_MODE=$$mode $(OPENROAD) flow/eco_clock_check.tcl > $(PNR_DIR)/logs/clock_trim_check_$$mode.log 2>&1 \
	    || { tail -n 30 $(PNR_DIR)/logs/clock_trim_check_$$mode.log; \
	         echo "clock_trim_check: failed, see $(PNR_DIR)/logs/clock_trim_check_$$mode.log"; exit 1; }; \
	done
	@cat $(CLOCK_CHECK_MODES:%=$(PNR_DIR)/reports/10_eco_trim_closed_check_%.txt) > $@
	@cat $@

# Setup on the final routes: the sign-off's parasitics of the trimmed routes, buffers on the slow nets of paths
# within 0.1 ns of a miss, sizing, hold repair and the changed nets routed again (flow/eco_setup.tcl), since the
# last round's own reroute, the shift-hold stage and the trim move wires and clocks after its repair (run 44: -0.074 ns
# at sign-off on the second round's finished routes).
$(eval $(call signoff_parasitics,_setup,10_eco_trim_closed))
$(eval $(call inputs,eco_setup,flow/eco_setup.tcl flow/eco_antenna.tcl flow/antenna_diodes.tcl flow/route_check.tcl \
  $(COMMON) $(SDC) $(PNR_DIR)/10_eco_trim_closed.odb $(call eco_spefs,_setup,$(SIGNOFF_CORNERS))))
$(PNR_DIR)/10_eco_setup.odb: override export ECO_FROM := 10_eco_trim_closed
$(PNR_DIR)/10_eco_setup.odb: override export ECO_NAME := 10_eco_setup
$(PNR_DIR)/10_eco_setup.odb: override export ECO_SPEF_DIR := $(PNR_DIR)/so_eco_setup/parasitics
$(PNR_DIR)/10_eco_setup.odb: $(STAMP_DIR)/eco_setup.sha
	$(call stage,eco_setup,flow/eco_setup.tcl)
	$(call stage,eco_setup_antenna,flow/eco_antenna.tcl)
$(eval $(call eco_opens,10_eco_setup))

FINISH_FROM ?= 10_eco_setup_closed
export FINISH_FROM
$(eval $(call inputs,finish,flow/finish.tcl $(COMMON) $(PNR_DIR)/$(FINISH_FROM).odb))
ifneq ($(filter $(FINISH_FROM),10_eco_trim_closed 10_eco_setup_closed),)
$(PNR_DIR)/final.odb: $(PNR_DIR)/reports/clock_trim_check.txt
endif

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
eco: $(PNR_DIR)/10_eco_closed.odb
trim: $(PNR_DIR)/10_eco_trim_closed.odb
setup: $(PNR_DIR)/10_eco_setup_closed.odb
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

$(PNR_DIR)/final.odb: override export FINISH_NAME := final
$(PNR_DIR)/final.odb: $(STAMP_DIR)/finish.sha
	$(call stage,finish,flow/finish.tcl)

# the GDS: the kit's cell layouts, the seal ring and metal fill
gds: $(PNR_DIR)/final.gds

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.odb flow/stream.py flow/fill.py flow/gds.mk
	$(MAKE) --no-print-directory -f flow/gds.mk gds DEF=$(PNR_DIR)/final.def GDS=$@

# the project's own scripts on the final netlist
scan-shift reset-x: $(PNR_DIR)/final.odb
	$(MAKE) --no-print-directory -f tb/gate.mk $@ NETLIST=$(PNR_DIR)/final.v

scan-capture: $(PNR_DIR)/final.odb
	$(MAKE) --no-print-directory -f tb/gate.mk $@ NETLIST=$(PNR_DIR)/final.v REFERENCE=$(SYNTH_DIR)/cdm_chip.v

gate-bist gate-bist-faults: $(PNR_DIR)/final.odb
	$(MAKE) --no-print-directory -f tb/gate.mk $@ NETLIST=$(PNR_DIR)/final.v

power-shares: $(PNR_DIR)/final.odb
	$(MAKE) --no-print-directory -f flow/power.mk $@ NETLIST=$(PNR_DIR)/final.v ODB=$(PNR_DIR)/final.odb

# the clock group by stage of the distribution, on the final netlist with the activity and parasitics of
# power-shares, or on an earlier stage's database with that activity mapped by name (CLOCK_POWER_STAGE=7_tree)
CLOCK_POWER_STAGE ?= final
clock-power:
	@mkdir -p $(PNR_DIR)/logs build/power/reports
	@if [ "$(CLOCK_POWER_STAGE)" = final ]; then \
	  $(MAKE) --no-print-directory power-shares || exit 1; \
	  flags="CLOCK_POWER_PARASITICS=build/power/cdm_chip.spef CLOCK_POWER_MAPPED=0"; \
	else \
	  flags="CLOCK_POWER_PARASITICS=estimate CLOCK_POWER_MAPPED=1"; \
	fi; \
	env $$flags CLOCK_POWER_ODB=$(PNR_DIR)/$(CLOCK_POWER_STAGE).odb CLOCK_POWER_VCD_DIR=build/power \
	  CLOCK_POWER_REPORT=build/power/reports/clock_stages_$(CLOCK_POWER_STAGE).txt \
	  $(OPENROAD) flow/clock_power.tcl > $(PNR_DIR)/logs/clock_power_$(CLOCK_POWER_STAGE).log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/logs/clock_power_$(CLOCK_POWER_STAGE).log; exit 1; }
	@cat build/power/reports/clock_stages_$(CLOCK_POWER_STAGE).txt

# The whole sign-off: every stage to the GDS, the sign-off command in every mode and corner, the project's own
# scripts and the hand-off views with their check.  Each part runs whatever the others gave, and any miss fails the
# target.  The final-netlist simulations (one make, so that their shared models and bench are built once) start
# beside the sign-off command, and the power shares, clock power and views SIGNOFF_SCRIPTS_DELAY seconds later: the
# simulations' bench build takes about 13 GB for its first eight minutes (run 44's trial on its placed netlist), the
# command about 13 GB, and with the power run's build beside both the kernel stopped the command for want of memory
# on runs 34 and 35.  The view check, which reads the sign-off's report, and the targets come last.
# SIGNOFF_FLAGS=--record records the run.
SIGNOFF_FLAGS ?=
SIGNOFF_SCRIPTS_DELAY ?= 600
signoff: gds
	@mkdir -p $(PNR_DIR)/logs
	@status=0; \
	$(MAKE) --no-print-directory -k gate-simulations > $(PNR_DIR)/logs/signoff_simulations.log 2>&1 & sims=$$!; \
	{ sleep $(SIGNOFF_SCRIPTS_DELAY); \
	  $(MAKE) --no-print-directory -k -j 2 signoff-power-views > $(PNR_DIR)/logs/signoff_scripts.log 2>&1; } & scripts=$$!; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) > $(PNR_DIR)/logs/signoff_run.log 2>&1 || status=1; \
	cat $(PNR_DIR)/logs/signoff_run.log; \
	wait $$sims || status=1; \
	cat $(PNR_DIR)/logs/signoff_simulations.log; \
	wait $$scripts || status=1; \
	cat $(PNR_DIR)/logs/signoff_scripts.log; \
	$(MAKE) --no-print-directory view-check || status=1; \
	$(MAKE) --no-print-directory targets TARGET_STAGE=final || status=1; \
	exit $$status

.PHONY: signoff-scripts signoff-power-views gate-simulations
signoff-scripts: gate-simulations signoff-power-views
signoff-power-views: clock-power views

gate-simulations: $(PNR_DIR)/final.odb
	$(MAKE) --no-print-directory -k -j 5 -f tb/gate.mk scan-shift scan-capture gate-bist gate-bist-faults reset-x \
	  NETLIST=$(PNR_DIR)/final.v REFERENCE=$(SYNTH_DIR)/cdm_chip.v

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

# the ECO's route guard (flow/route_check.tcl) on a saved checkpoint
ROUTE_CHECK_STAGE ?= 9_route
check-routes:
	@mkdir -p $(PNR_DIR)/logs
	ROUTE_CHECK_STAGE=$(ROUTE_CHECK_STAGE) $(OPENROAD) flow/check_routes.tcl 2>&1 \
	  | tee $(PNR_DIR)/logs/check_routes_$(ROUTE_CHECK_STAGE).log | grep -E "route check|Error"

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
