# core squares
# The core is cut into squares of equal size.  Each square has one tap of the top distribution at its centre.
proc square_of {x y} {
  global core_square square_count
  set core [[ord::get_db_block] getCoreArea]
  set column [expr {min($square_count - 1, max(0, ($x - [$core xMin]) / $core_square))}]
  set row [expr {min($square_count - 1, max(0, ($y - [$core yMin]) / $core_square))}]
  return $column,$row
}

proc tap_point {key} {
  global core_square
  set core [[ord::get_db_block] getCoreArea]
  lassign [split $key ,] column row
  return [list [expr {[$core xMin] + $column * $core_square + $core_square / 2}] \
    [expr {[$core yMin] + $row * $core_square + $core_square / 2}]]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc load_centre {loads} {
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

# The original gate keeps every macro clock pin and clock inverter, because a copy that clocked a macro (run 19) or
# the falling-edge capture registers' inverter (run 21) left their clocks without a partner in the synthesized
# netlist for the equivalence check.
proc stays_with_original {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master getType] eq "BLOCK" || [string match sg13g2_inv* [$master getName]]}]
}

proc copy_clock_gate {gate index members x y} {
  set block [ord::get_db_block]
  set master [$gate getMaster]
  set out_net [[$gate findITerm GCLK] getNet]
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
  $copy setLocation [expr {$x - [$master getWidth] / 2}] $y
  $copy setPlacementStatus PLACED
  return $copy
}

# leaf gate clusters: a leaf gate below the root net's gates has its loads are split by square, then halved along their wider spread until a group
# has at most the given count, and each group gets its own copy of the gate at its centre
proc cluster_leaf_gates {root_net limit load_limit} {
  set clusters 0
  foreach gate [find_instances sg13g2_slgcp_1 .] {
    if {[[$gate findITerm CLK] getNet] eq $root_net} {
      continue
    }
    set loads [input_loads [[$gate findITerm GCLK] getNet]]
    if {[llength [lsearch -all -inline -regexp [lmap iterm $loads {master_of $iterm}] {slgcp}]] > 0} {
      continue
    }
    array unset by_square
    set kept {}
    foreach iterm $loads {
      if {[stays_with_original $iterm]} {
        lappend kept $iterm
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend by_square([square_of $x $y]) $iterm
    }
    set groups {}
    foreach key [lsort [array names by_square]] {
      set groups [concat $groups [split_load_groups $by_square($key) $limit $load_limit]]
    }
    if {[llength $kept] > 0} {
      set groups [linsert $groups 0 $kept]
    }
    set index 0
    foreach group $groups {
      lassign [load_centre $group] x y
      if {$index == 0} {
        set master [$gate getMaster]
        $gate setLocation [expr {$x - [$master getWidth] / 2}] $y
        $gate setPlacementStatus PLACED
      } else {
        copy_clock_gate $gate $index $group $x $y
        incr clusters
      }
      incr index
    }
  }
  return $clusters
}

# root gates at the taps: every gate on the root net gets one copy at a square's tap for each group of at most
# the given count of its loads in that square
proc place_root_gates {root_net limit} {
  set copies {}
  set gates {}
  foreach iterm [input_loads $root_net] {
    if {[master_of $iterm] eq "sg13g2_slgcp_1"} {
      lappend gates [$iterm getInst]
    }
  }
  foreach gate [lsort -command compare_names $gates] {
    array unset by_square
    set kept {}
    foreach iterm [input_loads [[$gate findITerm GCLK] getNet]] {
      if {[stays_with_original $iterm]} {
        lappend kept $iterm
      } else {
        lassign [$iterm getAvgXY] found x y
        lappend by_square([square_of $x $y]) $iterm
      }
    }
    set groups {}
    if {[llength $kept] > 0} {
      lassign [load_centre $kept] x y
      lappend groups [list [square_of $x $y] $kept]
    }
    foreach key [lsort [array names by_square]] {
      foreach group [split_load_groups $by_square($key) $limit] {
        lappend groups [list $key $group]
      }
    }
    set index 0
    foreach item $groups {
      lassign $item key members
      lassign [tap_point $key] x y
      if {$index == 0} {
        set master [$gate getMaster]
        $gate setLocation [expr {$x - [$master getWidth] / 2}] $y
        $gate setPlacementStatus PLACED
        lappend copies [list $gate $key]
      } else {
        lappend copies [list [copy_clock_gate $gate root$index $members $x $y] $key]
      }
      incr index
    }
  }
  return $copies
}

# distribution below a root gate copy or an ungated buffer at a tap: a driver beside it feeds one buffer for each
# cluster of at most the given count of its loads, at the cluster's centre
# A net never takes its driver's name: a SPEF node name.N then reads as pin N of that instance, and the sign-off
# found 1,037 nets without parasitics on run 29.
# Each buffer is the smallest that drives its estimated load (pins and half perimeter, as split_load_groups
# counts them) within about 100 ps of output slew at the typical corner: a buf_4 up to 70 fF, a buf_8 up to
# 150 fF, else a buf_16.  Run 30's power reports gave the buf_16 drivers and buf_8 cluster buffers 23.7 of the
# clock network's 49.9 mW at full load, over half of it the cells' own internal power.
proc estimated_load {pin_cap points} {
  set xs {}
  set ys {}
  foreach point $points {
    lassign $point x y
    lappend xs $x
    lappend ys $y
  }
  set half_perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {$pin_cap + 0.17 * [to_microns $half_perimeter]}]
}

