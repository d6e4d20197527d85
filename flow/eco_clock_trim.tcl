source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_check.tcl]

# The ECO rounds balance the tree ahead of their own repair and routing, which move it again (run 43: 0.75 ns of
# skew on the final database), so the tree is trimmed once more here, on the last routes.
set ::env(CORNERS) "slow fast"
set eco_from $::env(ECO_FROM)
set eco_name $::env(ECO_NAME)
load_checkpoint $eco_from
read_constraints
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set_cell_choices
set block [ord::get_db_block]

# the open-net stage's extraction of the input, capacitance scaled as the sign-off's
read_extracted $pnr_dir/reports/${eco_from}.spef
report_worst_slack -max
report_worst_slack -min

# skew window
# Skew is read as flow/targets.tcl reads it, at the slow corner with the constraints' derates: the latest late
# latency less the earliest early one, for the clock's rising and falling edges apart.  The goal leaves 0.15 ns of
# the specification's 0.7 ns to the routes of the changed nets, and the insertion goal 0.05 ns of its 3.5 ns.  A
# lift moves a sink's early latency by about 0.88 of its late one, the ratio of the two on the tree stage's database.
set skew_goal 0.55
set insertion_goal 3.45
set lift_ratio 0.88
set setup_floor 0.02
set hold_floor 0.02
set half_period [expr {[get_property [get_clocks core_clk] period] / 2.0}]

proc core_clock_latency {label} {
  sta::redirect_string_begin
  report_clock_latency -clock core_clk -scenes slow
  set text [sta::redirect_string_end]
  puts "clock trim: $label"
  puts $text
}

proc sta_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc is_delay_cell {inst} {
  return [expr {[regexp {^clk_.*(hoist|balance)} [$inst getName]]
    && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]}]
}

# the tree below clk_root
# Sinks are the core clock's register and macro clock pins as the timer lists them.
set sinks [dict create]
foreach pin [all_registers -clock core_clk -clock_pins] {
  dict set sinks [sta::sta_to_db_pin $pin] 1
}
proc walk_clock_tree {root_net} {
  global sinks tree_children tree_sinks tree_parent tree_order
  array unset tree_children
  array unset tree_sinks
  array unset tree_parent
  set tree_order {}
  set queue [list $root_net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend tree_order $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp)} $master]} {
        set out [output_iterm $inst]
        if {$out eq "" || [info exists tree_parent([$out getNet])]} {
          continue
        }
        set child [$out getNet]
        lappend tree_children($net) [list $iterm $child]
        set tree_parent($child) $net
        lappend queue $child
      } elseif {[dict exists $sinks $iterm]} {
        lappend tree_sinks($net) $iterm
      }
    }
  }
  return [llength $tree_order]
}

# A span is the early and late latency at the slow corner of the clock's rising edge, then of its falling edge.
# Each arrival at a sink pin is read from the timer's paths there, whose tags name the corner and the clock edge
# that launched them, since a pin's early arrival property is the fast corner's once that corner is loaded.
proc sink_span {iterm} {
  global half_period
  set pin [sta_pin $iterm]
  array set arrival {rise,min 1e9 rise,max -1e9 fall,min 1e9 fall,max -1e9}
  foreach pin_edge {rise fall} {
    foreach side {min max} {
      set paths [[lindex [$pin vertices] 0] path_iterator $pin_edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\d+ slow [\^v](min|max) core_clk ([\^v]) } [$path tag] -> tag_side clock_edge]} {
          continue
        }
        set edge [expr {$clock_edge eq "^" ? "rise" : "fall"}]
        set latency [expr {1e9 * [$path arrival] - ($edge eq "fall" ? $half_period : 0.0)}]
        if {$side eq "min"} {
          set arrival($edge,min) [expr {min($arrival($edge,min), $latency)}]
        } else {
          set arrival($edge,max) [expr {max($arrival($edge,max), $latency)}]
        }
      }
      $paths finish
    }
  }
  if {$arrival(rise,max) < 0 || $arrival(fall,max) < 0 || $arrival(rise,min) > 1e6 || $arrival(fall,min) > 1e6} {
    return {}
  }
  return [list $arrival(rise,min) $arrival(rise,max) $arrival(fall,min) $arrival(fall,max)]
}

