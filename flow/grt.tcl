# Global routing of the MLSD

source flow/config.tcl
source flow/corners.tcl
set_thread_count $threads
set start_time [clock seconds]

read_db $build_dir/cts.odb
read_tree_timing

set block [ord::get_db_block]

# Routing layers and capacity
set grt_adjustment 0.25
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $grt_adjustment

# The router writes a congestion report only where overflow is left.
file delete -force $build_dir/grt_congestion.rpt $build_dir/grt_congestion_repair.rpt
global_route -congestion_iterations 30 -congestion_report_file $build_dir/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
set routed_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set routed_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Repair on the routed estimate
# Only the nets that the repairs touch are routed again.
set cells_before [llength [$block getInsts]]
global_route -start_incremental
# Slew and capacitance with the margin of flow/config.tcl, which covers the
# measured difference between this estimate and the routed parasitics
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
# Setup by sizing, Vt and pin swaps and buffer removal only: with new
# buffers or clones, the incremental global router's edge usage fell below
# zero in the first pass (GRT-0228, usage 65535, on grt-04's database; a
# fresh incremental session before the pass did not help).
repair_timing -setup -repair_tns 100 -max_passes 10 -skip_buffering -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $build_dir/grt_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing

# Legalisation and the incremental route after the repairs took up to 3 ps
# of hold back (grt-04: 15.0 to 12.0 ps), so hold is repaired once more on
# the new estimate.
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
  detailed_placement
  global_connect
  global_route -end_incremental -congestion_report_file $build_dir/grt_congestion_repair.rpt
  check_placement -verbose
  estimate_parasitics -global_routing
}

write_db $build_dir/grt.odb

# Reports
set report [open $build_dir/grt_report.txt w]
puts $report "cells [llength [$block getInsts]], added by repair [expr {[llength [$block getInsts]] - $cells_before}]"
puts $report "before repair: worst setup [format %.1f $routed_setup] ps, worst hold [format %.1f $routed_hold] ps"
foreach corner {slow fast} {
  foreach {kind minmax} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $minmax]]
    puts $report [format "%-5s %-5s worst %8.1f ps" $corner $kind $worst]
  }
}
puts $report "TNS setup [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"

# Judgement before detailed routing. Overflow stops global_route (no
# -allow_congestion), and a congestion report after the incremental route
# means overflow there. After the route only Vt swaps are made, and any
# routed hold, slew or capacitance miss fails the repair stage, so the
# estimate must have none, and the hold margin is counted.
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set under_margin [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max [expr {$hold_margin - 0.05}]]]
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [utl::teeStringEnd]
set electrical_misses [regexp -all {VIOLATED} $electrical]
puts $report "hold: worst [format %.1f $hold_worst] ps, [format %d $under_margin] endpoints under the $hold_margin ps margin"
puts $report "slew, capacitance and fanout misses on the estimate: $electrical_misses"
puts $report "global routing took [expr {[clock seconds] - $start_time}] s"
close $report
set overflow [expr {[file exists $build_dir/grt_congestion_repair.rpt] && [file size $build_dir/grt_congestion_repair.rpt] > 0}]
if {$overflow} {
  error "grt: overflow after the repairs' incremental route ($build_dir/grt_congestion_repair.rpt)"
}
if {$hold_worst < 0 || $electrical_misses > 0} {
  puts $electrical
  error "grt: hold [format %.1f $hold_worst] ps and $electrical_misses slew, capacitance or fanout misses on the estimate; not fit to route"
}
