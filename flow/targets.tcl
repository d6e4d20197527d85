source [file join [file dirname [info script]] common.tcl]

# the specification's targets that the sign-off command does not measure
set stage 6_place
if {[info exists ::env(TARGET_STAGE)] && $::env(TARGET_STAGE) ne ""} {
  set stage $::env(TARGET_STAGE)
}
if {![file exists $pnr_dir/$stage.odb]} {
  puts "database           FAIL  $pnr_dir/$stage.odb is missing"
  exit 1
}
load_checkpoint $stage
set block [ord::get_db_block]
set failures 0
set report $pnr_dir/reports/targets_$stage.txt
set fh [open $report w]

proc result {name ok value target} {
  global failures fh
  set word [expr {$ok ? "pass" : "FAIL"}]
  if {!$ok} {
    incr failures
  }
  set line [format "%-22s %-4s  %-28s target %s" $name $word $value $target]
  puts $line
  puts $fh $line
}

# utilization over the true core area, standard cells and macros
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set logic_cells 0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {![string match sg13g2_* $name] || [string match sg13g2_IOPad* $name] || [string match sg13g2_fill* $name] \
      || [string match sg13g2_decap* $name] || [string match sg13g2_Filler* $name] || $name eq "sg13g2_Corner"} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {![regexp {^sg13g2_(buf|tie|dlygate|antenna)} $name]} {
    incr logic_cells
  }
  if {[regexp {^sg13g2_s?dfr} $name]} {
    lappend flops $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {abs($utilization - 52.0) <= 3.0}] [format "%.1f%%" $utilization] "52% (within 3 points)"

# cell count against the plan, synthesized and placed
# The plan's count is an estimate, so the line only reports.  The sign-off's size check holds the ceiling.
set units_file $synth_dir/units.txt
set synthesized ""
if {[file exists $units_file]} {
  set units_fh [open $units_file]
  foreach line [split [read $units_fh] \n] {
    if {[lindex $line 0] eq "total"} {
      set synthesized [lindex $line 1]
    }
  }
  close $units_fh
}
if {![string is integer -strict $synthesized]} {
  result cells 0 "no total in $units_file" "about 88,500 synthesized"
} else {
  set line [format "%-22s %-4s  %-28s plan %s" cells report \
    "$synthesized synthesized, $cells in the layout ($logic_cells logic)" "about 88,500 synthesized"]
  puts $line
  puts $fh $line
}

# clock gating: the gates on each flop's clock path, counted back to the net of the clock pad
proc clock_gates_above {iterm} {
  set levels 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      incr levels
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|mux2|dlygate)} $master]} {
      set input [expr {[$inst findITerm A] ne "NULL" ? [$inst findITerm A] : [$inst findITerm A0]}]
      set net [$input getNet]
    } else {
      break
    }
  }
  return $levels
}
set core_flops 0
set two_levels 0
foreach flop $flops {
  if {[string match u_core.u_tap.* [$flop getName]]} {
    incr core_flops
    continue
  }
  incr core_flops
  if {[clock_gates_above [$flop findITerm CLK]] >= 2} {
    incr two_levels
  }
}
set share [expr {$core_flops == 0 ? 0.0 : 100.0 * $two_levels / $core_flops}]
result gated_two_levels [expr {$share >= 90.0}] [format "%.1f%% of %d flops" $share $core_flops] "at least 90%"

# constraints and parasitics
read_constraints
if {[llength [get_cells -quiet sg13g2_fill*]] > 0 || [string match final* $stage] || $stage eq "9_route"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $pnr_dir/reports/targets_$stage.spef
  read_extracted $pnr_dir/reports/targets_$stage.spef
  puts $fh "parasitics: extracted from the routed wires, capacitance scaled as the sign-off's"
} else {
  set_clock_wires
  estimate_parasitics -placement
  puts $fh "parasitics: estimated from placement, clock wires as Metal4, capacitance scaled as the sign-off's"
}

# insertion delay and skew of core_clk, once the tree is built
if {[llength [get_cells -quiet clk_root_buf]] > 0} {
  set_propagated_clock [all_clocks]
  sta::redirect_string_begin
  report_clock_latency -clock core_clk
  set text [sta::redirect_string_end]
  puts $fh $text
  if {[regexp {([\d.]+)\s+([\d.]+)\s+latency} $text match low high]} {
    result insertion_delay [expr {$high <= 3.5}] "$high ns" "3.5 ns"
    result skew [expr {$high - $low <= 0.7}] [format "%.2f ns" [expr {$high - $low}]] "0.7 ns"
  } else {
    result insertion_delay 0 "latency report not read" "3.5 ns"
  }
} else {
  puts "insertion_delay        not measured: no clock tree in $stage"
  puts $fh "insertion_delay        not measured: no clock tree in $stage"
}

# settle time of the test pins
# Every mode holds test_scan_en and test_mode by case analysis, so no mode times their trees.  The slowest arrival
# from each pad, a quarter added for a board driver slower than the constraints' one, must stay within the 80 ns
# (two shift periods) that the integration notes allow between a change of either pin and the next clock edge.
set settle_limit 80.0
unset_path_exceptions -from [get_ports test_scan_en]
unset_case_analysis [get_ports {test_mode test_scan_en}]
set_input_delay 0.0 -clock core_clk [get_ports {test_mode test_scan_en}]
set scan_enables [get_pins -hierarchical */SCE]
set clock_selects [get_pins -hierarchical *u_smp_clk_mux*/S]
foreach {port endpoints selects} [list test_scan_en $scan_enables {} test_mode {} $clock_selects] {
  set reached {}
  set slowest 0.0
  set slowest_pin ""
  foreach end [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 2] {
    set pin [get_property $end endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    set arrival [get_property [lindex [get_property $end points] end] arrival]
    dict set reached [get_full_name $pin] 1
    if {$arrival > $slowest} {
      set slowest $arrival
      set slowest_pin [get_full_name $pin]
    }
  }
  set missing 0
  foreach pin $endpoints {
    if {![dict exists $reached [get_full_name $pin]]} {
      incr missing
    }
  }

  # the clock multiplexer's select ends no path, so its arrival is read at the pin
  foreach pin $selects {
    set arrivals [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
    if {[lsearch -not -regexp $arrivals {^-?[\d.]+(e[-+]?\d+)?$}] >= 0 || [tcl::mathfunc::max {*}$arrivals] > 1e6} {
      incr missing
      continue
    }
    dict set reached [get_full_name $pin] 1
    if {[tcl::mathfunc::max {*}$arrivals] > $slowest} {
      set slowest [tcl::mathfunc::max {*}$arrivals]
      set slowest_pin [get_full_name $pin]
    }
  }
  set settle [expr {1.25 * $slowest}]
  if {$missing > 0 || $slowest_pin eq "" || [llength $endpoints] + [llength $selects] == 0} {
    result settle_$port 0 "no arrival at $missing of [dict size $reached] pins" "$settle_limit ns"
  } else {
    result settle_$port [expr {$settle <= $settle_limit}] [format "%.1f ns, %.2f at %d pins" $settle $slowest \
      [dict size $reached]] "$settle_limit ns"
    puts $fh "  slowest at $slowest_pin"
  }
}

close $fh
if {$failures > 0} {
  puts "TARGETS FAIL ($failures missed), see $report"
  exit 1
}
puts "TARGETS PASS"
