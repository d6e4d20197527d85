# A guard after each of the ECO's detailed routes: every signal and clock net that joins two or more pins has
# wires.  Run 33's first ECO round left 322 nets without wires or with only part of them, and it was the sign-off
# command's extraction of the next round that found them, an hour later.  A net whose wires reach only some of its
# pins is not seen here; the sign-off command's parasitics check reports it.
proc check_routed_nets {stage} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [lsearch -exact {SIGNAL CLOCK} [$net getSigType]] < 0} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted] > 0} {
    puts "route check: FAIL, [llength $unrouted] nets of two or more pins have no wires after $stage,\
      among them [lrange $unrouted 0 9]"
    error "route check: [llength $unrouted] nets without wires after $stage"
  }
  puts "route check: pass, every signal and clock net of two or more pins has wires after $stage"
}

# Ahead of the detailed route: every such net that has no wires has route guides, since the detailed router routes
# a net only within its guides and leaves one without them unrouted.  Like the guard above, this does not see guides
# that miss some of a net's pins.
proc check_guided_nets {stage} {
  set unguided {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [lsearch -exact {SIGNAL CLOCK} [$net getSigType]] < 0
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided] > 0} {
    puts "route check: FAIL, [llength $unguided] nets of two or more pins have neither wires nor guides after\
      $stage, among them [lrange $unguided 0 9]"
    error "route check: [llength $unguided] nets without wires or guides after $stage"
  }
  puts "route check: pass, every signal and clock net of two or more pins without wires has guides after $stage"
}
