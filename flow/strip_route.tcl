# Route the nets without wires in a strip DEF from flow/strip_route.py
# (the method of runs/repair-06; the router of the clock-pin stage). Every
# other net there is FIXED.
#   MLSD_STRIP_DEF     input DEF
#   MLSD_STRIP_OUTPUT  routed DEF; its violations go to OUTPUT.rpt
#   MLSD_STRIP_THREADS threads (default 4)
source flow/config.tcl
set threads [expr {[info exists ::env(MLSD_STRIP_THREADS)] ? $::env(MLSD_STRIP_THREADS) : 4}]
set_thread_count $threads
read_lefs
read_def $::env(MLSD_STRIP_DEF)
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "strip_route: $unrouted nets to route"
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 30
# Ten iterations cleared every strip of runs/repair-06.
detailed_route -output_drc $::env(MLSD_STRIP_OUTPUT).rpt -verbose 1 -droute_end_iter 10
set violations 0
set report [open $::env(MLSD_STRIP_OUTPUT).rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $report
write_def $::env(MLSD_STRIP_OUTPUT)
puts "strip_route: $violations violations"
if {$violations > 0} {
  error "strip_route: $violations violations left, see $::env(MLSD_STRIP_OUTPUT).rpt"
}
