# Placement of the MLSD

source flow/config.tcl
set_thread_count $threads
set start_time [clock seconds]

# MLSD_STOP=global ends the run after global placement, for CI.
set stop_after [expr {[info exists ::env(MLSD_STOP)] ? $::env(MLSD_STOP) : "detailed"}]

read_db $build_dir/pdn.odb
read_libs
source $platform_dir/setRC.tcl
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Scan flops
# Each DFFHQN becomes the SDFH of the same drive and Vt. SE goes to scan_en
# and SI to the flop's own QN, which loads QN as the chain will; the chains
# are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    if {[dict get $nets $pin] ne "NULL"} {
      [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  set chain_net [dict get $nets QN]
  if {$chain_net eq "NULL"} {
    set chain_net [dict get $nets D]
  }
  [$scan_inst findITerm SI] connect $chain_net
  incr swapped
}
global_connect
puts "scan flops: $swapped swapped"

read_constraints constraints/mlsd_func.sdc
set_max_fanout $max_fanout [current_design]

# Global placement
# Timing-driven placement rebuffers every net at each of its iterations and
# takes half an hour at this size, so the CI run, which only checks the setup,
# places without it.
if {$stop_after eq "global"} {
  global_placement -density $place_density
} else {
  global_placement -timing_driven -density $place_density
}
global_connect
estimate_parasitics -placement

proc check_ci {} {
  global block
  # Every endpoint has a constraint.
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -verbose
  set unconstrained [utl::teeStringEnd]
  if {[string match "*unconstrained endpoint*" $unconstrained]} {
    error "unconstrained endpoints found"
  }

  # Macros lie inside the core, unrotated or mirrored about the y axis, and apart.
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY} || ![$inst isFixed]} {
      error "macro [$inst getName] is [$inst getOrient] and [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] leaves the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }

  # Every supply pin is on its net. Whether the pins reach the rails is only
  # known once the cells are legal, so check_power_grid waits for that.
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
check_ci
write_db $build_dir/global_place.odb
puts "global placement done in [expr {[clock seconds] - $start_time}] s"
if {$stop_after eq "global"} {
  exit
}

# High-fanout registers
# A register inside its loads' box adds no wire length wherever it sits, so
# the placer leaves it beside its own fan-in, 35 to 110 um from the adders
# that it feeds (runs/probe-941). Each such register, and every buffer of its
# tree, is moved to the median of the loads below it before repair.
set high_fanout 64

proc tree_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[tree_leaves $output]
        continue
      }
    }
    lappend leaves $inst
  }
  return $leaves
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc centre_on_leaves {inst net} {
  set xs {}
  set ys {}
  foreach leaf [tree_leaves $net] {
    if {$leaf eq $inst} {
      continue
    }
    set box [$leaf getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] == 0} {
    return 0
  }
  set box [$inst getBBox]
  $inst setLocation [expr {[median $xs] - [$box getDX] / 2}] [expr {[median $ys] - [$box getDY] / 2}]
  set moved 1
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
      set output [[$load findITerm Y] getNet]
      if {$output ne "NULL"} {
        incr moved [centre_on_leaves $load $output]
      }
    }
  }
  return $moved
}

set centred_registers 0
set centred_cells 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL" || [llength [tree_leaves $net]] < $high_fanout} {
    continue
  }
  incr centred_cells [centre_on_leaves $inst $net]
  incr centred_registers
}
puts "high-fanout registers centred on their loads: $centred_registers, with $centred_cells cells"

# Electrical repair and legalization
repair_design
global_connect
detailed_placement
estimate_parasitics -placement
set repair_start_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]

# Setup repair on the legal placement, then legalize its changes
repair_timing -setup -repair_tns 100 -max_passes 10
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement

write_db $build_dir/place.odb

# Reports
set report [open $build_dir/place_report.txt w]
puts $report "cells [llength [$block getInsts]], scan flops swapped $swapped"
puts $report "high-fanout registers centred on their loads $centred_registers ($centred_cells cells)"
puts $report "worst setup slack before repair_timing [format %.1f $repair_start_slack] ps"
foreach clock {clk pclk} {
  set path [find_timing_paths -path_delay max -path_group $clock]
  puts $report "$clock worst setup slack [format %.1f [get_property $path slack]] ps"
}
puts $report "WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"

# Worst paths by unit
puts $report "\n20 worst setup paths"
puts $report [format "%9s  %-28s %-28s %s" slack_ps from to endpoint]
set by_units [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
set paths [lrange [lsort -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0 19]
foreach path $paths {
  set slack [get_property $path slack]
  set from [unit_of [get_full_name [get_property $path startpoint]]]
  set endpoint [get_full_name [get_property $path endpoint]]
  set to [unit_of $endpoint]
  puts $report [format "%9.1f  %-28s %-28s %s" $slack $from $to $endpoint]
  dict lappend by_units "$from -> $to" $slack
}
puts $report "\nby unit"
dict for {pair slacks} $by_units {
  puts $report [format "%-60s %3d paths, worst %8.1f ps" $pair [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}

# Failing endpoints by unit
set failing [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set unit [unit_of [get_full_name [get_property $path endpoint]]]
  dict lappend failing $unit [get_property $path slack]
}
puts $report "\nfailing endpoints by unit"
dict for {unit slacks} $failing {
  puts $report [format "%-28s %6d endpoints, worst %8.1f ps, total %10.1f ps" $unit [llength $slacks] \
    [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ {*}$slacks]]
}

# Utilization by region
puts $report "\nregion  utilization (cells, taps and macros over the region)"
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set used 0.0
  foreach inst [$block getInsts] {
    set inst_box [$inst getBBox]
    set width [expr {min([$box xMax], [$inst_box xMax]) - max([$box xMin], [$inst_box xMin])}]
    set height [expr {min([$box yMax], [$inst_box yMax]) - max([$box yMin], [$inst_box yMin])}]
    if {$width > 0 && $height > 0} {
      set used [expr {$used + double($width) * $height}]
    }
  }
  set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  puts $report [format "%-7s %5.1f%%" [$region getName] [expr {100 * $used / $area}]]
}
puts $report "\nplacement took [expr {[clock seconds] - $start_time}] s"
close $report