proc merge_spans {a b} {
  lassign $a a0 a1 a2 a3
  lassign $b b0 b1 b2 b3
  return [list [expr {min($a0, $b0)}] [expr {max($a1, $b1)}] [expr {min($a2, $b2)}] [expr {max($a3, $b3)}]]
}

proc net_span {net} {
  global tree_children tree_sinks span sink_spans sink_count
  set merged {1e9 -1e9 1e9 -1e9}
  set sink_count($net) 0
  if {[info exists tree_sinks($net)]} {
    incr sink_count($net) [llength $tree_sinks($net)]
    foreach iterm $tree_sinks($net) {
      set value [sink_span $iterm]
      if {$value eq {}} {
        continue
      }
      set sink_spans($iterm) $value
      set merged [merge_spans $merged $value]
    }
  }
  if {[info exists tree_children($net)]} {
    foreach item $tree_children($net) {
      set merged [merge_spans $merged $span([lindex $item 1])]
      incr sink_count($net) $sink_count([lindex $item 1])
    }
  }
  set span($net) $merged
}

proc subtree_nets {net} {
  global tree_children
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set current [lindex $nets $i]
    if {[info exists tree_children($current)]} {
      foreach item $tree_children($current) {
        lappend nets [lindex $item 1]
      }
    }
  }
  return $nets
}

# spans below a net again, then along its parents to the root
# A path iterator reads the arrivals as they stand, so the timing is brought up to date first.
proc refresh_spans {net} {
  global tree_parent
  sta::find_timing_cmd 0
  foreach current [lreverse [subtree_nets $net]] {
    net_span $current
  }
  while {[info exists tree_parent($net)]} {
    set net $tree_parent($net)
    net_span $net
  }
}

proc rebuild_spans {} {
  global clock_root tree_order
  sta::find_timing_cmd 0
  walk_clock_tree $clock_root
  foreach net [lreverse $tree_order] {
    net_span $net
  }
}

proc subtree_sinks {net} {
  global tree_sinks
  set found {}
  foreach current [subtree_nets $net] {
    if {[info exists tree_sinks($current)]} {
      set found [concat $found $tree_sinks($current)]
    }
  }
  return $found
}

# window tests on a span: no worse than an earlier span, and how late it is
# A span may not leave the window, or move further out than it stood when the stage began.  The 3 ps allow for the
# small change in load on a driving net whose other loads are outside the window already.
proc reference_span {net current} {
  global start_span
  return [expr {[info exists start_span($net)] ? $start_span($net) : $current}]
}

proc no_worse {value old} {
  global window
  foreach {low high} $value {old_low old_high} $old {bottom top} $window {
    if {$low < min($old_low, $bottom) - 0.003 || $high > max($old_high, $top) + 0.003} {
      return 0
    }
  }
  return 1
}

proc lateness {value} {
  global window
  set excess 0.0
  foreach {low high} $value {bottom top} $window {
    set excess [expr {max($excess, $high - $top)}]
  }
  return $excess
}

# the lift in late latency that brings a span's early side into the window, and the room under its late side
proc lift_range {value} {
  global window lift_ratio
  set need 0.0
  set room 1e9
  foreach {low high} $value {bottom top} $window {
    set need [expr {max($need, ($bottom - $low) / $lift_ratio)}]
    set room [expr {min($room, $top - $high)}]
  }
  return [list $need $room]
}

# worst setup and hold slack at the data inputs and at the outputs of the registers of a list of clock pins
proc register_slacks {clock_pins} {
  set slacks [dict create capture_setup 1e9 capture_hold 1e9 launch_setup 1e9 launch_hold 1e9]
  foreach clock_pin $clock_pins {
    foreach iterm [[$clock_pin getInst] getITerms] {
      if {$iterm eq $clock_pin || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
        continue
      }
      set pin [sta_pin $iterm]
      set side [expr {[$iterm isOutputSignal] ? "launch" : "capture"}]
      foreach {check property} {setup slack_max hold slack_min} {
        set value [get_property $pin $property]
        if {[string is double -strict $value] && abs($value) < 1e6} {
          dict set slacks ${side}_$check [expr {min([dict get $slacks ${side}_$check], $value)}]
        }
      }
    }
  }
  return $slacks
}

