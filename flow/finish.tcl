source [file join [file dirname [info script]] common.tcl]

# FINISH_FROM=9_route finishes a routed database that had no ECO
set start 10_eco
if {[info exists ::env(FINISH_FROM)] && $::env(FINISH_FROM) ne ""} {
  set start $::env(FINISH_FROM)
}
load_checkpoint $start
global_connect

# Signal ports stand on the pad pins' Metal5 shape, since TopMetal1 and TopMetal2 carry supply only. The bond
# pads above them keep their TopMetal2.
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ni {SIGNAL CLOCK RESET}} {
    continue
  }
  set pad ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set pad $iterm
    }
  }
  if {$pad eq ""} {
    error "port [$bterm getName] has no pad cell"
  }
  set box [$pad getBBox]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $bpin setPlacementStatus FIRM
}

# Each bond pad overlaps its pad cell by 3 um, so that it covers the cell's 3 um strip of Metal3 to TopMetal2.
# Abutting, the strip left the metal 4 um short of the kit's recommended exit length of 7 um (Pad.fR, run 19).
set overlap [to_dbu 3.0]
set die [$block getDieArea]
set moves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bondpad_70x70"} {
    continue
  }
  set box [$inst getBBox]
  set old_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set gaps [list \
    [list west [expr {[$box xMin] - [$die xMin]}]] [list east [expr {[$die xMax] - [$box xMax]}]] \
    [list south [expr {[$box yMin] - [$die yMin]}]] [list north [expr {[$die yMax] - [$box yMax]}]]]
  set side [lindex [lsort -integer -index 1 $gaps] 0 0]
  lassign [$inst getLocation] x0 y0
  set x $x0
  set y $y0
  switch $side {
    west {incr x $overlap}
    east {incr x -$overlap}
    south {incr y $overlap}
    north {incr y -$overlap}
  }
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  lappend moves [list {*}$old_box [expr {$x - $x0}] [expr {$y - $y0}]]
}

# the supply ports on the bond pads' TopMetal2 move with them
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set boxes [$bpin getBoxes]
    if {[llength $boxes] != 1} {
      continue
    }
    set pin_box [lindex $boxes 0]
    foreach move $moves {
      lassign $move bx0 by0 bx1 by1 dx dy
      if {[$pin_box xMin] >= $bx0 && [$pin_box xMax] <= $bx1 && [$pin_box yMin] >= $by0 && [$pin_box yMax] <= $by1} {
        set layer [$pin_box getTechLayer]
        set shifted [list [expr {[$pin_box xMin] + $dx}] [expr {[$pin_box yMin] + $dy}] \
          [expr {[$pin_box xMax] + $dx}] [expr {[$pin_box yMax] + $dy}]]
        odb::dbBPin_destroy $bpin
        set moved_pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $moved_pin $layer {*}$shifted
        $moved_pin setPlacementStatus FIRM
        break
      }
    }
  }
}
check_placement -verbose

# FINISH_NAME names what is written: final, or ECO_CHECKPOINT_final for the sign-off's extraction of an ECO round
set name final
if {[info exists ::env(FINISH_NAME)] && $::env(FINISH_NAME) ne ""} {
  set name $::env(FINISH_NAME)
}
save_checkpoint $name
write_def $pnr_dir/$name.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $pnr_dir/$name.v
