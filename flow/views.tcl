source [file join [file dirname [info script]] common.tcl]

# one corner a session: with several corners loaded, a view can take another corner's clock-to-output
set corner $::env(VIEW_CORNER)
set ::env(CORNERS) $corner
set ::env(SDC_FILE) constraints/cdm_chip_func.sdc
load_checkpoint final
read_constraints
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

set view_dir $pnr_dir/views
file mkdir $view_dir

# parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/reports/views_$corner.spef
read_spef $pnr_dir/reports/views_$corner.spef

# The model keeps the board's driving cell on every input from the functional constraints, so its input arcs
# include that cell's delay.
write_timing_model -library_name cdm_chip_$corner -cell_name cdm_chip $view_dir/cdm_chip_$corner.lib
write_sdc -no_timestamp $view_dir/cdm_chip_func.sdc

# the abstract and netlist do not change with the corner
# The platform's extraction rules have one corner, so one SPEF serves them all.
if {$corner eq "typical"} {
  file copy -force $pnr_dir/reports/views_$corner.spef $view_dir/cdm_chip.spef
  write_abstract_lef $view_dir/cdm_chip.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $view_dir/cdm_chip.v
}