proc buffer_for_load {load} {
  if {$load <= 70} {
    return sg13g2_buf_4
  } elseif {$load <= 150} {
    return sg13g2_buf_8
  }
  return sg13g2_buf_16
}

proc distribute_below {inst limit load_limit} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  set loads [input_loads $net]
  set name [$net getName]
  lassign [$inst getLocation] x y
  set driver_point [list $x [expr {$y + [to_dbu 3.78]}]]
  # the clusters and their buffers first, so that the driver is sized for their input pins and the wire to them
  set clusters {}
  set driver_pins 0.0
  set cluster_points [list $driver_point]
  foreach group [split_load_groups $loads $limit $load_limit] {
    set points [lmap iterm $group {lrange [$iterm getAvgXY] 1 2}]
    set pin_cap [expr {5.0 * [llength $group]}]
    set master [$db findMaster [buffer_for_load [estimated_load $pin_cap [concat $points [list [load_centre $group]]]]]]
    lappend clusters [list $group $master]
    set driver_pins [expr {$driver_pins + ([$master getName] eq "sg13g2_buf_4" ? 3.7 : 8.6)}]
    lappend cluster_points [load_centre $group]
  }
  set driver_master [$db findMaster [buffer_for_load [estimated_load $driver_pins $cluster_points]]]
  set driver [odb::dbInst_create $block $driver_master ${name}_drive]
  set driven [odb::dbNet_create $block ${name}_drive_net]
  $driven setSigType CLOCK
  [$driver findITerm A] connect $net
  [$driver findITerm X] connect $driven
  $driver setLocation {*}$driver_point
  $driver setPlacementStatus PLACED
  set index 0
  foreach cluster $clusters {
    lassign $cluster group cluster_master
    set buffer [odb::dbInst_create $block $cluster_master ${name}_cluster$index]
    set cluster_net [odb::dbNet_create $block ${name}_cluster${index}_net]
    $cluster_net setSigType CLOCK
    [$buffer findITerm A] connect $driven
    [$buffer findITerm X] connect $cluster_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $cluster_net
    }
    lassign [load_centre $group] cx cy
    $buffer setLocation [expr {$cx - [$cluster_master getWidth] / 2}] $cy
    $buffer setPlacementStatus PLACED
    incr index
  }
  return $index
}

