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

# unit of each instance
# Synthesis flattens the units after mapping, so logic cells (_012345_), repair buffers and the clock tree carry
# no unit's name. Such a cell takes the unit of the instances that it drives, and one that drives several units
# counts as shared. Root gates (u_cg_*) sit beside their units, so they are traced the same way.
set block [ord::get_db_block]
array set unit {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad)} [[$inst getMaster] getName]]} {
    set unit($name) "pad ring"
  } elseif {[regexp {^u_core\.([^.]+)\.} $name -> top] && ![string match u_cg_* $top]} {
    set unit($name) [string map {\\ {}} $top]
  } elseif {[regexp {^u_core\.[^.]+$} $name]} {
    set unit($name) u_core
  }
}

proc driven_unit {inst} {
  global unit
  set name [$inst getName]
  if {[info exists unit($name)]} {
    return $unit($name)
  }
  # an empty unit marks a cell on the current trace, so that a loop through latches ends
  set unit($name) ""
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getBTerms]] > 0} {
      lappend found "top level"
    }
    foreach load [$net getITerms] {
      if {[$load getIoType] eq "OUTPUT"} continue
      set load_unit [driven_unit [$load getInst]]
      if {$load_unit eq "pad ring"} {
        set load_unit "top level"
      }
      if {$load_unit ni {"" "no fan-out"}} {
        lappend found $load_unit
      }
    }
  }
  set found [lsort -unique $found]
  switch [llength $found] {
    0 {set unit($name) "no fan-out"}
    1 {set unit($name) [lindex $found 0]}
    default {set unit($name) shared}
  }
  return $unit($name)
}

interp recursionlimit {} 20000
foreach inst [$block getInsts] {
  driven_unit $inst
}
set all_cells [get_cells *]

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
  set fh [open $design_report]
  foreach line [split [read $fh] \n] {
    if {[llength $line] == 6 && [string is double -strict [lindex $line 4]]} {
      set group($workload,[lindex $line 0]) [lrange $line 1 4]
    }
  }
  close $fh
  foreach name {Sequential Combinational Clock Macro Pad Total} {
    if {![info exists group($workload,$name)]} {
      fail "no $name row in $design_report"
    }
  }
  set total [lindex $group($workload,Total) 3]

  report_power -instances $srams -digits 6 > $report_dir/$workload.srams.txt
  report_power -instances $pads -digits 6 > $report_dir/$workload.pads.txt
  set sram_power [instance_total $report_dir/$workload.srams.txt [llength $srams]]
  set pad_power [instance_total $report_dir/$workload.pads.txt [llength $pads]]
  set cell_power [expr {$total - $sram_power - $pad_power}]
  set core($workload) [expr {$cell_power + $sram_power}]
  set sram($workload) $sram_power
  set pad($workload) $pad_power

  # instances that the clock group counts, since each of their outputs drives a clock net
  if {![info exists on_clock]} {
    array set clock_net {}
    foreach net [sta::find_all_clk_nets] {
      set clock_net([$net getName]) 1
    }
    array set on_clock {}
    foreach inst [$block getInsts] {
      set outputs 0
      set clocked 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && [info exists clock_net([$net getName])]} {
          incr clocked
        }
      }
      if {$outputs > 0 && $clocked == $outputs && $unit([$inst getName]) ne "pad ring"} {
        set on_clock([$inst getName]) 1
      }
    }
  }

  # every instance's row, summed by unit
  set instances_report $report_dir/$workload.instances.txt
  report_power -instances $all_cells -digits 6 > $instances_report
  set rows 0
  set clock_total($workload) 0.0
  set fh [open $instances_report]
  foreach line [split [read $fh] \n] {
    if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage sum name]
        || ![string is double -strict $sum]} continue
    if {![info exists unit($name)]} {
      fail "instance $name in $instances_report has no unit"
    }
    set key $workload,$unit($name)
    if {![info exists unit_power($key)]} {
      set unit_power($key) {0.0 0.0 0.0 0.0}
      set unit_clock($key) 0.0
    }
    set unit_power($key) [lmap old $unit_power($key) new [list $internal $switching $leakage $sum] {expr {$old + $new}}]
    if {[info exists on_clock($name)]} {
      set unit_clock($key) [expr {$unit_clock($key) + $sum}]
      set clock_total($workload) [expr {$clock_total($workload) + $sum}]
    }
    incr rows
  }
  close $fh
  if {$rows != [llength $all_cells]} {
    fail "$instances_report holds $rows instance rows, expected [llength $all_cells]"
  }
  puts [format "%-9s total %8.3f mW  cells %8.3f mW  SRAMs %7.3f mW  pads %7.3f mW  cells and SRAMs %8.3f mW  (%.1f%% of pins annotated)" \
    $workload [expr {1e3 * $total}] [expr {1e3 * $cell_power}] [expr {1e3 * $sram_power}] [expr {1e3 * $pad_power}] \
    [expr {1e3 * $core($workload)}] $coverage]
}

