# Hand-off views of the MLSD, one corner a session
#
# With several corners loaded, a timing model takes the slow corner's
# clock-to-output delays at the fast corner too, so each corner is written
# in a run of its own (MLSD_CORNER = SS, TT or FF).

source flow/config.tcl
set_thread_count $threads
set corner $::env(MLSD_CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

read_db $build_dir/final.odb
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_liberty $macro_lib

set ::clock_tree_built 1
read_constraints constraints/mlsd_func.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

write_timing_model -library_name mlsd_$corner -cell_name $design $views_dir/mlsd_$corner.lib
if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/mlsd.lef
}
