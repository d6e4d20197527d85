# run from the project's root: make -f tb/bench.mk bench, or bench-one TEST=workload

BENCH_DIR ?= build/bench
BENCH_PERIOD ?= 8.695
BENCH_TESTS ?= workload partial resets outage offset restart spi bist shadow held replay bist_faults

# stuck-at cells for test=bist_faults, as in design.json
BENCH_ARGS_bist_faults = +sram_fault=g_bank[0]:300:46:1,g_bank[4]:20:7:0,g_bank[6]:129:27:0,g_bank[3]:77:50:1,g_bank[3]:77:35:1,g_bank[7]:77:2:1,u_ram_b:200:13:0

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_KIT = \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v

BENCH_RTL = $(wildcard rtl/*.sv)
BENCH_MODELS = tb/sram_models.sv
BENCH_TB = tb/cdm_tb.sv tb/sample_source.sv tb/symbol_sink.sv tb/spi_master.sv tb/jtag_master.sv
BENCH_CASES = $(wildcard tests/cases/*.hex)
BENCH_SIM = $(BENCH_DIR)/obj_dir/cdm_tb

.PHONY: bench bench-one bench-cases model-check unit-mult

$(BENCH_SIM): $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 +define+FUNCTIONAL \
		--top-module cdm_tb -Mdir $(BENCH_DIR)/obj_dir -o cdm_tb \
		$(BENCH_KIT) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
		|| (tail -40 $(BENCH_DIR)/build.log; exit 1)

bench-cases:
	python3 tests/cases/gen_cases.py

# the model's decisions in the steady scenes against the transmitted data, with no stretch excused
model-check:
	python3 tests/cases/check_model.py

# a run passes when its last line, apart from the simulator's own report, is BENCH PASS
define bench_run
	./$(BENCH_SIM) +test=$(1) $(if $(BENCH_ARGS_$(1)),'$(BENCH_ARGS_$(1))') +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$(1).log 2>&1; \
	last=$$(grep -v '^- ' $(BENCH_DIR)/$(1).log | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' -e '%Fatal' $(BENCH_DIR)/$(1).log; \
	then echo "test=$(1): pass"; \
	else echo "test=$(1): FAIL, see $(BENCH_DIR)/$(1).log"; grep -m 8 -e 'BENCH FAIL' -e '%Error' -e 'Assertion' -e '%Fatal' $(BENCH_DIR)/$(1).log; failed=1; fi
endef

bench: $(BENCH_SIM)
	@failed=0; start=$$(date +%s.%N); \
	$(foreach test,$(BENCH_TESTS),$(call bench_run,$(test));) \
	echo "all runs: $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	exit $$failed

bench-one: $(BENCH_SIM)
	@failed=0; $(call bench_run,$(TEST)); exit $$failed

# complex multiplier against integer products, both widths in use
# UNIT_DEFINES=-DBAD_MODEL gives the model an error, so that the check is seen to fail
UNIT_DEFINES ?=
unit-mult:
	@mkdir -p $(BENCH_DIR)
	@iverilog -g2012 -DFUNCTIONAL $(UNIT_DEFINES) -o $(BENCH_DIR)/complex_mult_tb \
		tb/complex_mult_tb.sv rtl/complex_mult.sv rtl/carry_save_mult.sv rtl/carry_save_add.sv rtl/clock_gate.sv \
		$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
		> $(BENCH_DIR)/complex_mult_build.log 2>&1 || { grep -v sorry $(BENCH_DIR)/complex_mult_build.log | tail -20; exit 1; }
	@vvp -n $(BENCH_DIR)/complex_mult_tb > $(BENCH_DIR)/complex_mult.log 2>&1; \
	result=$$(grep -E '^COMPLEX_MULT (PASS|FAIL)' $(BENCH_DIR)/complex_mult.log); \
	echo "$${result:-COMPLEX_MULT FAIL: no result line}"; \
	case "$$result" in "COMPLEX_MULT PASS"*) ;; *) exit 1 ;; esac
