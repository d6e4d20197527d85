# run from the project's root: make -f flow/power.mk power-shares
# on a placed database, as an estimate:
#   make -f flow/power.mk power-shares ODB=build/pnr/6_place.odb NETLIST=build/power/place.v PARASITICS=estimate
# drop maps of a sign-off run: make -f flow/power.mk power-ir-maps IR_DIR=build/signoff/cdm_chip/ir

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

NETLIST ?= build/pnr/final.v
ODB ?= build/pnr/final.odb
PARASITICS ?= extract
POWER_DIR ?= build/power
POWER_THREADS ?= 4

include tb/bench.mk

POWER_WORKLOADS := workload idle partial
POWER_RTL_SIM := $(POWER_DIR)/rtl/cdm_tb
POWER_GATE_SIM := $(POWER_DIR)/gate/cdm_tb

.DEFAULT_GOAL := power-shares
.PHONY: power-shares power-activity power-ir-maps FORCE
.SECONDARY: $(foreach workload,$(POWER_WORKLOADS),$(POWER_DIR)/$(workload).window $(POWER_DIR)/$(workload).reference)

# power_dump.sv goes first, since its tracing_off rule holds only for files read after it
POWER_CELLS := $(POWER_DIR)/sg13g2_stdcell.v
POWER_SRAM_CORE := $(POWER_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
POWER_MODELS := $(POWER_CELLS) $(POWER_SRAM_CORE)
# the kit's SRAM models, so that the netlist's macros run as the kit gives them
POWER_SRAM := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v
POWER_SOURCES := tb/power_dump.sv $(filter-out $(addprefix %/,$(notdir $(POWER_MODELS))),$(BENCH_KIT)) $(POWER_SRAM) $(POWER_MODELS)
POWER_VERILATOR := verilator --binary -Wno-fatal -Wno-lint -Wno-style -j $(POWER_THREADS) +define+FUNCTIONAL --top-module cdm_tb

# windows
# idle starts once capture and AGC run, partial load once carrier A has locked (about slot 150)
POWER_WINDOW_idle := +power_from_slot=20 +power_to_slot=100
POWER_WINDOW_partial := +power_from_slot=200 +power_to_slot=400

# sts_lock inside each window
POWER_LOCK_workload := 11
POWER_LOCK_idle := 00
POWER_LOCK_partial := 01

# simulators

# Copies of the kit's models are changed for Verilator in three ways:
# - The flops take their reset through a delayed pin that only $recrem drives, which Verilator ignores, so the
#   specify blocks are dropped and each delayed pin is tied to its pin.
# - The state of ihp_dff_r is held in an always block, because a UDP output changes at once.
# - Flop and SRAM outputs change 10 ps after the clock edge. Without that, the order in which Verilator
#   evaluates clock nets of different depth within one time step decides whether a capturing flop or SRAM
#   sees the old or the new data.
$(POWER_CELLS): $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	@mkdir -p $(@D)
	perl -0pe 's/\bspecify\b.*?\bendspecify\b//gs' $< \
		| perl -pe 'if (/^\s*wire\s+delayed_/) { s/delayed_(\w+)/delayed_$$1 = $$1/g }' \
		| perl -pe 's/^(\s*)ihp_dff_r \((\w+), \w+, (\w+), (\w+), (\w+), \w+\);/$$1reg $$2_state;\n$$1always \@(posedge $$3 or posedge $$5) $$2_state <= $$5 ? 1\x27b0 : $$4;\n$$1assign #10ps $$2 = $$2_state;/' \
		> $@
	@! grep -q 'ihp_dff_r (' $@ || { echo "POWER SHARES FAIL: a flop model in $@ is not converted"; rm $@; exit 1; }

$(POWER_SRAM_CORE): $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
	@mkdir -p $(@D)
	perl -pe 's/^assign A_DOUT\s*=\s*dr_r;/assign #10ps A_DOUT = dr_r;/' $< > $@
	@grep -q 'assign #10ps A_DOUT' $@ || { echo "POWER SHARES FAIL: the SRAM output in $@ is not delayed"; rm $@; exit 1; }

$(POWER_RTL_SIM): tb/power_dump.sv $(POWER_MODELS) $(BENCH_RTL) $(BENCH_TB)
	@mkdir -p $(@D)
	@echo "power: RTL bench"
	@$(POWER_VERILATOR) -Mdir $(@D) -o cdm_tb $(POWER_SOURCES) $(BENCH_RTL) $(BENCH_TB) > $(@D)/build.log 2>&1 \
		|| { tail -20 $(@D)/build.log; echo "POWER SHARES FAIL: RTL bench does not build"; exit 1; }

# the netlist simulated is the one named, whatever its date, and the database must be there before it runs
$(POWER_DIR)/netlist.sha: FORCE $(filter $(POWER_DIR)/%,$(NETLIST))
	@mkdir -p $(@D)
	@test -f $(NETLIST) || { echo "POWER SHARES FAIL: netlist $(NETLIST) is missing"; exit 1; }
	@test -f $(ODB) || { echo "POWER SHARES FAIL: database $(ODB) is missing"; exit 1; }
	@sha256sum $(NETLIST) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the platform's bond pad has no Verilog model
$(POWER_DIR)/bondpad.v:
	@mkdir -p $(@D)
	printf 'module bondpad_70x70 (inout pad);\nendmodule\n' > $@

# ASSIGNIN is waived because the netlist's ports are plain nets that the pad models drive as inout
# most cells have names that begin with an underscore, which Verilator leaves out of the trace by default
$(POWER_GATE_SIM): $(POWER_DIR)/netlist.sha $(POWER_DIR)/bondpad.v tb/power_dump.sv $(POWER_MODELS) $(BENCH_TB)
	@mkdir -p $(@D)
	@echo "power: gate-level bench of $(NETLIST)"
	@start=$$(date +%s); \
	$(POWER_VERILATOR) --trace-vcd --trace-depth 3 --trace-underscore -Wno-ASSIGNIN -Mdir $(@D) -o cdm_tb \
		$(POWER_SOURCES) $(POWER_DIR)/bondpad.v $(NETLIST) $(BENCH_TB) > $(@D)/build.log 2>&1 \
		|| { tail -20 $(@D)/build.log; echo "POWER SHARES FAIL: gate-level bench does not build"; exit 1; }; \
	echo "power: gate-level bench built in $$(( $$(date +%s) - start )) s"

# full-load window, from the bench's own figures on the RTL
$(POWER_DIR)/workload.window: $(POWER_RTL_SIM)
	@mkdir -p $(POWER_DIR)/rtl
	@./$(POWER_RTL_SIM) +test=workload +period_ns=$(BENCH_PERIOD) > $(POWER_DIR)/rtl/workload_bench.log 2>&1 || true
	@last=$$(grep -v '^- ' $(POWER_DIR)/rtl/workload_bench.log | tail -n 1); \
	start=$$(awk '$$1 == "FIGURE" && $$2 == "workload_start_ns" {print $$3}' $(POWER_DIR)/rtl/workload_bench.log); \
	end=$$(awk '$$1 == "FIGURE" && $$2 == "workload_end_ns" {print $$3}' $(POWER_DIR)/rtl/workload_bench.log); \
	if [ "$$last" != "BENCH PASS" ] || [ -z "$$start" ] || [ -z "$$end" ]; then \
	  echo "POWER SHARES FAIL: test=workload gives no window, see $(POWER_DIR)/rtl/workload_bench.log"; exit 1; \
	fi; \
	echo "+power_from_ns=$$start +power_to_ns=$$end" > $@

# rewritten only when the window changes, so that other edits here do not rerun the simulations
$(POWER_DIR)/idle.window $(POWER_DIR)/partial.window: $(POWER_DIR)/%.window: FORCE
	@mkdir -p $(@D)
	@echo "$(POWER_WINDOW_$*)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# state at both ends of each window on the RTL
$(POWER_DIR)/%.reference: $(POWER_DIR)/%.window $(POWER_RTL_SIM)
	@mkdir -p $(POWER_DIR)/rtl
	@./$(POWER_RTL_SIM) +test=$* +period_ns=$(BENCH_PERIOD) $$(cat $<) > $(POWER_DIR)/rtl/$*.log 2>&1 || true
	@grep '^POWER window_' $(POWER_DIR)/rtl/$*.log > $@ || { echo "POWER SHARES FAIL: no window in $(POWER_DIR)/rtl/$*.log"; exit 1; }

# activity of the netlist over the window, which must end in the state of the RTL
# the bench's real variables are dropped, because OpenSTA's VCD reader stops on a value such as 8.695999999999913
$(POWER_DIR)/%.vcd: $(POWER_DIR)/%.reference $(POWER_GATE_SIM)
	@mkdir -p $(POWER_DIR)/gate
	@echo "power: test=$* on the netlist"
	@start=$$(date +%s); \
	./$(POWER_GATE_SIM) +test=$* +period_ns=$(BENCH_PERIOD) $$(cat $(POWER_DIR)/$*.window) +power_vcd=$@ \
		> $(POWER_DIR)/gate/$*.log 2>&1; \
	echo "power: test=$* ran in $$(( $$(date +%s) - start )) s, $$(du -m $@ | cut -f1) MB of activity"
	@if [ -f $@ ]; then sed -i -e '/^r/d' -e '/\$$var real /d' $@; fi
	@grep '^POWER window_' $(POWER_DIR)/gate/$*.log > $(POWER_DIR)/gate/$*.window_state || true
	@cat $(POWER_DIR)/gate/$*.window_state
	@if ! diff -q $(POWER_DIR)/$*.reference $(POWER_DIR)/gate/$*.window_state > /dev/null; then \
	  echo "POWER SHARES FAIL: test=$* on the netlist differs from the RTL:"; \
	  diff $(POWER_DIR)/$*.reference $(POWER_DIR)/gate/$*.window_state; rm -f $@; exit 1; \
	fi
	@if ! awk -v lock=$(POWER_LOCK_$*) '$$6 != "sts_lock" || $$7 != lock || $$11 != "errors" || $$12 != 0 {bad = 1} \
		END {exit bad || NR != 2}' $(POWER_DIR)/gate/$*.window_state; then \
	  echo "POWER SHARES FAIL: test=$* needs sts_lock $(POWER_LOCK_$*) and no errors over its window"; rm -f $@; exit 1; \
	fi

power-activity: $(foreach workload,$(POWER_WORKLOADS),$(POWER_DIR)/$(workload).vcd)

power-shares: power-activity
	@test -f $(ODB) || { echo "POWER SHARES FAIL: database $(ODB) is missing"; exit 1; }
	PNR_DIR=$(POWER_DIR) POWER_DIR=$(POWER_DIR) POWER_ODB=$(ODB) POWER_PARASITICS=$(PARASITICS) \
		openroad -exit -no_init -threads $(POWER_THREADS) flow/power.tcl 2>&1 | tee $(POWER_DIR)/power.log \
		| grep -E "^(workload|idle|partial|shares|parasitics|load|group|unit) |POWER SHARES|ERROR|Error"

# netlist of the database, for work before the final netlist exists
$(POWER_DIR)/%.v: $(ODB)
	@mkdir -p $(@D)
	echo 'read_db $<; write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $@' > $(POWER_DIR)/netlist.tcl
	openroad -exit -no_init -threads 1 $(POWER_DIR)/netlist.tcl > $(POWER_DIR)/netlist.log 2>&1

# drop maps from the node voltages of the sign-off's ir check, which loads the grid with full-load power
# a static drop scales with the current, so the maps show 1.25 times full load
IR_DIR ?= build/signoff/cdm_chip/ir
IR_LOAD_SCALE := 1.25
power-ir-maps:
	@mkdir -p runs/figures
	$(PYTHON_EXE) flow/ir_map.py $(IR_DIR)/VDD.voltage.csv 1.2 1.2 $(IR_LOAD_SCALE) runs/figures/ir_vdd.png
	$(PYTHON_EXE) flow/ir_map.py $(IR_DIR)/VSS.voltage.csv 0 1.2 $(IR_LOAD_SCALE) runs/figures/ir_vss.png
