source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

load_checkpoint 6_place
read_constraints
set_cell_choices
set db [ord::get_db]
set block [ord::get_db_block]

# squares of the top distribution
# Four by four squares of 635 um: a root gate copy at a square's centre reaches its leaf gates within 450 um.
set square_count 4
set core [$block getCoreArea]
set core_square [expr {[$core dx] / $square_count}]

# leaf gate clusters
# A leaf gate copy drives at most eight registers and about 24 fF of pins and wire by the estimate, which keeps the
# slgcp_1's output slew under 150 ps at the typical corner on the routed wires.  At 28 fF, run 30's routes gave 11
# register clock pins over 150 ps, up to 154 ps.
set pad_pin [[$block findInst u_pad_core_clk] findITerm p2c]
set pad_net [$pad_pin getNet]
set clusters [cluster_leaf_gates $pad_net 8 24]
puts "leaf gate clusters: $clusters copies"

# trunk from the southwest clock pad to the centre of the core
# Three sg13g2_buf_16 stages on a double-width, double-spacing rule: the first beside the pad, whose output is
# too weak for a long wire, and two 1.3 mm apart.  A millimetre of that wire adds about 25 ps, so the spacing
# follows the buffers' load, not the wire.
set corridor_x [expr {[$core xMin] + [to_dbu 40]}]
set band_y [expr {[$core yMin] + [to_dbu 260]}]
set root_x [expr {([$core xMin] + [$core xMax]) / 2}]
set root_y [expr {([$core yMin] + [$core yMax]) / 2}]
lassign [$pad_pin getAvgXY] found pad_x pad_y

# the trunk runs north in the corridor past the south strip, east along the band above it, then north to the root
set waypoints [list [list $pad_x $pad_y] [list $corridor_x $band_y] [list $root_x $band_y] [list $root_x $root_y]]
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

set stations 3
set pad_gap [to_dbu 60]
set buffer_master [$db findMaster sg13g2_buf_16]
set sinks [lsearch -all -inline -not -exact [$pad_net getITerms] $pad_pin]
set driver_net $pad_net
set trunk_nets [list $pad_net]
for {set i 1} {$i <= $stations} {incr i} {
  lassign [point_at $legs [expr {$pad_gap + ($i - 1) * ($trunk_length - $pad_gap) / ($stations - 1)}]] x y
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
puts "trunk: [to_microns $trunk_length] um, $stations buffers, [llength $sinks] sinks moved to clk_root"

# root gates and ungated registers at the taps
# A root gate copy or ungated buffer serves at most 64 loads, so that its driver feeds at most eight cluster
# buffers.
set root_gates [place_root_gates $root_net 64]
set ungated [place_ungated_buffers $root_net sg13g2_buf_8 64]
puts "root gates: [llength $root_gates] copies at the taps, [llength $ungated] ungated buffers"

# the top distribution from clk_root to the sixteen taps, whose loads move from clk_root to their own square's tap
set tap_loads [input_loads $root_net]
lassign [build_htree $root_net sg13g2_buf_16] htree_nets taps
array set tap_net $taps
foreach iterm $tap_loads {
  lassign [[$iterm getInst] getLocation] x y
  $iterm disconnect
  $iterm connect $tap_net([square_of $x $y])
}
set htree_buffers [llength [find_instances sg13g2_buf_16 {^clk_htree_}]]
puts "top distribution: $htree_buffers buffers, [llength [array names tap_net]] taps"
foreach key [lsort [array names tap_net]] {
  puts "  tap $key: [llength [input_loads $tap_net($key)]] loads"
}

# distribution in each square: a buf_16 beside every root gate copy and ungated buffer, then one buf_8 for every
# eight of its loads
# The tree builder's binary levels took 1.02 ns over six buffers from a root gate copy of the timing unit to its
# leaf gates, where two levels of fanout eight serve up to 64 loads.
set cluster_buffers 0
foreach item [concat $root_gates $ungated] {
  incr cluster_buffers [distribute_below [lindex $item 0] 8 0]
}
puts "square distribution: [llength [concat $root_gates $ungated]] drivers, $cluster_buffers cluster buffers"
global_connect

detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement

# The drivers' nets keep the default rule: on the wide rule, the ECO's antenna rounds rerouted one of them on run
# 29 and five on run 30 and left their pins open (DRT-0206).
create_ndr -name clock_trunk -width {Metal4 0.4 Metal5 0.4} -spacing {Metal4 0.42 Metal5 0.42}
foreach net [concat [lrange $trunk_nets 0 end-1] $htree_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# the tree builder works on the other clocks' networks only
set tree_nets {}
foreach pin {u_pad_smp_clk/p2c u_pad_jtag_tck/p2c u_core.u_sym_clk_buf.u_cell/X} {
  set source [[$block findITerm $pin] getNet]
  lappend tree_nets $source
  set tree_nets [concat $tree_nets [tree_nets [list $source]]]
}
set tree_nets [lsort -unique $tree_nets]
puts "tree builder nets: [llength $tree_nets]"
set_clock_wires
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}] " "] \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 150 -dont_use_dummy_load
detailed_placement

# The library's fanout limit of 8 splits the taps that serve more loads, and their splits the H-tree's branches
# above, so the splits come before the balance, which must see the final tree.
for {set round 1} {$round <= 3} {incr round} {
  set copies [split_clock_fanout 8]
  puts "clock fanout round $round: $copies buffer copies"
  if {$copies == 0} {
    break
  }
}
puts "clock inverters upsized: [upsize_clock_inverters sg13g2_inv_4]"
detailed_placement

# port budgets follow the built tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_latency -clock core_clk
report_clock_stages [core_clock_stages $root_net [lmap item $root_gates {lindex $item 0}]]

# Delay cells go only where a unit is more than 0.2 ns early against the latest unit, and bring it within that.
set balance_cells [balance_clock $root_net 100 0.2 3]
puts "clock balance: $balance_cells delay cells"
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# latency by stage against the specification's budget
report_clock_stages [core_clock_stages $root_net [lmap item $root_gates {lindex $item 0}]]
puts "delay cells in the tree: [llength [find_instances sg13g2_dlygate4sd3_1 .]] sd3, [llength [find_instances sg13g2_dlygate4sd2_1 .]] sd2, [llength [find_instances sg13g2_dlygate4sd1_1 .]] sd1"

global_connect
save_checkpoint 7_tree
