source [file join [file dirname [info script]] common.tcl]

set database $pnr_dir/6_place.odb
if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
  set database $::env(CHECK_ODB)
}

# targets
# The target holds for the routed design.  The tree, repair buffers and antenna diodes added 7.6 points between
# placement and routing in run 19 (50.3% to 57.9%), so the placed design is held to a band that reaches that far
# below the target.
set utilization_target 52.0
set utilization_low 44.0
set utilization_high 56.0
set halo 20.0
set corridor 80.0
set pair_channel 200.0
set edge_tolerance 1.0
set chain_count 8
set chain_balance_pct 5.0
set chain_trace_depth 6
set layer_top Metal5

set failures 0

proc result {name passed detail} {
  if {$passed} {
    puts [format "%-18s PASS  %s" $name $detail]
  } else {
    puts [format "%-18s FAIL  %s" $name $detail]
    incr ::failures
  }
}

# A check that throws is reported as failed with its error.
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result $name 0 "could not run: $message"
  }
}

proc finish {} {
  if {$::failures == 0} {
    puts "CHECK PASS"
    exit 0
  }
  puts "CHECK FAIL ($::failures failed)"
  exit 1
}

proc box_um {box} {
  return [list [to_microns [$box xMin]] [to_microns [$box yMin]] [to_microns [$box xMax]] [to_microns [$box yMax]]]
}

proc near {a b} {
  return [expr {abs($a - $b) <= $::edge_tolerance}]
}

proc fmt {value} {
  return [format %.2f $value]
}

# side of the macro that carries its signal pins, from the pin shapes as placed
proc pin_side {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
    set sum_x [expr {$sum_x + ($px0 + $px1) / 2}]
    set sum_y [expr {$sum_y + ($py0 + $py1) / 2}]
    incr count
  }
  set dx [expr {$sum_x / $count - ($x0 + $x1) / 2}]
  set dy [expr {$sum_y / $count - ($y0 + $y1) / 2}]
  if {abs($dy) * ($x1 - $x0) >= abs($dx) * ($y1 - $y0)} {
    return [expr {$dy < 0 ? "south" : "north"}]
  }
  return [expr {$dx < 0 ? "west" : "east"}]
}

proc describe {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  return "[$inst getName] [$inst getOrient] ([fmt $x0] [fmt $y0]) ([fmt $x1] [fmt $y1])"
}

if {![file exists $database]} {
  result database 0 "$database is missing"
  finish
}
read_db $database
set block [ord::get_db_block]
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
puts "database $database, core ([fmt $core_x0] [fmt $core_y0]) ([fmt $core_x1] [fmt $core_y1])"

# utilization
check utilization {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
    if {$type eq "BLOCK"} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match CORE* $type] && $type ne "CORE_SPACER" && $type ne "CORE_WELLTAP"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  result utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
    "[format %.1f $utilization]% of [format %.0f $core_area] um2 (cells [format %.0f $cell_area], macros\
    [format %.0f $macro_area]); target $utilization_target%, band $utilization_low to $utilization_high%"
}

# macros
set macros {}
foreach master $sram_masters {
  lappend macros {*}[find_instances $master .]
}

check macro_count {
  set banks [llength [find_instances RM_IHPSG13_1P_512x64_c2_bm_bist .]]
  set fifos [llength [find_instances RM_IHPSG13_1P_256x16_c2_bm_bist .]]
  result macro_count [expr {$banks == 8 && $fifos == 2}] "$banks banks, $fifos FIFO RAMs"
}

check macro_orient {
  set wrong {}
  foreach inst $macros {
    if {[$inst getOrient] ni {R0 MX}} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  result macro_orient [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "not R0 or MX: [join $wrong {, }]" : "[llength $macros] macros in R0 or MX"}]
}

check north_strip {
  set west [bank_instance 1]
  set east [bank_instance 5]
  set problems {}
  foreach inst [list $west $east] {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {![near $y1 $core_y1]} {
      lappend problems "[$inst getName] top at [fmt $y1], core top [fmt $core_y1]"
    }
    if {[pin_side $inst] ne "south"} {
      lappend problems "[$inst getName] pins face [pin_side $inst]"
    }
  }
  if {[lindex [box_um [$west getBBox]] 2] > [lindex [box_um [$east getBBox]] 0]} {
    lappend problems "bank 1 is not west of bank 5"
  }
  result north_strip [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems {; }] : "banks 1 and 5 at the top edge, pins facing south"}]
}

