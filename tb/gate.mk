# run from the project's root: make -f tb/gate.mk scan-shift NETLIST=build/pnr/final.v, or reset-x, scan-capture,
# gate-bist and gate-bist-faults with the same NETLIST

GATE_DIR ?= build/gate
NETLIST ?= build/pnr/final.v
ODB ?= build/pnr/6_place.odb

GATE_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATE_CELLS = $(GATE_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
GATE_MODELS = \
	$(GATE_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(GATE_REF)/sg13g2_io/verilog/sg13g2_io.v \
	$(GATE_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(GATE_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(GATE_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v

GATE_RUN = $(GATE_DIR)/$(notdir $(basename $(NETLIST)))
SHIFT_RUN = $(GATE_RUN)/scan_shift
RESET_RUN = $(GATE_RUN)/reset_x
CAPTURE_RUN = $(GATE_RUN)/scan_capture

.PHONY: gate-netlist scan-shift reset-x gate-bist gate-bist-faults scan-capture
.DEFAULT_GOAL := gate-netlist

# a netlist of a placed or routed database, without fill, decap and corner cells
gate-netlist:
	@mkdir -p $(GATE_DIR)
	echo 'read_db $(ODB); write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_Filler* sg13g2_Corner} $(GATE_DIR)/$(notdir $(basename $(ODB))).v' > $(GATE_DIR)/write_netlist.tcl
	openroad -exit -no_init -threads 4 $(GATE_DIR)/write_netlist.tcl > $(GATE_DIR)/write_netlist.log 2>&1 \
		|| (tail -20 $(GATE_DIR)/write_netlist.log; exit 1)
	@echo "netlist: $(GATE_DIR)/$(notdir $(basename $(ODB))).v"

# The chains are traced in the netlist, the simulation shifts a pattern through all eight, and the verdict is the
# last line of the simulation.  Any step that fails, or a missing verdict, fails the run.
scan-shift:
	@rm -rf $(SHIFT_RUN) && mkdir -p $(SHIFT_RUN)
	@start=$$(date +%s); \
	if ! python3 tb/gate_netlist.py --netlist $(NETLIST) --out $(SHIFT_RUN) --cells $(GATE_CELLS) \
		--models $(GATE_MODELS) --chains > $(SHIFT_RUN)/trace.log 2>&1; then \
	  tail -5 $(SHIFT_RUN)/trace.log; echo "SCAN SHIFT FAIL"; exit 1; \
	fi; \
	grep -v '^#' $(SHIFT_RUN)/chains.txt; \
	if ! iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o $(SHIFT_RUN)/sim.vvp tb/scan_shift_tb.sv $(NETLIST) \
		$(SHIFT_RUN)/physical_cells.v $(SHIFT_RUN)/cells.v $(GATE_MODELS) > $(SHIFT_RUN)/compile.log 2>&1; then \
	  grep -v 'sorry: ifnone' $(SHIFT_RUN)/compile.log | head -10; echo "SCAN SHIFT FAIL"; exit 1; \
	fi; \
	vvp -n $(SHIFT_RUN)/sim.vvp $$(cat $(SHIFT_RUN)/chains.args) > $(SHIFT_RUN)/sim.log 2>&1; \
	status=$$?; \
	grep -E '^chain|^shifted [0-9]+ cycles|moved|missing|longer' $(SHIFT_RUN)/sim.log; \
	echo "scan-shift: $$(( $$(date +%s) - start )) s, log in $(SHIFT_RUN)/sim.log"; \
	if [ $$status -eq 0 ] && [ "$$(grep -v '\$$finish called' $(SHIFT_RUN)/sim.log | tail -n 1)" = "SCAN SHIFT PASS" ]; then \
	  echo "SCAN SHIFT PASS"; \
	else \
	  grep -q '^SCAN SHIFT FAIL' $(SHIFT_RUN)/sim.log || tail -n 3 $(SHIFT_RUN)/sim.log; \
	  echo "SCAN SHIFT FAIL"; exit 1; \
	fi

# four-state from power-up: no flop is initialised, and every control output must be 0 or 1 after the resets
reset-x:
	@rm -rf $(RESET_RUN) && mkdir -p $(RESET_RUN)
	@start=$$(date +%s); \
	if ! python3 tb/gate_netlist.py --netlist $(NETLIST) --out $(RESET_RUN) --cells $(GATE_CELLS) \
		--models $(GATE_MODELS) > $(RESET_RUN)/models.log 2>&1; then \
	  tail -5 $(RESET_RUN)/models.log; echo "RESET X FAIL"; exit 1; \
	fi; \
	if ! iverilog -g2012 -DFUNCTIONAL -s reset_x_tb -o $(RESET_RUN)/sim.vvp tb/reset_x_tb.sv $(NETLIST) \
		$(RESET_RUN)/physical_cells.v $(RESET_RUN)/cells.v $(GATE_MODELS) > $(RESET_RUN)/compile.log 2>&1; then \
	  grep -v 'sorry: ifnone' $(RESET_RUN)/compile.log | head -10; echo "RESET X FAIL"; exit 1; \
	fi; \
	vvp -n $(RESET_RUN)/sim.vvp > $(RESET_RUN)/sim.log 2>&1; \
	status=$$?; \
	grep -E '^outputs|^  [a-z]|^sym_clk moved' $(RESET_RUN)/sim.log; \
	echo "reset-x: $$(( $$(date +%s) - start )) s, log in $(RESET_RUN)/sim.log"; \
	if [ $$status -eq 0 ] && [ "$$(grep -v '\$$finish called' $(RESET_RUN)/sim.log | tail -n 1)" = "RESET X PASS" ]; then \
	  echo "RESET X PASS"; \
	else \
	  grep -q '^RESET X FAIL' $(RESET_RUN)/sim.log || tail -n 3 $(RESET_RUN)/sim.log; \
	  echo "RESET X FAIL"; exit 1; \
	fi

# memory BIST on the netlist

include tb/bench.mk

BIST_DIR = $(GATE_RUN)/bist
BIST_MODELS = $(GATE_DIR)/models
BIST_SIM = $(BIST_DIR)/obj_dir/cdm_tb
BIST_SRAM_CORE = $(BIST_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BIST_SOURCES = $(GATE_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(GATE_REF)/sg13g2_io/verilog/sg13g2_io.v \
	$(GATE_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(GATE_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
	$(BIST_SRAM_CORE) $(BIST_MODELS)/sg13g2_stdcell.v $(BIST_MODELS)/bondpad.v tb/gate_bist_tb.sv
BIST_THREADS ?= 3
BIST_LIMIT ?= 7200

# the power flow's Verilator copies of the cell models and its bond pad
$(BIST_MODELS)/sg13g2_stdcell.v $(BIST_MODELS)/bondpad.v:
	@$(MAKE) --no-print-directory -f flow/power.mk POWER_DIR=$(BIST_MODELS) $@

# The SRAM output moves 10 ps after the clock, as in the power flow, and every read passes the stuck-at
# cells of sram_stuck_cells, which are none unless +sram_fault names the macro.
$(BIST_SRAM_CORE): $(GATE_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
	@mkdir -p $(@D)
	perl -pe 's/^(wire\s+CLK_MUX;)/$$1\nwire [P_DATA_WIDTH-1:0] STUCK_MASK;\nwire [P_DATA_WIDTH-1:0] STUCK_VALUE;\nsram_stuck_cells #(.ADDR_WIDTH(P_ADDR_WIDTH), .DATA_WIDTH(P_DATA_WIDTH)) u_stuck_cells (.address(ADDR_MUX), .mask(STUCK_MASK), .value(STUCK_VALUE));/; \
		s/dr_r<=\s*(\(memory\[ADDR_MUX\] & ~BM_MUX\) \| \(DIN_MUX & BM_MUX\));/dr_r<= (($$1) \& ~STUCK_MASK) | STUCK_VALUE;/; \
		s/dr_r<=\s*memory\[ADDR_MUX\];/dr_r<= (memory[ADDR_MUX] \& ~STUCK_MASK) | STUCK_VALUE;/; \
		s/^assign A_DOUT\s*=\s*dr_r;/assign #10ps A_DOUT = dr_r;/' $< > $@
	@if [ $$(grep -c 'u_stuck_cells (' $@) -ne 1 ] || [ $$(grep -c '~STUCK_MASK) | STUCK_VALUE;' $@) -ne 2 ] \
		|| ! grep -q 'assign #10ps A_DOUT' $@; then \
	  echo "GATE BIST FAIL: the SRAM model in $@ is not converted"; rm $@; exit 1; \
	fi

# the netlist simulated is the one named, whatever its date
$(BIST_DIR)/netlist.sha: FORCE
	@mkdir -p $(@D)
	@test -f $(NETLIST) || { echo "GATE BIST FAIL: netlist $(NETLIST) is missing"; exit 1; }
	@sha256sum $(NETLIST) > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

FORCE:

# ASSIGNIN is waived because the netlist's ports are plain nets that the pad models drive as inout
$(BIST_SIM): $(BIST_DIR)/netlist.sha $(BIST_SOURCES) $(BENCH_TB)
	@echo "gate-bist: building the bench on $(NETLIST)"
	@start=$$(date +%s); \
	verilator --binary -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -j $(BIST_THREADS) +define+FUNCTIONAL \
		--top-module cdm_tb -Mdir $(@D) -o cdm_tb $(BIST_SOURCES) $(NETLIST) $(BENCH_TB) > $(BIST_DIR)/build.log 2>&1 \
		|| { tail -20 $(BIST_DIR)/build.log; echo "GATE BIST FAIL: the bench does not build on $(NETLIST)"; exit 1; }; \
	echo "gate-bist: built in $$(( $$(date +%s) - start )) s"

# A run passes as on the RTL.  With faults, every entry of the list must also have found its macro.
define gate_bist_run
	@test -f $(NETLIST) || { echo "GATE BIST FAIL: netlist $(NETLIST) is missing"; exit 1; }
	@start=$$(date +%s); \
	timeout $(BIST_LIMIT) ./$(BIST_SIM) +test=$(1) $(if $(BENCH_ARGS_$(1)),'$(BENCH_ARGS_$(1))') +period_ns=$(BENCH_PERIOD) \
		> $(BIST_DIR)/$(1).log 2>&1 || echo "simulator exit status $$?, time limit $(BIST_LIMIT) s" >> $(BIST_DIR)/$(1).log; \
	grep -E '^BIST of|^FIFO controller|^sram fault|^BENCH|^simulator exit|^- Verilator: \$$finish' $(BIST_DIR)/$(1).log; \
	echo "gate-bist test=$(1): $$(( $$(date +%s) - start )) s, log in $(BIST_DIR)/$(1).log"; \
	last=$$(grep -v '^- ' $(BIST_DIR)/$(1).log | tail -n 1); \
	faults=$$(echo '$(BENCH_ARGS_$(1))' | tr ',' '\n' | grep -c ':'); \
	placed=$$(grep -c '^sram fault: ' $(BIST_DIR)/$(1).log); \
	if grep -q '^simulator exit status' $(BIST_DIR)/$(1).log; then \
	  echo "GATE BIST FAIL: test=$(1) did not end by itself"; exit 1; \
	elif [ "$$placed" -ne "$$faults" ]; then \
	  echo "GATE BIST FAIL: test=$(1) placed $$placed of $$faults SRAM faults"; exit 1; \
	elif [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' -e '%Fatal' $(BIST_DIR)/$(1).log; then \
	  echo "GATE BIST PASS: test=$(1)"; \
	else \
	  grep -m 8 -e 'BENCH FAIL' -e '%Error' -e 'Assertion' -e '%Fatal' $(BIST_DIR)/$(1).log; \
	  echo "GATE BIST FAIL: test=$(1)"; exit 1; \
	fi
endef

gate-bist: $(BIST_SIM)
	$(call gate_bist_run,bist)

gate-bist-faults: $(BIST_SIM)
	$(call gate_bist_run,bist_faults)

# one scan load, capture and unload on the netlist, against a simulation of the synthesized netlist from the same
# state; REFERENCE is the synthesized netlist that NETLIST was built from

REFERENCE ?= build/synth/cdm_chip.v
CAPTURE_SEED ?= 1
CAPTURE_FILES = +load=$(CAPTURE_RUN)/capture_load.mem +loaded=$(CAPTURE_RUN)/capture_loaded.mem \
	+others=$(CAPTURE_RUN)/capture_others.mem +unload=$(CAPTURE_RUN)/capture_unload.mem \
	+expected=$(CAPTURE_RUN)/capture_expected.mem

scan-capture: $(BIST_MODELS)/sg13g2_stdcell.v
	@rm -rf $(CAPTURE_RUN) && mkdir -p $(CAPTURE_RUN)
	@start=$$(date +%s); \
	for file in $(NETLIST) $(REFERENCE); do \
	  test -f $$file || { echo "netlist $$file is missing"; echo "SCAN CAPTURE FAIL"; exit 1; }; \
	done; \
	if ! python3 tb/gate_netlist.py --netlist $(NETLIST) --out $(CAPTURE_RUN) --cells $(GATE_CELLS) \
		--models $(GATE_MODELS) --chains --capture $(REFERENCE) --seed $(CAPTURE_SEED) > $(CAPTURE_RUN)/trace.log 2>&1; then \
	  tail -5 $(CAPTURE_RUN)/trace.log; echo "SCAN CAPTURE FAIL"; exit 1; \
	fi; \
	grep '^capture pattern' $(CAPTURE_RUN)/trace.log; \
	if ! iverilog -g2012 -DFUNCTIONAL -I $(CAPTURE_RUN) -s scan_capture_reference_tb -o $(CAPTURE_RUN)/reference.vvp \
		tb/scan_capture_reference_tb.sv $(REFERENCE) $(BIST_MODELS)/sg13g2_stdcell.v $(filter-out $(GATE_CELLS),$(GATE_MODELS)) \
		> $(CAPTURE_RUN)/reference_compile.log 2>&1; then \
	  grep -v 'sorry: ifnone' $(CAPTURE_RUN)/reference_compile.log | head -10; echo "SCAN CAPTURE FAIL"; exit 1; \
	fi; \
	vvp -n $(CAPTURE_RUN)/reference.vvp $(CAPTURE_FILES) > $(CAPTURE_RUN)/reference.log 2>&1; \
	status=$$?; \
	grep '^reference:' $(CAPTURE_RUN)/reference.log; \
	if [ $$status -ne 0 ] || [ "$$(grep -v '\$$finish called' $(CAPTURE_RUN)/reference.log | tail -n 1)" != "SCAN CAPTURE REFERENCE DONE" ]; then \
	  tail -n 3 $(CAPTURE_RUN)/reference.log; echo "SCAN CAPTURE FAIL"; exit 1; \
	fi; \
	if ! iverilog -g2012 -DFUNCTIONAL -I $(CAPTURE_RUN) -s scan_capture_tb -o $(CAPTURE_RUN)/sim.vvp tb/scan_capture_tb.sv \
		$(NETLIST) $(CAPTURE_RUN)/physical_cells.v $(CAPTURE_RUN)/cells.v $(GATE_MODELS) > $(CAPTURE_RUN)/compile.log 2>&1; then \
	  grep -v 'sorry: ifnone' $(CAPTURE_RUN)/compile.log | head -10; echo "SCAN CAPTURE FAIL"; exit 1; \
	fi; \
	vvp -n $(CAPTURE_RUN)/sim.vvp $(CAPTURE_FILES) > $(CAPTURE_RUN)/sim.log 2>&1; \
	status=$$?; \
	grep -E '^(loaded|capture|seen|not seen|off the|masked|compared|unknown|unloaded|captured|covers|does not)' \
		$(CAPTURE_RUN)/sim.log; \
	echo "scan-capture: $$(( $$(date +%s) - start )) s, logs in $(CAPTURE_RUN)"; \
	if [ $$status -eq 0 ] && [ "$$(grep -v '\$$finish called' $(CAPTURE_RUN)/sim.log | tail -n 1)" = "SCAN CAPTURE PASS" ]; then \
	  echo "SCAN CAPTURE PASS"; \
	else \
	  grep -q '^SCAN CAPTURE FAIL' $(CAPTURE_RUN)/sim.log || tail -n 3 $(CAPTURE_RUN)/sim.log; \
	  echo "SCAN CAPTURE FAIL"; exit 1; \
	fi
