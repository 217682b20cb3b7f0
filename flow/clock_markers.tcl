# Router-rule markers around the nets that the clock-pin stage routed again

# The strip router holds every other wire as FIXED and does not judge its
# rules against them (runs/repair-06), so a new wire can break spacing with
# a held neighbour: route-08's first strip left one corner-spacing marker
# on M3 against such a net. This session runs the detailed router's own
# rule check (drt::check_drc) in a box around the listed nets, on the
# routed database and, with the same box, on the database before the
# stage; scripts/new_markers.py then compares the two reports.
#
#   MLSD_MARK_STEP    after: the box is the listed nets' pins and 2 um
#                     around them, written to OUTPUT.box;
#                     before: the box is read from MLSD_MARK_BOX
#   MLSD_MARK_DB      database to check
#   MLSD_MARK_NETS    nets that were routed again, one a line (after)
#   MLSD_MARK_BOX     box file of the after step (before)
#   MLSD_MARK_OUTPUT  report of the check

source flow/config.tcl
set_thread_count 4

set step $::env(MLSD_MARK_STEP)
set output $::env(MLSD_MARK_OUTPUT)
read_db $::env(MLSD_MARK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {$step eq "after"} {
  set xs {}
  set ys {}
  set list [open $::env(MLSD_MARK_NETS)]
  set names [lsearch -all -inline -not [split [read $list] \n] {}]
  close $list
  if {[llength $names] == 0} {
    error "clock_markers: no nets in $::env(MLSD_MARK_NETS)"
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "clock_markers: net $name is not in the database"
    }
    if {[$net getWire] eq "NULL"} {
      error "clock_markers: net $name has no wires"
    }
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  # A routed net keeps near the box of its pins, so 2 um around that box
  # holds its wires. (The wire's own box is not reachable from Tcl here:
  # dbWire getBBox returns an optional.)
  set margin [expr {2 * $dbu}]
  set die [$block getDieArea]
  set box [list [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $margin)}] \
    [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - $margin)}] \
    [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $margin)}] \
    [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + $margin)}]]
  set out [open [file rootname $output].box w]
  puts $out $box
  close $out
} elseif {$step eq "before"} {
  set in [open $::env(MLSD_MARK_BOX)]
  set box [string trim [read $in]]
  close $in
  if {[llength $box] != 4} {
    error "clock_markers: $::env(MLSD_MARK_BOX) holds no box"
  }
} else {
  error "clock_markers: MLSD_MARK_STEP is $step, not after or before"
}

file delete -force $output
drt::check_drc -box $box -output_file $output
if {![file exists $output]} {
  error "clock_markers: the router's check wrote no report"
}
puts [format "clock_markers: %s, box %.3f %.3f %.3f %.3f um, report %s" $::env(MLSD_MARK_DB) \
  {*}[lmap value $box {expr {$value / double($dbu)}}] $output]