check south_strip {
  set west [bank_instance 3]
  set east [bank_instance 7]
  set problems {}
  foreach inst [list $west $east] {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {![near $y0 $core_y0]} {
      lappend problems "[$inst getName] bottom at [fmt $y0], core bottom [fmt $core_y0]"
    }
    if {[pin_side $inst] ne "north"} {
      lappend problems "[$inst getName] pins face [pin_side $inst]"
    }
  }
  if {[lindex [box_um [$west getBBox]] 2] > [lindex [box_um [$east getBBox]] 0]} {
    lappend problems "bank 3 is not west of bank 7"
  }
  result south_strip [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems {; }] : "banks 3 and 7 at the bottom edge, pins facing north"}]
}

check clock_corridor {
  set west [bank_instance 3]
  lassign [box_um [$west getBBox]] x0 y0 x1 y1
  set width [expr {$x0 - $core_x0}]
  set problems {}
  if {$width < $corridor - 0.01} {
    lappend problems "bank 3 is [fmt $width] um from the core's west edge"
  }
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] mx0 my0 mx1 my1
    if {$mx0 < $core_x0 + $corridor && $my0 < $y1 && $mx1 > $core_x0} {
      if {$my0 < $core_y0 + ($y1 - $y0)} {
        lappend problems "[$inst getName] lies in the corridor"
      }
    }
  }
  result clock_corridor [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems {; }] : "[fmt $width] um between the core's west edge and bank 3"}]
}

proc check_pair {name lower upper flush {edge_gap 0.0}} {
  global core_x0 core_x1 core_y0 core_y1 pair_channel
  set problems {}
  lassign [box_um [$lower getBBox]] lx0 ly0 lx1 ly1
  lassign [box_um [$upper getBBox]] ux0 uy0 ux1 uy1
  foreach {inst x0 x1} [list $lower $lx0 $lx1 $upper $ux0 $ux1] {
    if {$flush eq "west" && ![near $x0 $core_x0]} {
      lappend problems "[$inst getName] is [fmt [expr {$x0 - $core_x0}]] um off the west edge"
    }
    if {$flush eq "east" && ![near $x1 [expr {$core_x1 - $edge_gap}]]} {
      lappend problems "[$inst getName] is [fmt [expr {$core_x1 - $x1}]] um from the east edge, not [fmt $edge_gap]"
    }
  }
  if {[pin_side $lower] ne "north"} {
    lappend problems "[$lower getName] pins face [pin_side $lower]"
  }
  if {[pin_side $upper] ne "south"} {
    lappend problems "[$upper getName] pins face [pin_side $upper]"
  }
  set channel [expr {$uy0 - $ly1}]
  if {![near $channel $pair_channel]} {
    lappend problems "channel [fmt $channel] um"
  }
  set offset [expr {($ly0 + $uy1) / 2 - ($core_y0 + $core_y1) / 2}]
  if {abs($offset) > 0.05 * ($core_y1 - $core_y0)} {
    lappend problems "pair centre [fmt $offset] um from mid-height"
  }
  result $name [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems {; }] :
    "stacked [fmt $edge_gap] um from the $flush edge, pins facing a [fmt $channel] um channel, centre [fmt $offset] um from mid-height"}]
}

check west_pair {
  check_pair west_pair [bank_instance 0] [bank_instance 4] west
}

check east_pair {
  check_pair east_pair [bank_instance 2] [bank_instance 6] east 60.0
}

