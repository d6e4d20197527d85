source [file join [file dirname [info script]] common.tcl]

load_checkpoint 3_pdn
read_constraints
set_cell_choices

# A site of padding on each side of every cell keeps room beside the logic for the gate copies, tree buffers and
# delay cells of the clock tree stage.  Without it, the tree's legalization moved cells by up to 216 um and lost
# 2.7 ns on paths beside the banks.
set_placement_padding -global -left 1 -right 1

# The chains are stitched after this stage, so the shift nets do not pull on the placement.
set density 0.60
if {[info exists ::env(GPL_DENSITY)] && $::env(GPL_DENSITY) ne ""} {
  set density $::env(GPL_DENSITY)
}
global_placement -routability_driven -timing_driven -density $density

estimate_parasitics -placement
report_design_area

save_checkpoint 4_gplace