# ungated registers on the root net get one buffer at a square's tap for each group of at most the given count
# Other loads, the sample domain's clock mux, stay on the tap itself: behind an ungated buffer, its driver and the
# balance's delay cells, run 29's shift mode clocked the sample port's registers 1.97 ns after the mean of the port
# registers, against 1.2 ns.
proc place_ungated_buffers {root_net master_name limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  array unset by_square
  foreach iterm [input_loads $root_net] {
    if {![regexp {^sg13g2_s?dfr} [master_of $iterm]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend by_square([square_of $x $y]) $iterm
  }
  set buffers {}
  foreach key [lsort [array names by_square]] {
    set index 0
    foreach group [split_load_groups $by_square($key) $limit] {
      set name clk_ungated_[string map {, _} $key]_$index
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $root_net
      [$buffer findITerm X] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      lassign [tap_point $key] x y
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [to_dbu 7.56]}]
      $buffer setPlacementStatus PLACED
      lappend buffers [list $buffer $key]
      incr index
    }
  }
  return $buffers
}

# top distribution: a buffered H-tree from the centre of the core to the centre of every square
# Its levels branch south and north, then west and east to the quadrants' centres, then to the four squares of a
# quadrant.  The first level runs north and south because branches west and east of the centre would cross the
# west and east bank pairs, where Metal1 to Metal4 are blocked and Metal5 runs across.  Every buffer of a level drives the same wire and load, so that every tap sees the same delay.
proc build_htree {root_net master_name} {
  global core_square
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set core [$block getCoreArea]
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set full $core_square
  set half [expr {$core_square / 2}]
  set levels [list \
    [list [list 0 -$full] [list 0 $full]] \
    [list [list -$full 0] [list $full 0]] \
    [list [list -$half -$half] [list $half -$half] [list -$half $half] [list $half $half]]]
  set nodes [list [list $centre_x $centre_y $root_net]]
  set nets {}
  set level 0
  foreach offsets $levels {
    incr level
    set next {}
    set index 0
    foreach node $nodes {
      lassign $node x y net
      foreach offset $offsets {
        lassign $offset dx dy
        set bx [expr {$x + $dx}]
        set by [expr {$y + $dy}]
        set name clk_htree_${level}_$index
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation [expr {$bx - [$master getWidth] / 2}] $by
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set out [odb::dbNet_create $block ${name}_net]
        $out setSigType CLOCK
        [$buffer findITerm X] connect $out
        lappend next [list $bx $by $out]
        incr index
      }
      lappend nets $net
    }
    set nodes $next
  }
  set taps {}
  foreach node $nodes {
    lassign $node x y net
    lappend taps [square_of $x $y] $net
  }
  return [list $nets $taps]
}

# the tree builder's nets: every clock net below the given ones through buffers, inverters, muxes and gates,
# except the outputs of gates that drive at most eight registers, which need no tree
proc tree_nets {start_nets} {
  set listed {}
  set queue $start_nets
  array set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv|mux2|dlygate|slgcp)} $master]} {
        continue
      }
      set out ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
          set out [$candidate getNet]
        }
      }
      if {$out eq "" || [info exists seen([$out getName])]} {
        continue
      }
      set seen([$out getName]) 1
      set loads [input_loads $out]
      set leaf [expr {$master eq "sg13g2_slgcp_1" && [llength $loads] <= 8 && \
        [llength [lsearch -all -inline -regexp [lmap load $loads {master_of $load}] {^sg13g2_(slgcp|inv|buf)}]] == 0}]
      if {!$leaf} {
        lappend listed $out
      }
      lappend queue $out
    }
  }
  return $listed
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

# The cell is the largest whose delay at the slow corner stays within the deficit (0.72, 0.42, 0.33 and about
# 0.12 ns), so that a unit is never pushed past the latest.  The smallest step is a buf_2: as a buf_4, run 30's
# 1,839 hoisted cells took 9.5 mW at full load, 7.3 mW of it their own internal power.
proc balance_delay {iterm need name} {
  if {$need >= 0.72} {
    set cell sg13g2_dlygate4sd3_1
  } elseif {$need >= 0.42} {
    set cell sg13g2_dlygate4sd2_1
  } elseif {$need >= 0.33} {
    set cell sg13g2_dlygate4sd1_1
  } else {
    set cell sg13g2_buf_2
  }
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set pin "[$inst getName]/[[$iterm getMTerm] getName]"
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location [list [to_microns $x] [to_microns $y]] \
    -buffer_name $name -net_name ${name}_net
}

