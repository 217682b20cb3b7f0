# Floorplan: outline, regions, macros and pins of the MLSD

source flow/config.tcl
set_thread_count $threads

read_lefs
read_libs
read_verilog $build_dir/synth.v
link_design $design

# Logic repair before sizing the die
# Without wires, the timer sees only the logic. ABC's buffer chains on wide
# selects are taken out of the critical paths and the gates there are sized
# up, swapped or moved to a faster Vt.
source $platform_dir/setRC.tcl
set_dont_use $dont_use
read_constraints constraints/mlsd_func.sdc
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,vt_swap"
report_worst_slack -max

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_of {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc snap {value pitch {origin 0}} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

# Area by unit, scan flops counted at their final size
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set unit_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [area_of $master]
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(.+)$} [$master getName] -> drive vt]} {
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "no scan flop SDFH${drive}_ASAP7_75t_$vt for [$inst getName]"
    }
    set extra [expr {[area_of $scan_master] - $area}]
    set scan_area [expr {$scan_area + $extra}]
    set area [expr {$area + $extra}]
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  set unit [unit_of [$inst getName]]
  if {![dict exists $unit_area $unit]} {
    dict set unit_area $unit 0.0
  }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
}
set total_area [expr {$cell_area + $macro_area}]

# Outline
# The die is fixed at RTL freeze (1.6:1, sized from the 52% starting
# utilization of the frozen netlist). A later netlist keeps it and only moves
# the starting utilization, which the report states.
set m $core_margin
set rows [expr {round(($die_height - 2 * $m) / $row_height)}]
set core_height [expr {$rows * $row_height}]
if {abs($core_height + 2 * $m - $die_height) > 1e-6} {
  error "die height $die_height is not a whole number of rows inside the margin"
}
set core_width [expr {$die_width - 2 * $m}]
if {abs(round($core_width / $site_width) * $site_width - $core_width) > 1e-6} {
  error "core width $core_width is not a whole number of sites"
}
set core_lx $m
set core_ly $m
set core_ux [expr {$m + $core_width}]
set core_uy [expr {$m + $core_height}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Regions
# West holds the sample banks, the input stage and four engines, east the
# decision banks, event stage and reliability, and the middle the rest.
set engines [lsort -dictionary [lsearch -all -inline [dict keys $unit_area] *.u_engine]]
if {[llength $engines] != 10} {
  error "found [llength $engines] engines, not 10"
}
set region_units [dict create \
  west [concat u_input u_sample_buffer u_clk_reset_sync [lrange $engines 0 3]] \
  east {u_decision_buffer u_event u_reliability}]
set region_area [dict create west 0.0 middle 0.0 east 0.0]
dict for {unit area} $unit_area {
  set region middle
  dict for {name members} $region_units {
    if {$unit in $members} {
      set region $name
    }
  }
  dict set region_area $region [expr {[dict get $region_area $region] + $area}]
}
foreach unit [concat {*}[dict values $region_units]] {
  if {![dict exists $unit_area $unit]} {
    error "unit $unit not found in the netlist"
  }
}

set region_width [dict create]
set width_sum 0.0
foreach region {west middle east} {
  set width [expr {[dict get $region_area $region] / $core_height}]
  dict set region_width $region $width
  set width_sum [expr {$width_sum + $width}]
}
set scale [expr {$core_width / $width_sum}]
set west_width [expr {[dict get $region_width west] * $scale}]
set east_width [expr {[dict get $region_width east] * $scale}]

# The west is never narrower than its bank row, and any difference is taken
# from the middle.
set macro_width [expr {[[$db findMaster $macro_name] getWidth] / double($dbu)}]
set macro_height [expr {[[$db findMaster $macro_name] getHeight] / double($dbu)}]
set bank_row_width [expr {4 * $macro_width + 3 * $channel_width}]
set west_width [expr {max($west_width, $bank_row_width)}]

set west_end [snap [expr {$core_lx + $west_width}] $site_width $core_lx]
set east_start [snap [expr {$core_ux - $east_width}] $site_width $core_lx]
set region_box [dict create \
  west [list $core_lx $core_ly $west_end $core_uy] \
  middle [list $west_end $core_ly $east_start $core_uy] \
  east [list $east_start $core_ly $core_ux $core_uy]]

# Regions and their units are recorded in the database for the placer and
# the checks. The middle takes every unit that the others do not list.
dict for {name box} $region_box {
  set region [odb::dbRegion_create $block $name]
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [um $x1] [um $y1] [um $x2] [um $y2]
  if {[dict exists $region_units $name]} {
    odb::dbStringProperty_create $region units [join [dict get $region_units $name] { }]
  } else {
    odb::dbStringProperty_create $region units {}
  }
}

# Macros
# A bank's pins are on its west edge in R0 and on its east edge in MY. Pairs
# stand back to back, so every pin edge faces a channel.
set m4_pitch 0.048
set south_y $core_ly
set north_y [snap [expr {$core_uy - $macro_height}] $m4_pitch]

proc bank_index {inst} {
  regexp {\[([0-9]+)\]} [string map {\\ {}} [$inst getName]] -> index
  return $index
}

proc find_banks {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {expr {[bank_index $a] - [bank_index $b]}}}} $found]
}

