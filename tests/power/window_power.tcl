# Power of the final database at TT, once for each activity window

source flow/config.tcl

read_db $::env(MLSD_POWER_DATABASE)
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs TT] {
  read_liberty $lib
}
read_liberty $macro_lib

set ::clock_tree_built 1
read_constraints constraints/mlsd_func.sdc

if {$::env(MLSD_POWER_SPEF) ne ""} {
  read_spef $::env(MLSD_POWER_SPEF)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

set macros [get_cells -filter "ref_name == $macro_name" *]
if {[llength $macros] == 0} {
  error "no $macro_name instances"
}

proc report_text {args} {
  sta::redirect_string_begin
  {*}$args
  return [sta::redirect_string_end]
}

# Annotated share of the pins. The report gives one count for each source
# of activity (vcd, constant, ...) and one for the unannotated pins.
proc annotated_pct {} {
  set report [report_text report_activity_annotation]
  set pins 0
  set unannotated 0
  foreach line [split [string trim $report] \n] {
    if {![regexp {^(\w+)\s+(\d+)$} [string trim $line] -> source count]} {
      error "cannot read \"$line\" of report_activity_annotation"
    }
    incr pins $count
    if {$source eq "unannotated"} {
      set unannotated $count
    }
  }
  if {$pins == 0} {
    error "cannot read report_activity_annotation:\n$report"
  }
  return [expr {100.0 * ($pins - $unannotated) / $pins}]
}

proc total_of {json} {
  if {![regexp {"Total":\s*\{[^\}]*"total":\s*([-0-9.e+]+)\s*\}} $json -> total]} {
    error "cannot read the design total in:\n$json"
  }
  return $total
}

# Every window's VCD comes from one build and declares the same signals, so
# each read_vcd replaces all the activities of the one before.
foreach {window vcd} $::env(MLSD_POWER_VCDS) {
  read_vcd -scope $::env(MLSD_POWER_SCOPE) $vcd
  set annotated [annotated_pct]
  set total [total_of [report_text report_power -format json -digits 6]]
  set macro_total 0.0
  set macro_count 0
  foreach {entry value} [regexp -all -inline {"total":\s*([-0-9.e+]+)} [report_text report_power -instances $macros -format json -digits 6]] {
    set macro_total [expr {$macro_total + $value}]
    incr macro_count
  }
  if {$macro_count != [llength $macros]} {
    error "$macro_count power entries for [llength $macros] macros"
  }
  puts "WINDOW $window total_w $total macro_w $macro_total annotated_pct [format %.2f $annotated]"
}
