# Global routing of the MLSD, in two sessions
#
# MLSD_GRT_STEP = repair: global route of the tree's database, and the
#   repairs on its estimate (slew and capacitance, setup with buffering,
#   hold), then legalisation; writes grt_repaired.odb. The router is not in
#   incremental mode here: with new buffers, the incremental router's edge
#   usage fell below zero (GRT-0228, usage 65535, on grt-04's database), and
#   setup repair without buffers left -18.2 ps (grt-04), which the routed
#   Vt swaps could not take up (route-04: -9.1 ps after them).
# MLSD_GRT_STEP = route: a fresh global route of the repaired placement, in
#   a session of its own, so that every net has guides from one route; hold,
#   slew and capacitance touched up in incremental mode if the new estimate
#   needs it (no setup buffering there); the judgement before detailed
#   routing; writes grt.odb.

source flow/config.tcl
source flow/corners.tcl
set_thread_count $threads
set start_time [clock seconds]
set step $::env(MLSD_GRT_STEP)

# Setup margin of the repair on the estimate. route-04 read setup 3.3 ps
# better routed than on its global-route estimate (-14.9 against -18.2 ps),
# and the routed Vt swaps gain a few more, so 5 ps covers it with room.
set setup_margin 5

set block_db [expr {$step eq "repair" ? "$build_dir/cts.odb" : "$build_dir/grt_repaired.odb"}]
read_db $block_db
read_tree_timing
set block [ord::get_db_block]

# Routing layers and capacity
set grt_adjustment 0.25
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $grt_adjustment

# The router writes a congestion report only where overflow is left.
set congestion $build_dir/grt_congestion_$step.rpt
file delete -force $congestion $build_dir/grt_congestion_touch.rpt
global_route -congestion_iterations 30 -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing
set routed_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set routed_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set cells_before [llength [$block getInsts]]

proc worst_figures {} {
  set figures {}
  foreach corner {slow fast} {
    foreach {kind minmax} {setup max hold min} {
      lappend figures [format "%-5s %-5s worst %8.1f ps" $corner $kind \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $minmax]]]
    }
  }
  lappend figures "TNS setup [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
  return $figures
}

if {$step eq "repair"} {
  # Slew and capacitance with the margin of flow/config.tcl, which covers
  # the measured difference between this estimate and the routed parasitics
  repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
  detailed_placement
  global_connect
  check_placement -verbose
  write_db $build_dir/grt_repaired.odb
  set report [open $build_dir/grt_repair_report.txt w]
  puts $report "cells [llength [$block getInsts]], added by repair [expr {[llength [$block getInsts]] - $cells_before}]"
  puts $report "before repair: worst setup [format %.1f $routed_setup] ps, worst hold [format %.1f $routed_hold] ps"
  puts $report "after repair, on the estimate before legalisation and the new route:"
  puts $report [join [worst_figures] \n]
  puts $report "step took [expr {[clock seconds] - $start_time}] s"
  close $report
  exit
}

# Step route. Legalisation and the new route take some hold back
# (grt-04: 15.0 to 12.0 ps), so hold is repaired again on the new estimate
# if it is under the margin, and slew and capacitance if they miss.
set touched 0
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set electrical [utl::teeStringEnd]
if {$routed_hold < $hold_margin || [regexp {VIOLATED} $electrical]} {
  set touched 1
  global_route -start_incremental
  repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
  detailed_placement
  global_connect
  global_route -end_incremental -congestion_report_file $build_dir/grt_congestion_touch.rpt
  check_placement -verbose
  estimate_parasitics -global_routing
}

write_db $build_dir/grt.odb

# Reports
set report [open $build_dir/grt_report.txt w]
puts $report "cells [llength [$block getInsts]], added here [expr {[llength [$block getInsts]] - $cells_before}]"
puts $report "fresh route of the repaired placement: worst setup [format %.1f $routed_setup] ps, worst hold [format %.1f $routed_hold] ps"
puts $report "hold, slew and capacitance touched up in incremental mode: [expr {$touched ? "yes" : "no"}]"
puts $report [join [worst_figures] \n]

# Judgement before detailed routing. Overflow stops global_route (no
# -allow_congestion), and a congestion report after the incremental route
# means overflow there. After the route only Vt swaps are made, and any
# routed slew or capacitance miss fails the repair stage, so the estimate
# must have none; hold must be met, and the margin is counted.
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set under_margin [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max [expr {$hold_margin - 0.05}]]]
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [utl::teeStringEnd]
set electrical_misses [regexp -all {VIOLATED} $electrical]
puts $report "hold: worst [format %.1f $hold_worst] ps, [format %d $under_margin] endpoints under the $hold_margin ps margin"
puts $report "slew, capacitance and fanout misses on the estimate: $electrical_misses"
puts $report "step took [expr {[clock seconds] - $start_time}] s"
close $report
foreach file [list $congestion $build_dir/grt_congestion_touch.rpt] {
  if {[file exists $file] && [file size $file] > 0} {
    error "grt: overflow in the global route ($file)"
  }
}
if {$hold_worst < 0 || $electrical_misses > 0} {
  puts $electrical
  error "grt: hold [format %.1f $hold_worst] ps and $electrical_misses slew, capacitance or fanout misses on the estimate; not fit to route"
}