# Registers below a changed clock net keep their setup and hold slack, each at least its floor or its value before
# the change.
proc slacks_held {before after} {
  global setup_floor hold_floor
  foreach {key floor} [list capture_setup $setup_floor launch_setup $setup_floor capture_hold $hold_floor \
      launch_hold $hold_floor] {
    if {[dict get $after $key] < min([dict get $before $key], $floor)} {
      return 0
    }
  }
  return 1
}

set clock_root [$block findNet clk_root]
if {$clock_root eq "NULL"} {
  error "clock trim: no net clk_root, the tree stage's root of the core clock distribution"
}
puts "clock trim: [walk_clock_tree $clock_root] clock nets below clk_root"
foreach net [lreverse $tree_order] {
  net_span $net
}
array set start_span [array get span]
puts "clock trim: [array size sink_spans] of the core clock's [dict size $sinks] sinks below clk_root"
core_clock_latency "core clock latency at the input"

proc report_span {label} {
  global span clock_root
  lassign $span($clock_root) rise_low rise_high fall_low fall_high
  puts [format "clock trim: %s, rising edge %.3f to %.3f ns (skew %.3f), falling edge %.3f to %.3f ns (skew %.3f)" \
    $label $rise_low $rise_high [expr {$rise_high - $rise_low}] $fall_low $fall_high [expr {$fall_high - $fall_low}]]
}
report_span input

# The window on each edge is the goal wide.  Its top is the 99th percentile of the sinks' late latency, so that a
# few late units set no window of their own, or higher where the earliest sink leaves room for it.
set window {}
foreach edge {1 3} {
  set lates [lsort -real [lmap {iterm value} [array get sink_spans] {lindex $value $edge}]]
  set top [lindex $lates [expr {int(0.99 * ([llength $lates] - 1))}]]
  set top [expr {max($top, [lindex $span($clock_root) [expr {$edge - 1}]] + $skew_goal)}]
  if {$edge == 1} {
    set top [expr {min($insertion_goal, $top)}]
  }
  lappend window [expr {$top - $skew_goal}] $top
}
puts [format "clock trim: window %.3f to %.3f ns on the rising edge, %.3f to %.3f ns on the falling edge" {*}$window]

# cells and net pins as they stand, for the routing
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before [dict create]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# The router is started before any change, as in the shift-hold stage, so that it sees every new and resized cell.
remove_fillers
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -start_incremental

# late sinks
# Each late sink's clock path is walked from the root down.  A delay cell on it is swapped for a faster one, and a
# buffer under buf_16 is upsized.  A swap keeps the net as routed, so the judgement stays on extracted wires; a delay
# cell taken out would merge two nets into one estimated net, and on run 37 such nets routed 0.03 to 0.2 ns away
# from their estimates.  A swap stands only where it makes the sink earlier, every sink below the cell's driving
# net stays within the window or no worse than before, and the registers below keep their slack.
set faster {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
  sg13g2_buf_16}
proc clock_path {iterm} {
  global clock_root tree_parent
  set path {}
  set net [$iterm getNet]
  while {$net ne $clock_root && [info exists tree_parent($net)]} {
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set path [linsert $path 0 [list [$candidate getInst] $net]]
      }
    }
    set net $tree_parent($net)
  }
  return $path
}

proc try_swap {inst master net sink} {
  global tree_parent span sink_spans
  set driving $tree_parent($net)
  set old [[$inst getMaster] getName]
  set old_span [reference_span $driving $span($driving)]
  set old_lateness [lateness $sink_spans($sink)]
  set below [subtree_sinks $driving]
  set before [register_slacks $below]
  replace_cell [get_cells [$inst getName]] $master
  refresh_spans $driving
  set kept [expr {[lateness $sink_spans($sink)] < $old_lateness - 0.005 && [no_worse $span($driving) $old_span]
    && [slacks_held $before [register_slacks $below]]}]
  if {!$kept} {
    replace_cell [get_cells [$inst getName]] $old
    refresh_spans $driving
  }
  return $kept
}

