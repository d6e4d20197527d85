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
    # The model leaves out the 5% derates: one written without them is the same.
    delete_generated_clock [get_clocks sym_clk]
    delete_generated_clock [get_clocks sym_clk_div]
    write_timing_model -library_name cdm_chip_$corner -cell_name cdm_chip $view_dir/cdm_chip_$corner.lib
  }

  default {
    error "unknown VIEW_STEP $::env(VIEW_STEP)"
  }
}
