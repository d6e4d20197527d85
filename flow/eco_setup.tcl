source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_check.tcl]

# setup on the final routes
# The last ECO round repairs setup against the sign-off's parasitics of its input, and its own reroute, the
# shift-hold stage and the clock trim then move the wires and clocks again.  On run 44 the sign-off read -0.074 ns
# in func and mbist at the slow corner on the second round's finished routes (10 endpoints of u_adapt_b's weight
# update, from result_antenna[1]): the path's worst stage was an a221oi_1, the library's only size, driving 47 fF of
# routed wire with 0.97 ns of slew and 0.67 ns of delay, under the rounds' 50 fF bound for a buffer.  This stage
# reads the sign-off's parasitics of the trimmed routes, puts a buffer beside the driver of each net of a path within
# 0.1 ns of a miss whose slew is over 0.4 ns on more than 20 fF of wire, sizes the rest with the registers' and
# clock cells' masters held, repairs hold on the result, and routes the changed nets.
set ::env(CORNERS) "slow typical fast"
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
report_worst_slack -max
report_worst_slack -min
timing_reports ${eco_name}_input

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

remove_fillers
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -start_incremental

# registers keep their masters, as in the ECO rounds (flow/eco.tcl)
set_dont_use {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2
  sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1
  sg13g2_dllrq_1}

proc worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}
proc wire_cap {net} {
  set cap 0.0
  foreach scene [sta::scenes] {
    set cap [expr {max($cap, [sta::capacitance_sta_ui [sta::Net_wire_capacitance $net $scene max]])}]
  }
  return $cap
}

set near_paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.1]
puts "eco setup: [llength $near_paths] endpoints within 0.1 ns of a setup miss"
set slow_nets [dict create]
foreach path_end $near_paths {
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    if {$net eq "" || [dict exists $slow_nets [get_full_name $net]] || [worst_slew $net] <= 0.4
        || [wire_cap $net] <= 0.02 || [llength [get_ports -quiet -of_objects $net]] > 0
        || [llength [get_pins -quiet -of_objects $net -filter "direction == output"]] != 1} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
      continue
    }
    dict set slow_nets [get_full_name $net] $net
  }
}

# The buffer's output net keeps the loads and the extracted wire's capacitance as a load, as in flow/eco.tcl.
set buffers {}
foreach net [dict values $slow_nets] {
  set cap [wire_cap $net]
  set before_slew [worst_slew $net]
  set driver [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
  lassign [$driver getLocation] x y
  set buffer [insert_buffer -net $net -buffer_cell sg13g2_buf_2 -location [list [to_microns $x] [to_microns $y]] \
    -buffer_name eco_setup_ -net_name eco_setup_net_]
  est::estimate_parasitic_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
  set_load $cap $net
  lappend buffers [list $buffer $net $cap $before_slew]
}
sta::delays_invalid
foreach item $buffers {
  lassign $item buffer net cap before_slew
  foreach size {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
    if {[worst_slew $net] <= 0.3} {
      break
    }
    replace_cell $buffer $size
  }
  puts "eco setup: [get_full_name $buffer] ([get_property $buffer ref_name]) drives [get_full_name $net],\
    [format %.3f $cap] pF, [format %.3f $before_slew] ns before, [format %.3f [worst_slew $net]] ns now"
}
puts "eco setup: [llength $buffers] buffers on nets of paths within 0.1 ns of a miss"
report_worst_slack -max

# sizing only: the resizer's buffer move fails on routed databases (RSZ-0075, flow/eco.tcl)
repair_timing -setup -setup_margin 0.1 -max_passes 5
repair_timing -hold -hold_margin 0.05
report_worst_slack -max
report_worst_slack -min

# only new and resized cells move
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
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr changed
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
puts "eco setup: $changed cells new or changed, [dict size $touched] nets routed again"
global_route -end_incremental -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $pnr_dir/reports/${eco_name}.congestion.rpt
check_guided_nets "the setup ECO's global route"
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
check_routed_nets "the setup ECO's detailed route"
save_checkpoint ${eco_name}_routed