# A gate or buffer whose whole subtree is early takes the common delay above itself, so that one cell serves all
# of its units and a gate's enable check moves with its registers.  Run 21's first tree clocked a root gate of the
# scheduler at 2.33 ns and its registers at 4.37.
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
      if {$late > -1e8 && $need >= $tolerance} {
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
# each serving one group of loads cut in halves along their wider spread, until a group is within the count and,
# where a load limit is given, within that load in fF (3 fF a pin and 0.17 fF a micron of half perimeter)
proc split_load_groups {loads limit {load_limit 0}} {
  if {[llength $loads] <= 1} {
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
  set load [expr {3.0 * [llength $loads] + 0.17 * [to_microns [expr {$spread_x + $spread_y}]]}]
  if {[llength $loads] <= $limit && ($load_limit == 0 || $load <= $load_limit)} {
    return [list $loads]
  }
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set keyed [lmap iterm $loads {list [lindex [$iterm getAvgXY] $axis] $iterm}]
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_load_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $load_limit] \
    [split_load_groups [lrange $sorted $half end] $limit $load_limit]]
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

# latency by stage: earliest and latest rising arrival at each stage's end, against its budget
proc report_clock_stages {stages} {
  puts [format "%-34s %8s %8s %8s %8s" "clock stage end" pins earliest latest budget]
  foreach stage $stages {
    lassign $stage name pins budget
    set early 1e9
    set late -1e9
    set counted 0
    foreach pin $pins {
      set arrival [get_property [get_pins $pin] arrival_max_rise]
      if {$arrival eq "" || $arrival > 1e6} {
        continue
      }
      set early [expr {min($early, $arrival)}]
      set late [expr {max($late, $arrival)}]
      incr counted
    }
    if {$counted == 0} {
      puts [format "%-34s %8d %8s %8s %8.2f" $name 0 none none $budget]
      continue
    }
    set word [expr {$late <= $budget ? "" : "  over budget"}]
    puts [format "%-34s %8d %8.3f %8.3f %8.2f%s" $name $counted $early $late $budget $word]
  }
}

# the stages of core_clk from the pad to the registers, found by walking the tree below clk_root
proc core_clock_stages {root_net root_copies} {
  set leaf_gates {}
  set registers {}
  set queue [list $root_net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master eq "sg13g2_slgcp_1" && [lsearch -exact $root_copies $inst] < 0} {
        lappend leaf_gates [$inst getName]
      }
      if {[regexp {^sg13g2_s?dfr|^RM_} $master]} {
        lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate|slgcp)} $master]} {
        foreach candidate [$inst getITerms] {
          if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
            lappend queue [$candidate getNet]
          }
        }
      }
    }
  }
  set taps [lmap buffer [find_instances sg13g2_buf_16 {^clk_htree_3_}] {set pin "[$buffer getName]/X"}]
  return [list \
    [list pad u_pad_core_clk/p2c 0.30] \
    [list trunk clk_root_buf/X 1.15] \
    [list "top distribution" $taps 2.00] \
    [list "root gate input" [lmap gate $root_copies {set pin "[$gate getName]/CLK"}] 2.00] \
    [list "root gate output" [lmap gate $root_copies {set pin "[$gate getName]/GCLK"}] 2.30] \
    [list "leaf gate input" [lmap gate $leaf_gates {set pin $gate/CLK}] 2.85] \
    [list "leaf gate output" [lmap gate $leaf_gates {set pin $gate/GCLK}] 3.10] \
    [list registers $registers 3.10]]
}
