source [file join [file dirname [info script]] common.tcl]

load_checkpoint 3_pdn
read_constraints
set_cell_choices

# The chains are stitched after this stage, so the shift nets do not pull on the placement.
set density 0.60
global_placement -routability_driven -timing_driven -density $density

estimate_parasitics -placement
report_design_area

save_checkpoint 4_gplace
