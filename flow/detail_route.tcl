source [file join [file dirname [info script]] common.tcl]

load_checkpoint 8_grt
set_cell_choices

# signals route on Metal2 to Metal5, and Metal1 serves pin access only
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route \
  -output_drc $pnr_dir/reports/9_route.drc.rpt -droute_end_iter 64 -verbose 1

# antennas on the routed wires
check_antennas -report_file $pnr_dir/reports/9_route.antenna.rpt
global_connect
save_checkpoint 9_route
