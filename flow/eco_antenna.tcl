source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] antenna_diodes.tcl]
source [file join [file dirname [info script]] route_check.tcl]

# the ECO's second part: antenna rounds on the ECO's routed database (ECO_NAME_routed), then the filler cells,
# the checkpoint ECO_NAME and the stage's timing report
set ::env(CORNERS) "slow fast"
set eco_name 10_eco
if {[info exists ::env(ECO_NAME)] && $::env(ECO_NAME) ne ""} {
  set eco_name $::env(ECO_NAME)
}
load_checkpoint ${eco_name}_routed
read_constraints
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set_cell_choices

# the global router's capacities and layers of the ECO and the global route stage
remove_fillers
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# antennas on the rerouted wires, ahead of the filler cells
# Run 25's two rounds left three nets over the ratio (up to 255 against 200).
set rounds 3
if {[info exists ::env(ANTENNA_ROUNDS)] && $::env(ANTENNA_ROUNDS) ne ""} {
  set rounds $::env(ANTENNA_ROUNDS)
}
for {set round 1} {$round <= $rounds} {incr round} {
  set report $pnr_dir/reports/${eco_name}.antenna_$round.rpt
  set violations [check_antennas -report_file $report]
  puts "antenna round $round: $violations nets"
  if {$violations == 0} {
    break
  }
  global_route -start_incremental
  # the diodes' names carry the round's checkpoint, since a later round's database holds an earlier one's, and
  # begin with a letter, since the netlist names them as they stand
  set nets [place_antenna_diodes $report eco_diode_${eco_name}_$round]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion -congestion_iterations 5 \
    -congestion_report_file $pnr_dir/reports/${eco_name}_antenna_$round.congestion.rpt
  # On runs 29 and 30 the router's guide-tile iteration left pins of drivers' nets on the trunk's wide rule open
  # (DRT-0206), so a failed route is run once more on the database as it stands.  The rerun ended without an error
  # and left two of those nets open, which the sign-off's routing check reports.
  if {[catch {
    detailed_route -output_drc $pnr_dir/reports/${eco_name}_antenna_$round.drc.rpt -droute_end_iter 64 -verbose 1
  } message]} {
    puts "antenna round $round: detailed route failed ($message), routed once more"
    detailed_route -output_drc $pnr_dir/reports/${eco_name}_antenna_$round.drc.rpt -droute_end_iter 64 -verbose 1
  }
  check_routed_nets "antenna round $round"
}
set violations [check_antennas -report_file $pnr_dir/reports/${eco_name}.antenna.rpt]
puts "antenna: $violations nets after the rounds"
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

save_checkpoint $eco_name

# the database is saved ahead of the extraction, which rewrites its wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/reports/${eco_name}.spef
read_extracted $pnr_dir/reports/${eco_name}.spef
timing_reports $eco_name
