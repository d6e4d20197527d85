# clock gate cloning: each gate's loads are split by a grid of the given pitch, and every occupied square but the
# first gets its own copy of the gate, placed at the centre of its loads
proc clone_clock_gates {pitch leaf_only} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_slgcp_1]
  set core [$block getCoreArea]
  set step [to_dbu $pitch]
  set clones 0
  foreach gate [find_instances sg13g2_slgcp_1 .] {
    set out_net [[$gate findITerm GCLK] getNet]
    set loads {}
    set drives_gate 0
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
          set drives_gate 1
        }
      }
    }
    if {$leaf_only == $drives_gate} {
      continue
    }
    array unset squares
    # The original gate keeps every macro clock pin and clock inverter, wherever it lies, because a copy that
    # clocked a macro (run 19) or the falling-edge capture registers' inverter (run 21) left their clocks without
    # a partner in the synthesized netlist for the equivalence check.
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      set load_master [[$iterm getInst] getMaster]
      if {[$load_master getType] eq "BLOCK" || [string match sg13g2_inv* [$load_master getName]]} {
        set key macro
      } else {
        set key [expr {($x - [$core xMin]) / $step}],[expr {($y - [$core yMin]) / $step}]
      }
      lappend squares($key) $iterm
    }
    set keys [lsort [array names squares]]
    if {[info exists squares(macro)]} {
      set keys [concat macro [lsearch -all -inline -exact -not $keys macro]]
    }
    set index 0
    foreach key $keys {
      set members $squares($key)
      set sum_x 0
      set sum_y 0
      foreach iterm $members {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      set centre_x [expr {$sum_x / [llength $members]}]
      set centre_y [expr {$sum_y / [llength $members]}]
      if {$index == 0} {
        set copy $gate
      } else {
        set copy [odb::dbInst_create $block $master "[$gate getName]_copy$index"]
        foreach pin {CLK GATE SCE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$out_net getName]_copy$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach iterm $members {
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      $copy setLocation [expr {$centre_x - [$master getWidth] / 2}] $centre_y
      $copy setPlacementStatus PLACED
      incr index
    }
  }
  return $clones
}

# clock balancing: every subtree that feeds the registers of one gate alone is a unit, and a unit that is early
# against the target gets a delay cell at its input
proc clock_units {root_net} {
  # walk the tree from the root; a register is a sink, a buffer, inverter, delay cell or gate passes the clock on
  set units {}
  set queue [list [list $root_net root]]
  array set below {}
  set order {}
  array set children {}
  array set group_of {}
  array set sinks_of {}
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net group
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master] || $master eq "sg13g2_slgcp_1"} {
        set out ""
        foreach candidate [$inst getITerms] {
          if {[$candidate isOutputSignal]} {
            set out $candidate
          }
        }
        if {$out eq "" || [$out getNet] eq "NULL"} {
          continue
        }
        set child_group [expr {$master eq "sg13g2_slgcp_1" ? [$inst getName] : $group}]
        lappend children($net) [list $iterm [$out getNet] $child_group]
        lappend queue [list [$out getNet] $child_group]
      } elseif {[regexp {^sg13g2_s?dfr|^RM_} $master]} {
        lappend sinks_of($net) [list $iterm $group]
      }
    }
    lappend order $net
  }
  # groups and latest arrival below each net, from the leaves up
  array set groups {}
  array set latest {}
  foreach net [lreverse $order] {
    set set {}
    set late -1e9
    if {[info exists sinks_of($net)]} {
      foreach item $sinks_of($net) {
        lassign $item iterm group
        lappend set $group
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival > $late && $arrival < 1e6} {
          set late $arrival
        }
      }
    }
    if {[info exists children($net)]} {
      foreach item $children($net) {
        lassign $item iterm child_net child_group
        foreach g $groups($child_net) { lappend set $g }
        if {$latest($child_net) > $late} {
          set late $latest($child_net)
        }
      }
    }
    set groups($net) [lsort -unique $set]
    set latest($net) $late
  }
  array unset ::clock_latest
  array unset ::clock_children
  array set ::clock_latest [array get latest]
  array set ::clock_children [array get children]
  # a unit is the input pin of the highest cell whose subtree holds one group, where its parent net holds several
  foreach net $order {
    set mixed [expr {[llength $groups($net)] > 1}]
    if {$mixed && [info exists sinks_of($net)]} {
      foreach item $sinks_of($net) {
        lassign $item iterm group
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        lappend units [list $iterm [get_property $pin arrival_max_rise]]
      }
    }
    if {![info exists children($net)]} {
      continue
    }
    set mixed [expr {$mixed || [info exists sinks_of($net)]}]
    foreach item $children($net) {
      lassign $item iterm child_net child_group
      if {$mixed && [llength $groups($child_net)] == 1 && $latest($child_net) > -1e8} {
        lappend units [list $iterm $latest($child_net)]
      }
    }
  }
  return $units
}

