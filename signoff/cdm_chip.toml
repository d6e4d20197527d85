include = "signoff/cdm_chip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/cdm_chip.v"
odb = "build/pnr/final.odb"
gds = "build/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cdm_chip_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/cdm_chip_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdm_chip_shift.sdc"]

# the kit's corners, with the pad ring's Liberty beside the cells
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["tb/sram_models.sv"]

# pins and resets
[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_cs_n", "spi_mosi"]
reason = "SPI pins are oversampled by core_clk through two-stage synchronizers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "mbist"]
reason = "asserted asynchronously, released through reset_sync in the core, sample and TAP clock domains"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses every reset_sync, so that the reset pin reaches the flops directly while the chains shift"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "the TAP's own reset, which resets its flops directly and is released while jtag_tck is stopped, as the TAP's test procedure does"

# sample fifo
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_capture.u_write_gray_sync.d", "u_core.u_capture.read_gray", "u_core.u_capture.restart_request", "u_core.u_capture.restart_ack", "u_core.u_capture.overflow_toggle"]
reason = "Gray-coded FIFO pointers (the write pointer's flops carry the name of the synchronizer's input), the restart handshake and the overflow toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_capture.g_word*"]
reason = "FIFO words are written before the write pointer moves, and the core's output register loads one only after that pointer has crossed"

# test access port and memory BIST
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tap.bist_run", "u_core.g_bank_bist*.u_bist.done", "u_core.g_bank_bist*.u_bist.fail", "u_core.u_fifo_bist.done", "u_core.u_fifo_bist.fail"]
reason = "BIST start from the TAP, and each controller's done and fail flags back to it"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_tap.bist_mask"]
reason = "the mask holds while bist_run is set, and each controller samples it one cycle after the synchronized run edge"

[[crossing]]
scheme = "qualified"
from = ["u_core.g_bank_bist*.u_bist.log_entry", "u_core.u_fifo_bist.log_entry"]
reason = "a controller's log holds once its fail flag is set, and the TAP captures it only after that flag has crossed"

[[inserted]]
hold = { test_scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis, in placement"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where a scan chain crosses between clock trees or edges"

# the kit's output pads list 0.7 to 2.6 pF, below the board load, though their tables reach 10 to 30 pF
[[timing.macro_pin]]
name = ["u_pad_sym*/pad", "u_pad_agc*/pad", "u_pad_sts*/pad", "u_pad_spi_miso/pad", "u_pad_jtag_tdo/pad", "u_pad_test_bist_fail/pad"]
reason = "output pads drive the 10 pF board load, which their Liberty tables cover"

# the divider's own clock, ahead of the forwarded one on the sym_clk pin
[[timing.clock]]
name = "sym_clk_div"
modes = ["func", "mbist"]
period_ns = 34.78

[[timing.clock]]
name = "sym_clk_div"
modes = ["shift"]
period_ns = 160.0

# budgets that the specification leaves to the implementation
[[timing.port]]
name = "*"
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["jtag_tms", "jtag_tdi"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "jtag_tdo"
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["spi_miso", "test_bist_fail"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = ["smp_data*", "smp_sync"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["sym_data*", "sym_valid", "sym_carrier", "agc_*", "sts_*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# The kit's extra rules are left out, as a release run leaves them out above 10,000 cells; one of their parts had
# not ended after four hours on run 19.
[decks]
extra_rules = false

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# the floorplan check must fail on a bank turned by 90 degrees
[[fault]]
name = "rotated_bank"
build = "openroad -exit -no_init flow/faults/rotate_macro.tcl"
command = "make check-floorplan"
says = "not R0 or MX"
needs = ["build/pnr/6_place.odb"]
