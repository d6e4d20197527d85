source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] route_check.tcl]

# slow for setup and load, fast for hold
set ::env(CORNERS) "slow fast"
# ECO_FROM and ECO_NAME name the checkpoints read and written (9_route and 10_eco): a second round reads the
# first round's database and repairs against the sign-off's parasitics of its finished copy
set eco_from 9_route
set eco_name 10_eco
if {[info exists ::env(ECO_FROM)] && $::env(ECO_FROM) ne ""} {
  set eco_from $::env(ECO_FROM)
}
if {[info exists ::env(ECO_NAME)] && $::env(ECO_NAME) ne ""} {
  set eco_name $::env(ECO_NAME)
}
load_checkpoint $eco_from
read_constraints
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set_cell_choices
set block [ord::get_db_block]

# parasitics of the routed wires: the sign-off's own, one per corner, when ECO_SPEF_DIR names its parasitics
# folder, else flow/extract.tcl's with the sign-off's capacitance factors
# On run 22 the sign-off read setup at -1.10 ns where the flow's unscaled extraction read -0.64.
array set spef_names {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef typical typ_1p20V_25C.spef}
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$spef_names($corner)
  }
} else {
  read_extracted $pnr_dir/reports/${eco_from}.spef
}
timing_reports ${eco_name}_input

# where every cell stands before the repair, and the pins of every net
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# clock inverters of the falling-edge registers
puts "clock inverters upsized: [upsize_clock_inverters sg13g2_inv_4]"

# A net that is new or whose pins changed since the extraction takes an estimate of its wires.
proc estimate_changed_nets {} {
  global pins_before
  set changed 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ([dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net])} {
      continue
    }
    est::estimate_parasitic_net [sta::find_net $name]
    incr changed
  }
  sta::delays_invalid
  return $changed
}

# The global route stage's setup repair strings rebuffer cells one behind another, and that stage cannot take them
# out (remove_buffers on the global routes stopped it with signal 11 in GlobalRouter::removeNet on run 30).  Run
# 30's worst path after its first round ran through ten buf_16 in a row, each driving about 20 fF, 1.0 ns in all.
# They go here, before the router is started, and each net that they joined takes an estimate of its wires in
# place of its extracted ones until the repair below and the routing that follows.
if {[remove_rebuffer_chains] > 0} {
  puts "eco: [estimate_changed_nets] nets joined by the chains' removal take estimated wires"
  report_wns
  report_tns
}

proc is_delay_cell {inst} {
  return [expr {[regexp {^clk_.*(hoist|balance)} [$inst getName]]
    && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]}]
}

proc cells_below {net} {
  set count 0
  if {[info exists ::clock_children($net)]} {
    foreach item $::clock_children($net) {
      incr count [expr {1 + [cells_below [lindex $item 1]]}]
    }
  }
  return $count
}

# A delay cell of the tree stage or of an earlier round above a unit more than 0.05 ns over the target is taken out
# when that unit then stays within the tolerance under the target.  The highest such cell is taken, and only where
# at most 32 cells hang below it, since each early unit below it then takes a delay cell of its own.  On run 34 a
# tree-stage buf_2 above one cluster buffer of the adaptation unit kept five units 0.19 to 0.29 ns over the target.
proc late_delay_cells {root_net target tolerance} {
  set found {}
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
      set inst [$iterm getInst]
      if {$late - $target > 0.05 && [is_delay_cell $inst] && [cells_below $child_net] <= 32} {
        set delay [expr {[get_property [get_pins "[$inst getName]/X"] arrival_max_rise]
          - [get_property [get_pins "[$inst getName]/A"] arrival_max_rise]}]
        if {$late - $delay >= $target - $tolerance} {
          lappend found [$inst getName]
          continue
        }
      }
      lappend queue $child_net
    }
  }
  return $found
}

