source [file join [file dirname [info script]] common.tcl]

load_checkpoint 7_cts
read_constraints
set_propagated_clock [all_clocks]
set_cell_choices

# Metal2 carries the SRAM pins and the cells' own access, so it keeps the most room
set adjust_m2 0.4
set adjust_m3 0.3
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

# antenna diodes, then the filler cells, which are clean when placed ahead of detailed routing
repair_antennas sg13g2_antennanp -ratio_margin 30 -iterations 5
check_antennas
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

estimate_parasitics -global_routing
timing_reports 8_grt
save_checkpoint 8_grt
