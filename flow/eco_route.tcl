# Detailed routing of an ECO round's changed nets against every other wire

# The round's session writes its database with the changed nets unrouted
# and their global routes stored as guides (global_route -end_incremental).
# This session loads only that database, with no timer and no parasitics,
# and runs the detailed router on it: the router keeps the wires that are
# there, routes the nets without wires among them as ordinary neighbours,
# and mends spacing against them in its own iterations. It may move
# neighbouring wires to do so, which scripts/eco_wires.py counts.
#
# On a routed block the router can stop with DRT-1231, a pin without an
# access point, on a net that the round did not touch. That net's wires are
# then taken out too and the route is run again, up to four times.
#
# With MLSD_ROUTE_FULL=1 every signal wire is taken out first and the
# whole block is routed again on its stored guides.
#
#   MLSD_ROUTE_INPUT    the round's database
#   MLSD_ROUTE_OUTPUT   routed database
#   MLSD_ROUTE_THREADS  threads (pinned, so that runs repeat)

source flow/config.tcl
set threads $::env(MLSD_ROUTE_THREADS)
set_thread_count $threads
set start_time [clock seconds]

read_db $::env(MLSD_ROUTE_INPUT)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

proc routable {net} {
  return [expr {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
}

proc unrouted_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[routable $net] && [$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

set full [expr {[info exists ::env(MLSD_ROUTE_FULL)] && $::env(MLSD_ROUTE_FULL) == 1}]
if {$full} {
  foreach net [$block getNets] {
    if {[routable $net] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

set unrouted [unrouted_nets $block]
puts "eco_route: [llength $unrouted] nets without wires[expr {$full ? ", every signal net" : ""}]"
foreach name $unrouted {
  if {[llength [[$block findNet $name] getGuides]] == 0} {
    error "eco_route: net $name has neither wires nor guides"
  }
}

set output $::env(MLSD_ROUTE_OUTPUT)
set report [file rootname $output]_violations.rpt
set released {}
for {set attempt 1} {1} {incr attempt} {
  # The error carries only its code; the pin is named in the router's log.
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt == 4 || ![regexp {Pin (\S+) does not have access point} $log -> pin]} {
    error "eco_route: detailed_route failed in attempt $attempt: $message"
  }
  regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $term_name] eq "NULL" || [[$inst findITerm $term_name] getNet] eq "NULL"} {
    error "eco_route: DRT-1231 names $pin, which is on no net"
  }
  set net [[$inst findITerm $term_name] getNet]
  puts "eco_route: attempt $attempt stopped on $pin (DRT-1231); its net [$net getName] is routed again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend released [$net getName]
}

set left [unrouted_nets $block]
if {[llength $left] > 0} {
  error "eco_route: [llength $left] nets left without wires, such as [lindex $left 0]"
}
# The router writes its violations to the report; an empty report is a clean route.
if {![file exists $report]} {
  error "eco_route: the router wrote no violation report ($report)"
}
set in [open $report]
set violations [regexp -all {violation type} [read $in]]
close $in
write_db $output
puts "eco_route: [llength $unrouted] nets routed in $attempt attempts, [llength $released] nets released after DRT-1231\
  ([join $released { }]), $violations violations left in the router's check, [expr {[clock seconds] - $start_time}] s"
if {$violations > 0} {
  error "eco_route: $violations violations left ($report)"
}
