source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_check.tcl]

# shift-mode hold on the last ECO round's routes
# The ECO rounds repair hold with the flow's constraints, and shift mode's hold is repaired only ahead of the
# global route (flow/shift_hold.tcl).  On run 40's final database the sign-off read -0.003 ns of hold in shift mode
# at the fast corner, from smp_data[6] to its capture register, so this stage repairs that mode's hold against the
# sign-off's parasitics of the finished last round, and only hold buffers go in.
set ::env(CORNERS) "slow typical fast"
set ::env(SDC_FILE) constraints/cdm_chip_shift.sdc
set eco_from $::env(ECO_FROM)
set eco_name $::env(ECO_NAME)
load_checkpoint $eco_from
read_constraints
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
set_cell_choices
set block [ord::get_db_block]

array set spef_names {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef typical typ_1p20V_25C.spef}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$spef_names($corner)
}
report_worst_slack -min
timing_reports ${eco_name}_input

# where every cell stands before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -start_incremental

# macro input slew on the same parasitics
# The ECO rounds judge slew against half the cells' default limit of 2.51 ns, and an SRAM input's own limit is
# 0.5952 ns.  On run 42's final database one bank input stood at 0.762 ns behind a buf_2 that drove 780 um of wire,
# so the driver of each macro data or control input over 90% of its pin's limit is upsized, or gets a buffer
# beside it when it is no buffer, until the pin is within that 90%.  Clock pins are left to the tree.
set macro_limit 1.0e9
foreach master $sram_masters {
  set library [open $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib]
  foreach {match value} [regexp -all -inline {max_transition\s*:\s*"?([0-9.]+)} [read $library]] {
    set macro_limit [expr {min($macro_limit, $value)}]
  }
  close $library
}
set slew_goal [expr {0.9 * $macro_limit}]
proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
set macro_pins [get_pins -of_objects [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"]
set slow_pins {}
foreach pin $macro_pins {
  if {![string match *CLK [get_property $pin lib_pin_name]] && [pin_slew $pin] > $slew_goal} {
    lappend slow_pins $pin
  }
}
puts "eco: [llength $slow_pins] macro inputs over [format %.3f $slew_goal] ns"
foreach pin $slow_pins {
  set net [get_nets -of_objects $pin]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  if {![string match sg13g2_buf_* [get_property $driver ref_name]]} {
    set wire_cap 0.0
    foreach scene [sta::scenes] {
      set wire_cap [expr {max($wire_cap, [sta::capacitance_sta_ui [sta::Net_wire_capacitance $net $scene max]])}]
    }
    lassign [[sta::sta_to_db_inst $driver] getLocation] x y
    set driver [insert_buffer -net $net -buffer_cell sg13g2_buf_2 -location [list [to_microns $x] [to_microns $y]] \
      -buffer_name eco_pin_slew_ -net_name eco_pin_slew_net_]
    est::estimate_parasitic_net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
    set_load $wire_cap $net
    sta::delays_invalid
  }
  set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  foreach size [lrange $sizes [expr {[lsearch -exact $sizes [get_property $driver ref_name]] + 1}] end] {
    if {[pin_slew $pin] <= $slew_goal} {
      break
    }
    replace_cell $driver $size
  }
  puts "eco: [get_full_name $pin] [format %.3f [pin_slew $pin]] ns behind [get_full_name $driver]\
    ([get_property $driver ref_name])"
}

# register clock-pin slew at the typical corner, on the same parasitics
# The specification holds every register clock pin to 150 ps at the typical corner.  The ECO rounds' legalization
# can leave a register far from its leaf buffer: on run 43's final database one flop of the JTAG reset synchronizer
# stood 560 um from its leaf buffer, at 210 ps.  Each register clock pin over 97% of the limit gets a buffer of its
# own beside it, so that the long wire ends at the buffer's input; its shift-mode hold is then repaired below.  A
# buffer adds about 60 ps to the register's clock, and only shift mode's hold is repaired here, so the goal stays
# near the limit: at 90% it took in eight core-clock datapath registers as well (118 to 144 ps on run 43's final
# database), and at 97% the two flops of that synchronizer (146 and 210 ps), whose clock has a 50 ns period.
set clock_slew_goal [expr {0.97 * 0.150}]
proc typical_slew {pin} {
  array set keys {-scenes typical}
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $rf $scenes max 0 6])}]
    }
  }
  return $worst
}
set slow_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set slew [typical_slew $pin]
  if {$slew > $clock_slew_goal} {
    lappend slow_clock_pins [list $pin $slew]
  }
}
puts "eco: [llength $slow_clock_pins] register clock pins over [format %.3f $clock_slew_goal] ns at the typical corner"
foreach item $slow_clock_pins {
  lassign $item pin before_slew
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  set buffer [insert_buffer -load_pins [list $pin] -buffer_cell sg13g2_buf_4 \
    -location [list [to_microns $x] [to_microns $y]] -buffer_name eco_clock_slew_ -net_name eco_clock_slew_net_]
  est::estimate_parasitic_net [get_nets -of_objects $pin]
  sta::delays_invalid
  puts "eco: [get_full_name $pin] [format %.3f $before_slew] ns, now [format %.3f [typical_slew $pin]] ns behind\
    [get_full_name $buffer] (sg13g2_buf_4)"
}

# Registers and clock cells keep their masters and the setup side is left alone, so that only the hold buffers
# change the netlist.
repair_timing -hold -hold_margin 0.05
report_worst_slack -min

# an upsized driver is legalized with the new cells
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

set touched [dict create]
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $added cells new or changed, [dict size $touched] nets routed again"
global_route -end_incremental -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $pnr_dir/reports/${eco_name}.congestion.rpt
check_guided_nets "the shift-hold ECO's global route"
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
check_routed_nets "the shift-hold ECO's detailed route"
save_checkpoint ${eco_name}_routed
