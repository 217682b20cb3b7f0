# Repair of the routed MLSD on extracted parasitics

source flow/config.tcl
source flow/corners.tcl
set_thread_count 8
set start_time [clock seconds]

set input_db [expr {[info exists ::env(MLSD_REPAIR_INPUT)] ? $::env(MLSD_REPAIR_INPUT) : "$build_dir/route.odb"}]
set output_dir [expr {[info exists ::env(MLSD_REPAIR_OUTPUT)] ? $::env(MLSD_REPAIR_OUTPUT) : $build_dir}]
read_db $input_db
read_corners
set_wire_models
set_dont_use $dont_use
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Parasitics
proc extract {spef} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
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

extract $scratch_dir/repair_routed.spef
set before [corner_figures]
report_check_types -max_slew -max_capacitance -violators > $output_dir/repair_electrical_before.txt

# Cells before the repair
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The global router must be in incremental mode before any cell changes, or
# it crashes on the change (SIGSEGV in addDirtyNet).
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Hold, slew and capacitance
# Buffers need places and wires, so they are added only where the routed
# parasitics show a miss. This comes before the Vt swaps, because the
# buffering reads the global routes of every net that it changes.
set hold_misses [llength [find_timing_paths -path_delay min -group_path_count 1000 -slack_max 0]]
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set electrical [utl::teeStringEnd]
set electrical_misses [regexp -all {VIOLATED} $electrical]
# Routing the buffers again means a detailed route of the whole routed
# layout. At this size it grew past 20 GB in the first tenth of its first
# pass (runs/repair-01), so it runs only when MLSD_REPAIR_BUFFERS is 1, and
# otherwise the misses are left to sign-off and the report names them.
set buffers_allowed [expr {[info exists ::env(MLSD_REPAIR_BUFFERS)] && $::env(MLSD_REPAIR_BUFFERS) == 1}]
set buffering [expr {$buffers_allowed && ($hold_misses > 0 || $electrical_misses > 0)}]
if {!$buffering && ($hold_misses > 0 || $electrical_misses > 0)} {
  puts "repair: $hold_misses hold and $electrical_misses slew or capacitance misses left unbuffered"
}
if {$buffering} {
  puts "repair: $hold_misses hold and $electrical_misses slew or capacitance misses, buffering"
  set net_pins [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set net_pins [$net getName] [lsort $pins]
  }
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
}

# Setup by Vt swap
# A cell of another Vt has the same footprint and pins, so the swap leaves
# every wire in place.
# Its last pass upsizes cells even with only vt_swap asked for (three on
# route-02, which the swap list then lacked), hence -skip_last_gasp.
repair_timing -setup -setup_margin 5 -sequence vt_swap -skip_pin_swap -skip_last_gasp \
  -match_cell_footprint -repair_tns 100 -max_passes 10
set swapped 0
set changed_cells 0
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr changed_cells
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr changed_cells
    if {[regsub {_[A-Z]+$} [dict get $masters $name] {}] eq [regsub {_[A-Z]+$} [[$inst getMaster] getName] {}]} {
      incr swapped
      lappend swaps [list $name [dict get $masters $name] [[$inst getMaster] getName]]
    }
  }
}

# New and resized cells are legalised and their nets routed again.
set rerouted 0
if {$buffering} {
  # Only new and resized cells may move in legalisation.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] \
        && [regsub {_[A-Z]+$} [dict get $masters $name] {}] eq [regsub {_[A-Z]+$} [[$inst getMaster] getName] {}]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  # Wires of the nets whose pins changed or moved are taken up.
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    set moved 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      if {![dict exists $masters [$inst getName]] || [regsub {_[A-Z]+$} [dict get $masters [$inst getName]] {}] \
          ne [regsub {_[A-Z]+$} [[$inst getMaster] getName] {}]} {
        set moved 1
      }
    }
    set name [$net getName]
    if {$moved || ![dict exists $net_pins $name] || [dict get $net_pins $name] ne [lsort $pins]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
}
puts "repair: $changed_cells cells added or changed ($swapped Vt swaps), $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $output_dir/repair_congestion.rpt
if {$rerouted > 0} {
  # The router holds the whole routed layout as well, so it runs on fewer
  # threads than the first routing to stay within memory.
  set_thread_count 4
  detailed_route -output_drc $output_dir/repair_violations.rpt -verbose 1
}

# The incremental global router took up the wires of every net on a swapped
# cell (runs/repair-01). Without buffering, this session therefore writes
# only the swaps, and flow/apply_swaps.tcl makes them on a copy of the
# routed database. With buffering, the router has routed those nets again.
set swap_list [open $output_dir/repair_swaps.txt w]
if {$buffering} {
  write_db $output_dir/repair_buffered.odb
} else {
  foreach swap $swaps {
    puts $swap_list $swap
  }
}
close $swap_list

# Reports
# A Vt swap leaves the wires, so only rerouted nets call for a new extraction.
if {$rerouted > 0} {
  extract $scratch_dir/repair_final.spef
}
set after [corner_figures]
report_check_types -max_slew -max_capacitance -violators > $output_dir/repair_electrical_after.txt
set report [open $output_dir/repair_report.txt w]
puts $report "cells [llength [$block getInsts]], Vt swaps $swapped, cells added or changed $changed_cells, nets routed again $rerouted"
puts $report "misses on the routed parasitics: hold $hold_misses, slew or capacitance $electrical_misses, [expr {$buffering ? "buffered" : "not buffered"}]"
puts $report [format "%-22s %10s %10s" "" before after]
foreach label {"slow setup worst" "slow hold worst" "fast setup worst" "fast hold worst" "TNS setup"} \
    was $before now $after {
  puts $report [format "%-22s %10.1f %10.1f ps" $label $was $now]
}
puts $report "repair took [expr {[clock seconds] - $start_time}] s"
close $report
