source [file join [file dirname [info script]] common.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "POWER SHARES FAIL: $message"
  exit 1
}

set power_dir [setting POWER_DIR build/power]
set odb [setting POWER_ODB build/pnr/final.odb]
set parasitics [setting POWER_PARASITICS extract]
set workloads {workload idle partial}
set report_dir $power_dir/reports
file mkdir $report_dir

# inputs
if {![file exists $odb]} {
  fail "database $odb is missing"
}
foreach workload $workloads {
  if {![file exists $power_dir/$workload.vcd]} {
    fail "activity $power_dir/$workload.vcd is missing"
  }
}
if {$parasitics ni {extract estimate}} {
  fail "parasitics must be extract or estimate, not $parasitics"
}

# design at the typical corner
read_db $odb
foreach file [corner_libraries typical] {
  read_liberty $file
}
set_layers

# parasitics
# the estimate comes before the constraints, because estimate_parasitics leaves out the nets of defined clocks
if {$parasitics eq "extract"} {
  set spef $power_dir/cdm_chip.spef
  file delete -force $spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  if {![file exists $spef]} {
    fail "extraction gave no parasitics, so $odb has no routing"
  }
  read_spef $spef
} else {
  estimate_parasitics -placement
}
read_sdc constraints/cdm_chip_func.sdc

# every driver of a net needs its parasitics, apart from the ports and the pads' pad pins
# the tree's dummy loads drive no net
report_parasitic_annotation -report_unannotated > $report_dir/parasitics.txt
set counted 0
set unannotated_drivers 0
set fh [open $report_dir/parasitics.txt]
foreach line [split [read $fh] \n] {
  set line [string trim $line]
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    incr counted
  } elseif {[string match */* $line] && ![string match */pad $line]} {
    set pin [get_pins -quiet $line]
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$pin eq "" || $net ni {"" NULL}} {
      incr unannotated_drivers
    }
  }
}
close $fh
if {$counted == 0} {
  fail "no driver count in $report_dir/parasitics.txt"
}
if {$unannotated_drivers > 0} {
  fail "$unannotated_drivers drivers have no parasitics, see $report_dir/parasitics.txt"
}

# the kit's memories and the pad ring, summed apart from the standard cells
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*"]
set pads [get_cells -filter "ref_name =~ sg13g2_IOPad* || ref_name == sg13g2_Corner || ref_name =~ sg13g2_Filler*"]
if {[llength $srams] != 10} {
  fail "expected 10 SRAMs, found [llength $srams]"
}

# total of the instance rows of report_power -instances, in watts
proc instance_total {report count} {
  set fh [open $report]
  set rows 0
  set total 0.0
  foreach line [split [read $fh] \n] {
    if {[llength $line] == 5 && [string is double -strict [lindex $line 3]]} {
      set total [expr {$total + [lindex $line 3]}]
      incr rows
    }
  }
  close $fh
  if {$rows != $count} {
    fail "$report holds $rows instance rows, expected $count"
  }
  return $total
}

# power of each workload
foreach workload $workloads {
  read_vcd -scope cdm_tb/dut $power_dir/$workload.vcd

  # every pin needs its activity from the simulation, clock pins of registers, gates and memories included
  set activity $report_dir/$workload.activity.txt
  report_activity_annotation -report_unannotated > $activity
  set annotated ""
  set unannotated ""
  set clock_pins 0
  set fh [open $activity]
  foreach line [split [read $fh] \n] {
    regexp {^vcd\s+(\d+)} $line -> annotated
    regexp {^unannotated\s+(\d+)} $line -> unannotated
    if {[regexp {/(CLK|GATE|GATE_N|A_CLK|A_BIST_CLK)$} [string trim $line]]} {
      incr clock_pins
    }
  }
  close $fh
  if {$annotated eq "" || $unannotated eq ""} {
    fail "no annotation counts in $activity"
  }
  # the count is unsigned and wraps when a few pins are annotated twice
  if {$unannotated >= 2**63} {
    set unannotated [expr {max(0, $unannotated - 2**64)}]
  }
  set coverage [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
  if {$coverage < 95.0 || $clock_pins > 0} {
    fail [format "%s: %.1f%% of pins annotated, %d clock pins without activity, see %s" \
      $workload $coverage $clock_pins $activity]
  }

  set design_report $report_dir/$workload.power.txt
  report_power -digits 6 > $design_report
  set total ""
  set fh [open $design_report]
  foreach line [split [read $fh] \n] {
    if {[lindex $line 0] eq "Total" && [llength $line] == 6 && [string is double -strict [lindex $line 4]]} {
      set total [lindex $line 4]
    }
  }
  close $fh
  if {$total eq ""} {
    fail "no total in $design_report"
  }

  report_power -instances $srams -digits 6 > $report_dir/$workload.srams.txt
  report_power -instances $pads -digits 6 > $report_dir/$workload.pads.txt
  set sram_power [instance_total $report_dir/$workload.srams.txt [llength $srams]]
  set pad_power [instance_total $report_dir/$workload.pads.txt [llength $pads]]
  set cell_power [expr {$total - $sram_power - $pad_power}]
  set core($workload) [expr {$cell_power + $sram_power}]
  puts [format "%-9s total %8.3f mW  cells %8.3f mW  SRAMs %7.3f mW  pads %7.3f mW  cells and SRAMs %8.3f mW  (%.1f%% of pins annotated)" \
    $workload [expr {1e3 * $total}] [expr {1e3 * $cell_power}] [expr {1e3 * $sram_power}] [expr {1e3 * $pad_power}] \
    [expr {1e3 * $core($workload)}] $coverage]
}

# shares of full load
puts "shares count standard cells and SRAMs, and leave the pad ring out of both the workload and full load"
set failures 0
foreach {workload limit} {idle 15.0 partial 45.0} {
  set share [expr {100.0 * $core($workload) / $core(workload)}]
  set verdict PASS
  if {!($share <= $limit)} {
    set verdict FAIL
    incr failures
  }
  puts [format "%-9s %5.1f%% of full load, limit %.0f%%  %s" $workload $share $limit $verdict]
}

if {$parasitics eq "estimate"} {
  puts "parasitics estimated from placement, so the shares are estimates"
  if {$failures > 0} {
    puts "POWER SHARES FAIL"
    exit 1
  }
  puts "POWER SHARES ESTIMATE PASS"
  exit 0
}
if {$failures > 0} {
  puts "POWER SHARES FAIL"
  exit 1
}
puts "POWER SHARES PASS"
