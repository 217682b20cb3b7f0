# Port timing of a revision's hand-off views, for the comparison of its
# Liberty view with its netlist and parasitics (scripts/view_port_compare.py)
#
# Run as: sta -no_init -exit scripts/view_port_timing.tcl, with
#   MLSD_VIEWS_DIR   folder of the views (build/mlsd/views)
#   MLSD_VIEWS_NAME  mlsd or mlsd_eco
#   MLSD_CORNER      SS, TT or FF
#   MLSD_FORM        model: the Liberty view of the corner, wired straight
#                    to a top of the same ports;
#                    netlist: the Verilog netlist with the SPEF
#   MLSD_WORK        folder for the model's top
#
# Both forms get the same port constraints: the clocks ideal at the ports
# and propagated inside, input and output delays of 0 on in_* and out_*,
# the views' 4 fF on out_*, and no derate and no uncertainty, which the
# Liberty view leaves to the chip. Prints a line for each port bit:
#   port NAME SETUP_SLACK HOLD_SLACK

source flow/config.tcl

set views $::env(MLSD_VIEWS_DIR)
set name $::env(MLSD_VIEWS_NAME)
set corner $::env(MLSD_CORNER)
set form $::env(MLSD_FORM)
if {$form ni {model netlist}} {
  error "view_port_timing: form $form is neither model nor netlist"
}

foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_liberty $macro_lib

if {$form eq "model"} {
  read_liberty $views/${name}_$corner.lib
  # The port declarations are read from the netlist's header, which ends
  # at the first wire or cell.
  set in [open $views/$name.v]
  set header ""
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*(wire|assign|[A-Za-z0-9_]+_ASAP7|fakeregfile)} $line]} {
      break
    }
    append header $line \n
  }
  close $in
  if {![regexp {module\s+\w+\s*\((.*?)\);} $header -> port_list]} {
    error "view_port_timing: no module header in $views/$name.v"
  }
  file mkdir $::env(MLSD_WORK)
  set top $::env(MLSD_WORK)/${name}_model_top.v
  set out [open $top w]
  puts $out "module model_top ($port_list);"
  set connections {}
  foreach {all direction range port} [regexp -all -inline {(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $header] {
    puts $out "  $direction $range $port;"
    lappend connections ".$port\($port\)"
  }
  puts $out "  mlsd u_block ([join $connections {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $top
  link_design model_top
} else {
  read_verilog $views/$name.v
  link_design mlsd
  read_spef $views/${name}_all_corners.spef
}

# The period of the revision, from its constraints
set sdc [open $views/${name}_func.sdc]
set sdc_text [read $sdc]
close $sdc
if {![regexp {set clk_period (\d+)} $sdc_text -> period]} {
  error "view_port_timing: no clk_period in $views/${name}_func.sdc"
}
create_clock -name clk -period $period [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_load 4 [get_ports out_*]
set_input_delay 0 -clock clk [get_ports in_*]
set_output_delay 0 -clock clk [get_ports out_*]

proc worst_slack {minmax direction port} {
  # A path list is freed by the next search, so it is read at once.
  set paths [find_timing_paths -path_delay $minmax $direction $port -group_path_count 1]
  if {![llength $paths]} {
    error "view_port_timing: no $minmax path $direction [get_full_name $port]"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

foreach port [get_ports in_*] {
  puts "port [get_full_name $port] [worst_slack max -from $port] [worst_slack min -from $port]"
}
foreach port [get_ports out_*] {
  puts "port [get_full_name $port] [worst_slack max -to $port] [worst_slack min -to $port]"
}
