source [file join [file dirname [info script]] common.tcl]

load_checkpoint 8_grt
set_cell_choices

# signals route on Metal2 to Metal5, and Metal1 serves pin access only
# DRT_ITERATIONS cuts the router's search short for a first look at a database; its result keeps its violations.
set iterations 64
if {[info exists ::env(DRT_ITERATIONS)] && $::env(DRT_ITERATIONS) ne ""} {
  set iterations $::env(DRT_ITERATIONS)
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route \
  -output_drc $pnr_dir/reports/9_route.drc.rpt -droute_end_iter $iterations -verbose 1

# antennas on the routed wires: diodes where the rule is broken, then the router once more
# Run 19's routed wires broke the rule on 43 nets that global routing's repair had left clean.  The diodes need
# room, so the filler cells come out and go back in around them.
# ANTENNA_ROUNDS sets how many rounds may run (2 unless given).
set rounds 2
if {[info exists ::env(ANTENNA_ROUNDS)] && $::env(ANTENNA_ROUNDS) ne ""} {
  set rounds $::env(ANTENNA_ROUNDS)
}
for {set round 1} {$round <= $rounds} {incr round} {
  set violations [check_antennas -report_file $pnr_dir/reports/9_route.antenna_$round.rpt]
  puts "antenna round $round: $violations nets"
  if {$violations == 0} {
    break
  }
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route \
    -output_drc $pnr_dir/reports/9_route_antenna_$round.drc.rpt -droute_end_iter $iterations -verbose 1
}
check_antennas -report_file $pnr_dir/reports/9_route.antenna.rpt
global_connect
save_checkpoint 9_route
