# Antenna repair on a routed database, by the ECO's own incremental steps.
# repair_antennas re-routes its diodes' nets globally with the congestion check on: on the ECO's databases it
# stopped with GRT-0232 after placing its diodes, without -allow_congestion in run 26 and with it in run 27, and
# took the stage with it.  This places one sg13g2_antennanp beside each gate pin that check_antennas reports as VIOLATED, lets only
# the diodes move in legalization, and routes their nets again as the ECO routes its own changes.

# the (net, instance, pin) of every violated gate pin in a check_antennas report
proc antenna_violations {report} {
  set found {}
  set net ""
  set pin ""
  set fh [open $report]
  while {[gets $fh line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)\s} $line -> pin]} {
    } elseif {[string match *(VIOLATED)* $line]} {
      if {$net eq "" || $pin eq ""} {
        close $fh
        error "antenna report $report: a VIOLATED line outside a net and pin"
      }
      if {[lsearch -exact $found [list $net $pin]] < 0} {
        lappend found [list $net $pin]
      }
    }
  }
  close $fh
  return $found
}

# the name as the database holds it: the report escapes brackets, and some names are held without the escapes
proc find_by_reported_name {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\[ [ \\] ]} $name]] {
    set object [expr {$kind eq "net" ? [$block findNet $candidate] : [$block findInst $candidate]}]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "antenna repair: no $kind named $name"
}

# one diode beside each violated pin, named PREFIX_COUNT; returns the nets that gained a diode
proc place_antenna_diodes {report prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    error "antenna repair: no sg13g2_antennanp master"
  }
  set violations [antenna_violations $report]
  if {[llength $violations] == 0} {
    error "antenna repair: check_antennas counted violations, and $report lists no VIOLATED pin"
  }
  set nets [dict create]
  set diodes {}
  set count 0
  foreach violation $violations {
    lassign $violation net_name pin_name
    set net [find_by_reported_name net $net_name]
    set slash [string last / $pin_name]
    set inst [find_by_reported_name instance [string range $pin_name 0 [expr {$slash - 1}]]]
    incr count
    set diode [odb::dbInst_create $block $master ${prefix}_$count]
    if {$diode eq "NULL"} {
      error "antenna repair: could not create ${prefix}_$count: an instance of that name exists"
    }
    set location [$inst getLocation]
    $diode setLocation [lindex $location 0] [lindex $location 1]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend diodes $diode
    dict set nets [$net getName] $net
  }
  # only the diodes move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $diodes $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  puts "antenna repair $prefix: [llength $diodes] diodes on [dict size $nets] nets"
  return [dict values $nets]
}
