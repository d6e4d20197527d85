set mode shift
set core_period 40.0
set test_level 1
set reset_bound 20.0
source [file join [file dirname [info script]] cdm_chip_common.sdc]
