set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
read_db $pnr_dir/4_gplace.odb
set block [ord::get_db_block]
set db [ord::get_db]
set chains 8
set column_width [ord::microns_to_dbu 40]

# the pad's net on the core side of a chip port
proc core_net {port} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$net getName] has no driver"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_q"]
    $q connect $net
  }
  return [$q getNet]
}

# a lockup latch is needed unless both flops share a clock root and edge, or the chain goes from a falling to a rising edge
proc needs_lockup {from to} {
  lassign $from from_root from_inverted
  lassign $to to_root to_inverted
  if {$from_root eq $to_root && $from_inverted == $to_inverted} {
    return 0
  }
  return [expr {!($from_inverted && !$to_inverted)}]
}

# chain ends
# each chain enters at an smp_data pad and leaves through the scan_out_mux in front of a sym_data pad,
# whose A1 input the RTL ties low until now
set ends {}
for {set i 0} {$i < $chains} {incr i} {
  set scan_in [core_net "smp_data\[$i\]"]
  set mux [[driver_of [core_net "sym_data\[$i\]"]] getInst]
  # timing-driven placement may buffer the mux's output to the pad
  while {[string match sg13g2_buf_* [[$mux getMaster] getName]]} {
    set mux [[driver_of [[$mux findITerm A] getNet]] getInst]
  }
  set tie [[driver_of [[$mux findITerm A1] getNet]] getInst]
  if {![string match sg13g2_mux2* [[$mux getMaster] getName]] || ![string match sg13g2_tielo* [[$tie getMaster] getName]]} {
    error "sym_data\[$i\] is not driven by a scan_out_mux"
  }
  set pad_y [lindex [center [[lindex [[[$block findBTerm "smp_data\[$i\]"] getNet] getITerms] 0] getInst]] 1]
  lappend ends [list $pad_y $i $scan_in $mux $tie]
}
set ends [lsort -integer -index 0 $ends]

# scan flops by clock domain, as scan_replace recorded it
set groups {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set property [odb::dbStringProperty_find $inst scan_domain]
  if {$property eq "NULL"} {
    error "[$inst getName] has no scan domain"
  }
  dict lappend groups [$property getValue] $inst
}

# group order along a chain: west to east by mean position, falling edges ahead of rising ones
set ranked {}
dict for {domain members} $groups {
  set sum 0
  foreach inst $members {
    incr sum [lindex [center $inst] 0]
  }
  lappend ranked [list [expr {[lindex $domain 1] ? 0 : 1}] [expr {$sum / [llength $members]}] $domain]
}
set ranked [lsort -integer -index 1 $ranked]
set ranked [lsort -integer -index 0 $ranked]

# each domain is cut into horizontal bands of equal count, one band a chain, and walked column by column in a serpentine
set order {}
foreach entry $ranked {
  set domain [lindex $entry 2]
  set placed {}
  foreach inst [dict get $groups $domain] {
    lappend placed [list {*}[center $inst] $inst]
  }
  set placed [lsort -integer -index 1 $placed]
  set count [llength $placed]
  for {set band 0} {$band < $chains} {incr band} {
    set first [expr {$band * $count / $chains}]
    set last [expr {($band + 1) * $count / $chains - 1}]
    set walk {}
    foreach item [lrange $placed $first $last] {
      lassign $item x y inst
      set column [expr {$x / $column_width}]
      lappend walk [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    set walk [lsort -integer -index 1 $walk]
    set walk [lsort -integer -index 0 $walk]
    foreach item $walk {
      dict lappend order $band [list [lindex $item 2] $domain]
    }
  }
}

# stitch
set tiehi [$db findMaster sg13g2_tiehi]
set latch [$db findMaster sg13g2_dllrq_1]
set lockups 0
set report [open $pnr_dir/scan_chains.txt w]
puts $report [format "%-6s %7s %8s  %-40s %s" chain length lockups first last]
for {set band 0} {$band < $chains} {incr band} {
  lassign [lindex $ends $band] pad_y chain previous_net mux tie
  set previous ""
  set chain_lockups 0
  set members [dict get $order $band]
  foreach item $members {
    lassign $item inst domain
    if {$previous ne "" && [needs_lockup [lindex $previous 1] $domain]} {
      set source [lindex $previous 0]
      lassign [center $source] x y
      set name "scan_lockup_${chain}_$chain_lockups"
      set lockup [odb::dbInst_create $block $latch $name]
      set high [odb::dbInst_create $block $tiehi "scan_tie_${chain}_$chain_lockups"]
      foreach cell [list $lockup $high] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set high_net [odb::dbNet_create $block "scan_tie_net_${chain}_$chain_lockups"]
      [$high findITerm L_HI] connect $high_net
      [$lockup findITerm RESET_B] connect $high_net
      [$lockup findITerm D] connect $previous_net
      [$lockup findITerm GATE_N] connect [[$source findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block "$name.q"]
      [$lockup findITerm Q] connect $previous_net
      incr chain_lockups
    }
    [$inst findITerm SCD] connect $previous_net
    set previous_net [output_net $inst]
    set previous $item
  }

  # the tie that held the mux input goes once the chain drives it
  set tie_net [[$mux findITerm A1] getNet]
  [$mux findITerm A1] disconnect
  [$mux findITerm A1] connect $previous_net
  odb::dbInst_destroy $tie
  if {[llength [$tie_net getITerms]] == 0} {
    odb::dbNet_destroy $tie_net
  }

  incr lockups $chain_lockups
  set first [[lindex [lindex $members 0] 0] getName]
  set last [[lindex [lindex $members end] 0] getName]
  puts $report [format "%-6d %7d %8d  %-40s %s" $chain [llength $members] $chain_lockups $first $last]
}
close $report
puts "scan_stitch: [dict size $groups] clock domains, $lockups lockup latches"

# supplies of the new latches and ties
global_connect

write_db $pnr_dir/5_stitch.odb
