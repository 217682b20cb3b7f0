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

# Parasitics of the routed database, extracted by flow/extract.tcl
set routed_spef [expr {[info exists ::env(MLSD_REPAIR_SPEF)] ? $::env(MLSD_REPAIR_SPEF) : "$scratch_dir/repair_routed.spef"}]
foreach corner {slow fast} {
  read_spef -corner $corner $routed_spef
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
# A detailed route of the whole routed layout did not fit in memory
# (runs/repair-01), so the nets that the buffering changes are routed
# afterwards by flow/route_changed.sh, in a session where every other net
# is held as fixed wiring. Those held wires once reached the router half a
# width too long at each end, which hid corner-to-corner spacing from it
# (runs/signoff-04, runs/repair-03); scripts/hold_nets.py now holds them
# flush. MLSD_REPAIR_BUFFERS=0 leaves the misses unbuffered.
set buffers_allowed [expr {![info exists ::env(MLSD_REPAIR_BUFFERS)] || $::env(MLSD_REPAIR_BUFFERS) != 0}]
set buffering [expr {$buffers_allowed && ($hold_misses > 0 || $electrical_misses > 0)}]
if {!$buffering && ($hold_misses > 0 || $electrical_misses > 0)} {
  puts "repair: $hold_misses hold and $electrical_misses slew or capacitance misses left unbuffered"
}
# Pins of every net, the nets with wires and the places of the cells
set net_pins [dict create]
set wired [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set net_pins [$net getName] [lsort $pins]
  if {[$net getWire] ne "NULL"} {
    dict set wired [$net getName] 1
  }
}
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
proc footprint {master_name} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} $master_name {}]
}
set route_nets {}
set buffered_cells {}
if {$buffering} {
  puts "repair: $hold_misses hold and $electrical_misses slew or capacitance misses, buffering"
  # The new nets are estimated from their global routes, which read low
  # against the routed layout on the nets that missed, hence the margin of
  # the stages before routing.
  repair_design -slew_margin 15 -cap_margin 15
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5

  # Only new and resized cells may move in legalisation.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] \
        && [footprint [dict get $masters $name]] eq [footprint [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  check_placement -verbose

  # Cells that are new, resized or moved
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      dict set touched $name "- [[$inst getMaster] getName]"
    } elseif {[footprint [dict get $masters $name]] ne [footprint [[$inst getMaster] getName]] \
        || [dict get $places $name] ne [$inst getLocation]} {
      dict set touched $name "[dict get $masters $name] [[$inst getMaster] getName]"
    }
  }
  # A net is routed again if one of its cells is touched, if its pins
  # changed, or if the incremental router took up its wires.
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set pins {}
    set moved 0
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      lappend pins "$inst_name/[[$iterm getMTerm] getName]"
      if {[dict exists $touched $inst_name]} {
        set moved 1
      }
    }
    if {!$moved && [dict exists $net_pins $name] && [dict get $net_pins $name] eq [lsort $pins] \
        && (![dict exists $wired $name] || [$net getWire] ne "NULL")} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend route_nets $name
  }
  dict for {name change} $touched {
    lappend buffered_cells "$name $change"
  }
}
# The database for flow/route_changed.sh: the changed nets without wires,
# every other net as routed. Written before the Vt swaps, which the
# incremental router would also take up. Without buffering it is the routed
# database itself.
if {$buffering} {
  write_db $output_dir/repair_placed.odb
} else {
  file copy -force $input_db $output_dir/repair_placed.odb
}
foreach {file lines} [list $output_dir/repair_nets.txt $route_nets $output_dir/repair_changes.txt $buffered_cells] {
  set out [open $file w]
  foreach line $lines {
    puts $out $line
  }
  close $out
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

# Swaps are made by flow/apply_swaps.tcl on the routed database, since the
# incremental global router took up the wires of every net on a swapped
# cell (runs/repair-01).
set swap_list [open $output_dir/repair_swaps.txt w]
foreach swap $swaps {
  puts $swap_list $swap
}
close $swap_list

# Reports
# New nets have estimated parasitics here; the final stage extracts them.
set after [corner_figures]
report_check_types -max_slew -max_capacitance -violators > $output_dir/repair_electrical_after.txt
set report [open $output_dir/repair_report.txt w]
puts $report "cells [llength [$block getInsts]], Vt swaps $swapped, cells added or changed $changed_cells, nets to route again [llength $route_nets]"
puts $report "misses on the routed parasitics: hold $hold_misses, slew or capacitance $electrical_misses, [expr {$buffering ? "buffered" : "not buffered"}]"
puts $report "figures after: the new nets estimated from their global routes"
puts $report [format "%-22s %10s %10s" "" before after]
foreach label {"slow setup worst" "slow hold worst" "fast setup worst" "fast hold worst" "TNS setup"} \
    was $before now $after {
  puts $report [format "%-22s %10.1f %10.1f ps" $label $was $now]
}
puts $report "repair took [expr {[clock seconds] - $start_time}] s"
close $report
