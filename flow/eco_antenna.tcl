source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] antenna_diodes.tcl]
source [file join [file dirname [info script]] route_check.tcl]

# the ECO's second part: antenna rounds on the ECO's routed database (ECO_NAME_routed), then the filler cells,
# the checkpoint ECO_NAME and the stage's timing report
set ::env(CORNERS) "slow fast"
set eco_name 10_eco
if {[info exists ::env(ECO_NAME)] && $::env(ECO_NAME) ne ""} {
  set eco_name $::env(ECO_NAME)
}
load_checkpoint ${eco_name}_routed
read_constraints
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set_cell_choices

# the global router's capacities and layers of the ECO and the global route stage
remove_fillers
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

proc shape_root {roots_name index} {
  upvar 1 $roots_name roots
  while {$roots($index) != $index} {
    set roots($index) $roots($roots($index))
    set index $roots($index)
  }
  return $index
}

# whether the wires of a net join all of its pins, with shapes of one layer joined where they touch
proc wire_joins_pins {net} {
  set shapes {}
  set links {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set point [$path_shape cget -point]
      set x [$point getX]
      set y [$point getY]
      set first [llength $shapes]
      foreach box [$via getBoxes] {
        lappend links [list $first [llength $shapes]]
        lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
    }
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set first [llength $shapes]
    foreach item [$iterm getGeometries] {
      lassign $item layer rect
      lappend links [list $first [llength $shapes]]
      lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    if {[llength $shapes] > $first} {
      lappend pins $first
    }
  }
  for {set i 0} {$i < [llength $shapes]} {incr i} {
    set roots($i) $i
  }
  foreach link $links {
    lassign $link a b
    set roots([shape_root roots $a]) [shape_root roots $b]
  }

  # touching shapes, swept along x one layer at a time
  set keys {}
  set i 0
  foreach shape $shapes {
    lappend keys [list [lindex $shape 0] [lindex $shape 1] $i]
    incr i
  }
  set layer ""
  set active {}
  foreach key [lsort -index 0 [lsort -index 1 -integer $keys]] {
    lassign $key key_layer x_min i
    if {$key_layer ne $layer} {
      set layer $key_layer
      set active {}
    }
    lassign [lindex $shapes $i] - - y_min x_max y_max
    set kept {}
    foreach j $active {
      lassign [lindex $shapes $j] - - other_y_min other_x_max other_y_max
      if {$other_x_max < $x_min} {
        continue
      }
      lappend kept $j
      if {$other_y_min <= $y_max && $y_min <= $other_y_max} {
        set roots([shape_root roots $i]) [shape_root roots $j]
      }
    }
    lappend kept $i
    set active $kept
  }

  set root ""
  foreach pin $pins {
    set pin_root [shape_root roots $pin]
    if {$root ne "" && $pin_root != $root} {
      return 0
    }
    set root $pin_root
  }
  return 1
}

# routed signal and clock nets whose wires miss a pin, other than the port nets, which end on pad pins without wires
proc open_routed_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [lsearch -exact {SIGNAL CLOCK} [$net getSigType]] < 0 || [$net getWire] eq "NULL"
        || [llength [$net getBTerms]] > 0} {
      continue
    }
    if {![wire_joins_pins $net]} {
      lappend found $net
    }
  }
  return $found
}

# antennas on the rerouted wires, ahead of the filler cells
# Run 25's two rounds left three nets over the ratio (up to 255 against 200).
set rounds 3
if {[info exists ::env(ANTENNA_ROUNDS)] && $::env(ANTENNA_ROUNDS) ne ""} {
  set rounds $::env(ANTENNA_ROUNDS)
}

# The ECO's detailed route can end without an error and leave a net whose wires miss a pin.  On runs 34 and 35
# it dropped a Metal5 piece of the clock_trunk net clk_htree_2_3_net, which left clk_hoist_1_350966/A on a stub,
# and the first antenna route that touched the net stopped with DRT-0206.  Each round routes such nets again
# along with the diodes' nets.
set open_nets [open_routed_nets]
for {set round 1} {$round <= $rounds} {incr round} {
  set report $pnr_dir/reports/${eco_name}.antenna_$round.rpt
  set violations [check_antennas -report_file $report]
  puts "antenna round $round: $violations nets, [llength $open_nets] nets open"
  if {$violations == 0 && [llength $open_nets] == 0} {
    break
  }

  # Each open net loses its wires, and one load pin comes off it while the incremental router starts, so that
  # the router routes it again (see flow/eco.tcl).
  set held_pins {}
  foreach net $open_nets {
    puts "antenna round $round: [$net getName] open, routed again"
    odb::dbWire_destroy [$net getWire]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        lappend held_pins [list $iterm $net]
        break
      }
    }
  }
  global_route -start_incremental
  foreach item $held_pins {
    lassign $item iterm net
    $iterm connect $net
  }

  # the diodes' names carry the round's checkpoint, since a later round's database holds an earlier one's, and
  # begin with a letter, since the netlist names them as they stand
  set nets {}
  if {$violations > 0} {
    set nets [place_antenna_diodes $report eco_diode_${eco_name}_$round]
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion -congestion_iterations 5 \
    -congestion_report_file $pnr_dir/reports/${eco_name}_antenna_$round.congestion.rpt
  check_guided_nets "antenna round $round's global route"

  # A route that fails its connectivity check (DRT-0206) is run once more on the database as it stands, and the
  # nets that the rerun leaves open are found below and routed in the next round.
  if {[catch {
    detailed_route -output_drc $pnr_dir/reports/${eco_name}_antenna_$round.drc.rpt -droute_end_iter 64 -verbose 1
  } message]} {
    puts "antenna round $round: detailed route failed ($message), routed once more"
    detailed_route -output_drc $pnr_dir/reports/${eco_name}_antenna_$round.drc.rpt -droute_end_iter 64 -verbose 1
  }
  check_routed_nets "antenna round $round"
  set open_nets [open_routed_nets]
}
set violations [check_antennas -report_file $pnr_dir/reports/${eco_name}.antenna.rpt]
puts "antenna: $violations nets after the rounds, [llength $open_nets] nets open"
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

save_checkpoint $eco_name

# the database is saved ahead of the extraction, which rewrites its wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/reports/${eco_name}.spef
read_extracted $pnr_dir/reports/${eco_name}.spef
timing_reports $eco_name
