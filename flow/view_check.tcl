set view_dir $::env(VIEW_DIR)
set signoff_dir $::env(SIGNOFF_DIR)
set item $::env(CHECK_ITEM)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set failures 0

proc verdict {name passed text} {
  global failures
  if {$passed} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr failures
  }
}

proc need_file {file} {
  if {![file readable $file] || [file size $file] == 0} {
    error "missing or empty file $file"
  }
  return $file
}

proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

# The reproduction is held to 5 ps.  The views come from the sign-off's own database, extraction rules and
# libraries, so the paths are the same and only the SDC's printed digits and the timer's build can move a slack.
# The fast corner's SPEF read at the slow corner moved the worst setup by 224 ps but the worst hold by only 1.2 ps
# on run 28 (7.8 ps on run 35).
set timing_tolerance 0.005

# The model may differ from the flat timing by 50 ps, which covers the interpolation in its load tables and the
# clock reconvergence credit that a model cannot carry.
set model_tolerance 0.050

array set signoff_corner {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}

# libraries of the sign-off, per corner
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
array set libraries [list \
  slow [list $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib $lib_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib \
    $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib] \
  typical [list $lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib $lib_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
    $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib \
    $kit_dir/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib] \
  fast [list $lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib $lib_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
    $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_fast_1p32V_m55C.lib \
    $kit_dir/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]]

# port budgets per mode: {ports direction clock edges min max}
set symbol_ports {sym_data[*] sym_valid sym_carrier agc_rf[*] agc_if[*] sts_lock[*] sts_irq}
set common_budgets [list \
  {jtag_tms jtag_tdi} input jtag_tck fall 0 10 \
  jtag_tdo output jtag_tck rise 0 10 \
  {spi_miso test_bist_fail} output core_clk rise 0 0]
array set mode_budgets [list \
  func [concat [list {smp_data[*] smp_sync} input smp_clk {rise fall} 0 8 $symbol_ports output sym_clk rise 0 14] $common_budgets] \
  shift [concat [list {smp_data[*] smp_sync} input core_clk rise 0 10 $symbol_ports output core_clk rise 0 10] $common_budgets]]
set mode_budgets(mbist) $mode_budgets(func)
array set mode_periods {func {core_clk 8.695 smp_clk 38.1 jtag_tck 50.0} shift {core_clk 40.0 smp_clk 38.1 jtag_tck 50.0}}
set mode_periods(mbist) $mode_periods(func)

# The view SDC's port delays and clock periods against the budgets above.  Every delay on a budget port must be
# listed there, and every listed one must be present.
proc check_budgets {} {
  global view_dir mode mode_budgets mode_periods
  set channel [open [need_file $view_dir/cdm_chip_$mode.sdc]]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set found {}
  set periods {}
  foreach line [split $text \n] {
    if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\]( -clock_fall)?( -min| -max)? -add_delay \[get_ports \{(\S+)\}\]$} \
        $line -> direction value clock fall side port]} {
      # write_sdc leaves out -min and -max where the two are equal
      foreach side [expr {$side eq "" ? {min max} : [string range $side 2 end]}] {
        dict lappend found $port [list $direction $clock [expr {$fall eq "" ? "rise" : "fall"}] $side [expr {double($value)}]]
      }
    } elseif {[regexp {^set_(input|output)_delay} $line]} {
      error "unparsed line in cdm_chip_$mode.sdc: $line"
    } elseif {[regexp {^create_clock -name (\w+) -period (\S+) } $line -> clock period]} {
      dict set periods $clock $period
    }
  }
  set expected {}
  foreach {patterns direction clock edges low high} $mode_budgets($mode) {
    foreach port [get_ports $patterns] {
      foreach edge $edges {
        dict lappend expected [get_full_name $port] [list $direction $clock $edge min [expr {double($low)}]] \
          [list $direction $clock $edge max [expr {double($high)}]]
      }
    }
  }
  set misses {}
  foreach port [lsort -unique [concat [dict keys $found] [dict keys $expected]]] {
    set have [expr {[dict exists $found $port] ? [lsort [dict get $found $port]] : {}}]
    set want [expr {[dict exists $expected $port] ? [lsort [dict get $expected $port]] : {}}]
    if {$want eq {}} {
      continue
    }
    if {$have ne $want} {
      lappend misses "$port has {$have}, budget {$want}"
    }
  }
  dict for {clock period} $mode_periods($mode) {
    if {![dict exists $periods $clock] || abs([dict get $periods $clock] - $period) > 1e-4} {
      lappend misses "$clock period [expr {[dict exists $periods $clock] ? [dict get $periods $clock] : {missing}}], budget $period"
    }
  }
  verdict sdc/$mode [expr {[llength $misses] == 0}] \
    [expr {[llength $misses] ? [join $misses {; }] : "[dict size $expected] ports and [dict size $mode_periods($mode)] clock periods as budgeted"}]
}

