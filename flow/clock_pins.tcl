# Clock-pin slew at the typical corner on the routed MLSD

# The sign-off holds every register clock pin to 60 ps of slew at TT
# (signoff help timing, clocks). The tree builder and the repairs before
# routing judge slew only against the Liberty and SDC limits, far above it,
# and the builder can leave a register on a leaf whose driver stands over
# 100 um away (runs/route-07, signoff-12). This stage runs after the
# detailed route, on extracted parasitics, in two steps:
#
#   MLSD_CLOCK_STEP=mend   register clock pins over the stage's target of
#                          50 ps (10 ps under the limit, for the change of
#                          a re-routed net) move to the nearest leaf net of
#                          the same gated clock, picked by its registers'
#                          arrival against that of the pin's old neighbours
#                          and by distance. The changed nets lose their
#                          wires, for the strip router (flow/strip_route.py,
#                          flow/strip_route.tcl). It writes the number of
#                          moved pins to OUTPUT_moves.txt and the changed
#                          nets to OUTPUT_nets.txt; with none, the database
#                          is written unchanged.
#   MLSD_CLOCK_STEP=check  fails if any register clock pin is over 60 ps.
#
# A register clock pin is an input pin on a clock net whose cell is neither
# a macro nor a buffer or inverter of the tree.
#
#   MLSD_CLOCK_INPUT   routed database
#   MLSD_CLOCK_SPEF    its extracted parasitics
#   MLSD_CLOCK_OUTPUT  mend: database to write, with the changed nets unrouted;
#                      check: report to write
#   MLSD_CLOCK_LIMIT   check only: the limit in ps (default 60)

source flow/config.tcl
source flow/corners.tcl
set_thread_count 4
set start_time [clock seconds]

set step $::env(MLSD_CLOCK_STEP)
if {$step ni {mend check}} {
  error "clock_pins: MLSD_CLOCK_STEP is $step, not mend or check"
}
set input_db $::env(MLSD_CLOCK_INPUT)
set input_spef $::env(MLSD_CLOCK_SPEF)
set output $::env(MLSD_CLOCK_OUTPUT)
set limit [expr {[info exists ::env(MLSD_CLOCK_LIMIT)] ? $::env(MLSD_CLOCK_LIMIT) : 60.0}]
set target 50.0
# A leaf driver farther than this from the pin is not taken
set reach 20.0
# Cost of distance in the pick, ps per um, as for the bank taps in flow/cts.tcl
set distance_cost 0.2

read_db $input_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slow, typical and fast corners: the slew is judged at TT, timing at SS and FF
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast typical
foreach {corner tag} {slow SS fast FF typical TT} {
  foreach lib [corner_libs $tag] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $macro_lib
}
set_wire_models
set_dont_use $dont_use
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast typical} {
  read_spef -corner $corner $input_spef
}

# Worst TT slew at a pin, rise or fall, in ps
proc typical_slew {pin} {
  set scenes [list [sta::find_scene typical]]
  set worst ""
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set slew [$vertex slew_scenes_string $rf $scenes max 0 3]
      if {![string is double -strict $slew]} {
        error "clock_pins: no TT slew at [get_full_name $pin]: '$slew'"
      }
      if {$worst eq "" || $slew > $worst} {
        set worst $slew
      }
    }
  }
  if {$worst eq ""} {
    error "clock_pins: [get_full_name $pin] has no timing vertex"
  }
  return $worst
}

proc is_tree_cell {master} {
  return [regexp {^(BUF|INV)} [$master getName]]
}

# Register clock pins with their TT slew, worst first
proc register_clock_pins {} {
  set rows {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [is_tree_cell $master]} {
        continue
      }
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set pin [get_pins $name]
      if {[llength $pin] != 1} {
        error "clock_pins: $name is not one pin in the timer"
      }
      set slew [typical_slew $pin]
      lappend rows [list $slew $iterm $name]
    }
  }
  if {[llength $rows] == 0} {
    error "clock_pins: no register clock pins found"
  }
  return [lsort -real -decreasing -index 0 $rows]
}

proc slow_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

set pins [register_clock_pins]
set worst [lindex $pins 0]

if {$step eq "check"} {
  set over {}
  foreach row $pins {
    if {[lindex $row 0] > $limit} {
      lappend over $row
    }
  }
  set out [open $output w]
  puts $out "clock_pins: $input_db with $input_spef at TT"
  puts $out [format "register clock pins %d, worst slew %.1f ps at %s, limit %.1f ps" \
    [llength $pins] [lindex $worst 0] [lindex $worst 2] $limit]
  foreach row $over {
    puts $out [format "over the limit: %-90s %6.1f ps on %s" [lindex $row 2] [lindex $row 0] [[[lindex $row 1] getNet] getName]]
  }
  close $out
  set out [open $output]
  puts [read $out]
  close $out
  if {[llength $over] > 0} {
    error "clock_pins: [llength $over] register clock pins over $limit ps at TT ($output)"
  }
  puts "clock_pins: every register clock pin within $limit ps at TT"
  exit
}

