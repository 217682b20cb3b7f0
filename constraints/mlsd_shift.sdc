# MLSD scan shift mode (ps, fF)

set shift_period 10000

# Crossings keep the bound of the functional mode.
set crossing_bound 980

# Clocks
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have only a typical view, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Every scan flop takes its chain input while the tester shifts.
set_case_analysis 1 [get_ports scan_en]
# The tester drives both resets directly past the synchronizers.
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets inactive for the whole shift (Interface
# document, Scan test), so their recovery and removal are not timed here.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]
set port_delay [expr {0.25 * $shift_period}]

# Ports by clock
# Chain 15, the APB port and presetn belong to pclk, all other ports to clk.
set clk_chain_inputs {}
set clk_chain_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_chain_inputs "scan_in\[$chain\]"
  lappend clk_chain_outputs "scan_out\[$chain\]"
}

set clk_inputs [get_ports [concat in_* rst_n scan_en test_mode $clk_chain_inputs]]
set_input_delay {*}$clk_outside -max $port_delay $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set clk_outputs [get_ports [concat out_* $clk_chain_outputs]]
set_output_delay {*}$clk_outside -max $port_delay $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

set pclk_inputs [concat [get_ports {presetn scan_in[15]}] [get_ports -filter "direction == input" apb_*]]
set_input_delay {*}$pclk_outside -max $port_delay $pclk_inputs
set_input_delay {*}$pclk_outside -min 0 $pclk_inputs
set pclk_outputs [concat [get_ports {scan_out[15]}] [get_ports -filter "direction == output" apb_*]]
set_output_delay {*}$pclk_outside -max $port_delay $pclk_outputs
set_output_delay {*}$pclk_outside -min 0 $pclk_outputs

# Crossings between clk and pclk
# No chain crosses between the clocks, and the functional crossings end in synchronizers, so only their delay is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The same holds from pclk to clk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The two trees are not balanced against each other, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same holds from pclk to clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
