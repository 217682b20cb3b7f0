# Global routing of the MLSD

source flow/config.tcl
source flow/corners.tcl
set_thread_count $threads
set start_time [clock seconds]

read_db $build_dir/cts.odb
read_corners
set_wire_models
set_dont_use $dont_use
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Routing layers and capacity
set grt_adjustment 0.25
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $grt_adjustment

global_route -congestion_iterations 30 -congestion_report_file $build_dir/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
set routed_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set routed_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Repair on the routed estimate
# Only the nets that the repairs touch are routed again.
set cells_before [llength [$block getInsts]]
global_route -start_incremental
# Routed slews came out up to 9% above the global-route estimate on
# high-fanout nets (runs/route-02: 349 ps against 320), so slew and
# capacitance are repaired here with a 15% margin.
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $build_dir/grt_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing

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
puts $report "global routing took [expr {[clock seconds] - $start_time}] s"
close $report
