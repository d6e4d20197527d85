source [file join [file dirname [info script]] common.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "CLOCK POWER FAIL: $message"
  exit 1
}

set odb [setting CLOCK_POWER_ODB build/pnr/final.odb]
set parasitics [setting CLOCK_POWER_PARASITICS build/power/cdm_chip.spef]
set vcd_dir [setting CLOCK_POWER_VCD_DIR build/power]
set workloads [setting CLOCK_POWER_WORKLOADS {workload partial idle}]
set mapped [setting CLOCK_POWER_MAPPED 0]
set report [setting CLOCK_POWER_REPORT build/power/reports/clock_stages.txt]

if {![file exists $odb]} {
  fail "database $odb is missing"
}
foreach workload $workloads {
  if {![file exists $vcd_dir/$workload.vcd]} {
    fail "activity $vcd_dir/$workload.vcd is missing"
  }
}

# design at the typical corner, as make power-shares times it
read_db $odb
foreach file [corner_libraries typical] {
  read_liberty $file
}
set_layers

# the estimate comes before the constraints, because estimate_parasitics leaves out the nets of defined clocks
if {$parasitics eq "estimate"} {
  estimate_parasitics -placement
} elseif {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  fail "parasitics $parasitics are missing"
}
read_sdc constraints/cdm_chip_func.sdc
set block [ord::get_db_block]
set scene [sta::cmd_scene]

# the clock group: every cell whose outputs all drive clock nets, as make power-shares counts it
array set clock_net {}
foreach net [sta::find_all_clk_nets] {
  set clock_net([$net getName]) 1
}
proc output_iterms {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend outputs $iterm
    }
  }
  return $outputs
}
proc is_pad {inst} {
  return [regexp {^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad)} [[$inst getMaster] getName]]
}
set clock_cells {}
foreach inst [$block getInsts] {
  set outputs [output_iterms $inst]
  if {[llength $outputs] == 0 || [is_pad $inst]} continue
  set clocked 0
  foreach iterm $outputs {
    set net [$iterm getNet]
    if {$net ne "NULL" && [info exists clock_net([$net getName])]} {
      incr clocked
    }
  }
  if {$clocked == [llength $outputs]} {
    lappend clock_cells $inst
  }
}

# stages of core_clk, from the names that the tree stage and the ECO give their cells
proc is_delay_name {name} {
  return [regexp {^clk_(hoist|balance)_|^clk_10_eco\d*_balance} $name]
}
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}
# a gate is a root gate copy when only trunk, H-tree or delay cells stand between it and clk_root
proc is_root_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[regexp {^clk_(root|htree_)} [$net getName]]} {
      return 1
    }
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![is_delay_name [$driver getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
proc stage_of {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^clk_trunk_buf_\d+$|^clk_root_buf$} $name]} {
    return "pad and trunk"
  } elseif {[string match clk_htree_* $name]} {
    return "H-tree"
  } elseif {[regexp {^clk_10_eco\d*_balance} $name]} {
    return "ECO delay cells"
  } elseif {[regexp {^clk_(hoist|balance)_} $name]} {
    return "tree stage delay cells"
  } elseif {[regexp {_cluster\d+$} $name]} {
    return "cluster buffers"
  } elseif {[regexp {_drive$|^clk_ungated_} $name]} {
    return "root gate copies and drivers"
  } elseif {$master eq "sg13g2_slgcp_1"} {
    return [expr {[is_root_gate $inst] ? "root gate copies and drivers" : "leaf gate copies"}]
  }
  return "other clock cells"
}
set stages {"pad and trunk" "H-tree" "root gate copies and drivers" "cluster buffers" "leaf gate copies"
  "tree stage delay cells" "ECO delay cells" "other clock cells"}
array set stage {}
foreach inst $clock_cells {
  set stage([$inst getName]) [stage_of $inst]
}

# share of each output net's capacitance that is wire, from the parasitics read above
array set wire_share {}
foreach inst $clock_cells {
  set wire 0.0
  set total 0.0
  foreach iterm [output_iterms $inst] {
    set net [sta::find_net [[$iterm getNet] getName]]
    set wire [expr {$wire + [$net wire_capacitance $scene max]}]
    set total [expr {$total + [$net capacitance $scene max]}]
  }
  set wire_share([$inst getName]) [expr {$total > 0 ? $wire / $total : 0.0}]
}

