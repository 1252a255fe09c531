# Edits of a routed database: legalization of the edited cells alone, and
# routing again.

# Only the given cells (database instances) move; the others are locked
# meanwhile. The release 1.1 ECO script keeps its own copy.
proc legalize_alone {cells} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Routing again on a routed database, after an edit: the named nets lose
# their wires, every net is routed globally again (a session on a routed
# database has no global routes to extend, so incremental global routing
# would route none of them), and the detailed router starts from the wires of
# the others.
# A pin without access point (DRT-1231) can stop the router on a net that the
# edit did not touch. That net loses its wires and the router runs again. The
# router's error carries only its code, so the pin is read from its messages,
# which go to a file of their own meanwhile.
# The release 1.1 ECO script keeps its own copy of these steps.
proc route_again {net_names messages} {
  global layer_adjustments route_threads stage_dir
  set block [ord::get_db_block]
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 164 "no net $name to route again"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  pin_access
  global_route -verbose
  set_thread_count $route_threads
  set tries 0
  while 1 {
    utl::teeFileBegin $messages
    set failed [catch {detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1} message]
    utl::teeFileEnd
    if {!$failed} {
      break
    }
    set file [open $messages]
    set text [read $file]
    close $file
    if {![string match *DRT-1231* $message] || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin] || [incr tries] > 4} {
      error $message
    }
    regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $term_name]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
      utl::error FLW 165 "DRT-1231 on $pin, which is not an instance pin on a net"
    }
    utl::info FLW 166 "DRT-1231 on $pin: net [$net getName] loses its wires and the router runs again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  file delete $messages
  set open {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  if {[llength $open] > 0} {
    utl::error FLW 167 "[llength $open] nets without wires after routing: [lrange $open 0 9]"
  }
}