# worst slack of the paths through each port with a budget in func, setup and hold
proc port_slacks {} {
  global mode_budgets
  set found {}
  foreach {patterns direction clock edges low high} $mode_budgets(func) {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      foreach delay {max min} {
        set ends [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        set slack ""
        foreach end $ends {
          set value [get_property $end slack]
          if {$slack eq "" || $value < $slack} {
            set slack $value
          }
        }
        dict set found $name $delay $slack
      }
    }
  }
  return $found
}

# A figure of the sign-off: report.json, and the worst line of the timing folder of that mode and corner, which
# must agree.
proc signoff_figure {side} {
  global signoff_dir mode corner signoff_corner
  set key [expr {$side eq "max" ? "setup" : "hold"}]_slack_${mode}_$signoff_corner($corner)_ns
  set channel [open [need_file $signoff_dir/report.json]]
  set text [read $channel]
  close $channel
  if {![regexp "\"$key\":\\s*(-?\[0-9.eE+-\]+)" $text -> figure]} {
    error "no $key in $signoff_dir/report.json"
  }
  set channel [open [need_file $signoff_dir/timing/$mode/$signoff_corner($corner)/sta.tsv]]
  set worst ""
  while {[gets $channel line] >= 0} {
    if {[regexp "^worst\t$side\t(\\S+)$" $line -> worst]} {
      break
    }
  }
  close $channel
  if {$worst eq "" || ![string is double -strict $worst]} {
    error "no worst $side line in $signoff_dir/timing/$mode/$signoff_corner($corner)/sta.tsv"
  }
  if {abs($worst - $figure) > 1e-6} {
    error "$key is $figure in report.json but $worst in timing/$mode/$signoff_corner($corner)/sta.tsv"
  }
  return $figure
}

proc check_timing {} {
  global view_dir mode corner libraries timing_tolerance failures
  foreach file $libraries($corner) {
    read_liberty [need_file $file]
  }
  read_verilog [need_file $view_dir/cdm_chip.v]
  link_design cdm_chip
  read_sdc [need_file $view_dir/cdm_chip_$mode.sdc]
  read_spef [need_file $view_dir/cdm_chip_$corner.spef]
  if {$corner eq "typical"} {
    check_budgets
  }

  # the sign-off's checks beside setup and hold
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1

  # parasitics: the only drivers left without them are the ports and the output pads, whose nets have no wire
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] || \
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "cannot read report_parasitic_annotation"
  }
  set others 0
  foreach line [split $text \n] {
    set pin [string trim $line]
    if {$pin eq "" || [string match Found* $pin]} {
      continue
    }
    if {[get_ports -quiet $pin] eq "" && ![regexp {^u_pad_\w+/pad$} $pin]} {
      incr others
    }
  }
  verdict spef/$mode/$corner [expr {$others == 0 && $partial == 0}] \
    "$unannotated unannotated drivers, $others of them off the ports' own nets, $partial partially annotated"

  foreach side {max min} check {setup hold} {
    set view [ns [sta::worst_slack_cmd $side]]
    set figure [signoff_figure $side]
    set difference [expr {$view - $figure}]
    verdict $check/$mode/$corner [expr {abs($difference) <= $timing_tolerance}] \
      [format "views %.4f ns, sign-off %.4f ns, difference %+.4f ns (tolerance %.3f)" $view $figure $difference $timing_tolerance]
  }

  if {$mode eq "func"} {
    set channel [open $view_dir/check/ports_$corner.tsv w]
    dict for {port slacks} [port_slacks] {
      puts $channel [join [list $port [dict get $slacks max] [dict get $slacks min]] \t]
    }
    close $channel
  }
}