# Activity on a database of another stage is mapped by name from the final netlist's simulation: every copy of a
# clock gate takes the measured output of its original gate, whose name both netlists keep, and a buffer or delay
# cell takes the activity of the net that drives it.  The walk goes down from the clock pad.
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc measured_activity {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return ""
  }
  lassign [get_property $pin activity] density duty origin
  if {$origin ne "vcd"} {
    return ""
  }
  return [list $density $duty]
}
proc map_clock_activity {} {
  set block [ord::get_db_block]

  # every copy of a gate and its original share the enable, so any measured one serves them all
  array unset ::gate_activity
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set activity [measured_activity [$inst getName]/GCLK]
    if {$activity ne ""} {
      regsub {_copy(root)?\d+$} [$inst getName] {} original
      set ::gate_activity($original) $activity
    }
  }

  set pad_pin [[$block findInst u_pad_core_clk] findITerm p2c]
  # the pad's output carries the clock's own activity, whatever its origin
  lassign [get_property [get_pins [pin_name $pad_pin]] activity] density duty origin
  if {!($density > 0)} {
    fail "the clock pad's output has no activity"
  }
  set activity [list $density $duty]
  set queue [list [list [$pad_pin getNet] $activity]]
  set mapped 0
  set gates 0
  array set seen {}
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net activity
    set queue [lrange $queue 1 end]
    if {[info exists seen([$net getName])]} continue
    set seen([$net getName]) 1
    lassign $activity density duty
    # get_property gives transitions per second, and set_power_activity takes them per nanosecond
    foreach iterm [$net getITerms] {
      set_power_activity -pins [get_pins [pin_name $iterm]] -density [expr {$density * 1e-9}] -duty $duty
      incr mapped
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp|mux2)} $master]} continue
      foreach out [output_iterms $inst] {
        if {[$out getNet] eq "NULL"} continue
        set next $activity
        if {$master eq "sg13g2_slgcp_1"} {
          regsub {_copy(root)?\d+$} [$inst getName] {} original
          if {![info exists ::gate_activity($original)]} {
            fail "clock gate [$inst getName] has no measured copy or original $original"
          }
          set next $::gate_activity($original)
          incr gates
        } elseif {[regexp {^sg13g2_mux2} $master]} {
          set measured [measured_activity [pin_name $out]]
          if {$measured ne ""} {
            set next $measured
          }
        }
        lappend queue [list [$out getNet] $next]
      }
    }
  }
  puts "activity mapped onto $mapped clock pins below core_clk, $gates clock gates"
}

set fh [open $report w]
puts $fh [format "%-9s %-30s %7s %9s %9s %9s %9s %7s" workload stage cells internal pins wire total share]
foreach workload $workloads {
  read_vcd -scope cdm_tb/dut $vcd_dir/$workload.vcd
  if {$mapped} {
    map_clock_activity
  }

  # the clock group as report_power gives it, against which the stages must add up
  set group_report [file rootname $report].$workload.power.txt
  report_power -digits 6 > $group_report
  set clock_group ""
  set gh [open $group_report]
  foreach line [split [read $gh] \n] {
    if {[lindex $line 0] eq "Clock" && [llength $line] == 6} {
      set clock_group [lindex $line 4]
    }
  }
  close $gh
  if {$clock_group eq ""} {
    fail "no Clock row in $group_report"
  }

  foreach name $stages {
    set sum($name) {0 0.0 0.0 0.0 0.0}
    set wire_of($name) 0.0
  }
  set wire_total 0.0
  set group_total 0.0
  foreach inst $clock_cells {
    set name [$inst getName]
    lassign [sta::instance_power [sta::find_instance $name] $::scene] internal switching leakage total
    set wire [expr {$switching * $wire_share($name)}]
    lassign $sum($stage($name)) count s_internal s_pins s_leakage s_total
    set wire_of($stage($name)) [expr {$wire_of($stage($name)) + $wire}]
    set sum($stage($name)) [list [expr {$count + 1}] [expr {$s_internal + $internal}] \
      [expr {$s_pins + $switching - $wire}] [expr {$s_leakage + $leakage}] [expr {$s_total + $total - $wire}]]
    set wire_total [expr {$wire_total + $wire}]
    set group_total [expr {$group_total + $total}]
  }
  if {!(abs($group_total - $clock_group) <= 1e-3 * $clock_group)} {
    fail [format "%s: the clock cells add up to %.3f mW, and the Clock group is %.3f mW" $workload \
      [expr {1e3 * $group_total}] [expr {1e3 * $clock_group}]]
  }
  foreach name $stages {
    lassign $sum($name) count internal pins leakage total
    puts $fh [format "%-9s %-30s %7d %9.3f %9.3f %9s %9.3f %6.1f%%" $workload $name $count [expr {1e3 * $internal}] \
      [expr {1e3 * $pins}] "" [expr {1e3 * $total}] [expr {100.0 * $total / $group_total}]]
  }
  foreach name $stages {
    puts $fh [format "%-9s %-30s %7s %9s %9s %9.3f" $workload "  wire, $name" "" "" "" [expr {1e3 * $wire_of($name)}]]
  }
  puts $fh [format "%-9s %-30s %7s %9s %9s %9.3f %9.3f %6.1f%%" $workload "clock wire" "" "" "" \
    [expr {1e3 * $wire_total}] [expr {1e3 * $wire_total}] [expr {100.0 * $wire_total / $group_total}]]
  puts $fh [format "%-9s %-30s %7d %9s %9s %9s %9.3f %6.1f%%" $workload "clock group" [llength $clock_cells] "" "" "" \
    [expr {1e3 * $group_total}] 100.0]
  lassign [sta::instance_power [sta::find_instance u_pad_core_clk] $scene] internal switching leakage total
  puts $fh [format "%-9s %-30s %7d %9.3f %9.3f %9s %9.3f  (pad ring group)" $workload "clock pad" 1 \
    [expr {1e3 * $internal}] [expr {1e3 * $switching}] "" [expr {1e3 * $total}]]
}
close $fh
puts [string trimright [read [open $report]]]
puts "CLOCK POWER DONE"
