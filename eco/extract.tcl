# Parasitics and timing of a round's routed database

source eco/session.tcl
set start_time [clock seconds]

set round $::env(MLSD_ECO_ROUND)
set input_db $::env(MLSD_ECO_INPUT)
set spef $::env(MLSD_ECO_SPEF)
set output_dir [file dirname $spef]
read_db $input_db
read_corners
set_wire_models
set_dont_use $dont_use
read_eco_constraints
set block [ord::get_db_block]

# Extraction drops the router's patches from the database in memory, so
# this session writes no database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

set figures [timing_figures]
set bank_hold [lindex [sram_hold] 0]
lassign [slvt_share] slvt_cells standard_cells
write_failing_endpoints $output_dir/${round}_routed_endpoints.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {input_pin capacitance slew fanout} > $output_dir/${round}_routed_paths.txt
report_check_types -max_slew -max_capacitance -violators > $output_dir/${round}_routed_electrical.txt

wire_stages $output_dir/${round}_routed_wire_stages.txt 15.0

set lines [list "$round: $input_db at 941 ps, RCX parasitics" ""]
foreach {key label} {
  setup_slow "setup worst, SS"
  tns "TNS setup, SS"
  setup_fast "setup worst, FF"
  hold_slow "hold worst, SS"
  hold_fast "hold worst, FF"
} {
  lappend lines [format "%-28s %10.1f ps" $label [dict get $figures $key]]
}
lappend lines [format "%-28s %10d" "failing endpoints, SS" [dict get $figures failing]]
lappend lines [format "%-28s %10.1f ps" "SRAM input hold worst, FF" [tcl::mathfunc::min {*}[dict values $bank_hold]]]
lappend lines [format "SLVT %d of %d standard cells, %.1f%%" $slvt_cells $standard_cells \
  [expr {100.0 * $slvt_cells / $standard_cells}]]
lappend lines "" "extraction and timing took [expr {[clock seconds] - $start_time}] s"
write_round_report $output_dir/${round}_routed_report.txt $lines
