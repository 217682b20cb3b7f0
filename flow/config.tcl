# Shared settings of the MLSD flow, sourced by every stage

set design mlsd
set build_dir build/mlsd
set scratch_dir build/flow
set threads 6

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set vt_tags {L R SL}
set vt_names {LVT RVT SLVT}
set synth_vt_names {LVT SLVT}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_name fakeregfile_64x64
set macro_lef $lef_dir/$macro_name.lef
set macro_lib $lib_dir/$macro_name.lib

# Liberty by corner (SS or FF). The macro has a typical view only.
proc corner_libs {corner} {
  global lib_dir vt_names
  set libs {}
  foreach vt $vt_names {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

# Cells kept out of mapping and repair. The fractional sizes are left out as
# in the kit's own flow, for pin access, and DFFHQx4 has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Synthesis
# ABC's budget is the 941 ps period of the ECO less what its model of a path
# leaves out: clock-to-output and setup of the flops (about 90 ps), 29.4 ps of
# uncertainty, the 5% derate and the wires of the placed design. At 941 ps
# the engines missed by 62 ps before any wire; at 700 ps they start 121 ps
# ahead for 0.1% more area.
set clk_target 941
set synth_delay_target [expr {$clk_target - 241}]
set abc_driver BUFx2_ASAP7_75t_L
set abc_load 3.9
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# Floorplan
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
# The outline is fixed at RTL freeze: 1.6:1, sized at 52% starting
# utilization of the netlist then (Floorplan document, Outline)
set die_width 246.240
set die_height 153.900
# The margin is a multiple of both the row height and the M4 pitch, so that
# macros flush with the south core edge have their pins on track.
set core_margin 2.160
set channel_width 9.990
set macro_halo 2.000
set mouth_depth 5.000
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_pitch 0.192

# Power grid and routing
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set place_density 0.60

# Electrical limits of repair_design before routing (runs/estimate-01,
# route-03 against its global route): among nets whose estimated slew was
# at least 150 ps, the routed slew exceeded the estimate by at most 16.5% up
# to 31 loads, by up to 24% at 32 to 47, 37% at 48 to 63 and 52% at 64 or
# more. Nets are therefore split above 31 loads, and slew and capacitance are
# repaired with a 20% margin after the tree and at global route.
set max_fanout 31
set electrical_margin 20

# Views for an OpenROAD session; a database brings its own LEF.
proc read_lefs {} {
  global tech_lef cell_lefs macro_lef
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
}

proc read_libs {} {
  global macro_lib platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [corner_libs SS] {
    read_liberty $lib
  }
  read_liberty $macro_lib
}

# The unit of an instance is its path up to the first u_ component.
proc unit_of {name} {
  set path [split [string map {\\ {}} $name] .]
  for {set depth 0} {$depth < [llength $path] - 1} {incr depth} {
    if {[string match u_* [lindex $path $depth]]} {
      return [join [lrange $path 0 $depth] .]
    }
  }
  return top
}

# A mode's constraints, stopping on any warning such as a name that matches nothing
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  foreach line [split $messages \n] {
    if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $line]} {
      error "constraints $file: $line"
    }
  }
}
