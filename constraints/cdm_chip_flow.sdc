set mode func
set core_period 8.695
set test_level 0
set reset_bound 8.0
source [file join [file dirname [info script]] cdm_chip_common.sdc]

# placement, tree and repair only: test_scan_en is left free so that the chains' shift paths get hold repair.
# Its own paths to the SE pins are cut here and held by case analysis in every sign-off mode, since it changes only
# with the clocks stopped, and the targets check measures their settle time on the layout instead.
unset_case_analysis [get_ports test_scan_en]
set_false_path -from [get_ports test_scan_en]
