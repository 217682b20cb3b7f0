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

# Annotated share of the connected cell pins, by the origin of the activity
# that the power is computed with. The VCD reader's own count covers only the
# pins it found, so it says nothing of the pins it missed.
proc annotated_pct {} {
  set pins 0
  set annotated 0
  foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
        continue
      }
      incr pins
      set origin [lindex [get_property $pin activity] 2]
      if {$origin in {vcd constant}} {
        incr annotated
      } else {
        incr origins($origin)
      }
    }
  }
  if {$pins == 0} {
    error "no cell pins with a net"
  }
  puts "ORIGINS [array get origins]"
  return [expr {100.0 * $annotated / $pins}]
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
  set json [report_text report_power -format json -digits 6]
  set total [total_of $json]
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

  # Split by group, as the power check reports it
  foreach {entry group body} [regexp -all -inline {"(\w+)":\s*\{([^\}]*)\}} $json] {
    set values {}
    foreach kind {internal switching leakage total} {
      if {![regexp "\"$kind\":\\s*(\[-0-9.e+\]+)" $body -> value]} {
        error "no $kind power for $group in:\n$json"
      }
      lappend values $value
    }
    puts "GROUP $window [string tolower $group] $values"
  }
}
