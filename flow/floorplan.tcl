source [file join [file dirname [info script]] common.tcl]

read_physical
read_libraries
read_verilog $synth_dir/cdm_chip.v
link_design cdm_chip

# Synthesis leaves thousands of buffers, some chained on high-fanout nets, and they are removed so that
# repair_design rebuffers those nets from placement. The wrappers' own cells stay, since clocks are defined on them.
set wrapper_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_cell [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend wrapper_cells $inst
  }
}
remove_buffers
foreach inst $wrapper_cells {
  $inst setDoNotTouch 0
}

# die and core
# The core side is set from the routed cell area for 52% utilization and is snapped to a whole number
# of 30.24 um steps, the least common multiple of the row height (3.78) and the site width (0.48).
# The first routed design (114,778 cells) filled 57.9% of a 2,419.2 um core.
set core_side 2540.16
if {[info exists ::env(CORE_SIDE)] && $::env(CORE_SIDE) ne ""} {
  set core_side $::env(CORE_SIDE)
}
set core_side [expr {round($core_side / 30.24) * 30.24}]

set seal_ring 70.0
set bond_pad 70.0
set pad_height 180.0
# the margin holds the core ring and puts the core origin on 3.36 um, common to the 0.48 and 0.42 um tracks
set core_margin 42.88
set core_origin [expr {$seal_ring + $bond_pad + $pad_height + $core_margin}]
set die_side [expr {ceil(2.0 * $core_origin + $core_side)}]
set core_end [expr {$core_origin + $core_side}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_origin $core_origin $core_end $core_end]

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_layers

# pad ring
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite -corner_site sg13g2_cornerSite \
  -offset [expr {$seal_ring + $bond_pad}]

# west and east run south to north, north runs west to east
place_pads -row IO_WEST \
  u_pad_agc_if_0 u_pad_agc_if_1 u_pad_agc_if_2 u_pad_agc_if_3 \
  u_pad_west_vdd0 \
  u_pad_agc_rf_0 u_pad_agc_rf_1 u_pad_agc_rf_2 u_pad_agc_rf_3 \
  u_pad_west_iovdd0 u_pad_west_iovss0 \
  u_pad_west_vss0 \
  u_pad_smp_data_0 u_pad_smp_data_1 u_pad_smp_data_2 u_pad_smp_data_3 \
  u_pad_smp_clk u_pad_smp_sync \
  u_pad_smp_data_4 u_pad_smp_data_5 u_pad_smp_data_6 u_pad_smp_data_7 \
  u_pad_west_vdd1

place_pads -row IO_EAST \
  u_pad_sts_irq u_pad_sts_lock_0 u_pad_sts_lock_1 \
  u_pad_east_vss0 \
  u_pad_sym_carrier u_pad_sym_valid \
  u_pad_east_iovdd0 \
  u_pad_sym_data_0 u_pad_sym_data_1 u_pad_sym_data_2 u_pad_sym_data_3 \
  u_pad_east_vdd0 \
  u_pad_sym_clk \
  u_pad_sym_data_4 u_pad_sym_data_5 u_pad_sym_data_6 u_pad_sym_data_7 \
  u_pad_east_iovss0 \
  u_pad_east_vss1

place_pads -row IO_NORTH \
  u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso \
  u_pad_north_vdd0 \
  u_pad_jtag_tck u_pad_jtag_tms u_pad_jtag_tdi \
  u_pad_north_vss0 \
  u_pad_jtag_tdo u_pad_jtag_trst_n \
  u_pad_north_iovdd0 u_pad_north_iovss0 \
  u_pad_test_mode u_pad_test_scan_en u_pad_test_bist_fail \
  u_pad_north_vdd1

# The clock and reset pads keep the previous board's southwest corner, and the supply pads share the rest of the
# edge evenly.
set row_start [expr {$seal_ring + $bond_pad + $pad_height}]
set row_end [expr {$die_side - $row_start}]
set pad_width 80.0
set pad_gap 10.0
set location [expr {$row_start + $pad_gap}]
foreach pad {u_pad_core_clk u_pad_core_rst_n} {
  place_pad -row IO_SOUTH -location $location $pad
  set location [expr {$location + $pad_width + $pad_gap}]
}
set south_supplies {u_pad_south_vss0 u_pad_south_iovdd0 u_pad_south_vdd0 u_pad_south_iovss0 u_pad_south_vss1}
set spacing [expr {($row_end - $location) / [llength $south_supplies]}]
foreach pad $south_supplies {
  place_pad -row IO_SOUTH -location [expr {round($location + ($spacing - $pad_width) / 2)}] $pad
  set location [expr {$location + $spacing}]
}