# Columns of a bank row from x_start: channel, R0, MY, channel, R0, MY and so on.
proc place_bank_row {banks x_start y} {
  global macro_width channel_width site_width core_lx
  set x [snap [expr {$x_start + $channel_width}] $site_width $core_lx]
  set column 0
  set placed {}
  foreach inst $banks {
    set orientation [expr {$column % 2 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    lappend placed [list [$inst getName] $orientation $x $y]
    set x [expr {$x + $macro_width}]
    if {$column % 2} {
      set x [snap [expr {$x + $channel_width + $site_width - 1e-6}] $site_width $core_lx]
    }
    incr column
  }
  return $placed
}

set sample_banks [find_banks u_sample_buffer.*u_macro]
set decision_sample_banks [find_banks u_decision_buffer.gen_sample_bank*u_macro]
set decision_banks [find_banks u_decision_buffer.gen_decision_bank*u_macro]
if {[llength $sample_banks] != 8 || [llength $decision_sample_banks] != 4 || [llength $decision_banks] != 2} {
  error "expected 8 sample banks and 4 + 2 decision buffer banks"
}
set macro_rows [dict create]
dict set macro_rows west_north [place_bank_row [lrange $sample_banks 0 3] $core_lx $north_y]
dict set macro_rows west_south [place_bank_row [lrange $sample_banks 4 7] $core_lx $south_y]
dict set macro_rows east_north [place_bank_row [concat [lrange $decision_sample_banks 0 1] [lindex $decision_banks 0]] $east_start $north_y]
dict set macro_rows east_south [place_bank_row [concat [lrange $decision_sample_banks 2 3] [lindex $decision_banks 1]] $east_start $south_y]

# Halos and channel blockages
# Rows stop a halo short of every macro. The mouth of each channel between
# banks, where all of its pin wiring leaves the row, gets a soft blockage so
# that the global placer keeps it clear.
set halo [um $macro_halo]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

set channels {}
dict for {row placed} $macro_rows {
  set edge [expr {[string match east_* $row] ? $east_start : $core_lx}]
  set left $edge
  foreach entry $placed {
    lassign $entry name orientation x y
    if {$x - $left > 2 * $macro_halo} {
      if {[string match *_north $row]} {
        set y1 [expr {$y - $macro_halo}]
        set y2 [expr {$y + $mouth_depth}]
      } else {
        set y1 [expr {$y + $macro_height - $mouth_depth}]
        set y2 [expr {$y + $macro_height + $macro_halo}]
      }
      set x1 [expr {$left == $edge ? $left : $left + $macro_halo}]
      set x2 [expr {$x - $macro_halo}]
      create_blockage -region [list $x1 $y1 $x2 $y2] -soft
      lappend channels [list $row $x1 $y1 $x2 $y2]
    }
    set left [expr {$x + $macro_width}]
  }
}

# Pins
# Pins stand four tracks apart, on M4 at the west and east edges, centred on
# the edge, and on M5 at the north and south edges, centred on the middle
# region.
proc port_bits {name} {
  global block
  set bits {}
  foreach bterm [$block getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name || [string match "$name\\\[*\\\]" $bterm_name]} {
      lappend bits $bterm_name
    }
  }
  if {![llength $bits]} {
    error "no port $name"
  }
  return [lsort -dictionary $bits]
}

proc place_edge_pins {side ports centre} {
  global pin_pitch pin_layer_horizontal pin_layer_vertical die_width die_height
  set pins {}
  foreach port $ports {
    lappend pins {*}[port_bits $port]
  }
  set span [expr {([llength $pins] - 1) * $pin_pitch}]
  if {$side in {west east}} {
    set layer $pin_layer_horizontal
    set start [expr {0.012 + round(($centre - $span / 2) / 0.048) * 0.048}]
    set size {0.192 0.024}
  } else {
    set layer $pin_layer_vertical
    set start [expr {0.012 + round(($centre - $span / 2) / 0.048) * 0.048}]
    set size {0.024 0.192}
  }
  set offset $start
  foreach pin $pins {
    switch $side {
      west { set location [list 0 $offset] }
      east { set location [list $die_width $offset] }
      south { set location [list $offset 0] }
      north { set location [list $offset $die_height] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set offset [expr {$offset + $pin_pitch}]
  }
  return [llength $pins]
}

set edge_centre [expr {$die_height / 2}]
set middle_centre [expr {($west_end + $east_start) / 2}]
set pin_count 0
incr pin_count [place_edge_pins west {in_data rst_n clk in_valid in_start} $edge_centre]
incr pin_count [place_edge_pins east {out_valid out_start out_hard out_rel} $edge_centre]
incr pin_count [place_edge_pins north {pclk presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr} $middle_centre]
incr pin_count [place_edge_pins south {scan_en test_mode scan_in scan_out} $middle_centre]
if {$pin_count != [llength [$block getBTerms]]} {
  error "placed $pin_count of [llength [$block getBTerms]] pins"
}

# Derivation for the documents
set report [open $build_dir/floorplan_report.txt w]
puts $report "standard cells (logic repaired) [format %9.1f [expr {$cell_area - $scan_area}]] um2"
puts $report "scan flop swap                 [format %9.1f $scan_area] um2"
puts $report "macros ([llength [concat $sample_banks $decision_sample_banks $decision_banks]] x $macro_name)   [format %9.1f $macro_area] um2"
puts $report "total                          [format %9.1f $total_area] um2"
puts $report "core                           [format %.3f $core_width] x [format %.3f $core_height] um ($rows rows)"
puts $report "die                            [format %.3f $die_width] x [format %.3f $die_height] um (ratio [format %.3f [expr {$die_width / $die_height}]])"
puts $report "die area                       [format %9.1f [expr {$die_width * $die_height}]] um2 (fixed at RTL freeze)"
puts $report "starting utilization           [format %.1f [expr {100 * $total_area / ($core_width * $core_height)}]]%"
puts $report ""
puts $report "region  x from    x to     width   area_um2  utilization"
foreach region {west middle east} {
  lassign [dict get $region_box $region] x1 y1 x2 y2
  set area [dict get $region_area $region]
  puts $report [format "%-7s %8.3f %8.3f %8.3f %9.1f %8.1f%%" $region $x1 $x2 [expr {$x2 - $x1}] $area \
    [expr {100 * $area / (($x2 - $x1) * $core_height)}]]
}
puts $report ""
puts $report "unit                         area_um2  region"
foreach unit [lsort -dictionary [dict keys $unit_area]] {
  set region middle
  dict for {name members} $region_units {
    if {$unit in $members} {
      set region $name
    }
  }
  puts $report [format "%-28s %9.1f  %s" $unit [dict get $unit_area $unit] $region]
}
puts $report ""
puts $report "macro                                              orient   x        y"
dict for {row placed} $macro_rows {
  foreach entry $placed {
    lassign $entry name orientation x y
    puts $report [format "%-50s %-6s %8.3f %8.3f" [string map {\\ {}} $name] $orientation $x $y]
  }
}
puts $report ""
puts $report "channel blockages (soft)"
foreach channel $channels {
  puts $report [format "%-11s %8.3f %8.3f %8.3f %8.3f" {*}$channel]
}
close $report

write_db $build_dir/floorplan.odb
