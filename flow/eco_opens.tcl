source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_check.tcl]

# The ECO round's last part: nets that the round's routes leave open are routed again, and the checkpoint
# ECO_NAME_closed is written.  On run 34's first round the detailed router's guide-tile iteration of the first
# antenna round broke the H-tree net clk_htree_2_3_net (DRT-0206), the rerun of the route ended without an error,
# and the net stayed open at one pin of a delay cell: the sign-off command's extraction of the round found it.
# The open nets are read from the round's own extraction (ECO_NAME.spef, written by flow/eco_antenna.tcl): a
# driver whose net the extraction leaves without parasitics, or with pins that its parasitics do not reach.  The
# drivers of the ports and of the pad cells' pad pins have no wires by design and are left out.
set ::env(CORNERS) "slow fast"
set eco_name $::env(ECO_NAME)
load_checkpoint $eco_name
read_constraints
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# the nets of the drivers that the parasitics of SPEF leave out in full or in part
proc open_nets {spef stage} {
  global pnr_dir
  read_extracted $spef
  set report $pnr_dir/reports/${stage}.annotation.rpt
  sta::redirect_file_begin $report
  report_parasitic_annotation -report_unannotated
  sta::redirect_file_end
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set section ""
  set seen 0
  set nets [dict create]
  foreach line $lines {
    if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
      set section unannotated
      incr seen
    } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
      set section partial
      incr seen
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      if {$section eq ""} {
        error "$report: a driver line before a section: $line"
      }
      if {[llength [get_ports -quiet $name]] > 0 || [string match */pad $name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        error "$report: no pin $name"
      }
      dict set nets [get_full_name [get_nets -of_objects $pin]] $section
    } elseif {[regexp {^  (\S+)$} $line]} {
      # a load pin that the partial parasitics of the driver above do not reach
    } elseif {[string trim $line] ne ""} {
      error "$report: a line not read: $line"
    }
  }
  if {$seen != 2} {
    error "$report: [expr {2 - $seen}] of the report's two sections are missing"
  }
  return $nets
}

set opens [open_nets $pnr_dir/reports/${eco_name}.spef $eco_name]
dict for {name kind} $opens {
  puts "eco opens: $name ($kind parasitics)"
}
puts "eco opens: [dict size $opens] nets open in the round's extraction"

if {[dict size $opens] > 0} {
  remove_fillers
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.4
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  # Each open net loses its wires, and one load pin comes off it before the incremental router starts and goes
  # back after, so that the router routes it again (see flow/eco.tcl).
  set held_pins {}
  dict for {name kind} $opens {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco opens: no net $name in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        lappend held_pins [list $iterm $net]
        break
      }
    }
  }
  global_route -start_incremental
  foreach item $held_pins {
    lassign $item iterm net
    $iterm connect $net
  }
  global_route -end_incremental -allow_congestion -congestion_iterations 5 \
    -congestion_report_file $pnr_dir/reports/${eco_name}_opens.congestion.rpt
  check_guided_nets "the open nets' global route"
  if {[catch {
    detailed_route -output_drc $pnr_dir/reports/${eco_name}_opens.drc.rpt -droute_end_iter 64 -verbose 1
  } message]} {
    puts "eco opens: detailed route failed ($message), routed once more"
    detailed_route -output_drc $pnr_dir/reports/${eco_name}_opens.drc.rpt -droute_end_iter 64 -verbose 1
  }
  check_routed_nets "the open nets' detailed route"
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
}
save_checkpoint ${eco_name}_closed

if {[dict size $opens] > 0} {
  # the database is saved ahead of the extraction, which rewrites its wires
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $pnr_dir/reports/${eco_name}_closed.spef
  set left [open_nets $pnr_dir/reports/${eco_name}_closed.spef ${eco_name}_closed]
  if {[dict size $left] > 0} {
    error "eco opens: [dict size $left] nets still open after routing again: [dict keys $left]"
  }
  puts "eco opens: every open net routed again and closed"
  timing_reports ${eco_name}_closed
} else {
  file copy -force $pnr_dir/reports/${eco_name}.spef $pnr_dir/reports/${eco_name}_closed.spef
}