# A unit still more than 0.05 ns over the target whose input net is driven by a buffer under buf_16, other than a
# delay cell, gets that buffer upsized.  On run 34 a buf_8 took 0.32 ns to drive seven leaf gates over 280 um.
# The buffer's nets are listed, so that the router takes them as changed.
proc upsize_late_drivers {root_net target} {
  set upsized {}
  foreach unit [clock_units $root_net] {
    lassign $unit iterm late
    if {$late - $target <= 0.05} {
      continue
    }
    foreach candidate [[$iterm getNet] getITerms] {
      if {![$candidate isOutputSignal]} {
        continue
      }
      set driver [$candidate getInst]
      if {[regexp {^sg13g2_buf_(2|4|8)$} [[$driver getMaster] getName]] && ![is_delay_cell $driver]
          && [lsearch -exact $upsized [$driver getName]] < 0} {
        $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
        lappend upsized [$driver getName]
        foreach driver_iterm [$driver getITerms] {
          if {[$driver_iterm getNet] ne "NULL" && [[$driver_iterm getNet] getSigType] eq "CLOCK"} {
            set ::balance_changed_nets([[$driver_iterm getNet] getName]) 1
          }
        }
      }
    }
  }
  return $upsized
}

# The clock balance on the extracted wires.  On run 30's routes the units (see flow/clock_tree.tcl) came 0.15 ns
# earlier than the tree stage's estimate on average, with a spread of 0.04 ns either way, so that their arrivals
# ranged over 0.42 ns (2.67 to 3.09 ns at the slow corner), against 0.21 ns at the tree stage, and make targets
# read 0.76 ns of skew with the derates.  Each round therefore balances the units again, before the repair sees the
# clock.  Late units lose delay cells above them or get a stronger driver, and a unit more than 0.2 ns early
# against the 99th percentile of the units gets the tree stage's delay cell for its deficit.  The new cells' wires
# are estimated, and the other nets keep their extracted parasitics.  Like the chains' removal, the balance comes
# before the router is started: taking a delay cell out on the incremental global routes stopped the round
# (GRT-0703).
proc eco_balance_clock {root_net percentile tolerance rounds prefix} {
  set lates [lsort -real [lmap unit [clock_units $root_net] {lindex $unit 1}]]
  set target [lindex $lates [expr {int($percentile / 100.0 * ([llength $lates] - 1))}]]
  puts "eco: clock balance target [format %.3f $target] ns over [llength $lates] units,\
    [format %.3f [lindex $lates 0]] to [format %.3f [lindex $lates end]] ns"

  # late units
  set trimmed [late_delay_cells $root_net $target $tolerance]
  if {[llength $trimmed] > 0} {
    remove_buffers {*}$trimmed
    estimate_changed_nets
  }
  puts "eco: [llength $trimmed] delay cells taken out above late units"
  set upsized [upsize_late_drivers $root_net $target]
  if {[llength $upsized] > 0} {
    sta::delays_invalid
  }
  puts "eco: [llength $upsized] clock buffers of late units upsized to buf_16"

  # early units
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set inserted 0
    foreach unit [clock_units $root_net] {
      lassign $unit iterm late
      if {$target - $late >= $tolerance} {
        balance_delay $iterm [expr {$target - $late}] ${prefix}_${round}_$inserted
        incr inserted
      }
    }
    estimate_changed_nets
    puts "eco: clock balance round $round, $inserted delay cells"
    incr added $inserted
    if {$inserted == 0} {
      break
    }
  }
  set lates [lsort -real [lmap unit [clock_units $root_net] {lindex $unit 1}]]
  puts "eco: units after the balance [format %.3f [lindex $lates 0]] to [format %.3f [lindex $lates end]] ns"
  return $added
}
set clock_root [$block findNet clk_root]
if {$clock_root eq "NULL"} {
  error "eco: no net clk_root, the tree stage's root of the core clock distribution"
}
puts "eco: clock balance on the extracted wires,\
  [eco_balance_clock $clock_root 99 0.2 3 clk_${eco_name}_balance] delay cells"

# The router's capacities and layers are those of the global route stage, so that the saved guides fit them.
remove_fillers
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
# The incremental router, when it ends, routes again only the nets whose pins it finds at other places than it
# recorded when it was started.  The chains' removal and the clock balance come before it is started, so it
# recorded their nets as they already stand: on run 33 the balance's new nets kept no guides and no wires, and a
# tree net that had lost a pin to a delay cell was routed on its old guides, which miss the new pin (322 nets; run
# 34's first try, which put those nets on the router's list of changed nets but left their pins, gave the same 321
# without wires).  So one load pin of each net that these steps changed comes off the net before the router is
# started and goes back after, and the router then finds a pin that it did not record.
set held_pins {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ([dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]
                           && ![info exists ::balance_changed_nets($name)])} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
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
puts "eco: [llength $held_pins] nets changed ahead of the router, [estimate_changed_nets] changed nets estimated again"