set swapped [dict create]
set refused [dict create]
set late_sinks {}
foreach {iterm value} [array get sink_spans] {
  if {[lateness $value] > 0} {
    lappend late_sinks [list $iterm [lateness $value]]
  }
}
puts "clock trim: [llength $late_sinks] sinks over the window"
foreach item [lsort -real -decreasing -index 1 $late_sinks] {
  set sink [lindex $item 0]
  foreach step [clock_path $sink] {
    if {[lateness $sink_spans($sink)] <= 0} {
      break
    }
    lassign $step inst net
    set master [[$inst getMaster] getName]
    if {![is_delay_cell $inst] && (![regexp {^sg13g2_buf_(2|4|8)$} $master] || [regexp {^clk_(root|htree)} [$inst getName]])} {
      continue
    }
    # a cell above a sink at the window's bottom cannot be made faster
    lassign $span($net) rise_low rise_high fall_low fall_high
    if {$rise_low < [lindex $window 0] + 0.01 || $fall_low < [lindex $window 2] + 0.01} {
      continue
    }
    foreach choice [lrange $faster [expr {[lsearch -exact $faster $master] + 1}] end] {
      if {[dict exists $refused [$inst getName],$choice]} {
        continue
      }
      dict set refused [$inst getName],$choice 1
      if {[try_swap $inst $choice $net $sink]} {
        dict set swapped [$inst getName] $choice
        if {[lateness $sink_spans($sink)] <= 0} {
          break
        }
      }
    }
  }
}
puts "clock trim: [dict size $swapped] clock cells made faster"
report_span "after the late sinks"

# early subtrees
# The window's top on each edge comes down to the latest sink that the swaps left, within the insertion goal.
lassign $span($clock_root) rise_low rise_high fall_low fall_high
set rise_top [expr {min($insertion_goal, $rise_high)}]
set window [list [expr {$rise_top - $skew_goal}] $rise_top [expr {$fall_high - $skew_goal}] $fall_high]
puts [format "clock trim: window %.3f to %.3f ns on the rising edge, %.3f to %.3f ns on the falling edge" {*}$window]

# An early subtree is lifted at its top: a delay cell there takes a slower master, anything else gets a new delay
# cell at its input.  The trunk's and the H-tree's nets are left as routed.  A new cell's own net and the net that
# lost its load pin take estimated wires, and the new cell is stepped through the masters to the slowest that fits,
# or taken out again.
set slower [lreverse $faster]
set added {}
set inserted 0
set lifted_by_swap 0
set added_limit 150

# the new wires' estimates reach the delays only once these are computed again
proc estimate_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      est::estimate_parasitic_net [get_nets -of_objects [sta_pin $iterm]]
    }
  }
  sta::delays_invalid
}

# a new cell above a load pin joins the tree where the pin stood
proc attach_cell {inst iterm} {
  global tree_children tree_sinks tree_parent
  set input [$inst findITerm A]
  set parent [$input getNet]
  set net [[output_iterm $inst] getNet]
  set tree_parent($net) $parent
  set tree_children($net) {}
  if {[info exists tree_children($parent)]} {
    set kept {}
    foreach item $tree_children($parent) {
      if {[lindex $item 0] eq $iterm} {
        lappend tree_children($net) $item
        set tree_parent([lindex $item 1]) $net
      } else {
        lappend kept $item
      }
    }
    set tree_children($parent) $kept
  }
  lappend tree_children($parent) [list $input $net]
  if {[info exists tree_sinks($parent)] && [lsearch -exact $tree_sinks($parent) $iterm] >= 0} {
    set tree_sinks($parent) [lsearch -all -inline -exact -not $tree_sinks($parent) $iterm]
    set tree_sinks($net) [list $iterm]
  }
}

# a cell about to be taken out leaves the tree, its loads back on the driving net
proc detach_cell {inst} {
  global tree_children tree_sinks tree_parent
  set input [$inst findITerm A]
  set parent [$input getNet]
  set net [[output_iterm $inst] getNet]
  set tree_children($parent) [lsearch -all -inline -exact -not -index 0 $tree_children($parent) $input]
  if {[info exists tree_children($net)]} {
    foreach item $tree_children($net) {
      lappend tree_children($parent) $item
      set tree_parent([lindex $item 1]) $parent
    }
  }
  if {[info exists tree_sinks($net)]} {
    foreach iterm $tree_sinks($net) {
      lappend tree_sinks($parent) $iterm
    }
  }
  array unset tree_children $net
  array unset tree_sinks $net
  array unset tree_parent $net
}