place_corners sg13g2_Corner

# Every gap is filled, because some of the kit's supply pads break its rules where they abut another pad.
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 \
    sg13g2_Filler400 sg13g2_Filler200
}

add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment

place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond_pad}]] u_pad_*
remove_io_rows

# macros
set bank_master [[bank_instance 0] getMaster]
set bank_width [to_microns [$bank_master getWidth]]
set bank_height [to_microns [$bank_master getHeight]]
set fifo_width [to_microns [[[fifo_instance a] getMaster] getWidth]]
set halo 20.0
set pair_channel 200.0
set corridor 80.0
set strip_gap [expr {2 * $halo}]

# x on the 0.48 um site grid, rounded toward the core's centre so that nothing leaves the core or the corridor
proc put_macro {inst x y orient} {
  global core_origin core_end
  set width [to_microns [[$inst getMaster] getWidth]]
  if {$x + $width / 2 < ($core_origin + $core_end) / 2} {
    set x [expr {ceil($x / 0.48 - 1e-6) * 0.48}]
  } else {
    set x [expr {floor($x / 0.48 + 1e-6) * 0.48}]
  }
  set y [expr {round($y / 0.005) * 0.005}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# north strip, pins facing south
set strip_x [expr {$core_origin + ($core_side - 2 * $bank_width - $strip_gap) / 2}]
set north_y [expr {$core_end - $bank_height}]
put_macro [bank_instance 1] $strip_x $north_y R0
put_macro [bank_instance 5] [expr {$strip_x + $bank_width + $strip_gap}] $north_y R0

# south strip, pins facing north, west bank clear of the clock corridor
set south_x [expr {$core_origin + $corridor}]
put_macro [bank_instance 3] $south_x $core_origin MX
put_macro [bank_instance 7] [expr {$south_x + $bank_width + $strip_gap}] $core_origin MX

# west and east pairs, pins facing their shared channel
set pair_height [expr {2 * $bank_height + $pair_channel}]
set pair_y [expr {$core_origin + ($core_side - $pair_height) / 2}]
set upper_y [expr {$pair_y + $bank_height + $pair_channel}]
# The east pair and the FIFOs stand back from the core's east edge, so that the output pads' nets and the banks'
# read data can run north and south past them.  Flush with the edge, their routes crossed the banks and the pads.
set east_channel 60.0
set east_x [expr {$core_end - $east_channel - $bank_width}]
put_macro [bank_instance 0] $core_origin $pair_y MX
put_macro [bank_instance 4] $core_origin $upper_y R0
put_macro [bank_instance 2] $east_x $pair_y MX
put_macro [bank_instance 6] $east_x $upper_y R0

# symbol FIFOs at the east edge above the east pair, next to the output pads, pins facing south
set fifo_y [expr {$upper_y + $bank_height + $pair_channel}]
put_macro [fifo_instance b] [expr {$core_end - $east_channel - $fifo_width}] $fifo_y R0
put_macro [fifo_instance a] [expr {$core_end - $east_channel - 2 * $fifo_width - $strip_gap}] $fifo_y R0

# keep-outs
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo_dbu [to_dbu $halo]
foreach inst [concat {*}[lmap master $sram_masters {find_instances $master .}]] {
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin] - $halo_dbu, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $halo_dbu, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $halo_dbu, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $halo_dbu, [$core yMax])}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1 $inst
}

# Placement filled the middle of each pair's channel with unrelated logic, whose two-pin nets then left the
# channel by its east mouth and were routed ten times their length around the banks.  A soft blockage over
# the channel's middle keeps global placement out and leaves a band along each bank's pins for the logic
# that serves them.  Repair buffers may still be legalized there.
set pin_band 40.0
foreach {lower upper} [list [bank_instance 0] [bank_instance 4] [bank_instance 2] [bank_instance 6]] {
  set lower_box [$lower getBBox]
  set upper_box [$upper getBBox]
  set y0 [expr {[$lower_box yMax] + [to_dbu [expr {$halo + $pin_band}]]}]
  set y1 [expr {[$upper_box yMin] - [to_dbu [expr {$halo + $pin_band}]]}]
  set channel_blockage [odb::dbBlockage_create $block [$lower_box xMin] $y0 [$lower_box xMax] $y1]
  $channel_blockage setSoft
}

# rows
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 20

save_checkpoint 1_floorplan
