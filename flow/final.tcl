# Fill, final database and views of the MLSD

source flow/config.tcl
source flow/corners.tcl
set_thread_count $threads

read_db $build_dir/repair.odb
set block [ord::get_db_block]

# Filler
set fill_cells {}
foreach tag $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF come before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_R {*}$fill_cells] $build_dir/final.v

# Parasitics and timing at both corners
read_corners
set_dont_use $dont_use
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}

set report [open $build_dir/final_report.txt w]
puts $report "cells [llength [$block getInsts]]"
foreach corner {slow fast} {
  foreach {kind minmax} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $minmax]]
    puts $report [format "%-5s %-5s worst %8.1f ps" $corner $kind $worst]
  }
}
puts $report "TNS setup [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
close $report
