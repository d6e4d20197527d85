# cdm_chip: one flat level, the pad ring and the core
kind = "block"
kit = "ihp-sg13g2"

# planned size: about 88,500 cells, the synthesized count at 5 lanes (first estimate 31,000, corrected from the
# first syntheses); the ceiling is twice that, since synthesis settings alone move the count by half
cells = 177000

[limits]
# 2% per rail at 1.25 times full-load power; the static drop scales with current, so 2 / 1.25 at full load
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]

# core clock: 115 MHz in func and mbist, scan shift at 25 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 8.695

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0

# forwarded symbol clock, core_clk / 4
[[timing.clock]]
name = "sym_clk"
modes = ["func", "mbist"]
period_ns = 34.78

[[timing.clock]]
name = "sym_clk"
modes = ["shift"]
period_ns = 160.0
optional = true

# sample clock, 26.24 MHz
[[timing.clock]]
name = "smp_clk"
period_ns = 38.10

# TCK, 20 MHz
[[timing.clock]]
name = "jtag_tck"
period_ns = 50.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.3]

# sample port: 0 to 8 ns after each edge of the forwarded smp_clk, both edges
[[timing.port]]
name = ["smp_data*", "smp_sync"]
modes = ["func", "mbist"]
input_ns = [0.0, 8.0]
both_edges = true
against = "pin"

# outputs timed on the forwarded sym_clk: 14 ns output delay
[[timing.port]]
name = ["sym_data*", "sym_valid", "sym_carrier", "agc_*", "sts_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 14.0]
against = "pin"

# board load on every output pad
[[timing.port]]
name = "*"
load_ff = 10000.0

# slot: one symbol of both carriers on all four antennas; real time needs at most 70 cycles
[[goal]]
figure = "bench_slot_cycles"
max = 70

# outline fixed at RTL freeze: a 2,540.16 um core for 52% utilization inside the pad ring, a 3,266 um square die
[[goal]]
figure = "die_area_um2"
max = 10666800
