# Clock tree of the MLSD

source flow/config.tcl
source flow/corners.tcl
set_thread_count $threads
set start_time [clock seconds]

read_db $build_dir/scan.odb
read_corners
set_wire_models
set_dont_use $dont_use
read_flow_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

# Root clock gates
# The eleven gates stand in two rows at the die centre, where the tree's
# trunk from the west clock pin ends.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
set row_height_dbu [expr {round($row_height * $dbu)}]
set gate_pitch [expr {round(2.0 * $dbu)}]
set index 0
foreach gate $gates {
  set column [expr {$index / 2 - [llength $gates] / 4}]
  set row [expr {$index % 2}]
  $gate setLocation [expr {$centre_x + $column * $gate_pitch}] [expr {$centre_y + $row * $row_height_dbu}]
  $gate setPlacementStatus PLACED
  incr index
}
puts "root clock gates placed: [llength $gates]"

# Bank clock pins
# The banks come off the tree before it is built, so that the builder does
# not put them on a macro tree of their own. They are hung on the flops'
# tree afterwards, at a point ahead of their neighbours.
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$block findNet clk] ne $net} {
      error "bank [$inst getName] $pin is not on the ungated clk net"
    }
    $iterm disconnect
  }
  lappend banks $inst
}

detailed_placement
global_connect

# The tree builder moves a gate that it may, towards its sinks. Fixed here,
# the gates stay beside the root and the gated branches start level.
foreach gate $gates {
  $gate setPlacementStatus FIRM
}

# Tree
# SLVT buffers keep the insertion delay of the gated branches under 400 ps.
set clock_buffer BUFx12_ASAP7_75t_SL
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_db $scratch_dir/cts_tree.odb

# Box centres
proc mid_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc mid_y {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock arrival of a pin at the slow corner, in ps
proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Nets of the ungated clk tree, from the pin through buffers only
set tree_nets {}
set pending [list [$block findNet clk]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

# Bank taps
# Each bank's two clock pins get a buffer of their own beside them, fed from
# the tree net whose arrival comes closest to the mean of the bank's
# neighbouring flops less the lead and the tap's own delay, with 0.2 ps for
# each um of distance to favour nearby nets. The tap's delay is guessed
# first and measured for a second pick.
set bank_clock_buffer BUFx4_ASAP7_75t_SL
set bank_lead 80.0
set tap_delay 40.0
set neighbour_radius [expr {30 * $dbu}]
set tap_candidates {}
foreach net $tree_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set box [[$driver getInst] getBBox]
  lappend tap_candidates [list $net [mid_x $box] [mid_y $box] \
    [arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
}

proc pick_tap {pin_box target} {
  global tap_candidates dbu
  set best ""
  set best_cost 1e9
  foreach candidate $tap_candidates {
    lassign $candidate net x y tap_arrival
    set distance [expr {(abs($x - [mid_x $pin_box]) + abs($y - [mid_y $pin_box])) / double($dbu)}]
    set cost [expr {abs($tap_arrival - $target) + 0.2 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $candidate
    }
  }
  return $best
}

set bank_taps [dict create]
foreach bank $banks {
  set box [$bank getBBox]
  set pin_box [[$bank findITerm wclk] getBBox]
  set neighbours {}
  foreach net $tree_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match SDFH* [[$inst getMaster] getName]]} {
        set flop_box [$inst getBBox]
        if {abs([mid_x $flop_box] - [mid_x $pin_box]) + abs([mid_y $flop_box] - [mid_y $pin_box]) < $neighbour_radius} {
          lappend neighbours [arrival [$inst getName]/CLK]
        }
      }
    }
  }
  if {[llength $neighbours] == 0} {
    error "bank [$bank getName] has no clk flops within 30 um of its clock pins"
  }
  set neighbour_mean [expr {[tcl::mathop::+ {*}$neighbours] / [llength $neighbours]}]
  set best [pick_tap $pin_box [expr {$neighbour_mean - $bank_lead - $tap_delay}]]
  set tap [odb::dbInst_create $block [$db findMaster $bank_clock_buffer] "[$bank getName]_clock_tap"]
  set tap_net [odb::dbNet_create $block "[$bank getName]_clock"]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect [lindex $best 0]
  [$tap findITerm Y] connect $tap_net
  foreach pin {wclk rclk} {
    [$bank findITerm $pin] connect $tap_net
  }
  # Beside the pins, just off the macro's halo
  if {[mid_x $pin_box] - [$box xMin] < [$box xMax] - [mid_x $pin_box]} {
    set tap_x [expr {[$box xMin] - round(($macro_halo + 1.0) * $dbu)}]
  } else {
    set tap_x [expr {[$box xMax] + round($macro_halo * $dbu)}]
  }
  $tap setLocation $tap_x [mid_y $pin_box]
  $tap setPlacementStatus PLACED
  dict set bank_taps [$bank getName] [list $tap $pin_box [llength $neighbours] $neighbour_mean $best]
}
detailed_placement
global_connect
estimate_parasitics -placement

