source [file join [file dirname [info script]] common.tcl]

# both corners, so that hold is repaired where it is tightest
# The tree is balanced in a session of its own with the slow corner alone: with both loaded, the arrivals that the
# balancing reads did not follow the delay cells that it added.
set ::env(CORNERS) "slow fast"
load_checkpoint 7_tree
read_constraints
set_cell_choices
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set_clock_wires
estimate_parasitics -placement
report_clock_skew

# setup, then hold with margin
# Unlike placement, taking every rebuffer cell out here lost more than it gained (-1.07 ns became -1.82 ns), so
# only the chains go, and sizing, pin swaps and cloning repair their paths again.
repair_timing -setup -setup_margin 0.05 -max_passes 10
if {[remove_rebuffer_chains] > 0} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.05 -max_passes 10 -skip_buffering
}
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
timing_reports 7_cts
global_connect
save_checkpoint 7_cts