# breakdown of each workload, in mW
# The clock group holds every cell whose outputs are all on a clock network (buffers, inverters, gates and
# muxes) with the switching of the nets that they drive, which reach the register and SRAM clock pins. The
# clock pins' internal power stays with the registers and SRAMs, and the clock pad with the pad ring.
proc mw {watts} {
  return [format %8.3f [expr {1e3 * $watts}]]
}
proc row {table workload name figures share} {
  puts [format "%-6s %-9s %-22s%s %7s" $table $workload $name [join [lmap figure $figures {format " %s" [mw $figure]}] ""] $share]
}
proc percent {part whole} {
  return [format %.1f%% [expr {100.0 * $part / $whole}]]
}
proc check_residual {what workload residual total} {
  if {!(abs($residual) <= 1e-3 * abs($total))} {
    fail [format "%s of %s leave %.3f mW of the total %.3f mW" $what $workload [expr {1e3 * $residual}] [expr {1e3 * $total}]]
  }
}

puts [format "%-6s %-9s %15s %9s %7s %9s" load "" "cells and SRAMs" "pad ring" share leakage]
foreach workload $workloads {
  set leakage [expr {[lindex $group($workload,Total) 2] - [lindex $group($workload,Pad) 2]}]
  puts [format "%-6s %-9s %15s %9s %7s %9.4f" load $workload [mw $core($workload)] [mw $pad($workload)] \
    [percent $core($workload) $core(workload)] [expr {1e3 * $leakage}]]
}

puts [format "%-6s %-9s %-22s %8s %8s %8s %8s %7s" group "" "" internal switching leakage total share]
foreach workload $workloads {
  set sum {0.0 0.0 0.0 0.0}
  foreach {name label} {Clock "clock tree" Sequential registers Combinational "combinational logic" Macro SRAMs} {
    row group $workload $label $group($workload,$name) [percent [lindex $group($workload,$name) 3] $core($workload)]
    set sum [lmap old $sum new $group($workload,$name) {expr {$old + $new}}]
  }
  row group $workload "cells and SRAMs" $sum [percent [lindex $sum 3] $core($workload)]
  row group $workload "pad ring" $group($workload,Pad) ""
  set sum [lmap old $sum new $group($workload,Pad) {expr {$old + $new}}]
  set residual [lmap whole $group($workload,Total) part $sum {expr {$whole - $part}}]
  row group $workload residual $residual ""
  check_residual "the groups" $workload [lindex $residual 3] [lindex $group($workload,Total) 3]

  # the groups against the instance sums that the shares use
  check_residual "the SRAM instances" $workload [expr {$sram($workload) - [lindex $group($workload,Macro) 3]}] \
    [lindex $group($workload,Total) 3]
  check_residual "the pad instances" $workload [expr {$pad($workload) - [lindex $group($workload,Pad) 3]}] \
    [lindex $group($workload,Total) 3]
}

# the largest units, then the rest, which the units file lists in full
# the clock column holds the part of each unit that the clock group counts
set classes {shared "top level" "no fan-out" "pad ring"}
set shown 12
puts [format "%-6s %-9s %-22s %8s %8s %8s %8s %8s %7s" unit "" "" internal switching leakage total clock share]
foreach workload $workloads {
  set units {}
  foreach key [array names unit_power $workload,*] {
    set name [string range $key [string length $workload,] end]
    set figures($name) [concat $unit_power($key) $unit_clock($key)]
    if {$name ni $classes} {
      lappend units [list $name [lindex $unit_power($key) 3]]
    }
  }
  set units [lmap entry [lsort -real -decreasing -index 1 $units] {lindex $entry 0}]
  foreach class $classes {
    if {![info exists figures($class)]} {
      set figures($class) {0.0 0.0 0.0 0.0 0.0}
    }
  }

  set fh [open $report_dir/$workload.units.txt w]
  puts $fh [format "%-24s %8s %8s %8s %8s %8s" "mW" internal switching leakage total clock]
  foreach name [concat $units $classes] {
    puts $fh [format "%-24s%s" $name [join [lmap figure $figures($name) {format " %s" [mw $figure]}] ""]]
  }
  close $fh

  set sum {0.0 0.0 0.0 0.0 0.0}
  set other {0.0 0.0 0.0 0.0 0.0}
  foreach name $units {
    if {[lsearch -exact $units $name] < $shown} {
      row unit $workload $name $figures($name) [percent [lindex $figures($name) 3] $core($workload)]
    } else {
      set other [lmap old $other new $figures($name) {expr {$old + $new}}]
    }
    set sum [lmap old $sum new $figures($name) {expr {$old + $new}}]
  }
  row unit $workload "other units" $other [percent [lindex $other 3] $core($workload)]
  foreach class $classes {
    set share [expr {$class eq "pad ring" ? "" : [percent [lindex $figures($class) 3] $core($workload)]}]
    row unit $workload $class $figures($class) $share
    set sum [lmap old $sum new $figures($class) {expr {$old + $new}}]
  }
  set whole [concat $group($workload,Total) [lindex $group($workload,Clock) 3]]
  set residual [lmap all $whole part $sum {expr {$all - $part}}]
  row unit $workload residual $residual ""
  check_residual "the units" $workload [lindex $residual 3] [lindex $group($workload,Total) 3]
  check_residual "the clock network's instances" $workload [lindex $residual 4] [lindex $group($workload,Total) 3]
  array unset figures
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