# Registers keep their masters, so that no clock net loses its wires: run 25's ECO upsized 17 flops, and the
# rerouted clock net of one of them (a buf_8 that clocks five registers 1,200 um apart) broke the clock-pin slew
# limit at the typical corner (185 ps against 150).
# (dont_use on every register master: dont_touch on the registers stops buffering ahead of their inputs, RSZ-3006)
set register_masters {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2
  sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1
  sg13g2_dllrq_1}
set_dont_use $register_masters

# repair on the extracted wires
# Sign-off read setup 1.7 ns worse than this extraction in run 19, so setup is repaired with a margin.
# On a routed database the resizer's buffer move builds its trees from the global routes, and on the ECO's
# incremental routes it failed on every net it tried (RSZ-0075, run 24), so setup repair can only size and swap.
# The long nets are buffered here instead: run 24's worst setup paths ran through 1-drive gates that drove 185 to
# 246 fF of routed wire (up to 2.7 ns of slew), within the Liberty limits of 300 fF and 2.51 ns, so the limits
# are taken at half.
repair_design -slew_margin 50 -cap_margin 50

# Repair finds its misses on the extracted wires but plans its buffers on a Steiner tree of the pins, at the
# platform's wire estimate, and leaves a net whose estimate already meets the limit.  On run 28 it buffered 42 of
# the 196 nets that it found and left the rest, among them the sign-off's one slew miss: an a22oi_1, which has no
# larger size, whose wire the router had taken 972 um round to a pin 333 um away (223 fF extracted, 61 fF
# estimated).  Each net that repair left as it was and that is still over half the slew limit gets a buffer beside
# its driver, which then drives the extracted wire, and the buffer is upsized until the net is within that half.
set library [open [lindex [corner_libraries slow] 0]]
if {![regexp {default_max_transition\s*:\s*([0-9.]+)} [read $library] -> max_transition]} {
  error "no default_max_transition in [lindex [corner_libraries slow] 0]"
}
close $library
set slew_target [expr {$max_transition / 2}]
proc worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}
set slow_nets {}
foreach net [get_nets *] {
  if {[worst_slew $net] <= $slew_target || [llength [get_ports -quiet -of_objects $net]] > 0
      || [llength [get_pins -quiet -of_objects $net -filter "direction == output"]] != 1} {
    continue
  }
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || ![dict exists $pins_before [$db_net getName]]
      || [dict get $pins_before [$db_net getName]] ne [net_pins $db_net]} {
    continue
  }
  lappend slow_nets $net
}

# The same buffer goes on each net of a failing setup path whose driver meets a slew over 0.5 ns on more than
# 50 fF of wire: the resizer's buffer move fails on the routed database (RSZ-0075), and sizing cannot help a gate
# that has no larger size.  On run 30's first round the worst path ran through an a21oi_2, the library's largest,
# that drove 179 fF of routed wire with 1.16 ns of slew and 0.90 ns of delay, under half the slew limit.  Each of
# these buffers is upsized until its net is within 0.3 ns.
set timing_nets [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    if {$net eq "" || [lsearch -exact $slow_nets $net] >= 0 || [worst_slew $net] <= 0.5
        || [llength [get_ports -quiet -of_objects $net]] > 0
        || [llength [get_pins -quiet -of_objects $net -filter "direction == output"]] != 1} {
      continue
    }
    set wire_cap 0.0
    foreach scene [sta::scenes] {
      set wire_cap [expr {max($wire_cap, [sta::capacitance_sta_ui [sta::Net_wire_capacitance $net $scene max]])}]
    }
    set db_net [sta::sta_to_db_net $net]
    if {$wire_cap <= 0.05 || $db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"
        || ![dict exists $pins_before [$db_net getName]] || [dict get $pins_before [$db_net getName]] ne [net_pins $db_net]} {
      continue
    }
    dict set timing_nets [get_full_name $net] $net
  }
}
set slew_goal [dict create]
foreach net $slow_nets {
  dict set slew_goal [get_full_name $net] $slew_target
}
foreach {name net} $timing_nets {
  lappend slow_nets $net
  dict set slew_goal $name 0.3
}
puts "eco: [dict size $timing_nets] nets of failing setup paths over 0.5 ns of slew on more than 50 fF of wire"

