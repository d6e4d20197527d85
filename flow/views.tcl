# the finished database is only read, so that its folder is never written
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set view_dir $::env(VIEW_DIR)
read_db $::env(PNR_DIR)/final.odb

# The views are timed with the libraries that the sign-off reads: the platform's copies of the standard cells (an
# older release than the kit's, with other tables) and of the 512x64 SRAM, and the kit's 256x16 SRAM and pad ring.
set lib_dir $platform_dir/lib
array set view_libraries [list \
  slow [list $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib $lib_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib \
    $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib] \
  typical [list $lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib $lib_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
    $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib \
    $kit_dir/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib] \
  fast [list $lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib $lib_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
    $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_fast_1p32V_m55C.lib \
    $kit_dir/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]]

# arrivals at a pin in ns, by launching clock edge
proc arrivals {pin} {
  sta::redirect_string_begin
  report_arrival -digits 6 $pin
  set text [sta::redirect_string_end]
  set rows {}
  foreach line [split [string trim $text] \n] {
    if {![regexp {^(?:\((\S+) ([\^v])\))?\s*r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> \
        clock edge rise_min rise_max fall_min fall_max]} {
      error "unparsed arrival at [get_full_name $pin]: $line"
    }
    set edge [dict get {"" "" ^ rise v fall} $edge]
    dict set rows [list $clock $edge] [lmap value [list $rise_min $rise_max $fall_min $fall_max] {
      expr {$value eq "---" ? "" : $value}
    }]
  }
  return $rows
}

# board driver delays at an input in ns
# The port's net has no wire, so each of its pins sees the arrival of the driver's output.
proc driver_delays {port} {
  set name [get_full_name $port]
  set starts [arrivals $port]
  set delays {}
  foreach pin [get_pins -of_objects [get_nets $name]] {
    dict for {key values} [arrivals $pin] {
      foreach value $values start [dict get $starts $key] slot {rise_min rise_max fall_min fall_max} {
        if {$value eq "" || $start eq ""} {
          continue
        }
        set delay [expr {$value - $start}]
        if {[dict exists $delays $slot] && abs([dict get $delays $slot] - $delay) > 1e-5} {
          error "$name has two driver delays for $slot, [dict get $delays $slot] and $delay ns"
        }
        dict set delays $slot $delay
      }
    }
  }
  return $delays
}

# Timing of each arc as {from_pins from_ports} in ns, under check, output and tree keys.  The first value counts
# from the model's pins, after the board's driver, and the second from the ports, as write_timing_model counts.
proc pin_timing {clock_ports} {
  set drivers {}
  foreach port [all_inputs] {
    dict set drivers [get_full_name $port] [driver_delays $port]
  }
  set timing {}

  # checks at the inputs
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in [dict values $clock_ports]} {
      continue
    }
    foreach rf {rise fall} {
      set ends [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 1000000 \
        -endpoint_path_count 1]
      foreach end $ends {
        set edge [$end target_clk_edge]
        if {$edge eq "NULL"} {
          continue
        }
        set clock [get_name [$edge clock]]
        if {![dict exists $clock_ports $clock]} {
          error "$name is checked against $clock, which has no port"
        }
        set clock_rf [dict get {^ rise v fall} [$edge transition]]
        set side [$end min_max]
        set clock_side [dict get {max min min max} $side]
        set data [expr {([$end data_arrival_time] - [[[$end path] start_path] arrival]) * 1e9}]
        set latency [expr {[$end target_clk_delay] * 1e9}]
        set data_driver [dict get $drivers $name ${rf}_$side]
        set clock_driver [dict get $drivers [dict get $clock_ports $clock] ${clock_rf}_$clock_side]
        set sign [expr {$side eq "max" ? 1 : -1}]
        set from_ports [expr {$sign * ($data - $latency) + [$end margin] * 1e9}]
        set from_pins [expr {$from_ports - $sign * ($data_driver - $clock_driver)}]
        set key [list check $name $rf $clock $clock_rf $side]
        if {![dict exists $timing {*}$key] || $from_pins > [lindex [dict get $timing {*}$key] 0]} {
          dict set timing {*}$key [list $from_pins $from_ports]
        }
      }
    }
  }

  # clock to output
  foreach port [all_outputs] {
    set name [get_full_name $port]
    dict for {key values} [arrivals $port] {
      lassign $key clock clock_rf
      if {$clock eq ""} {
        continue
      }
      set clock_port [dict get $clock_ports $clock]
      set edges [dict get [arrivals [get_ports $clock_port]] $key]
      foreach value $values slot {rise_min rise_max fall_min fall_max} {
        if {$value eq ""} {
          continue
        }
        lassign [split $slot _] rf side
        set edge [lindex $edges [lsearch {rise_min rise_max fall_min fall_max} ${clock_rf}_$side]]
        set from_ports [expr {$value - $edge}]
        set from_pins [expr {$from_ports - [dict get $drivers $clock_port ${clock_rf}_$side]}]
        dict set timing output $name $clock $clock_rf $rf $side [list $from_pins $from_ports]
      }
    }
  }

  # clock tree insertion
  dict for {clock port} $clock_ports {
    sta::redirect_string_begin
    report_clock_latency -clock [get_clocks $clock] -digits 6
    set text [sta::redirect_string_end]
    set source_rf ""
    foreach line [split $text \n] {
      set line [string trim $line]
      if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> source_rf pin_rf]} {
        continue
      }
      if {[regexp {^(\S+) (\S+) latency$} $line -> early late]} {
        if {$source_rf eq ""} {
          error "unparsed clock latency report of $clock"
        }
        foreach side {min max} value [list $early $late] {
          set from_pins [expr {$value - [dict get $drivers $port ${source_rf}_$side]}]
          dict set timing tree $clock $source_rf $pin_rf $side [list $from_pins $value]
        }
        set source_rf ""
      }
    }
  }
  return $timing
}

