source [file join [file dirname [info script]] common.tcl]

load_checkpoint 5_stitch
read_constraints
set_cell_choices

# electrical repair
# Synthesis leaves one tie of each kind, and a tie is placed here beside every pin it holds.  Repair leaves a
# constant net alone, so the shared tie would otherwise drive 10,800 reset pins across the core.
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# setup repair at the slow corner
repair_timing -setup -setup_margin 0.1 -max_passes 10

# Repair strings dozens of rebuffer cells along side paths and then fails on them, so the chains are taken out and
# the paths are repaired again by sizing, pin swaps and cloning alone.
set rebuffers {}
foreach cell [get_cells -quiet rebuffer*] {
  lappend rebuffers [get_full_name $cell]
}
puts "rebuffer cells removed: [llength $rebuffers]"
if {[llength $rebuffers] > 0} {
  remove_buffers {*}$rebuffers
}
repair_timing -setup -setup_margin 0.1 -max_passes 10 -skip_buffering

# legalization, with the padding of global placement
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
timing_reports 6_place
report_design_area

# buffers from repair join the supply nets
global_connect
save_checkpoint 6_place
