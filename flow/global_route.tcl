source [file join [file dirname [info script]] common.tcl]

# slow for setup, slew and load, fast for hold
# Run 21 left hold at the SRAM inputs (-0.17 ns slow, -0.10 ns fast at sign-off) after the tree stage's repair on
# placement wires, since the routes moved the banks' clock and data, so hold is repaired again here on the routes.
set ::env(CORNERS) "slow fast"
load_checkpoint 7_hold
read_constraints
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set_cell_choices

# Metal2 carries the SRAM pins and the cells' own access, so it keeps the most room. The first detailed route
# (run 17, with 0.4 and 0.3) left 71,676 markers after its first iteration, most of them on Metal2, so Metal2 and
# Metal3 give the global router less of their tracks. With 0.65 and 0.5 the router still had overflow after 24
# of its 30 extra iterations (run 18).
set adjust_m2 0.5
set adjust_m3 0.4
if {[info exists ::env(GRT_ADJUST)]} {
  lassign $::env(GRT_ADJUST) adjust_m2 adjust_m3
}
set_global_routing_layer_adjustment Metal2 $adjust_m2
set_global_routing_layer_adjustment Metal3 $adjust_m3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# The router stops with its overflow reported, not after an open-ended search, so that the congestion map can be read.
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $pnr_dir/reports/8_grt.congestion.rpt

estimate_parasitics -global_routing
timing_reports 8_grt_routed

# slew and load on the routes, with the new buffers legalized and only their nets routed again
# Run 16 lost 4.7 ns in the antenna repair's rerouting, where a nand2_1 drove a rerouted net with 3.26 ns of delay.
# After repair_antennas, repair_design stops on an inconsistent parasitics state (EST-0104, run 18), so it runs ahead.
# Run 21's extracted wires broke the slew limit on 51 nets and the load limit on 15 that this repair had left
# within them on the global routes (worst 3.07 ns against 2.51), so it keeps a margin.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $pnr_dir/reports/8_grt.incremental.rpt
estimate_parasitics -global_routing
timing_reports 8_grt_repaired

# setup on the routes, ahead of the antenna round
# Placement's estimate missed the routes by 3 ns in run 18, where the placement stage had repaired to -0.81 ns.
# The placement stage's removal of rebuffer chains is left out here: on run 30 remove_buffers on the global
# routes stopped the stage with signal 11 in GlobalRouter::removeNet.
repair_timing -setup -setup_margin 0.05 -max_passes 5
repair_timing -hold -hold_margin 0.1
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $pnr_dir/reports/8_grt.timing.rpt
estimate_parasitics -global_routing
timing_reports 8_grt_timing

# antenna diodes, then the filler cells, which are clean when placed ahead of detailed routing
# With a margin of 30, run 20's routed wires still broke the rule on 53 nets, and each antenna round of the
# route stage took an hour.
# With a margin of 50, run 21's routed wires broke it on 53 nets, ratios of 200 to 1,100, most of them long enable
# nets into clock gates and long nets into buffers and SRAM inputs.
repair_antennas sg13g2_antennanp -ratio_margin 70 -iterations 5
check_antennas
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

estimate_parasitics -global_routing
timing_reports 8_grt
save_checkpoint 8_grt
