source [file join [file dirname [info script]] common.tcl]

load_checkpoint 9_route
read_constraints
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set_cell_choices

# parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/reports/9_route.spef
read_spef $pnr_dir/reports/9_route.spef
timing_reports 9_route

# where every cell stands before the repair
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# repair on the extracted wires
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -max_passes 10
repair_timing -hold -hold_margin 0.05
detailed_placement

# The router keeps the wires of a net whose pins have not moved, so the nets of every new, moved or resized cell
# lose theirs and are routed again.
set touched [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $pnr_dir/reports/9_eco.congestion.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $pnr_dir/reports/9_eco.drc.rpt -droute_end_iter 64 -verbose 1

# antennas on the routed wires, with diodes and the router once more
# The detailed route of run 19 left 43 nets over the ratio that global routing's repair had cleared.
repair_antennas sg13g2_antennanp -iterations 3
detailed_route -output_drc $pnr_dir/reports/9_eco_antenna.drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $pnr_dir/reports/9_eco.antenna.rpt
global_connect

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/reports/9_eco.spef
read_spef $pnr_dir/reports/9_eco.spef
timing_reports 9_eco
save_checkpoint 9_eco
