set mode mbist
set core_period 8.695
set test_level 0
set reset_bound 8.0
source [file join [file dirname [info script]] cdm_chip_common.sdc]

# the macros' Liberty gives A_BIST_* their own setup and hold against A_BIST_CLK, which shares the A_CLK net,
# and no arc passes through A_BIST_EN, so the BIST inputs are timed here at 115 MHz without case analysis on it
