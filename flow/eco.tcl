source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

# slow for setup and load, fast for hold
set ::env(CORNERS) "slow fast"
load_checkpoint 9_route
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
    read_spef -corner $corner $pnr_dir/reports/9_route.spef
  }
}
timing_reports 9_route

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

# repair on the extracted wires
# Sign-off read setup 1.7 ns worse than this extraction in run 19, so setup is repaired with a margin.
repair_design -slew_margin 10 -cap_margin 10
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
  -congestion_report_file $pnr_dir/reports/10_eco.congestion.rpt

# The filler cells go back only after the last detailed route.  Run 21's ECO placed them ahead of it, as the route
# stage does, and its router left 22,160 markers after its first iteration, 16,183 of them Metal1 spacing.
global_connect
check_placement -verbose

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $pnr_dir/reports/10_eco.drc.rpt -droute_end_iter 64 -verbose 1

# antennas on the rerouted wires, ahead of the filler cells
set rounds 2
if {[info exists ::env(ANTENNA_ROUNDS)] && $::env(ANTENNA_ROUNDS) ne ""} {
  set rounds $::env(ANTENNA_ROUNDS)
}
for {set round 1} {$round <= $rounds} {incr round} {
  set violations [check_antennas -report_file $pnr_dir/reports/10_eco.antenna_$round.rpt]
  puts "antenna round $round: $violations nets"
  if {$violations == 0} {
    break
  }
  repair_antennas sg13g2_antennanp -iterations 1
  global_connect
  detailed_route -output_drc $pnr_dir/reports/10_eco_antenna_$round.drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $pnr_dir/reports/10_eco.antenna.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

save_checkpoint 10_eco

# the database is saved ahead of the extraction, which rewrites its wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/reports/10_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $pnr_dir/reports/10_eco.spef
}
timing_reports 10_eco