proc first_delay_cell {need} {
  if {$need >= 0.72} {
    return sg13g2_dlygate4sd3_1
  } elseif {$need >= 0.42} {
    return sg13g2_dlygate4sd2_1
  } elseif {$need >= 0.33} {
    return sg13g2_dlygate4sd1_1
  }
  return sg13g2_buf_2
}

# how far a span's early side lies under the window's bottom, on the worse edge
proc earliness {value} {
  global window
  set short 0.0
  foreach {low high} $value {bottom top} $window {
    set short [expr {max($short, $bottom - $low)}]
  }
  return $short
}

# Lift the subtree at a clock cell's input or at a sink, whose span is given.  The lift stands only where every
# sink on the driving net stays within the window or no worse than before, and their registers keep their slack,
# since the driving net's load and wires change with it.
proc lift {iterm old_span} {
  global span slower added inserted eco_name lifted_by_swap swapped
  set inst [$iterm getInst]
  set parent [$iterm getNet]
  set parent_span [reference_span $parent $span($parent)]
  set below [subtree_sinks $parent]
  set before [register_slacks $below]
  if {[is_delay_cell $inst]} {
    set net [[output_iterm $inst] getNet]
    set old [[$inst getMaster] getName]
    set kept $old
    foreach choice [lrange $slower [expr {[lsearch -exact $slower $old] + 1}] end] {
      replace_cell [get_cells [$inst getName]] $choice
      refresh_spans $parent
      if {![no_worse $span($parent) $parent_span] || ![slacks_held $before [register_slacks $below]]} {
        break
      }
      set kept $choice
      if {[earliness $span($net)] <= 0} {
        break
      }
    }
    if {[[$inst getMaster] getName] ne $kept} {
      replace_cell [get_cells [$inst getName]] $kept
      refresh_spans $parent
    }
    if {$kept ne $old} {
      dict set swapped [$inst getName] $kept
      incr lifted_by_swap
      return 1
    }
    return 0
  }

  # a new delay cell, first chosen as the tree stage chooses it, then stepped to the slowest that fits
  set name clk_${eco_name}_balance_$inserted
  incr inserted
  set cell [first_delay_cell [lindex [lift_range $old_span] 0]]
  lassign [$inst getLocation] x y
  set buffer [insert_buffer -buffer_cell $cell -load_pins [sta_pin $iterm] \
    -location [list [to_microns $x] [to_microns $y]] -buffer_name $name -net_name ${name}_net]
  set new [sta::sta_to_db_inst $buffer]
  estimate_nets $new
  attach_cell $new $iterm
  set net [[output_iterm $new] getNet]
  refresh_spans $parent
  set index [lsearch -exact $slower $cell]
  set fitting ""
  while {$index >= 0 && $index < [llength $slower]} {
    if {[no_worse $span($parent) $parent_span] && [slacks_held $before [register_slacks $below]]} {
      set fitting [lindex $slower $index]
      if {[earliness $span($net)] <= 0} {
        break
      }
      incr index
    } elseif {$fitting ne ""} {
      break
    } else {
      incr index -1
    }
    if {$index >= 0 && $index < [llength $slower]} {
      replace_cell $buffer [lindex $slower $index]
      refresh_spans $parent
    }
  }
  if {$fitting ne "" && $fitting ne [[$new getMaster] getName]} {
    replace_cell $buffer $fitting
    refresh_spans $parent
  }
  if {$fitting ne "" && [earliness $span($net)] < [earliness $old_span] - 0.005} {
    lappend added [$new getName]
    return 1
  }
  detach_cell $new
  remove_buffers [$new getName]
  est::estimate_parasitic_net [get_nets -of_objects [sta_pin $iterm]]
  sta::delays_invalid
  if {[$iterm getNet] eq $parent} {
    refresh_spans $parent
  } else {
    rebuild_spans
  }
  return 0
}