# FIFO RAMs against the east edge and level with the symbol output pads
check fifo_rams {
  set pad_y {}
  foreach inst [$block getInsts] {
    if {[string match u_pad_sym_* [$inst getName]]} {
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      lappend pad_y [expr {($y0 + $y1) / 2}]
    }
  }
  set pad_low [tcl::mathfunc::min {*}$pad_y]
  set pad_high [tcl::mathfunc::max {*}$pad_y]
  set problems {}
  foreach side {a b} {
    set inst [fifo_instance $side]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set centre_y [expr {($y0 + $y1) / 2}]
    if {$core_x1 - ($x0 + $x1) / 2 > 600.0} {
      lappend problems "[$inst getName] is [fmt [expr {$core_x1 - $x1}]] um from the east edge"
    }
    if {$centre_y < $pad_low || $centre_y > $pad_high} {
      lappend problems "[$inst getName] at y [fmt $centre_y] is beyond the sym_* pads ([fmt $pad_low] to [fmt $pad_high])"
    }
  }
  result fifo_rams [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems {; }] : "both at the east edge within the sym_* pads' span"}]
}

# keep-outs: a hard blockage over each macro's halo, and no cell inside it
check macro_keepouts {
  set missing {}
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set want [list [expr {max($x0 - $halo, $core_x0)}] [expr {max($y0 - $halo, $core_y0)}] \
      [expr {min($x1 + $halo, $core_x1)}] [expr {min($y1 + $halo, $core_y1)}]]
    set covered 0
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} {
        continue
      }
      lassign [box_um [$blockage getBBox]] bx0 by0 bx1 by1
      if {$bx0 <= [lindex $want 0] + 0.01 && $by0 <= [lindex $want 1] + 0.01 &&
          $bx1 >= [lindex $want 2] - 0.01 && $by1 >= [lindex $want 3] - 0.01} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend missing [$inst getName]
    }
  }
  result macro_keepouts [expr {[llength $missing] == 0}] [expr {[llength $missing] ?
    "no $halo um placement blockage around [join $missing {, }]" : "$halo um placement blockage around every macro"}]
}

check cell_keepouts {
  set boxes {}
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend boxes [list [expr {$x0 - $halo + 0.01}] [expr {$y0 - $halo + 0.01}] \
      [expr {$x1 + $halo - 0.01}] [expr {$y1 + $halo - 0.01}]]
  }
  set intruders {}
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]]} {
      continue
    }
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
        lappend intruders [$inst getName]
        break
      }
    }
  }
  set passed [expr {[llength $intruders] == 0 && $unplaced == 0}]
  result cell_keepouts $passed [expr {$passed ? "no cell within $halo um of a macro" :
    "[llength $intruders] cells in a keep-out ([join [lrange $intruders 0 4] {, }]), $unplaced unplaced"}]
}

# pads
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads $inst
  }
}

proc pad_edge {inst} {
  global die_x0 die_y0 die_x1 die_y1
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set distance [dict create west [expr {$x - $die_x0}] east [expr {$die_x1 - $x}] \
    south [expr {$y - $die_y0}] north [expr {$die_y1 - $y}]]
  set best west
  dict for {edge value} $distance {
    if {$value < [dict get $distance $best]} {
      set best $edge
    }
  }
  return $best
}

# the edge lists of the floorplan
proc expected_edge {name} {
  if {[regexp {^u_pad_(smp_|agc_|west_)} $name]} {
    return west
  }
  if {[regexp {^u_pad_(sym_|sts_|east_)} $name]} {
    return east
  }
  if {[regexp {^u_pad_(spi_|jtag_|test_|north_)} $name]} {
    return north
  }
  if {[regexp {^u_pad_(core_clk|core_rst_n|south_)} $name]} {
    return south
  }
  return unknown
}

check pad_count {
  set count [dict create west 0 east 0 north 0 south 0 unknown 0]
  foreach inst $pads {
    dict incr count [expected_edge [$inst getName]]
  }
  set want [dict create west 23 east 19 north 17 south 7 unknown 0]
  result pad_count [expr {[llength $pads] == 66 && $count eq $want}] "[llength $pads] pads by name: $count"
}

check pad_edges {
  set wrong {}
  foreach inst $pads {
    set name [$inst getName]
    if {[pad_edge $inst] ne [expected_edge $name]} {
      lappend wrong "$name on [pad_edge $inst], wanted [expected_edge $name]"
    }
  }
  result pad_edges [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join $wrong {; }] : "every pad on its edge"}]
}

