source [file join [file dirname [info script]] common.tcl]

# one mode's constraints on the placed database
set check_mode $::env(CHECK_MODE)
set stage 6_place
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne ""} {
  set stage $::env(CHECK_STAGE)
}
if {![file exists $pnr_dir/$stage.odb]} {
  puts "database           FAIL  $pnr_dir/$stage.odb is missing"
  exit 1
}
load_checkpoint $stage
set failures 0

# a pattern that matches nothing shows as a warning while the file is read
sta::redirect_string_begin
set read_error [catch {read_sdc constraints/cdm_chip_$check_mode.sdc} message]
set text [sta::redirect_string_end]
set warnings [lsearch -all -inline -regexp [split $text "\n"] {(?i)warning|error}]
if {$read_error} {
  lappend warnings $message
}
foreach line $warnings {
  puts "    $line"
}
if {[llength $warnings] == 0} {
  puts [format "%-18s pass  %s" read_$check_mode "every pattern matches"]
} else {
  puts [format "%-18s FAIL  %s" read_$check_mode "[llength $warnings] warnings while reading"]
  incr failures
}

# The flow's own constraints leave test_scan_en free, so that hold repair sees the shift paths.  Its paths to the
# SE pins are timed in no mode, since every mode holds it by case analysis, and the targets check measures their
# settle time instead.
if {$check_mode eq "flow"} {
  puts [format "%-18s note  %s" endpoints_flow "not judged: test_scan_en is free here, endpoints are judged in func, mbist and shift"]
  exit 0
}

# endpoints without a check; an asynchronous input bounded by set_max_delay alone and the forwarded clock's own
# port have no check of their own, so they are taken out after the timer confirms the bound or the clock
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set unconstrained {}
set excused {}
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name]} continue
  set port [get_ports -quiet $name]
  if {$port ne "" && [llength [get_clocks -quiet $name]] > 0} {
    lappend excused $name
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max]] > 0} {
    lappend excused $name
    continue
  }
  lappend unconstrained $name
}
foreach name [lrange $unconstrained 0 9] {
  puts "    $name"
}
puts "    bounded by set_max_delay or a forwarded clock: [llength $excused] $excused"
if {[llength $unconstrained] == 0} {
  puts [format "%-18s pass  %s" endpoints_$check_mode "every endpoint has a check or a bound"]
} else {
  puts [format "%-18s FAIL  %s" endpoints_$check_mode "[llength $unconstrained] unconstrained endpoints"]
  incr failures
}

# loops and registers without a clock
sta::redirect_string_begin
check_setup -verbose -no_clock -loops -generated_clocks
set text [sta::redirect_string_end]
set problems [lsearch -all -inline -regexp [split $text "\n"] {(?i)warning}]
foreach line $problems {
  puts "    $line"
}
if {[llength $problems] == 0} {
  puts [format "%-18s pass  %s" clocks_$check_mode "no unclocked register, loop or bad generated clock"]
} else {
  puts [format "%-18s FAIL  %s" clocks_$check_mode "[llength $problems] warnings"]
  incr failures
}

if {$failures > 0} {
  exit 1
}
