# Routing of changed nets in a scratch session, every other net held (flow/route_changed.sh)

# The input is the DEF from scripts/hold_nets.py, in which every net that
# keeps its wires is special. The router treats special wiring as fixed, so
# it routes only the changed nets and moves nothing else. A detailed route
# of the routed database itself holds every net in memory and did not fit
# (runs/repair-01), and DRT on the .odb of the held design crashed where the
# same design read from DEF did not.
#
# The first pass stops after a few iterations if violations are left. Held
# signal nets named in them are then released, unrouted, into the output
# DEF, and a second pass on that DEF routes them with the nets already
# routed kept as they are.
source flow/config.tcl
set eco_threads [expr {[info exists ::env(MLSD_ROUTE_THREADS)] ? $::env(MLSD_ROUTE_THREADS) : 4}]
set_thread_count $eco_threads
set start_time [clock seconds]

set input_def $::env(MLSD_ROUTE_INPUT)
set output_def $::env(MLSD_ROUTE_OUTPUT)
set first_pass [expr {[info exists ::env(MLSD_ROUTE_PASS)] && $::env(MLSD_ROUTE_PASS) == 1}]
set report_dir [file dirname $output_def]
set name [file rootname [file tail $output_def]]
set violation_report $report_dir/${name}_violations.rpt

read_lefs
read_def $input_def
set block [ord::get_db_block]

proc routable {net} {
  return [expr {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
}

proc write_routed_list {file} {
  set out [open $file w]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      puts $out [$net getName]
    }
  }
  close $out
}

set unrouted 0
foreach net [$block getNets] {
  if {[routable $net] && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "route_changed: $unrouted nets to route"

# A second pass with nothing released has nothing to do.
if {$unrouted == 0} {
  if {[file normalize $input_def] ne [file normalize $output_def]} {
    file copy -force $input_def $output_def
  }
  write_routed_list $report_dir/${name}_nets.txt
  set out [open $violation_report w]
  close $out
  puts "route_changed: nothing to route"
  exit
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 30 -congestion_report_file $report_dir/${name}_congestion.rpt

# On the whole block the first pass stood at 5 to 13 violations from its
# eighth iteration on, so it stops at the tenth.
if {$first_pass} {
  detailed_route -output_drc $violation_report -droute_end_iter 10 -verbose 1
} else {
  detailed_route -output_drc $violation_report -verbose 1
}

# Every routed net must come out with wires.
set open_nets {}
foreach net [$block getNets] {
  if {[routable $net] && [$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets] > 0} {
  error "route_changed: [llength $open_nets] nets without wires, such as [lindex $open_nets 0]"
}

# Violations and the held nets in them
set violations 0
set blocking [dict create]
set report [open $violation_report]
foreach line [split [read $report] \n] {
  set line [string trim $line]
  if {[string match "violation type:*" $line]} {
    incr violations
  } elseif {[string match "srcs:*" $line]} {
    foreach source [lrange [split $line] 1 end] {
      if {![string match "net:*" $source]} {
        continue
      }
      set net [$block findNet [string range $source 4 end]]
      if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] eq "SIGNAL" \
          && [$net getNonDefaultRule] eq "NULL"} {
        dict set blocking [$net getName] $net
      }
    }
  }
}
close $report

if {$first_pass && $violations > 0 && [dict size $blocking] > 0} {
  dict for {net_name net} $blocking {
    $net destroySWires
    $net clearSpecial
  }
  puts "route_changed: $violations violations, [dict size $blocking] held nets in them released for a second pass"
  set violations 0
}

write_def $output_def
write_routed_list $report_dir/${name}_nets.txt
puts "route_changed: routed in [expr {[clock seconds] - $start_time}] s, $violations violations"
if {$violations > 0} {
  error "route_changed: $violations violations left, see $violation_report"
}