check pad_clock_corner {
  set south {}
  foreach inst $pads {
    if {[pad_edge $inst] eq "south"} {
      lappend south [list [lindex [box_um [$inst getBBox]] 0] [$inst getName]]
    }
  }
  set order {}
  foreach entry [lsort -real -index 0 $south] {
    lappend order [lindex $entry 1]
  }
  set first [lsort [lrange $order 0 1]]
  result pad_clock_corner [expr {$first eq {u_pad_core_clk u_pad_core_rst_n}}] \
    "south edge from the west: [join [lrange $order 0 2] {, }]"
}

# every neighbour pair on an edge has a filler between them
check pad_spacing {
  set touching {}
  foreach edge {west east north south} {
    set spans {}
    foreach inst $pads {
      if {[pad_edge $inst] ne $edge} {
        continue
      }
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      if {$edge in {west east}} {
        lappend spans [list $y0 $y1 [$inst getName]]
      } else {
        lappend spans [list $x0 $x1 [$inst getName]]
      }
    }
    set spans [lsort -real -index 0 $spans]
    for {set i 1} {$i < [llength $spans]} {incr i} {
      set gap [expr {[lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1]}]
      if {$gap < 0.99} {
        lappend touching "[lindex $spans [expr {$i - 1}] 2] and [lindex $spans $i 2]"
      }
    }
  }
  result pad_spacing [expr {[llength $touching] == 0}] \
    [expr {[llength $touching] ? "abutting: [join $touching {; }]" : "a gap of at least 1 um between neighbouring pads"}]
}

# routing layers of the flow's settings and of any wiring present
check routing_layers {
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $layer_top] getRoutingLevel]
  set low [$block getMinRoutingLayer]
  set high [$block getMaxRoutingLayer]
  set clock_high [$block getMaxLayerForClock]
  set problems {}
  if {$low < 1 || $high < $low || $high > $top_level} {
    lappend problems "signal layers set to levels $low to $high"
  }
  if {$clock_high > $top_level} {
    lappend problems "clock layers up to level $clock_high"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
          lappend problems "[$net getName] on [$layer getName]"
        }
      }
    }
  }
  result routing_layers [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems {; }] :
    "signal levels $low to $high, clock up to $clock_high, none above $layer_top"}]
}

# scan chains: traced from each smp_data pad through the scan inputs to the sym_data pad of the same bit
proc is_scan_flop {master} {
  return [string match sg13g2_sdf* [$master getName]]
}

proc is_lockup {master} {
  return [regexp {^sg13g2_dl(lr|hr|hq|lrq|hrq)} [$master getName]]
}

# repair buffers and inverters on a shift path are followed
proc is_repeater {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]
}

proc scan_loads {net {depth 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {([is_scan_flop $master] && $pin eq "SCD") || ([is_lockup $master] && $pin eq "D")} {
      lappend loads $inst
    } elseif {[is_repeater $master] && $depth < 8} {
      foreach out [output_nets $inst] {
        lappend loads {*}[scan_loads $out [expr {$depth + 1}]]
      }
    }
  }
  return $loads
}

proc is_clocked {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] in {CLK GATE GATE_N}} {
      return 1
    }
  }
  return 0
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# levels of logic from a net to an instance's pin, through combinational cells only
proc reaches {net target pin depth} {
  set frontier [list $net]
  set seen [dict create [$net getName] 1]
  for {set level 0} {$level <= $depth} {incr level} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {$inst eq $target && [[$iterm getMTerm] getName] eq $pin} {
          return $level
        }
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [is_clocked $master]} {
          continue
        }
        foreach out [output_nets $inst] {
          if {![dict exists $seen [$out getName]]} {
            dict set seen [$out getName] 1
            lappend next $out
          }
        }
      }
    }
    set frontier $next
  }
  return -1
}

