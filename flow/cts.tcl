source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

load_checkpoint 6_place
read_constraints
set_cell_choices
set db [ord::get_db]
set block [ord::get_db_block]

# gate copies
# Each gate drives the registers of its group wherever placement put them, up to 1.4 mm apart, so the tree under a
# leaf gate took ten stages.  Copies of leaf gates serve squares of 150 um and copies of root gates squares of 400 um.
set leaf_copies [clone_clock_gates 150 1]
set root_copies [clone_clock_gates 400 0]
puts "clock gate copies: $leaf_copies leaf, $root_copies root"
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement

# trunk from the southwest clock pad to the root at the core's centre
# sg13g2_buf_16 about every 500 um, on a double-width, double-spacing rule
set pad_pin [[$block findInst u_pad_core_clk] findITerm p2c]
set pad_net [$pad_pin getNet]
set core [$block getCoreArea]
set corridor_x [expr {[$core xMin] + [to_dbu 40]}]
set band_y [expr {[$core yMin] + [to_dbu 260]}]
set root_x [expr {([$core xMin] + [$core xMax]) / 2}]
set root_y [expr {([$core yMin] + [$core yMax]) / 2}]
lassign [$pad_pin getAvgXY] found pad_x pad_y

# the trunk runs north in the corridor past the south strip, east along the band above it, then north to the root
set waypoints [list [list $pad_x $pad_y] [list $corridor_x $band_y] [list $root_x $band_y] [list $root_x $root_y]]
set spacing [to_dbu 500]
set trunk_length 0
set legs {}
for {set i 1} {$i < [llength $waypoints]} {incr i} {
  lassign [lindex $waypoints [expr {$i - 1}]] x0 y0
  lassign [lindex $waypoints $i] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  lappend legs [list $x0 $y0 $x1 $y1 $trunk_length $length]
  set trunk_length [expr {$trunk_length + $length}]
}

proc point_at {legs distance} {
  foreach leg $legs {
    lassign $leg x0 y0 x1 y1 start length
    if {$distance <= $start + $length || $leg eq [lindex $legs end]} {
      set t [expr {$length == 0 ? 0.0 : double($distance - $start) / $length}]
      set t [expr {min(max($t, 0.0), 1.0)}]
      return [list [expr {round($x0 + $t * ($x1 - $x0))}] [expr {round($y0 + $t * ($y1 - $y0))}]]
    }
  }
}

# stations every 500 um, the last at the root
set stations [expr {max(1, int(ceil(double($trunk_length) / $spacing)))}]
set buffer_master [$db findMaster sg13g2_buf_16]
set sinks {}
foreach iterm [$pad_net getITerms] {
  if {$iterm ne $pad_pin} {
    lappend sinks $iterm
  }
}
set driver_net $pad_net
set trunk_nets [list $pad_net]
for {set i 1} {$i <= $stations} {incr i} {
  lassign [point_at $legs [expr {$i * $trunk_length / $stations}]] x y
  set name [expr {$i == $stations ? "clk_root_buf" : "clk_trunk_buf_$i"}]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $driver_net
  set net_name [expr {$i == $stations ? "clk_root" : "clk_trunk_$i"}]
  set driver_net [odb::dbNet_create $block $net_name]
  $driver_net setSigType CLOCK
  [$buffer findITerm X] connect $driver_net
  lappend trunk_nets $driver_net
}
set root_net $driver_net
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $root_net
}
global_connect
puts "trunk: [to_microns $trunk_length] um, $stations buffers, [llength $sinks] sinks moved to clk_root"

create_ndr -name clock_trunk -width {Metal4 0.4 Metal5 0.4} -spacing {Metal4 0.42 Metal5 0.42}
foreach net [lrange $trunk_nets 0 end-1] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# the tree builder keeps the trunk and builds from the root down, through the root and leaf gates
# Buffers every 100 um strung ten stages between the root and the far gates, so they stand 250 um apart.
set_wire_rc -clock -layer Metal4
# With buf_16 allowed, every one of run 19's 6,568 tree buffers was a buf_16, and they took 26 of the 42 mW of
# cells at partial load, most of them two to a gate copy of eight registers.
clock_tree_synthesis \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 250 -dont_use_dummy_load
detailed_placement

# port budgets follow the built tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_latency -clock core_clk

# The tree builder leaves the gated branches up to 1.2 ns apart, so every branch that is early against the 97th
# percentile gets delay cells below its gate.
set balance_cells [balance_clock [$block findNet clk_root] 97 0.15 4]
puts "clock balance: $balance_cells delay cells"

# The tree builder gives a small gated branch one root buffer for all of its registers, up to 16 of them
# (run 19), against the library's fanout limit of 8.
for {set round 1} {$round <= 3} {incr round} {
  set copies [split_clock_fanout 8]
  puts "clock fanout round $round: $copies buffer copies"
  if {$copies == 0} {
    break
  }
}
puts "clock inverters upsized: [upsize_clock_inverters sg13g2_inv_4]"
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_clock_latency

global_connect
save_checkpoint 7_tree
