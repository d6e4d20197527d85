set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

foreach {name default} {PNR_DIR build/pnr SYNTH_DIR build/synth CORNERS slow} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    set ::env($name) $default
  }
}
set pnr_dir $::env(PNR_DIR)
set synth_dir $::env(SYNTH_DIR)
file mkdir $pnr_dir/reports $pnr_dir/logs

set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

# Signals route on Metal2 to Metal5. Metal1 holds the cells' pins and rails, and TopMetal1 and TopMetal2
# carry supply only.
set signal_layer_min Metal2
set signal_layer_max Metal5

# liberty per corner
array set corner_views {
  slow    {stdcell slow_1p08V_125C    sram slow_1p08V_125C  io slow_1p08V_3p0V_125C}
  fast    {stdcell fast_1p32V_m40C    sram fast_1p32V_m55C  io fast_1p32V_3p6V_m40C}
  typical {stdcell typ_1p20V_25C      sram typ_1p20V_25C    io typ_1p2V_3p3V_25C}
}

proc corner_libraries {corner} {
  global kit_dir sram_masters corner_views
  if {![info exists corner_views($corner)]} {
    error "unknown corner $corner"
  }
  array set view $corner_views($corner)
  set files [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$view(stdcell).lib]
  foreach master $sram_masters {
    lappend files $kit_dir/sg13g2_sram/lib/${master}_$view(sram).lib
  }
  lappend files $kit_dir/sg13g2_io/lib/sg13g2_io_$view(io).lib
  return $files
}

proc read_libraries {} {
  set corners $::env(CORNERS)
  if {[llength $corners] == 1} {
    foreach file [corner_libraries $corners] {
      read_liberty $file
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_physical {} {
  global kit_dir platform_dir sram_masters
  read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef $kit_dir/sg13g2_io/lef/sg13g2_io.lef
  foreach master $sram_masters {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
  }
  read_lef $platform_dir/lef/bondpad_70x70.lef
}

# wire capacitance by corner
# The sign-off extracts with the platform's rules and scales the capacitance by 1.12 at the slow corner and 0.88
# at the fast one (C_UNIT of its SPEFs; run 28's nets read 1.119 to 1.121 times the flow's extraction).  The flow's
# estimates and extraction take the same factors, so that its repairs see the sign-off's loads.
array set capacitance_scale {slow 1.12 typical 1.0 fast 0.88}

# the platform's layer figures, which correlate with its extraction rules
array set layer_rc {
  Metal1 {8.54576E-03 1e-10}
  Metal2 {2.53519E-03 1.69121E-04}
  Metal3 {1.54329E-03 1.82832E-04}
  Metal4 {6.31424E-04 1.66454E-04}
  Metal5 {6.84051E-04 8.57431E-05}
}

proc corner_flags {corner} {
  return [expr {[llength $::env(CORNERS)] > 1 ? [list -corner $corner] : {}}]
}

proc set_layers {} {
  global platform_dir signal_layer_min signal_layer_max capacitance_scale layer_rc
  source $platform_dir/setRC.tcl
  foreach corner $::env(CORNERS) {
    set scale $capacitance_scale($corner)
    foreach layer [array names layer_rc] {
      lassign $layer_rc($layer) resistance capacitance
      set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}] \
        {*}[corner_flags $corner]
    }
    set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}] {*}[corner_flags $corner]
    set_wire_rc -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}] {*}[corner_flags $corner]
  }
  set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
}

# Clock wires are estimated as Metal4, where the trunk and most clock routes run, in place of the platform's
# average clock figure (2.5 ohm/um).
proc set_clock_wires {} {
  global capacitance_scale layer_rc
  lassign $layer_rc(Metal4) resistance capacitance
  foreach corner $::env(CORNERS) {
    set_wire_rc -clock -resistance $resistance -capacitance [expr {$capacitance * $capacitance_scale($corner)}] \
      {*}[corner_flags $corner]
  }
}

# an extraction of the routed wires, read for every loaded corner with the sign-off's capacitance factor
proc read_extracted {spef} {
  global capacitance_scale
  set fh [open $spef]
  set text [read $fh]
  close $fh
  if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
    error "$spef has no C_UNIT line of 1 PF to scale"
  }
  foreach corner $::env(CORNERS) {
    set scaled [file rootname $spef]_$corner.spef
    set out [open $scaled w]
    puts -nonewline $out [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $capacitance_scale($corner) PF"]
    close $out
    read_spef {*}[corner_flags $corner] $scaled
  }
}

# cells that repair must not pick
# sg13g2_buf_1 is left out because fanout repair strung it along the 13,000-pin reset net, 1 ns a stage
proc set_cell_choices {} {
  set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1}
}

proc load_checkpoint {name} {
  global pnr_dir
  read_db $pnr_dir/$name.odb
  read_libraries
  set_layers
}

proc save_checkpoint {name} {
  global pnr_dir
  write_db $pnr_dir/$name.odb
}

proc read_constraints {} {
  set sdc constraints/cdm_chip_flow.sdc
  if {[info exists ::env(SDC_FILE)] && $::env(SDC_FILE) ne ""} {
    set sdc $::env(SDC_FILE)
  }
  read_sdc $sdc
}

proc to_dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc to_microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# instances of a master whose name matches a regular expression
proc find_instances {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp -- $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc find_instance {master pattern} {
  set found [find_instances $master $pattern]
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc bank_instance {n} {
  return [find_instance RM_IHPSG13_1P_512x64_c2_bm_bist "g_bank\\\\?\\\[$n\\\\?\\\].*u_sram"]
}

proc fifo_instance {side} {
  return [find_instance RM_IHPSG13_1P_256x16_c2_bm_bist "u_ram_$side.*u_sram"]
}

proc timing_reports {stage} {
  global pnr_dir
  set report $pnr_dir/reports/$stage.timing.rpt
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
  report_tns >> $report
  report_wns >> $report
  report_worst_slack -max >> $report
  report_worst_slack -min >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
  puts "timing of $stage in $report"
  report_wns
  report_tns
}

# Repair strings rebuffer cells one behind another on a path and then fails on it (50 of them, 6 ns, on a
# register-to-loop path of run 20).  A repair buffer that drives or is driven by another one, alone on its
# net, is taken out.
proc remove_rebuffer_chains {} {
  set chain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set linked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] != 2} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && [string match rebuffer* [[$other getInst] getName]]} {
          set linked 1
        }
      }
    }
    if {$linked} {
      lappend chain [$inst getName]
    }
  }
  puts "rebuffer cells in chains removed: [llength $chain]"
  if {[llength $chain] > 0} {
    remove_buffers {*}$chain
  }
  return [llength $chain]
}