# The buffer's output net keeps the name and the loads but loses its extracted wires, so their capacitance is
# carried over to it as a load, for the sizing here and for the timing repair that follows.  The driver's delay
# stays that of the extracted wire until its new net is estimated and the delays are computed again.
set buffers {}
foreach net $slow_nets {
  set wire_cap 0.0
  foreach scene [sta::scenes] {
    set wire_cap [expr {max($wire_cap, [sta::capacitance_sta_ui [sta::Net_wire_capacitance $net $scene max]])}]
  }
  set driver [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
  lassign [$driver getLocation] x y
  set buffer [insert_buffer -net $net -buffer_cell sg13g2_buf_2 -location [list [to_microns $x] [to_microns $y]] \
    -buffer_name eco_slew_${eco_name}_ -net_name eco_slew_${eco_name}_net_]
  est::estimate_parasitic_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
  set_load $wire_cap $net
  lappend buffers [list $buffer $net $wire_cap]
}
sta::delays_invalid
foreach item $buffers {
  lassign $item buffer net wire_cap
  foreach size {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
    if {[worst_slew $net] <= [dict get $slew_goal [get_full_name $net]]} {
      break
    }
    replace_cell $buffer $size
  }
  puts "eco: [get_full_name $buffer] ([get_property $buffer ref_name]) drives [get_full_name $net],\
    [format %.3f $wire_cap] pF, [format %.3f [worst_slew $net]] ns"
}
puts "eco: [llength $buffers] buffers on nets that repair_design left over [format %.3f $slew_target] ns\
  and on failing setup paths"

repair_timing -setup -setup_margin 0.3 -max_passes 5
# the same hold margin as the global route stage (0.1 ns)
repair_timing -hold -hold_margin 0.1

# Only new and resized cells may move: legalization with every cell free moved 9,162 nets' cells in run 19, and
# their incremental global route had not ended after 50 minutes.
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

# The router keeps the wires of a net whose pins have not moved, so the nets of every new, moved or resized cell
# lose theirs and are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# Pin swaps and removed buffers change a net's pins without moving a cell, and a kept wire then ends on the old
# pin (DRT-1010 on 42 nets in the trial on run 19).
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
puts "eco: [dict size $touched] nets routed again, [llength $locked] cells held in place"
# The dirty nets' maze routing ran for over 20 minutes against the saved routes without ending (run 19's
# database), so it is cut short and the detailed router settles what overflow remains.
global_route -end_incremental -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $pnr_dir/reports/${eco_name}.congestion.rpt
check_guided_nets "the ECO's global route"

# The filler cells go back only after the last detailed route.  Run 21's ECO placed them ahead of it, as the route
# stage does, and its router left 22,160 markers after its first iteration, 16,183 of them Metal1 spacing.
global_connect
check_placement -verbose

# The tree builder's non-default rules ask for 0.36 um of Metal1 spacing on clock nets, twice the layer's rule.
# On a routed database read back from disk the router holds the clock buffers' own pin shapes to it, and reported
# 16,843 Metal1 spacing markers at clock buffers on run 24's unchanged 9_route.odb, where the kit's deck finds none.
# Metal1 carries pin access only, so those rules fall back to the layer's own spacing there; the wider spacing on
# Metal2 to Metal5 stays.
set tech [ord::get_db_tech]
set metal1 [$tech findLayer Metal1]
set relaxed 0
foreach rule [$block getNonDefaultRules] {
  set layer_rule [$rule getLayerRule $metal1]
  if {$layer_rule ne "NULL" && [$layer_rule getSpacing] > 0} {
    $layer_rule setSpacing 0
    incr relaxed
  }
}
puts "eco: Metal1 spacing of $relaxed non-default rules set to the layer's own"

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $pnr_dir/reports/${eco_name}.drc.rpt -droute_end_iter 64 -verbose 1
check_routed_nets "the ECO's detailed route"

# The routed database is saved here, and flow/eco_antenna.tcl takes it on through the antenna rounds and the filler
# cells, so that a failed antenna round costs only that part.
save_checkpoint ${eco_name}_routed
