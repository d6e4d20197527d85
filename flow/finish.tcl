source [file join [file dirname [info script]] common.tcl]

load_checkpoint 10_eco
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
check_placement -verbose

save_checkpoint final
write_def $pnr_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $pnr_dir/final.v