proc trace_chain {bit} {
  global block chain_trace_depth
  set source [[$block findInst u_pad_smp_data_$bit] findITerm p2c]
  set sink [$block findInst u_pad_sym_data_$bit]
  set net [$source getNet]
  set elements {}
  set seen [dict create]
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] > 1} {
      error "forks at net [$net getName] into [llength $loads] scan inputs"
    }
    if {[llength $loads] == 0} {
      break
    }
    set inst [lindex $loads 0]
    if {[dict exists $seen [$inst getName]]} {
      error "loops at [$inst getName]"
    }
    dict set seen [$inst getName] 1
    lappend elements $inst
    set next {}
    foreach out [output_nets $inst] {
      if {[llength [scan_loads $out]] > 0} {
        lappend next $out
      }
    }
    if {[llength $next] == 0} {
      set last_nets [output_nets $inst]
      break
    }
    set net [lindex $next 0]
  }
  if {[llength $elements] == 0} {
    set last_nets [list $net]
  }
  set levels -1
  foreach candidate $last_nets {
    set levels [reaches $candidate $sink c2p $chain_trace_depth]
    if {$levels >= 0} {
      break
    }
  }
  return [list $elements $levels]
}

set chain_flops {}
set chain_lengths {}
set chain_problems {}
set chain_members [dict create]
for {set bit 0} {$bit < $chain_count} {incr bit} {
  check scan_chain_$bit {
    lassign [trace_chain $bit] elements levels
    set flops 0
    set latches 0
    foreach inst $elements {
      if {[is_scan_flop [$inst getMaster]]} {
        incr flops
        dict set chain_members [$inst getName] $bit
      } else {
        incr latches
      }
    }
    lappend chain_lengths $flops
    lappend chain_flops $elements
    set first [expr {[llength $elements] ? [[lindex $elements 0] getName] : "none"}]
    set last [expr {[llength $elements] ? [[lindex $elements end] getName] : "none"}]
    set passed [expr {$flops > 0 && $levels >= 0}]
    set end [expr {$levels >= 0 ? "reaches sym_data\[$bit\] through $levels cells" :
      "does not reach sym_data\[$bit\] within $chain_trace_depth cells"}]
    result scan_chain_$bit $passed "$flops flops, $latches lockup latches, $first to $last, $end"
  }
}

check scan_balance {
  if {[llength $chain_lengths] != $chain_count} {
    error "only [llength $chain_lengths] chains traced"
  }
  set longest [tcl::mathfunc::max {*}$chain_lengths]
  set shortest [tcl::mathfunc::min {*}$chain_lengths]
  set mean [expr {[tcl::mathop::+ {*}$chain_lengths] / double($chain_count)}]
  set spread [expr {$mean > 0 ? 100.0 * ($longest - $shortest) / $mean : 100.0}]
  result scan_balance [expr {$spread <= $chain_balance_pct}] \
    "lengths $chain_lengths, spread [format %.2f $spread]% of the mean, limit $chain_balance_pct%"
}

check scan_tap {
  set on_chain {}
  foreach elements $chain_flops {
    foreach inst $elements {
      if {[regexp {u_tap[./]} [$inst getName]]} {
        lappend on_chain [$inst getName]
      }
    }
  }
  result scan_tap [expr {[llength $on_chain] == 0}] [expr {[llength $on_chain] ?
    "[llength $on_chain] TAP registers on a chain: [join [lrange $on_chain 0 4] {, }]" : "no TAP register on a chain"}]
}

check scan_sync_end {
  set ending {}
  foreach elements $chain_flops {
    if {[llength $elements] && [string match *sync_stage1* [[lindex $elements end] getName]]} {
      lappend ending [[lindex $elements end] getName]
    }
  }
  if {[llength $chain_flops] != $chain_count} {
    error "only [llength $chain_flops] chains traced"
  }
  result scan_sync_end [expr {[llength $ending] == 0}] [expr {[llength $ending] ?
    "chains end on [join $ending {, }]" : "no chain ends on a synchronizer's first stage"}]
}

check scan_coverage {
  set missed {}
  set total 0
  foreach inst [$block getInsts] {
    if {[is_scan_flop [$inst getMaster]]} {
      incr total
      if {![dict exists $chain_members [$inst getName]]} {
        lappend missed [$inst getName]
      }
    }
  }
  result scan_coverage [expr {$total > 0 && [llength $missed] == 0}] \
    "[expr {$total - [llength $missed]}] of $total scan flops on a chain[expr {[llength $missed] ?
    ", off: [join [lrange $missed 0 4] {, }]" : ""}]"
}

finish
