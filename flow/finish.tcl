source [file join [file dirname [info script]] common.tcl]

load_checkpoint 9_route
global_connect
check_placement -verbose

save_checkpoint final
write_def $pnr_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $pnr_dir/final.v
