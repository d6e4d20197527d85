source [file join [file dirname [info script]] common.tcl]

# one mode's slack, core clock latency and register clock-pin slew on the clock trim's routes
set ::env(CORNERS) "slow typical fast"
set mode $::env(CHECK_MODE)
set stage $::env(CLOCK_CHECK_STAGE)
set ::env(SDC_FILE) constraints/cdm_chip_$mode.sdc
load_checkpoint $stage
read_constraints
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
read_extracted $pnr_dir/reports/${stage}.spef

set report [open $pnr_dir/reports/${stage}_check_$mode.txt w]
set failures 0
proc result {name ok value limit} {
  global failures report mode
  if {!$ok} {
    incr failures
  }
  set line [format "%-6s %-16s %-4s  %-24s %s" $mode $name [expr {$ok ? "pass" : "FAIL"}] $value $limit]
  puts $line
  puts $report $line
}

# setup at the slow corner and hold at the fast one, as the sign-off reads them
foreach {name side corner} {setup max slow hold min fast} {
  set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1]
  set worst 1e9
  foreach end $ends {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  if {[llength $ends] == 0} {
    error "clock trim check: no $name path at the $corner corner"
  }
  result ${name}_$corner [expr {$worst >= 0.0}] [format "%.3f ns" $worst] "at least 0 ns"
}

# core clock latency at the slow corner, as flow/targets.tcl reads it
# In shift mode core_clk also clocks the sample domain through its clock multiplexer, so the figure is read in the
# other modes only.
if {$mode ne "shift"} {
  sta::redirect_string_begin
  report_clock_latency -clock core_clk -scenes slow
  set text [sta::redirect_string_end]
  puts $report $text
  if {![regexp {([\d.]+)\s+([\d.]+)\s+latency} $text match low high]} {
    error "clock trim check: the latency report of core_clk was not read"
  }
  result insertion_delay [expr {$high <= 3.5}] "$high ns" "3.5 ns"
  result skew [expr {$high - $low <= 0.7}] [format "%.3f ns" [expr {$high - $low}]] "0.7 ns"
}

# register clock pins at the typical corner
array set keys {-scenes typical}
set scenes [sta::parse_scenes_or_all keys]
set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set slew [$vertex slew_scenes_string $rf $scenes max 0 6]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
}
result clock_slew [expr {$worst <= 0.150}] [format "%.1f ps" [expr {1000 * $worst}]] "150 ps ($worst_pin)"

# A miss is reported and left to the sign-off and the targets, which judge the final database; only a check that
# cannot run stops the make.
puts $report "$failures missed"
close $report
puts "clock trim check, $mode: $failures missed"