proc balance_delay {iterm need name} {
  if {$need >= 0.6} {
    set cell sg13g2_dlygate4sd3_1
  } elseif {$need >= 0.4} {
    set cell sg13g2_dlygate4sd2_1
  } elseif {$need >= 0.25} {
    set cell sg13g2_dlygate4sd1_1
  } else {
    set cell sg13g2_buf_4
  }
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set pin "[$inst getName]/[[$iterm getMTerm] getName]"
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location [list [to_microns $x] [to_microns $y]] \
    -buffer_name $name -net_name ${name}_net
}

# A gate whose whole subtree is early takes the common delay above itself, so that its enable check moves with
# its registers.  Run 21's first tree clocked a root gate of the scheduler at 2.33 ns and its registers at 4.37.
proc hoist_gate_delay {root_net target tolerance round} {
  clock_units $root_net
  set inserted 0
  set queue [list $root_net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {![info exists ::clock_children($net)]} {
      continue
    }
    foreach item $::clock_children($net) {
      lassign $item iterm child_net child_group
      set late $::clock_latest($child_net)
      set need [expr {$target - $late}]
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1" && $late > -1e8 && $need >= $tolerance} {
        balance_delay $iterm $need clk_hoist_${round}_$inserted
        incr inserted
      } else {
        lappend queue $child_net
      }
    }
  }
  return $inserted
}

proc balance_clock {root_net percentile tolerance rounds} {
  set added 0
  set lates [lsort -real [lmap unit [clock_units $root_net] {lindex $unit 1}]]
  set target [lindex $lates [expr {int($percentile / 100.0 * ([llength $lates] - 1))}]]
  puts "clock balance target [format %.3f $target] ns over [llength $lates] units"
  for {set round 1} {$round <= $rounds} {incr round} {
    set inserted [hoist_gate_delay $root_net $target $tolerance $round]
    puts "clock gate hoist round $round: $inserted delay cells"
    incr added $inserted
    if {$inserted == 0} {
      break
    }
    estimate_parasitics -placement
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    set inserted 0
    foreach unit [clock_units $root_net] {
      lassign $unit iterm late
      set need [expr {$target - $late}]
      if {$need < $tolerance} {
        continue
      }
      balance_delay $iterm $need clk_balance_${round}_$inserted
      incr inserted
    }
    puts "clock balance round $round: $inserted delay cells"
    incr added $inserted
    if {$inserted == 0} {
      break
    }
    estimate_parasitics -placement
  }
  return $added
}

# fanout split: a clock buffer with more loads than the library's limit of 8 shares them with copies of itself,
# each serving one group of loads cut in halves along their wider spread
proc split_load_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set keyed [lmap iterm $loads {list [lindex [$iterm getAvgXY] $axis] $iterm}]
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_load_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_load_groups [lrange $sorted $half end] $limit]]
}

proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $limit || $driver eq "NULL"} {
      continue
    }
    set buffer [$driver getInst]
    set master [$buffer getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      puts "clock fanout: [$buffer getName] ([$master getName]) drives [llength $loads] loads and is not split"
      continue
    }
    set input_net [[$buffer findITerm A] getNet]
    set index 0
    foreach group [lrange [split_load_groups $loads $limit] 1 end] {
      incr index
      set copy [odb::dbInst_create $block $master "[$buffer getName]_split$index"]
      [$copy findITerm A] connect $input_net
      set copy_net [odb::dbNet_create $block "[$net getName]_split$index"]
      $copy_net setSigType CLOCK
      [$copy findITerm X] connect $copy_net
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $copy_net
      }
      set count [llength $group]
      $copy setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] [expr {$sum_y / $count}]
      $copy setPlacementStatus PLACED
      incr added
    }
  }
  return $added
}

# Synthesis builds each falling-edge register as a rising-edge scan flop behind an inverter, and an inv_1 that
# clocks a byte of them gave 208 ps of clock slew at the typical corner, against 150 (run 19).
proc upsize_clock_inverters {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set swapped 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^sg13g2_inv_[12]$} $name]} {
        $inst swapMaster $master
        incr swapped
      }
    }
  }
  return $swapped
}
