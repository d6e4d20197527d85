source [file join [file dirname [info script]] common.tcl]

# shift-mode hold at all three corners
# With the slow and fast corners alone, run 21 left -0.15 ns of hold at the typical corner, from smp_data[7]
# to the capture registers.
# In shift mode the sample-domain registers take core_clk through the test clock mux, behind the core's 4.6 ns
# tree, while the sample inputs keep their 0 ns minimum.  The flow's own constraints time those registers on
# smp_clk, so run 19 left -1.39 ns of hold there.  This session reads the shift constraints alone.
set ::env(CORNERS) "slow typical fast"
set ::env(SDC_FILE) constraints/cdm_chip_shift.sdc
load_checkpoint 7_cts
read_constraints
set_cell_choices
set_propagated_clock [all_clocks]
set_clock_wires
estimate_parasitics -placement
report_worst_slack -min

repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
timing_reports 7_hold
global_connect
save_checkpoint 7_hold
