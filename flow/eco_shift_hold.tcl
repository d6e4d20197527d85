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

# Registers and clock cells keep their masters and the setup side is left alone, so that only the hold buffers
# change the netlist.
repair_timing -hold -hold_margin 0.05
report_worst_slack -min

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"} {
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
