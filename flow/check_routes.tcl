source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_check.tcl]

# the ECO's route guard on a saved checkpoint (ROUTE_CHECK_STAGE, 9_route by default), so that it can be read on
# any routed database and seen to fail on one without wires
set stage 9_route
if {[info exists ::env(ROUTE_CHECK_STAGE)] && $::env(ROUTE_CHECK_STAGE) ne ""} {
  set stage $::env(ROUTE_CHECK_STAGE)
}
load_checkpoint $stage
check_routed_nets $stage
