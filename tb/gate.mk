# run from the project's root: make -f tb/gate.mk scan-shift NETLIST=build/pnr/final.v, or reset-x NETLIST=...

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

.PHONY: gate-netlist scan-shift reset-x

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
