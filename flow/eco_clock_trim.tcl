source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_check.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

# The ECO rounds balance the tree ahead of their own repair and routing, which move it again (run 43: 0.75 ns of
# skew on the final database, set by three registers behind one balance cell of the first round and six BIST log
# registers at the other end), so the few sinks at either end are trimmed once more here, on the last routes.
# Only the slow corner is loaded, so that a pin's early arrival is the slow corner's, as make targets reads it.
set ::env(CORNERS) "slow"
set eco_from $::env(ECO_FROM)
set eco_name $::env(ECO_NAME)
load_checkpoint $eco_from
read_constraints
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set_cell_choices
set block [ord::get_db_block]
read_extracted $pnr_dir/reports/${eco_from}.spef
report_worst_slack -max

# The trim stops 0.04 ns inside the specification's 0.7 ns, which leaves that much to the routes of the changed nets
# and moves as few registers as it can.
set skew_goal 0.66
set half_period [expr {[get_property [get_clocks core_clk] period] / 2.0}]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc is_clock_cell {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate|slgcp)} [[$inst getMaster] getName]]
}

proc is_delay_cell {inst} {
  return [expr {[regexp {^clk_.*(hoist|balance)} [$inst getName]]
    && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]}]
}

# the core clock's sinks below clk_root, each with the net that clocks it
set clock_root [$block findNet clk_root]
if {$clock_root eq "NULL"} {
  error "clock trim: no net clk_root, the tree stage's root of the core clock distribution"
}
set register_pins [dict create]
foreach pin [all_registers -clock core_clk -clock_pins] {
  dict set register_pins [sta::sta_to_db_pin $pin] 1
}
set sinks {}
set visited [dict create]
set queue [list $clock_root]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_cell $inst]} {
      set out [output_iterm $inst]
      if {$out ne "" && ![dict exists $visited [[$out getNet] getName]]} {
        dict set visited [[$out getNet] getName] 1
        lappend queue [$out getNet]
      }
    } elseif {[dict exists $register_pins $iterm]} {
      lappend sinks $iterm
    }
  }
}
puts "clock trim: [llength $sinks] sinks below clk_root"

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# late and early latency of each sink, rising edge then falling edge
proc read_latencies {} {
  global sinks half_period latency
  array unset latency
  foreach iterm $sinks {
    set pin [sta_pin $iterm]
    set latency($iterm) [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
      [expr {[get_property $pin arrival_max_fall] - $half_period}] \
      [expr {[get_property $pin arrival_min_fall] - $half_period}]]
  }
}

# the latest late and the earliest early latency on each edge
proc extremes {} {
  global latency
  set extreme {-1e9 1e9 -1e9 1e9}
  foreach {iterm value} [array get latency] {
    lassign $value late_rise early_rise late_fall early_fall
    lassign $extreme top_rise bottom_rise top_fall bottom_fall
    set extreme [list [expr {max($top_rise, $late_rise)}] [expr {min($bottom_rise, $early_rise)}] \
      [expr {max($top_fall, $late_fall)}] [expr {min($bottom_fall, $early_fall)}]]
  }
  return $extreme
}

proc report_extremes {label} {
  lassign [extremes] top_rise bottom_rise top_fall bottom_fall
  puts [format "clock trim: %s, rising edge %.3f to %.3f ns (skew %.3f), falling edge %.3f to %.3f ns (skew %.3f)" \
    $label $bottom_rise $top_rise [expr {$top_rise - $bottom_rise}] $bottom_fall $top_fall [expr {$top_fall - $bottom_fall}]]
  return [list [expr {$top_rise - $bottom_rise}] [expr {$top_fall - $bottom_fall}] $top_rise]
}

read_latencies
set input_figures [report_extremes input]
report_clock_latency -clock core_clk

proc net_driver {net} {
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      return [$candidate getInst]
    }
  }
  return ""
}

proc clock_input {inst} {
  return [$inst findITerm [expr {[$inst findITerm A] ne "NULL" ? "A" : "CLK"}]]
}

# the clock cells above a sink, nearest first, up to a depth
proc cells_above {iterm depth} {
  set path {}
  set net [$iterm getNet]
  while {[llength $path] < $depth} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_clock_cell $driver]} {
      break
    }
    lappend path $driver
    set net [[clock_input $driver] getNet]
  }
  return $path
}

# the sinks below a clock net
proc subtree_sinks {net} {
  global latency
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[info exists latency($iterm)]} {
        lappend found $iterm
      } elseif {[is_clock_cell [$iterm getInst]]} {
        set out [output_iterm [$iterm getInst]]
        if {$out ne ""} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $found
}

