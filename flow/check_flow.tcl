source [file join [file dirname [info script]] common.tcl]

set stage 6_place
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne ""} {
  set stage $::env(CHECK_STAGE)
}
set odb $pnr_dir/$stage.odb
if {![file exists $odb]} {
  puts "database           FAIL  $odb is missing"
  puts "FLOW CHECK FAIL"
  exit 1
}
load_checkpoint $stage
set block [ord::get_db_block]
set failures 0

proc verdict {name count detail} {
  global failures
  if {$count == 0} {
    puts [format "%-18s pass  %s" $name $detail]
  } else {
    puts [format "%-18s FAIL  %s" $name $detail]
    incr failures
  }
}

# macros: placed, fixed and inside the core
set core [$block getCoreArea]
set bad_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM" || !$inside} {
    lappend bad_macros [$inst getName]
  }
}
verdict macros [llength $bad_macros] "[llength $bad_macros] macros unplaced or outside the core $bad_macros"

# supplies: every supply pin on a net
set floating 0
set examples {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    if {[$iterm getNet] eq "NULL"} {
      incr floating
      if {[llength $examples] < 5} {
        lappend examples [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
}
verdict supply_pins $floating "$floating supply pins without a net $examples"

foreach net {VDD VSS} {
  set result [catch {check_power_grid -net $net} message]
  verdict grid_$net $result "check_power_grid -net $net"
}

if {$failures == 0} {
  puts "FLOW CHECK PASS"
} else {
  puts "FLOW CHECK FAIL ($failures failed)"
  exit 1
}
