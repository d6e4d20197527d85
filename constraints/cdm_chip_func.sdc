set mode func
set core_period 8.695
set test_level 0
set reset_bound 8.0
source [file join [file dirname [info script]] cdm_chip_common.sdc]
