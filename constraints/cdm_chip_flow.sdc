set mode func
set core_period 8.695
set test_level 0
set reset_bound 8.0
source [file join [file dirname [info script]] cdm_chip_common.sdc]

# placement, tree and repair only: test_scan_en is left free so that the chains' shift paths get hold repair,
# and its own paths to the SE pins are left to the shift mode at sign-off
unset_case_analysis [get_ports test_scan_en]
set_false_path -from [get_ports test_scan_en]