# load table value, interpolated as the timer does
proc table_value {index values load} {
  set i 1
  while {$i < [llength $index] - 1 && [lindex $index $i] < $load} {
    incr i
  }
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc number_list {text} {
  return [lmap value [split $text ,] {string trim $value}]
}

# The late (max) model gives each output its longest path with the late derate and the early (min) model the
# shortest with the early derate, since a timer takes one delay from an arc.  The timing without derates from the
# ports must give the written values, which ties both timings to the arcs that write_timing_model found.
proc write_model {written derated nominal clock_ports input_loads side file} {
  set channel [open $written]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set port_clocks [dict create {*}[lreverse $clock_ports]]
  set counts {check 0 output 0 tree 0}
  set worst {check 0.0 output 0.0 tree 0.0}
  set analysis [dict get {max late min early} $side]
  set out [list "/* generated by flow/views.tcl from write_timing_model's model, each arc timed again by OpenSTA from\
    the pins with the sign-off's derates, for $analysis analysis */"]
  set pin ""
  set group {}
  foreach line $lines {
    if {$group ne {}} {
      lappend group $line
      if {[string trimright $line] eq "[string repeat { } $indent]\}"} {
        lappend out {*}[model_arc $group $pin $derated $nominal $port_clocks $side counts worst]
        set group {}
      }
      continue
    }
    if {[regexp {^library \((\w+)\) \{$} $line -> name] && $side eq "min"} {
      set line "library (${name}_early) \{"
    }
    regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin
    if {[regexp {^(\s*)capacitance : \S+;$} $line -> spaces] && [dict exists $input_loads $pin]} {
      lassign [dict get $input_loads $pin] low high
      set range [format "(%.5f, %.5f);" $low $high]
      lappend out [format "%scapacitance : %.5f;" $spaces $high] "${spaces}rise_capacitance_range $range" \
        "${spaces}fall_capacitance_range $range"
      continue
    }
    if {[regexp {^(\s*)timing\(\) \{$} $line -> spaces]} {
      set indent [string length $spaces]
      set group [list $line]
      continue
    }
    lappend out $line
  }
  if {$group ne {}} {
    error "$written ends inside a timing group of $pin"
  }
  set channel [open $file w]
  puts $channel [join $out \n]
  close $channel
  puts [format "$analysis model: %d check, %d output and %d clock tree values;\
    largest difference to write_timing_model without derates %.6f, %.6f and %.6f ns" \
    [dict get $counts check] [dict get $counts output] [dict get $counts tree] \
    [dict get $worst check] [dict get $worst output] [dict get $worst tree]]
}

# one timing group with derated values
proc model_arc {group pin derated nominal port_clocks output_side counts_name worst_name} {
  upvar $counts_name counts $worst_name worst
  set related ""
  set sense positive_unate
  foreach line $group {
    regexp {related_pin : "([^"]+)";} $line -> related
    regexp {timing_sense : (\w+);} $line -> sense
    regexp {timing_type : (\w+);} $line -> type
  }

  switch -regexp -matchvar match -- $type {
    {^(setup|hold)_(rising|falling)$} {
      lassign $match -> check clock_edge
      set clock [dict get $port_clocks $related]
      set clock_rf [dict get {rising rise falling fall} $clock_edge]
      set side [dict get {setup max hold min} $check]
      set kind check
    }
    {^(rising|falling)_edge$} {
      lassign $match -> clock_edge
      set clock [dict get $port_clocks $related]
      set clock_rf [dict get {rising rise falling fall} $clock_edge]
      set side $output_side
      set kind output
    }
    {^(min|max)_clock_tree_path$} {
      lassign $match -> side
      set clock [dict get $port_clocks $pin]
      set kind tree
    }
    default {
      error "timing type $type of $pin has no timing here"
    }
  }

  set arc {}
  set table ""
  foreach line $group {
    if {[regexp {^\s*(\w+)\(\w+\) \{$} $line -> name]} {
      set table $name
    } elseif {[regexp {^\s*index_1\("([^"]+)"\);$} $line -> index_text]} {
      set index [number_list $index_text]
    } elseif {[regexp {^(\s*)values\("([^"]+)"\);$} $line -> spaces values_text] && \
        $table ni {rise_transition fall_transition}} {
      set values [number_list $values_text]
      switch -- $kind {
        check {
          set rf [dict get {rise_constraint rise fall_constraint fall} $table]
          set key [list check $pin $rf $clock $clock_rf $side]
          set written_key $key
        }
        output {
          set rf [dict get {cell_rise rise cell_fall fall} $table]
          set key [list output $pin $clock $clock_rf $rf $side]
          set written_key [lreplace $key end end max]
        }
        tree {
          set pin_rf [dict get {cell_rise rise cell_fall fall} $table]
          set source_rf [expr {$sense eq "positive_unate" ? $pin_rf : [dict get {rise fall fall rise} $pin_rf]}]
          set key [list tree $clock $source_rf $pin_rf $side]
          set written_key $key
        }
      }
      if {![dict exists $derated {*}$key] || ![dict exists $nominal {*}$key] || \
          ![dict exists $nominal {*}$written_key]} {
        error "no timing for the $table arc of $pin ($key)"
      }
      lassign [dict get $derated {*}$key] value
      lassign [dict get $nominal {*}$key] nominal_pins
      set written_value [lindex [dict get $nominal {*}$written_key] 1]
      if {$kind eq "output"} {
        # the pad's load table, scaled by the derate, about the block's own load at the port
        set load [expr {[sta::port_ext_pin_cap [get_ports $pin] max] * 1e12}]
        set reference [table_value $index $values $load]
        set scale [expr {$value / $nominal_pins}]
        set values [lmap point $values {expr {$value + $scale * ($point - $reference)}}]
      } else {
        set reference [lindex $values 0]
        set values [list $value]
      }
      set difference [expr {abs($written_value - $reference)}]
      if {$difference > 0.001} {
        error "the $table arc of $pin times $written_value ns without derates, against [format %.5f $reference] ns\
          written by write_timing_model"
      }
      dict set worst $kind [expr {max([dict get $worst $kind], $difference)}]
      dict incr counts $kind
      set line "${spaces}values(\"[join [lmap value $values {format %.5f $value}] ,]\");"
    }
    lappend arc $line
  }
  return $arc
}

switch $::env(VIEW_STEP) {
  layout {
    # abstract and netlists
    write_abstract_lef -bloat_occupied_layers $view_dir/cdm_chip.lef
    set fillers {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
      sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000 sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000}
    write_verilog -remove_cells [concat $fillers sg13g2_Corner bondpad_70x70] $view_dir/cdm_chip.v
    write_verilog -include_pwr_gnd $view_dir/cdm_chip_physical.v

    # parasitics
    # The kit's extraction rules hold one corner, so the make rules scale this one extraction per corner.  Extraction
    # rewrites the database's wires, which is why it comes after the abstract and netlists.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $view_dir/cdm_chip_typical.spef
  }

  constraints {
    # one mode a session, since constraints once read cannot be cleared
    set mode $::env(VIEW_MODE)
    foreach file $view_libraries(typical) {
      read_liberty $file
    }
    read_sdc constraints/cdm_chip_$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp -digits 6 $view_dir/cdm_chip_$mode.sdc
  }

  liberty {
    # One corner a session: with several corners loaded, a fast model took the slow corner's clock-to-output and
    # hid hold misses at the top.
    set corner $::env(VIEW_CORNER)
    foreach file $view_libraries($corner) {
      read_liberty $file
    }
    read_sdc constraints/cdm_chip_func.sdc
    set_propagated_clock [all_clocks]
    read_spef $view_dir/cdm_chip_$corner.spef

    # The model relates a clock defined on an output port to that port itself, which gives sym_clk no arc from
    # core_clk.  Both symbol clocks are removed here, so that sym_clk is modelled as an output of core_clk, and the
    # integrator defines it again on the model's pin (core_clk divided by 4).  sym_clk_div clocks no register.
    delete_generated_clock [get_clocks sym_clk]
    delete_generated_clock [get_clocks sym_clk_div]

    # write_timing_model swaps the derates out while it times the block, and counts the board's driver of each
    # input, the clock ports' too, into every arc.  Its model gives the pins, arcs and load tables, and every arc
    # is timed again below from the pins, with the derates and without them.
    set written $view_dir/logs/cdm_chip_${corner}_written.lib
    write_timing_model -library_name cdm_chip_$corner -cell_name cdm_chip $written

    set clock_ports {}
    foreach clock [all_clocks] {
      dict set clock_ports [get_name $clock] [get_full_name [get_property $clock sources]]
    }
    # The written model gives each input the largest capacitance of its pad, which slows the board's driver in
    # early analysis too, so the models carry the pad's range.
    set input_loads {}
    foreach port [all_inputs] {
      set range {0.0 0.0}
      foreach pin [get_pins -of_objects [get_nets [get_full_name $port]]] {
        set library_port [$pin liberty_port]
        if {$library_port ne "NULL"} {
          set range [lmap total $range side {min max} {
            expr {$total + [$library_port capacitance [sta::cmd_scene] $side] * 1e12}
          }]
        }
      }
      dict set input_loads [get_full_name $port] $range
    }

    set derated [pin_timing $clock_ports]
    unset_timing_derate
    set nominal [pin_timing $clock_ports]
    set model [list $written $derated $nominal $clock_ports $input_loads]
    write_model {*}$model max $view_dir/cdm_chip_$corner.lib
    write_model {*}$model min $view_dir/cdm_chip_${corner}_early.lib
  }

  default {
    error "unknown VIEW_STEP $::env(VIEW_STEP)"
  }
}
