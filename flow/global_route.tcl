source [file join [file dirname [info script]] common.tcl]

load_checkpoint 7_cts
read_constraints
set_propagated_clock [all_clocks]
set_cell_choices

# Metal2 carries the SRAM pins and the cells' own access, so it keeps the most room
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

global_route -congestion_iterations 30 -congestion_report_file $pnr_dir/reports/8_grt.congestion.rpt -verbose

estimate_parasitics -global_routing
timing_reports 8_grt
save_checkpoint 8_grt
