# Final database, DEF and netlist of the ECO revision from its last round

source flow/config.tcl
set_thread_count 4

set input_db $::env(MLSD_ECO_INPUT)
set output_dir $::env(MLSD_ECO_OUTPUT)
read_db $input_db

# Every round leaves its fill complete, so the last one is taken as it is.
write_db $output_dir/final.odb
write_def $output_dir/final.def
set fill_cells {}
foreach tag $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_R {*}$fill_cells] $output_dir/final.v
file copy -force [file rootname $input_db].spef $output_dir/final.spef
