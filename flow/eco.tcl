source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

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
# folder, else flow/extract.tcl's, the same at both corners
# On run 22 the sign-off read setup at -1.10 ns where the flow's extraction read -0.64: the sign-off scales the
# rule file's capacitance by 1.12 at the slow corner and 0.88 at the fast one.
array set spef_names {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef typical typ_1p20V_25C.spef}
foreach corner $::env(CORNERS) {
  if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$spef_names($corner)
  } else {
    read_spef -corner $corner $pnr_dir/reports/${eco_from}.spef
  }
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

# The router's capacities and layers are those of the global route stage, so that the saved guides fit them.
remove_fillers
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -start_incremental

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

# The routed database is saved here, and flow/eco_antenna.tcl takes it on through the antenna rounds and the filler
# cells, so that a failed antenna round costs only that part.
save_checkpoint ${eco_name}_routed
