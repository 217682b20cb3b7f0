# Repair of the routed MLSD on extracted parasitics: Vt swaps only

# After the full route no wire is added, moved or routed again: a cell of
# another Vt has the same footprint and pins, so a swap leaves every wire in
# place. Buffering after routing needed a second router for the new nets,
# whose wires broke spacing rules beside the held ones (runs/repair-02 to
# repair-06). Setup is repaired by swaps to faster Vt, and hold misses that
# the margin before routing did not cover (flow/corners.tcl) by swaps to
# slower Vt on their paths. A routed slew or capacitance miss, or a hold
# miss that the swaps cannot mend, fails this stage with the pins named: its
# cause is to be fixed before routing and the block routed again.

source flow/config.tcl
source flow/corners.tcl
source flow/vt_swaps.tcl
set_thread_count 8
set start_time [clock seconds]

set input_db [expr {[info exists ::env(MLSD_REPAIR_INPUT)] ? $::env(MLSD_REPAIR_INPUT) : "$build_dir/route.odb"}]
set output_dir [expr {[info exists ::env(MLSD_REPAIR_OUTPUT)] ? $::env(MLSD_REPAIR_OUTPUT) : $build_dir}]
read_db $input_db
read_tree_timing
set block [ord::get_db_block]

# Parasitics of the routed database, extracted by flow/extract.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(MLSD_REPAIR_SPEF)
}

proc corner_figures {} {
  set figures {}
  foreach corner {slow fast} {
    foreach minmax {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $minmax]]
    }
  }
  lappend figures [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  return $figures
}

# Hold, slew and capacitance misses on the routed parasitics, each named
proc routed_misses {file} {
  set out [open $file w]
  set count 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set endpoint [get_property $path endpoint]
    set net [get_full_name [get_nets -of_objects $endpoint]]
    puts $out [format "hold net %s: %-60s %8.1f ps" $net [get_full_name $endpoint] [get_property $path slack]]
    incr count
  }
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set electrical [utl::teeStringEnd]
  foreach line [split $electrical \n] {
    if {[string match *VIOLATED* $line]} {
      set pin [get_pins -quiet [lindex $line 0]]
      set net [expr {[llength $pin] ? [get_full_name [get_nets -of_objects $pin]] : "?"}]
      puts $out "electrical net $net: $line"
      incr count
    }
  }
  close $out
  return $count
}

set before [corner_figures]
set misses [routed_misses $output_dir/repair_misses_before.txt]
set misses_before $misses
puts "repair: $misses hold, slew or capacitance misses on the routed parasitics before the swaps"

# Setup is repaired up to the setup margin, and hold up to the hold target,
# for the difference between this session's timing and sign-off's.
set setup_margin 5.0
set hold_target 2.0

# Setup by Vt swap
# Its last pass upsizes cells even with only vt_swap asked for (three on
# route-02, which the swap list then lacked), hence -skip_last_gasp.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# The global router must be in incremental mode before any cell changes, or
# it crashes on the change (SIGSEGV in addDirtyNet). This session's database
# is not written.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_pin_swap -skip_last_gasp \
  -match_cell_footprint -repair_tns 100 -max_passes 10

# Setup by faster flops, then hold by slower cells (flow/vt_swaps.tcl).
# Hold is mended up to the hold target above the limit, for the difference
# between this session's timing and sign-off's; only a miss below zero
# fails.
set flop_swaps [swap_flops_for_setup $setup_margin $hold_target repair]
puts "repair: $flop_swaps flop swaps for setup"
set hold_swaps [swap_cells_for_hold $setup_margin $hold_target repair]
puts "repair: $hold_swaps hold swaps"

set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "repair: $name was added by the Vt swaps"
  }
  set was [dict get $masters $name]
  set now [[$inst getMaster] getName]
  if {$was ne $now} {
    if {[regsub {_ASAP7_75t_[A-Z]+$} $was {}] ne [regsub {_ASAP7_75t_[A-Z]+$} $now {}]} {
      error "repair: $name changed from $was to $now, which is not a Vt swap"
    }
    lappend swaps [list $name $was $now]
  }
}

set after [corner_figures]
set misses [routed_misses $output_dir/repair_misses.txt]
if {$misses > 0} {
  set out [open $output_dir/repair_misses.txt]
  puts [read $out]
  close $out
  error "repair: $misses hold, slew or capacitance misses on the routed parasitics after the Vt swaps ($output_dir/repair_misses.txt); repair them before routing and route again"
}

# The swaps are made by flow/apply_swaps.tcl on the routed database itself,
# in a session without timer or router.
set swap_list [open $output_dir/repair_swaps.txt w]
foreach swap $swaps {
  puts $swap_list $swap
}
close $swap_list

set report [open $output_dir/repair_report.txt w]
puts $report "cells [llength [$block getInsts]], Vt swaps [llength $swaps] ($flop_swaps flops for setup, $hold_swaps cells for hold); no hold, slew or capacitance miss on the routed parasitics"
puts $report "hold, slew or capacitance misses before the swaps: $misses_before ($output_dir/repair_misses_before.txt)"
puts $report [format "%-22s %10s %10s" "" before after]
foreach label {"slow setup worst" "slow hold worst" "fast setup worst" "fast hold worst" "TNS setup"} \
    was $before now $after {
  puts $report [format "%-22s %10.1f %10.1f ps" $label $was $now]
}
puts $report "repair took [expr {[clock seconds] - $start_time}] s"
close $report
