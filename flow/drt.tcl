# Detailed routing of the MLSD

source flow/config.tcl
set_thread_count 8
set start_time [clock seconds]

read_db $build_dir/grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $build_dir/drt_violations.rpt -verbose 1

write_db $build_dir/route.odb

set report [open $build_dir/drt_report.txt w]
puts $report "detailed routing took [expr {[clock seconds] - $start_time}] s"
close $report
