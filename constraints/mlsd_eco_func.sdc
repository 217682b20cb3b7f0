# MLSD functional mode of the ECO revision at 941 ps (ps, fF)

set clk_period 941
set pclk_period 5000

# Crossings and asynchronous inputs keep the bound of the base revision, one
# clk period there, as the shift mode does. Both ends are synchronizers or
# held data, so the shorter period does not tighten them.
set crossing_bound 980

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
# The setup uncertainty stays at 29.4 ps, 3% of the base period, because the
# limits lock that figure; 3% of 941 ps would be 28.2 ps.
set_clock_uncertainty -setup 29.4 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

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

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use in functional operation.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports -filter "direction == output" apb_*]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Sample input, west edge
set sample_inputs [get_ports in_*]
set_input_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $sample_inputs
set_input_delay {*}$clk_outside -min 0 $sample_inputs

# FEC output, east edge
set fec_outputs [get_ports out_*]
set_output_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] $fec_outputs
set_output_delay {*}$clk_outside -min 0 $fec_outputs

# APB, north edge
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$pclk_outside -max [expr {0.45 * $pclk_period}] $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max [expr {0.45 * $pclk_period}] $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# Test pins
# Chains 0 to 14 are clocked by clk and chain 15 by pclk.
set clk_chain_inputs {}
set clk_chain_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_chain_inputs "scan_in\[$chain\]"
  lappend clk_chain_outputs "scan_out\[$chain\]"
}

set clk_side_inputs [get_ports [concat scan_en test_mode $clk_chain_inputs]]
set_input_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $clk_side_inputs
set_input_delay {*}$clk_outside -min 0 $clk_side_inputs
set pclk_side_inputs [get_ports {scan_in[15]}]
set_input_delay {*}$pclk_outside -max [expr {0.40 * $pclk_period}] $pclk_side_inputs
set_input_delay {*}$pclk_outside -min 0 $pclk_side_inputs

set clk_side_outputs [get_ports $clk_chain_outputs]
set_output_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] $clk_side_outputs
set_output_delay {*}$clk_outside -min 0 $clk_side_outputs
set pclk_side_outputs [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_outside -max [expr {0.50 * $pclk_period}] $pclk_side_outputs
set_output_delay {*}$pclk_outside -min 0 $pclk_side_outputs

# Crossings between clk and pclk
# Every crossing ends in a synchronizer or in data that a handshake holds, so only its delay is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The same holds from pclk to clk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same holds from pclk to clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Asynchronous resets
# rst_n and presetn reach only their reset synchronizers, at any time, so they get no input delay and only a bound.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The synchronizers resolve the release, so removal from these pins is not timed.
set_false_path -hold -from [get_ports {rst_n presetn}]