# the block's model placed alone on a board, under the block's own port constraints
proc check_budget {} {
  global view_dir corner libraries model_tolerance
  read_liberty [need_file [lindex $libraries($corner) 0]]
  read_liberty -max [need_file $view_dir/cdm_chip_$corner.lib]
  read_liberty -min [need_file $view_dir/cdm_chip_${corner}_early.lib]

  set channel [open [need_file $view_dir/cdm_chip.v]]
  set declarations {}
  set names {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} {
      break
    }
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend declarations [string trim $line]
      lappend names $name
    }
  }
  close $channel
  if {[llength $names] == 0} {
    error "no ports read from $view_dir/cdm_chip.v"
  }
  set board $view_dir/check/board_$corner.v
  set channel [open $board w]
  puts $channel "module cdm_board ([join $names {, }]);"
  foreach line $declarations {
    puts $channel "  $line"
  }
  puts $channel "  cdm_chip u_chip ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $board
  link_design cdm_board

  # The block's constraints apply at the board's ports.  The symbol clocks are defined inside the block, so sym_clk
  # is defined again on its port from core_clk, as the model carries it.
  set channel [open [need_file $view_dir/cdm_chip_func.sdc]]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  foreach command [split $text \n] {
    if {[regexp {^\s*(#|$)} $command] || [string match "current_design*" $command] || [string match *sym_clk_div* $command]} {
      continue
    }
    if {[string match "create_generated_clock -name sym_clk *" $command]} {
      create_generated_clock -name sym_clk -source [get_ports core_clk] -divide_by 4 [get_ports sym_clk]
      continue
    }
    # The SPI input bound ends on the synchronizers' first stages, which the model holds behind its input pins'
    # own checks, so the bound is replayed at the board without its end points.
    if {[string match "set_max_delay *" $command]} {
      regsub {\s-to \[list(\s*\[get_pins \{[^{}]*\}\])+\s*\]} $command "" command
      regsub {\s-to \[get_pins \{[^{}]*\}\]} $command "" command
    }
    if {[string match {*get_pins*} $command]} {
      error "a constraint on an inner pin is left: $command"
    }
    eval $command
  }

  # The model carries the block's own derates in its arcs, so the board's derates stop at its pins.
  foreach side {early late} {
    set_timing_derate -$side -cell_delay 1.0 [get_cells u_chip]
  }

  set flat_file [need_file $view_dir/check/ports_$corner.tsv]
  set channel [open $flat_file]
  set flat {}
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] port setup hold
    dict set flat $port [list $setup $hold]
  }
  close $channel

  dict for {port slacks} [port_slacks] {
    if {![dict exists $flat $port]} {
      error "$port has no flat slack in $flat_file"
    }
    lassign [dict get $flat $port] flat_setup flat_hold
    set setup [dict get $slacks max]
    set hold [dict get $slacks min]
    if {"" in [list $setup $hold $flat_setup $flat_hold]} {
      verdict budget/$corner/$port 0 "a side without a constrained path (model '$setup' '$hold', flat '$flat_setup' '$flat_hold')"
      continue
    }
    verdict budget/$corner/$port [expr {min($setup, $hold, $flat_setup, $flat_hold) >= 0}] \
      [format "setup slack %.3f ns in the model, %.3f flat; hold %.3f and %.3f" $setup $flat_setup $hold $flat_hold]
    set optimism [expr {max($setup - $flat_setup, $hold - $flat_hold)}]
    verdict model/$corner/$port [expr {$optimism <= $model_tolerance}] \
      [format "model slack less flat slack %+.3f ns setup, %+.3f ns hold (tolerance %.3f)" \
        [expr {$setup - $flat_setup}] [expr {$hold - $flat_hold}] $model_tolerance]
  }
}

if {[catch {
  switch $item {
    timing {check_timing}
    budget {check_budget}
    default {error "unknown CHECK_ITEM $item"}
  }
} message]} {
  puts "FAIL $item/$mode/$corner: $message"
  exit 1
}
puts "VIEW CHECK DONE"
exit [expr {$failures > 0}]
