source [file join [file dirname [info script]] common.tcl]

# one mode's constraints on the placed database
# a pattern that matches nothing, an endpoint without a check and a loop are failures
set mode $::env(CHECK_MODE)
set stage 6_place
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne ""} {
  set stage $::env(CHECK_STAGE)
}
if {![file exists $pnr_dir/$stage.odb]} {
  puts "database           FAIL  $pnr_dir/$stage.odb is missing"
  exit 1
}
load_checkpoint $stage

set log $pnr_dir/logs/check_sdc_$mode.txt
log_begin $log
read_sdc constraints/cdm_chip_$mode.sdc
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
log_end

set fh [open $log]
set lines [split [read $fh] "\n"]
close $fh
set problems [lsearch -all -inline -regexp $lines {(?i)warning|error|unconstrained|no clock|loop}]
foreach line [lrange $problems 0 19] {
  puts "    $line"
}
if {[llength $problems] == 0} {
  puts [format "%-18s pass  %s" sdc_$mode "no problem lines in $log"]
} else {
  puts [format "%-18s FAIL  %s" sdc_$mode "[llength $problems] problem lines in $log"]
  exit 1
}
