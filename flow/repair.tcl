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

# Setup by faster flops. repair_timing leaves the scan flops alone (SDF*
# is kept out of mapping and repair), so the launch and capture flops of
# each endpoint under the setup margin are tried one Vt faster here (RVT to
# LVT, LVT to SLVT). A swap is kept only if the endpoint gains, every hold
# path from and into the flop keeps the hold target, and neither the worst
# setup slack, the setup TNS nor the worst hold slack gets worse.
proc faster_master {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

proc endpoint_slack {pin minmax} {
  set path [find_timing_paths -path_delay $minmax -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path]} {
    return 1e9
  }
  return [get_property $path slack]
}

# Worst slack of the paths through the cell's outputs
proc through_slack {cell minmax} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    foreach path [find_timing_paths -path_delay $minmax -through $pin -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Worst hold slack of the paths that start at the cell's outputs or end at
# its inputs
proc hold_around {cell} {
  set worst [through_slack $cell min]
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    set worst [expr {min($worst, [endpoint_slack $pin min])}]
  }
  return $worst
}

proc design_slacks {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

set flop_swaps 0
set flop_tried [dict create]
for {set pass 1} {$pass <= 5} {incr pass} {
  set todo {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $setup_margin] {
    set flops {}
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] && [[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
        lappend flops $cell
      }
    }
    lappend todo [list [get_property $path endpoint] $flops]
  }
  set kept 0
  foreach item $todo {
    lassign $item endpoint flops
    foreach cell $flops {
      set inst [sta::sta_to_db_inst $cell]
      set was [[$inst getMaster] getName]
      set key [list [get_full_name $cell] $was [get_full_name $endpoint]]
      if {[dict exists $flop_tried $key]} {
        continue
      }
      dict set flop_tried $key 1
      set twin [faster_master $was]
      set twin_master [expr {$twin eq "" ? "NULL" : [[ord::get_db] findMaster $twin]}]
      if {$twin_master eq "NULL" || [string match ICG* $was]} {
        continue
      }
      set slack_was [endpoint_slack $endpoint max]
      if {$slack_was >= $setup_margin} {
        break
      }
      lassign [design_slacks] setup_was tns_was hold_was
      $inst swapMaster $twin_master
      set slack_now [endpoint_slack $endpoint max]
      set around [hold_around $cell]
      lassign [design_slacks] setup_now tns_now hold_now
      if {$slack_now > $slack_was + 0.05 && $around >= $hold_target && $setup_now >= $setup_was - 0.05 \
          && $tns_now >= $tns_was - 0.05 && $hold_now >= min($hold_was, $hold_target) - 0.05} {
        incr flop_swaps
        incr kept
        puts [format "repair: setup swap %s %s -> %s at %s: %.1f -> %.1f ps, hold around %.1f ps" \
          [get_full_name $cell] $was $twin [get_full_name $endpoint] $slack_was $slack_now $around]
      } else {
        $inst swapMaster [[ord::get_db] findMaster $was]
      }
    }
  }
  if {$kept == 0} {
    break
  }
}
puts "repair: $flop_swaps flop swaps for setup"

# Hold by slower Vt. Each cell on the data path of a hold miss (the launch
# flop included, the clock network not) is tried one Vt slower (SLVT to
# LVT, LVT to RVT). A swap is kept only if the endpoint's hold improves,
# every setup path through the cell keeps the setup margin, and neither
# the worst setup slack, the setup TNS nor the worst hold slack elsewhere
# gets worse.
proc slower_master {name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

# Hold is mended up to the hold target above the limit, for the difference
# between this session's timing and sign-off's; only a miss below zero
# fails. Setup through a slowed cell keeps the setup margin.
set setup_guard $setup_margin
set hold_tried [dict create]
set hold_swaps 0
for {set pass 1} {$pass <= 10} {incr pass} {
  set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_target]
  if {![llength $paths]} {
    break
  }
  # Endpoints and cells are taken from the paths before any swap, since a
  # swap rebuilds the timing graph under the path objects.
  set todo {}
  foreach path $paths {
    set cells {}
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cell] && [lsearch -exact $cells $cell] < 0} {
        lappend cells $cell
      }
    }
    lappend todo [list [get_property $path endpoint] $cells]
  }
  set kept 0
  foreach item $todo {
    lassign $item endpoint cells
    set endpoint_name [get_full_name $endpoint]
    foreach cell $cells {
      set inst_name [get_full_name $cell]
      set inst [sta::sta_to_db_inst $cell]
      set was [[$inst getMaster] getName]
      set key [list $inst_name $was $endpoint_name]
      if {[dict exists $hold_tried $key]} {
        continue
      }
      dict set hold_tried $key 1
      set twin [slower_master $was]
      set twin_master [expr {$twin eq "" ? "NULL" : [[ord::get_db] findMaster $twin]}]
      if {$twin_master eq "NULL" || [string match ICG* $was]} {
        continue
      }
      # Cells whose output drives the clock network keep their Vt
      set clock_cell 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock_cell 1
        }
      }
      if {$clock_cell} {
        continue
      }
      set slack_was [endpoint_slack $endpoint min]
      if {$slack_was >= $hold_target} {
        break
      }
      lassign [design_slacks] setup_was tns_was hold_was
      $inst swapMaster $twin_master
      set slack_now [endpoint_slack $endpoint min]
      set through [through_slack $cell max]
      lassign [design_slacks] setup_now tns_now hold_now
      if {$slack_now > $slack_was + 0.05 && $through >= $setup_guard && $setup_now >= $setup_was - 0.05 \
          && $tns_now >= $tns_was - 0.05 && $hold_now >= min($hold_was, $slack_was) - 0.05} {
        incr hold_swaps
        incr kept
        puts [format "repair: hold swap %s %s -> %s at %s: %.1f -> %.1f ps, setup through %.1f ps" \
          $inst_name $was $twin $endpoint_name $slack_was $slack_now $through]
      } else {
        $inst swapMaster [[ord::get_db] findMaster $was]
      }
    }
  }
  if {$kept == 0} {
    break
  }
}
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
