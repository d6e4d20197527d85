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

# antennas on the routed wires
check_antennas -report_file $pnr_dir/reports/9_route.antenna.rpt
global_connect
save_checkpoint 9_route
