set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
read_db $pnr_dir/1_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# the pad's net on the core side of a chip port
proc core_net {port} {
  set block [ord::get_db_block]
  set pad_net [[$block findBTerm $port] getNet]
  foreach iterm [$pad_net getITerms] {
    set pad [$iterm getInst]
    foreach name {p2c c2p} {
      set inner [$pad findITerm $name]
      if {$inner ne "NULL" && [$inner getNet] ne "NULL"} {
        return [$inner getNet]
      }
    }
  }
  error "no pad found on port $port"
}

# the instance that starts a flop's clock, and whether the clock is inverted on the way
# gates, buffers and inverters are passed, a mux or a pad ends the trace
proc clock_root {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list "" $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      return [list [$inst getName] $inverted]
    }
  }
  return [list "" $inverted]
}

set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable [core_net test_scan_en]
foreach iterm [[core_net jtag_tck] getITerms] {
  if {[$iterm isOutputSignal]} {
    set tap_root [[$iterm getInst] getName]
  }
}

# flops to swap
# the TAP stays off the chains, and so do synchronizer first stages, whose output may feed nothing but the second stage
set swapped {}
set skipped_tap 0
set skipped_sync 0
set skipped_other {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} continue
  set name [$inst getName]
  lassign [clock_root [$inst findITerm CLK]] root inverted
  if {$root eq $tap_root} {
    incr skipped_tap
  } elseif {[string match *sync_stage1* $name] || [string match *release_stage1* $name]} {
    incr skipped_sync
  } elseif {$root eq ""} {
    lappend skipped_other $name
  } else {
    lappend swapped $inst [dict get $twins $master] "$root $inverted"
  }
}

# swap each flop for its scan twin under the same name
# the twin has two more pins, which the master swap of odb refuses, so the instance is rebuilt
foreach {inst twin domain} $swapped {
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] "${name}.scan_twin"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  odb::dbStringProperty_create $scan_flop scan_domain $domain
}

set report [open $pnr_dir/scan_replace.txt w]
puts $report "swapped [expr {[llength $swapped] / 3}]"
puts $report "tap $skipped_tap"
puts $report "synchronizer_first_stage $skipped_sync"
puts $report "no_clock_root [llength $skipped_other] [lrange $skipped_other 0 9]"
close $report
puts "scan_replace: [expr {[llength $swapped] / 3}] flops swapped, $skipped_tap in the TAP and $skipped_sync first stages kept"
if {[llength $skipped_other]} {
  error "flops whose clock has no root: [lrange $skipped_other 0 9]"
}

write_db $pnr_dir/2_scan.odb
