yosys -import
package require json

set top cdm_chip
set out_dir [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "build/synth"}]
set rtl_files [expr {[info exists ::env(RTL_FILES)] ? $::env(RTL_FILES) : [lsort [glob rtl/*.sv]]}]
file mkdir $out_dir

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_libs [list \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]

# cells that mapping must not pick
# pads would otherwise serve abc as buffers, and the delay cells are left for hold repair
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* sg13g2_dl?r* sg13g2_dlhq_1}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
set lib_args [list -liberty $cell_lib]
foreach lib $macro_libs {
  lappend lib_args -liberty $lib
}

# library cells as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib {*}$macro_libs

read_slang --threads 4 --top $top --keep-hierarchy --ignore-assertions --compat vcs {*}$rtl_files
setattr -unset init
hierarchy -check -top $top

# every rtl register stays a flop of its own, in its rtl encoding, until mapping, since the sign-off's rtl check
# pairs registers by name and found no partner for 101 merged copies, recoded state bits and ROM output registers
setattr -set keep 1 t:\$*dff*

# booth multipliers and kogge-stone carry trees, since ripple adders are too slow at the slow corner
synth -top $top -booth -nofsm -nordff -run :fine

# units of cdm_core keep their own module through mapping, wrappers fold into their parent
set wrappers {clock_gate clock_mux clock_buffer synchronizer reset_sync scan_out_mux}
proc list_of {option selection} {
  set names {}
  foreach line [split [tee -q -s result.string select $option $selection] "\n"] {
    if {[string trim $line] ne ""} {
      lappend names [string trimleft [string trim $line] \\]
    }
  }
  return $names
}
proc pattern {name} {
  return [string map {[ ? ] ?} $name]
}

# read_slang gives each instance a module of its own, named after the instance path
set core [lindex [list_of -list-mod cdm_core*] 0]
set units {}
foreach module [list_of -list-mod *] {
  if {$module eq $core || ![string match *\$cdm_chip.u_core.* $module]} continue
  if {[lindex [split $module $] 0] in $wrappers} continue
  if {[llength [list_of -list [pattern $core]/t:[pattern $module]]] == 0} continue
  lappend units [string range $module [string length [lindex [split $module $] 0]\$cdm_chip.u_core.] end] $module
}
foreach {instance module} $units {
  setattr -mod -set keep_hierarchy 1 [pattern $module]
}

# The complex multipliers' final adders are mapped in modules of their own.  Inside a unit, abc's area recovery
# let them grow to the unit's longest path, the multipliers' first cycle, and they became 40-stage ripples
# (7.95 ns on placement wires in run 21's first placement).
set adders [list_of -list-mod carry_save_add*]
foreach module $adders {
  setattr -mod -set keep_hierarchy 1 [pattern $module]
}
setattr -mod -set keep_hierarchy 1 [pattern $core]
flatten
opt_clean -purge

synth -top $top -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run fine:check

chformal -remove
delete t:\$print
splitnets
yosys rename -wire t:\$_*DFF*
opt -purge

techmap -map $::env(FLOW_HOME)/platforms/ihp-sg13g2/cells_latch.v
dfflibmap -liberty $cell_lib {*}$dont_use_args
setattr -unset keep t:sg13g2_*df*
opt

setundef -zero

# area script, since the default one gives slow logic in this kit
set constr $out_dir/abc.constr
set fh [open $constr w]
puts $fh "set_driving_cell sg13g2_buf_4"
puts $fh "set_load 6.0"
close $fh

# the back end's loops keep the delay-biased map; every other unit has nanoseconds to spare and takes a pure area map,
# which saves about 6,000 cells in the crossbar, lanes and interpolator
set timing_units {u_timing u_beam u_adapt_a u_adapt_b u_replay u_interp}
set timing_modules {}
foreach {instance module} $units {
  if {$instance in $timing_units} {
    lappend timing_modules [pattern $module]
  }
}
foreach module $adders {
  lappend timing_modules [pattern $module]
}
abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$lib_args {*}$dont_use_args -constr $constr -D 8695 {*}$timing_modules
abc -script flow/abc_area.script {*}$lib_args {*}$dont_use_args -constr $constr -D 8695
opt_clean -purge

# the adders go back into their units before the units are counted
foreach module $adders {
  setattr -mod -unset keep_hierarchy [pattern $module]
}
flatten
opt_clean -purge

# cell count per unit before flattening
# logic leaves out buffers and ties, and area counts standard cells alone
tee -q -o $out_dir/units.json stat -json {*}$lib_args
set fh [open $out_dir/units.json]
set modules [dict get [json::json2dict [read $fh]] modules]
close $fh
proc unit_figures {modules name} {
  set entry [dict get $modules "\\$name"]
  set figures [dict create cells 0 logic 0 flops 0 macros 0 area 0.0]
  dict for {type count} [dict get $entry num_cells_by_type] {
    set type [string trimleft $type \\]
    if {![string match sg13g2_* $type] && ![string match RM_IHPSG13_* $type]} continue
    set area [rtlil::get_attr -mod -string $type area]
    if {[string match RM_IHPSG13_* $type]} {
      dict incr figures macros $count
      continue
    }
    dict incr figures cells $count
    if {![regexp {^sg13g2_(buf|tie)} $type]} {
      dict incr figures logic $count
    }
    if {[regexp {^sg13g2_s?df} $type]} {
      dict incr figures flops $count
    }
    dict set figures area [expr {[dict get $figures area] + $count * $area}]
  }
  return $figures
}
set fh [open $out_dir/units.txt w]
set row "%-24s %-16s %7s %7s %7s %6s %11.1f"
puts $fh [format [string map {.1f s} $row] instance module cells logic flops macros area_um2]
set total [dict create cells 0 logic 0 flops 0 macros 0 area 0.0]
foreach {instance module} [concat $units [list u_core $core]] {
  set figures [unit_figures $modules $module]
  puts $fh [format $row $instance [lindex [split $module $] 0] {*}[dict values $figures]]
  dict for {key value} $figures {
    dict set total $key [expr {[dict get $total $key] + $value}]
  }
}
puts $fh [format $row total "" {*}[dict values $total]]
close $fh

setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

# one tie of each kind, which placement replaces by a tie beside each pin once the cells have places
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
splitnets
opt_clean -purge

tee -o $out_dir/synth_check.txt check
tee -o $out_dir/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -noattr -nohex -nodec $out_dir/$top.v