# Second pick, with the measured delay from the tap net to the bank's pins
set bank_report {}
dict for {name entry} $bank_taps {
  lassign $entry tap pin_box count neighbour_mean best
  set overhead [expr {[arrival $name/wclk] - [lindex $best 3]}]
  set better [pick_tap $pin_box [expr {$neighbour_mean - $bank_lead - $overhead}]]
  if {[lindex $better 0] ne [lindex $best 0]} {
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect [lindex $better 0]
  }
  lappend bank_report [list $name $count $neighbour_mean $overhead]
}
estimate_parasitics -placement

source flow/balance_gates.tcl

# Timing after the tree
# The constraints are read again with the tree built, so that the port
# budgets count from the mean arrival at the registers.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tree_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tree_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Margin for routed parasitics, as at global route
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin

repair_timing -setup -repair_tns 100 -max_passes 10
set after_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
set hold_buffers [expr {[llength [$block getInsts]] - $after_setup}]
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/cts.odb

# Reports
set report [open $build_dir/cts_report.txt w]
puts $report "cells [llength [$block getInsts]], hold buffers $hold_buffers"
puts $report "after the tree: worst setup [format %.1f $tree_slack] ps, worst hold [format %.1f $tree_hold] ps"
foreach corner {slow fast} {
  foreach {kind minmax} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $minmax]]
    puts $report [format "%-5s %-5s worst %8.1f ps" $corner $kind $worst]
  }
}
puts $report "TNS setup [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"

# Insertion delay at the slow corner by clock
puts $report "\nclock insertion at the slow corner (register clock pins)"
foreach clock {clk pclk} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set name [get_full_name $pin]
    if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] && [get_full_name [lindex $clocks 0]] eq $clock} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $report [format "%-5s %6d registers, min %6.1f, mean %6.1f, max %6.1f ps" $clock [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
}

puts $report "\nbank taps at the slow corner"
puts $report [format "%-48s %10s %12s %12s %10s %10s" bank neighbours neighbour_ps wclk_ps lead_ps tap_ps]
foreach entry $bank_report {
  lassign $entry name count mean overhead
  set pin_arrival [arrival $name/wclk]
  puts $report [format "%-48s %10d %12.1f %12.1f %10.1f %10.1f" $name $count $mean $pin_arrival [expr {$mean - $pin_arrival}] $overhead]
}

# Hold at the bank pins, fast corner
set bank_hold 1e9
foreach bank $banks {
  foreach iterm [$bank getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {wclk rclk}} {
      set slack [get_property [get_pins [$bank getName]/[[$iterm getMTerm] getName]] slack_min]
      if {$slack ne "INF" && $slack < $bank_hold} {
        set bank_hold $slack
      }
    }
  }
}
puts $report "\nroot gates against the ungated registers' median arrival ([format %.1f $ungated_median] ps)"
puts $report [format "%-32s %10s %8s %10s" gate lag_ps buffers after_ps]
dict for {name entry} $gate_report {
  puts $report [format "%-32s %10.1f %8d %10.1f" $name {*}$entry]
}
puts $report "\nworst hold slack at bank input pins (all corners): [format %.1f $bank_hold] ps"
report_clock_skew
puts $report "\ntree took [expr {[clock seconds] - $start_time}] s"
close $report