# The highest early nodes that fit the window once lifted are lifted earliest first.  Where a lift fails, the
# node's children are tried in the next round.  Each lift times every sink on its driving net again, so a node
# whose driving net has more than 256 sinks below it is left for its children.
proc early_nodes {nets} {
  global tree_children tree_sinks span sink_spans sink_count
  set found {}
  set queue $nets
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set routed_as_is [expr {[regexp {^clk_(root|htree)} [$net getName]] || $sink_count($net) > 256}]
    set items {}
    if {[info exists tree_children($net)]} {
      foreach item $tree_children($net) {
        lappend items [list {*}$item $span([lindex $item 1])]
      }
    }
    if {[info exists tree_sinks($net)]} {
      foreach iterm $tree_sinks($net) {
        if {[info exists sink_spans($iterm)]} {
          lappend items [list $iterm "" $sink_spans($iterm)]
        }
      }
    }
    foreach item $items {
      lassign $item iterm child child_span
      if {[earliness $child_span] <= 0} {
        continue
      }
      lassign [lift_range $child_span] need room
      if {!$routed_as_is && $need <= $room} {
        lappend found [list $iterm $child [earliness $child_span]]
      } elseif {$child ne ""} {
        lappend queue $child
      }
    }
  }
  return [lsort -real -decreasing -index 2 $found]
}

set nodes [early_nodes [list $clock_root]]
for {set round 1} {$round <= 3 && [llength $nodes] > 0} {incr round} {
  puts "clock trim: lift round $round, [llength $nodes] early nodes"
  set failed {}
  foreach node $nodes {
    lassign $node iterm child
    if {[llength $added] >= $added_limit} {
      break
    }
    set current [expr {$child eq "" ? $sink_spans($iterm) : $span($child)}]
    if {[earliness $current] <= 0} {
      continue
    }
    if {![lift $iterm $current] && $child ne ""} {
      lappend failed $child
    }
  }
  set nodes [early_nodes $failed]
}
puts "clock trim: [llength $added] delay cells added and $lifted_by_swap delay cells made slower above early subtrees"

# the trimmed tree on extracted and estimated wires
# Each change is judged on its driving net alone, and on the tree stage's database a trial drew the earliest sink
# 0.1 ns down elsewhere, so the whole tree is read again here.  Where either edge's skew or the insertion delay
# comes out worse than at the input, every change is undone and the routes stay as they are.
rebuild_spans
report_span "after the trim, new nets estimated"
lassign $start_span($clock_root) rise_low rise_high fall_low fall_high
lassign $span($clock_root) new_rise_low new_rise_high new_fall_low new_fall_high
if {$new_rise_high - $new_rise_low > $rise_high - $rise_low + 0.003
    || $new_fall_high - $new_fall_low > $fall_high - $fall_low + 0.003
    || $new_rise_high > max($rise_high, $insertion_goal) + 0.003} {
  puts "clock trim: the trimmed tree reads worse than the input, every change is undone"
  foreach name $added {
    remove_buffers $name
  }
  foreach {name master} $swapped {
    replace_cell [get_cells $name] [lindex [dict get $before $name] 1]
  }
  set added {}
  set swapped [dict create]
  sta::delays_invalid
  rebuild_spans
  report_span "after the changes were undone"
}
core_clock_latency "core clock latency after the trim, new nets estimated"
report_worst_slack -max
report_worst_slack -min
foreach {name master} $swapped {
  puts "clock trim: [lindex [dict get $before $name] 1] to $master: $name"
}
foreach name $added {
  puts "clock trim: new [[[$block findInst $name] getMaster] getName]: $name"
}

# legalization of the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The nets of every new or resized cell, and every net whose pins changed, lose their wires and are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "clock trim: [dict size $touched] nets routed again, [llength $locked] cells held in place"
global_route -end_incremental -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $pnr_dir/reports/${eco_name}.congestion.rpt
check_guided_nets "the clock trim's global route"
global_connect
check_placement -verbose

# Metal1 spacing of the tree's non-default rules falls back to the layer's own, as in flow/eco.tcl
set metal1 [[ord::get_db_tech] findLayer Metal1]
foreach rule [$block getNonDefaultRules] {
  set layer_rule [$rule getLayerRule $metal1]
  if {$layer_rule ne "NULL" && [$layer_rule getSpacing] > 0} {
    $layer_rule setSpacing 0
  }
}

detailed_route -output_drc $pnr_dir/reports/${eco_name}.drc.rpt -droute_end_iter 64 -verbose 1
check_routed_nets "the clock trim's detailed route"
save_checkpoint ${eco_name}_routed