# the worst setup slack at the data inputs of the registers of a list of clock pins, at the slow corner; a register
# clocked earlier loses that much of it
proc setup_room {clock_pins} {
  set worst 1e9
  foreach iterm $clock_pins {
    foreach other [[$iterm getInst] getITerms] {
      if {![$other isInputSignal] || $other eq $iterm || [$other getNet] eq "NULL"
          || [[$other getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      set slack [get_property [sta_pin $other] slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# the sink with the latest late latency, or the earliest early latency, on an edge (0 rising, 1 falling)
proc extreme_sink {edge late} {
  global latency
  set best ""
  set best_value [expr {$late ? -1e9 : 1e9}]
  set index [expr {2 * $edge + ($late ? 0 : 1)}]
  foreach {iterm value} [array get latency] {
    set v [lindex $value $index]
    if {($late && $v > $best_value) || (!$late && $v < $best_value)} {
      set best $iterm
      set best_value $v
    }
  }
  return $best
}

proc over_goal {} {
  global skew_goal
  lassign [extremes] top_rise bottom_rise top_fall bottom_fall
  if {$top_rise - $bottom_rise > $skew_goal && $top_rise - $bottom_rise >= $top_fall - $bottom_fall} {
    return 0
  }
  if {$top_fall - $bottom_fall > $skew_goal} {
    return 1
  }
  return -1
}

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

# late sinks
# The latest sink loses the nearest delay cell of the tree stage or of an ECO round within three clock cells above
# it, or failing that its nearest buffer under buf_16 is upsized, until the skew is within the goal or the latest
# sink has neither.  Delay cells are taken out before the router is started, since taking one out on the
# incremental routes stopped an ECO round (GRT-0703), and each merged net then lends the router one load pin (see
# below).
set removed {}
set upsized {}
set merged_nets {}
set tried [dict create]
for {set round 0} {$round < 24} {incr round} {
  set edge [over_goal]
  if {$edge < 0} {
    break
  }
  set figures [extremes]
  set skew_before [expr {[lindex $figures [expr {2 * $edge}]] - [lindex $figures [expr {2 * $edge + 1}]]}]
  set bottom_rise [lindex $figures 1]
  set bottom_fall [lindex $figures 3]
  set sink [extreme_sink $edge 1]
  set path [cells_above $sink 3]

  # a delay cell whose sinks all stay above the earliest sink once its delay is gone
  set choice ""
  foreach inst $path {
    if {![is_delay_cell $inst] || [dict exists $tried [$inst getName]]} {
      continue
    }
    set out [output_iterm $inst]
    set in_pin [sta_pin [clock_input $inst]]
    set out_pin [sta_pin $out]
    set cut [expr {min([get_property $out_pin arrival_max_rise] - [get_property $in_pin arrival_max_rise],
                       [get_property $out_pin arrival_max_fall] - [get_property $in_pin arrival_max_fall])}]
    set lowest_rise 1e9
    set lowest_fall 1e9
    foreach below [subtree_sinks [$out getNet]] {
      lassign $latency($below) late_rise early_rise late_fall early_fall
      set lowest_rise [expr {min($lowest_rise, $early_rise)}]
      set lowest_fall [expr {min($lowest_fall, $early_fall)}]
    }
    dict set tried [$inst getName] 1
    if {$lowest_rise - $cut >= $bottom_rise && $lowest_fall - $cut >= $bottom_fall
        && [setup_room [subtree_sinks [$out getNet]]] >= $cut + 0.05} {
      set choice $inst
      break
    }
  }
  if {$choice ne ""} {
    set input_net [[clock_input $choice] getNet]
    set name [$choice getName]
    remove_buffers $name
    lappend removed $name
    lappend merged_nets [$input_net getName]
    est::estimate_parasitic_net [sta::find_net [$input_net getName]]
    sta::delays_invalid
    read_latencies
    report_extremes "after the delay cell $name above [[$sink getInst] getName] was taken out"
    continue
  }

  # else a buffer under buf_16, kept only where the edge's skew comes out smaller
  foreach inst $path {
    if {[regexp {^sg13g2_buf_(2|4|8)$} [[$inst getMaster] getName]] && ![dict exists $tried [$inst getName]]} {
      set choice $inst
      break
    }
  }
  if {$choice eq ""} {
    puts "clock trim: [[$sink getInst] getName] is latest, with no delay cell or buffer left to change above it"
    break
  }
  set name [$choice getName]
  set master [[$choice getMaster] getName]
  dict set tried $name 1
  replace_cell [get_cells $name] sg13g2_buf_16
  sta::delays_invalid
  read_latencies
  set figures [extremes]
  if {[lindex $figures [expr {2 * $edge}]] - [lindex $figures [expr {2 * $edge + 1}]] >= $skew_before
      || [lindex $figures 1] < $bottom_rise || [lindex $figures 3] < $bottom_fall} {
    replace_cell [get_cells $name] $master
    sta::delays_invalid
    read_latencies
    puts "clock trim: $name left as $master, since a buf_16 there gave no smaller skew"
    continue
  }
  lappend upsized $name $master
  report_extremes "after $name took a buf_16 above [[$sink getInst] getName]"
}

# The incremental router routes again only the nets whose pins it finds changed when it ends, so each merged net
# gives up one load pin while the router is started and takes it back after.
set held_pins {}
foreach name [lsort -unique $merged_nets] {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend held_pins $iterm $net
      $iterm disconnect
      break
    }
  }
}
remove_fillers
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -start_incremental
foreach {iterm net} $held_pins {
  $iterm connect $net
}

puts "clock trim: [llength $removed] delay cells taken out, [expr {[llength $upsized] / 2}] buffers upsized"
set trimmed_figures [report_extremes "after the trim, new nets estimated"]

# A trim that leaves either edge's skew worse than at the input fails the stage.
if {[lindex $trimmed_figures 0] > [lindex $input_figures 0] + 0.003
    || [lindex $trimmed_figures 1] > [lindex $input_figures 1] + 0.003} {
  error "clock trim: the trimmed tree reads worse than the input"
}
report_clock_latency -clock core_clk
report_worst_slack -max
foreach name $removed {
  puts "clock trim: taken out: $name"
}
foreach {name master} $upsized {
  puts "clock trim: $master to sg13g2_buf_16: $name"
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
