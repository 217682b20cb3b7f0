# Figures of one database for comparing the global-route estimate with the
# routed parasitics: each net's fanout, span and worst load slew at the slow
# corner, and each register's setup and hold slack.
#
#   MLSD_MEASURE_DB    database (global-routed or routed)
#   MLSD_MEASURE_SPEF  extracted parasitics; without it the estimate from the
#                      global routes stored in the database is used
#   MLSD_MEASURE_OUT   folder for nets.tsv and endpoints.tsv
#
# flow/estimate_error.py compares two such folders.

source flow/config.tcl
source flow/corners.tcl
set_thread_count 4

read_db $::env(MLSD_MEASURE_DB)
read_tree_timing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {[info exists ::env(MLSD_MEASURE_SPEF)] && $::env(MLSD_MEASURE_SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(MLSD_MEASURE_SPEF)
  }
  set source spef
} else {
  # The database keeps its global routes as guides, which the estimate reads.
  estimate_parasitics -global_routing
  set source estimate
}
set out_dir $::env(MLSD_MEASURE_OUT)
file mkdir $out_dir

# Nets with at least two loads: fanout, half-perimeter of the pins' box in
# um and the worst slew at a load pin, slow corner, in ps
set nets [open $out_dir/nets.tsv w]
puts $nets "# source $source, [file tail $::env(MLSD_MEASURE_DB)]"
puts $nets "net\tfanout\tdriver\tspan_um\tslew_ps"
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    } elseif {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $loads] < 2 || $driver eq ""} {
    continue
  }
  set box [$net getTermBBox]
  set span [expr {double([$box dx] + [$box dy]) / $dbu}]
  set worst 0.0
  foreach load $loads {
    set pin [get_pins $load]
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  puts $nets [format "%s\t%d\t%s\t%.1f\t%.2f" [$net getName] [llength $loads] $driver $span $worst]
}
close $nets

# Registers and bank inputs: worst setup and hold slack over both corners
set endpoints [open $out_dir/endpoints.tsv w]
puts $endpoints "# source $source, [file tail $::env(MLSD_MEASURE_DB)]"
puts $endpoints "pin\tsetup_ps\thold_ps"
set hold [dict create]
set setup [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 50] {
  set pin [get_full_name [get_property $path endpoint]]
  dict set hold $pin [get_property $path slack]
}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 100] {
  set pin [get_full_name [get_property $path endpoint]]
  dict set setup $pin [get_property $path slack]
}
foreach pin [lsort -unique [concat [dict keys $hold] [dict keys $setup]]] {
  set s [expr {[dict exists $setup $pin] ? [format %.2f [dict get $setup $pin]] : "-"}]
  set h [expr {[dict exists $hold $pin] ? [format %.2f [dict get $hold $pin]] : "-"}]
  puts $endpoints "$pin\t$s\t$h"
}
close $endpoints
puts "estimate_error: $source figures written to $out_dir"