# Mend
# The root of a clock net: the first net up the tree whose driver is not a
# buffer or inverter (a clock gate's output or the clock port's net)
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_cell [[$driver getInst] getMaster]]} {
      return $net
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf nets: clock nets driven by a tree buffer with a register among their loads
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_tree_cell [[$driver getInst] getMaster]]} {
    continue
  }
  set arrivals {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isBlock] && ![is_tree_cell $master]} {
      lappend arrivals [slow_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $arrivals]} {
    dict set leaves [$net getName] [list $net [tree_root $net] [centre [$driver getInst]] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  }
}

set moves {}
set changed_nets [dict create]
foreach row $pins {
  lassign $row slew iterm name
  if {$slew <= $target} {
    break
  }
  set old_net [$iterm getNet]
  set root [tree_root $old_net]
  # Arrival that the tree meant for the pin: that of its neighbours on the leaf
  set neighbours {}
  foreach other [$old_net getITerms] {
    set master [[$other getInst] getMaster]
    if {$other ne $iterm && [$other isInputSignal] && ![$master isBlock] && ![is_tree_cell $master]} {
      lappend neighbours [slow_arrival [[$other getInst] getName]/[[$other getMTerm] getName]]
    }
  }
  set meant [expr {[llength $neighbours] ? [tcl::mathop::+ {*}$neighbours] / [llength $neighbours] : [slow_arrival $name]}]
  lassign [centre [$iterm getInst]] x y
  set best ""
  set best_cost 1e9
  dict for {leaf_name leaf} $leaves {
    lassign $leaf net leaf_root leaf_centre mean
    if {$net eq $old_net || $leaf_root ne $root} {
      continue
    }
    set distance [expr {(abs([lindex $leaf_centre 0] - $x) + abs([lindex $leaf_centre 1] - $y)) / double($dbu)}]
    if {$distance > $reach} {
      continue
    }
    set cost [expr {abs($mean - $meant) + $distance_cost * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $distance $mean]
    }
  }
  if {$best eq ""} {
    error "clock_pins: $name ([format %.1f $slew] ps at TT) has no leaf of [$root getName] within $reach um"
  }
  lassign $best new_net distance mean
  set arrival_before [slow_arrival $name]
  $iterm disconnect
  $iterm connect $new_net
  dict set changed_nets [$old_net getName] $old_net
  dict set changed_nets [$new_net getName] $new_net
  lappend moves [list $name [$old_net getName] [$new_net getName] $slew $distance $meant $mean $arrival_before]
}

set lines [list "clock_pins: $input_db with $input_spef" ""]
lappend lines [format "register clock pins %d, worst TT slew %.1f ps at %s; target %.1f ps, limit %.1f ps" \
  [llength $pins] [lindex $worst 0] [lindex $worst 2] $target $limit]

if {[llength $moves] > 0} {
  # No timing is estimated here: the parasitic estimator crashed in this
  # three-corner session (SIGSEGV in computeAverageCutResistance). The moved
  # pins are judged after the route by the check step, and timing by
  # flow/repair.tcl on the extracted parasitics.
  lappend lines "" [format "%-90s %-48s %-48s %8s %8s %8s %8s %8s" pin "old leaf" "new leaf" \
    tt_slew um meant_ps leaf_ps arr_ps]
  foreach move $moves {
    lassign $move name old_name new_name slew distance meant mean arrival_before
    lappend lines [format "%-90s %-48s %-48s %8.1f %8.1f %8.1f %8.1f %8.1f" $name $old_name $new_name \
      $slew $distance $meant $mean $arrival_before]
  }
  lappend lines "" "(tt_slew: before the move; um: pin to the new leaf's driver; meant_ps: mean SS arrival of the" \
    "pin's old neighbours; leaf_ps: mean SS arrival of the new leaf's registers; arr_ps: the pin's SS arrival before)"
  # The changed nets lose their wires, to be routed again in a strip
  set route_nets {}
  foreach net [dict values $changed_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend route_nets [$net getName]
  }
  set out [open [file rootname $output]_nets.txt w]
  puts $out [join $route_nets \n]
  close $out
}
write_db $output
set out [open [file rootname $output]_moves.txt w]
puts $out [llength $moves]
close $out
lappend lines "" "moved pins [llength $moves], nets to route again [dict size $changed_nets]" \
  "clock_pins took [expr {[clock seconds] - $start_time}] s"
set report [open [file rootname $output]_report.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
