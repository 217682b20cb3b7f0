# Slow and fast corners for the stages from the clock tree on

# The hold margin covers most of the difference between estimated and
# extracted parasitics. With 15 ps, which covered grt-03's largest loss
# near the limit (12.8 ps, runs/estimate-01), route-04 missed hold at 7
# endpoints by up to 2.2 ps: its endpoints within 25 ps of the limit on
# the estimate lost up to 20.0 ps once routed (p99.9 18.7 ps). A margin of
# 25 ps did not serve: the tree's hold repair made 12,980 buffers where 15
# ps made 5,506, and still left -27.7 ps (runs/cts-05). The margin is
# therefore 15 ps, and flow/repair.tcl takes up the rest after routing by
# swapping cells on the missed paths to slower Vt, which moves no wire.
set hold_margin 15

proc read_corners {} {
  global macro_lib platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach lib [corner_libs $tag] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $macro_lib
  }
}

# Extracted parasitics from the routed layout, or estimated ones before it
proc set_wire_models {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # The platform's clock wire of 51 ohm/um is a lower layer's. The tree is
  # routed on M4 to M7, so it is estimated as M5.
  set_wire_rc -clock -layer M5
}

# Functional constraints with scan_en left free, so that the shift paths
# from QN to SI get hold repair in the same runs as the functional paths.
# scan_en itself is static in both modes that are signed off, so its own
# paths to 13,000 SE pins are not timed here; repair_design still buffers
# it for slew and capacitance.
#
# Shift mode has no hold path of its own: it differs from these constraints
# only in constants (scan_en, test_mode, rst_n and presetn held at 1) and in
# a longer period, and its scan ports have the same minimum delays. So hold
# repaired here holds in both modes.
proc read_flow_constraints {} {
  global max_fanout
  read_constraints constraints/mlsd_func.sdc
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  set_max_fanout $max_fanout [current_design]
}

# Timing of a database whose clock tree is built: both corners, the wire
# models, the flow's constraints and propagated clocks
proc read_tree_timing {} {
  global dont_use
  read_corners
  set_wire_models
  set_dont_use $dont_use
  set ::clock_tree_built 1
  read_flow_constraints
  set_propagated_clock [all_clocks]
}
