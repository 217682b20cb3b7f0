# ECO round 2 at 941 ps: split the long fan-out nets on the failing setup paths

source eco/session.tcl
set start_time [clock seconds]

# The round's own session reads the SPEF once, into the parasitics that
# both scenes share. Read with -corner, each scene gets parasitics of its
# own, and est::estimate_parasitic_net then leaves a net with no wire at
# all (net12162: every load at the driver's arrival, 48 ps of wire gone).
# Both corners read the same file anyway.
# The worst hold at FF reads about 2 ps lower in such a session than in
# eco/extract.tcl on the same files (6.9 against 8.9 ps on routed round 2),
# so the extracted figures decide.
proc open_round_shared {name default_db default_spef} {
  global round input_db input_spef output_dir block dont_use
  set round $name
  set input_db [expr {[info exists ::env(MLSD_ECO_INPUT)] ? $::env(MLSD_ECO_INPUT) : $default_db}]
  set input_spef [expr {[info exists ::env(MLSD_ECO_SPEF)] ? $::env(MLSD_ECO_SPEF) : $default_spef}]
  set output_dir [expr {[info exists ::env(MLSD_ECO_OUTPUT)] ? $::env(MLSD_ECO_OUTPUT) : "build/mlsd_eco"}]
  file mkdir $output_dir
  foreach path [list $input_db $input_spef] {
    if {![file exists $path]} {
      error "$round: no input $path"
    }
  }

  read_db $input_db
  read_corners
  set_wire_models
  set_dont_use $dont_use
  read_eco_constraints
  read_spef $input_spef
  set block [ord::get_db_block]
}

open_round_shared round2 build/mlsd_eco/round1.odb build/mlsd_eco/round1.spef

set before [timing_figures]
write_failing_endpoints $output_dir/${round}_endpoints_before.txt
set bank_hold_before [lindex [sram_hold] 0]
set original [masters]

# Pins and places before the round
set original_pins [dict create]
set wired [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set original_pins [$net getName] [lsort $pins]
  if {[$net getWire] ne "NULL"} {
    dict set wired [$net getName] 1
  }
}
set original_places [dict create]
foreach inst [$block getInsts] {
  dict set original_places [$inst getName] [$inst getLocation]
}

# Nets on the failing paths with long wires
set wire_limit 15.0
set min_fanout 4

# Buffers and the global router
# The global router must be in incremental mode before any cell changes, or
# the resizer crashes (SIGSEGV, also with no router set up at all). New and
# changed nets are estimated from placement, and every other net keeps its
# extracted parasitics.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
est::set_parasitics_src placement

# The changed nets are estimated with the RC of M2, because the router of
# the changed nets takes M2 and M3 first. On seven long corr_steps nets of
# round 1 this came within 3 ps of RCX at the far load on five and read 8 to
# 15 ps high on the two that run partly on M4 to M6. The platform's average
# wire read up to 17 ps low on the same nets.
set_wire_rc -signal -layer M2

# Long changed nets (split trunks, nets that lost a stacked buffer) are
# routed on M4 to M7 instead, so they are estimated with the RC of M4. On M2
# a 40 to 60 um trunk to the group buffers costs about as much as the split
# saves. The rates are set on each scene directly, because set_wire_rc adds
# its layer to the estimator's layer list on every call.
set high_span 25.0
set high_nets [dict create]
set wire_rates [dict create]
foreach layer_name {M2 M4} {
  dict set wire_rates $layer_name [est::dblayer_wire_rc [[ord::get_db_tech] findLayer $layer_name]]
}

proc set_signal_wire {layer_name} {
  lassign [dict get $::wire_rates $layer_name] resistance capacitance
  foreach scene [sta::scenes] {
    est::set_h_wire_signal_rc_cmd $scene $resistance $capacitance
    est::set_v_wire_signal_rc_cmd $scene $resistance $capacitance
  }
}

# Half perimeter of a net's pins, um
proc net_span {db_net} {
  set xs {}
  set ys {}
  foreach iterm [$db_net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
}

proc estimate_net {net} {
  set db_net [sta::sta_to_db_net $net]
  if {[net_span $db_net] >= $::high_span} {
    dict set ::high_nets [$db_net getName] 1
    set_signal_wire M4
    est::estimate_parasitic_net $net
    set_signal_wire M2
  } else {
    dict unset ::high_nets [$db_net getName]
    est::estimate_parasitic_net $net
  }
}

# Sorted instance/pin names of a net
proc net_pins {db_net} {
  return [lsort [lmap iterm [$db_net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}

proc pins_changed {db_net} {
  set name [$db_net getName]
  return [expr {![dict exists $::original_pins $name] || [dict get $::original_pins $name] ne [net_pins $db_net]}]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Groups of loads
# A group is cut in two along its longer side until it has at most
# group_loads loads and a half perimeter of group_span um. The cut goes into
# the widest gap that leaves each side at least a quarter of the loads, so a
# crowded net is not whittled into pairs.
set group_loads 12
set group_span 50.0

proc split_group {loads max_loads max_span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $loads]
  if {$count < 2 || ($count <= $max_loads && $width + $height <= $max_span)} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set margin [expr {max(1, $count / 4)}]
  set cut $margin
  set widest -1.0
  for {set i $margin} {$i <= $count - $margin} {incr i} {
    set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  return [concat [split_group [lrange $sorted 0 [expr {$cut - 1}]] $max_loads $max_span] \
    [split_group [lrange $sorted $cut end] $max_loads $max_span]]
}

# Parasitics of the new and split nets
# The timer keeps no estimate of its own for a net whose pins the resizer
# changed, and replace_cell drops the estimate of such a net, which then
# times with no wire at all. Each of these nets is estimated again after
# every edit, before the next timing query.
set estimated_nets [dict create]

proc estimate_nets {cell} {
  foreach pin [get_pins -of_objects $cell] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [dict exists $::estimated_nets [get_full_name $net]]} {
      estimate_net $net
    }
  }
}

# A buffer is taken out by moving its loads to its input net.
proc remove_buffer {name} {
  set cell [get_cells $name]
  set input_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
  set output_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
  set loads [lmap pin [get_pins -of_objects $output_net -filter "direction==input"] {get_full_name $pin}]
  foreach load $loads {
    disconnect_pin $output_net [get_pins $load]
  }
  delete_instance $cell
  delete_net $output_net
  foreach load $loads {
    connect_pin $input_net $load
  }
  dict set ::estimated_nets [get_full_name $input_net] 1
  estimate_net $input_net
  return $loads
}

# Extracted parasitics for every net that keeps its pins, the estimate for
# the others
# Only the nets that got their pins back are read again, from a copy of
# the SPEF that holds just them, into the shared parasitics by name. A read
# with -corner makes a new set of parasitics on every call and keeps the
# old one, which cost 1.1 GB a read.
set restore_count 0

proc restore_parasitics {} {
  set restored {}
  set changed {}
  dict for {name flag} $::estimated_nets {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {[pins_changed $db_net]} {
      lappend changed $net
    } else {
      lappend restored [$db_net getName]
    }
  }
  if {[llength $restored] > 0} {
    incr ::restore_count
    set list_file $::output_dir/${::round}_restore$::restore_count.txt
    set subset $::output_dir/${::round}_restore$::restore_count.spef
    set out [open $list_file w]
    puts $out [join $restored \n]
    close $out
    puts [exec python3 scripts/spef_subset.py $::input_spef $list_file $subset]
    read_spef -name default $subset
  }
  foreach net $changed {
    estimate_net $net
  }
  sta::delays_invalid
}

proc worst_slack_of {pin_names} {
  return [tcl::mathfunc::min {*}[lmap name $pin_names {get_property [get_pins $name] slack_max}]]
}

# Sizes
# A new buffer takes the size that gives the best slack through it. A driver
# keeps its cell unless another size gains at least the given margin.
proc best_size {inst_name candidates gain} {
  set cell [get_cells $inst_name]
  set output [get_pins -of_objects $cell -filter "direction==output"]
  set master [get_property $cell ref_name]
  set best_master $master
  set best_slack [get_property $output slack_max]
  set start_slack $best_slack
  foreach candidate $candidates {
    if {$candidate eq $master} {
      continue
    }
    replace_cell $cell $candidate
    estimate_nets $cell
    set slack [get_property $output slack_max]
    if {$slack > $best_slack} {
      set best_slack $slack
      set best_master $candidate
    }
  }
  if {$best_master ne $master && $best_slack - $start_slack < $gain} {
    set best_master $master
  }
  replace_cell $cell $best_master
  estimate_nets $cell
  return [list $master $best_master $start_slack [get_property $output slack_max]]
}

# Other sizes of a driver's own cell, in its Vt
proc driver_sizes {master} {
  if {![regexp {^([A-Za-z0-9]+?)(x[0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master -> function size vt]} {
    return {}
  }
  set sizes {}
  foreach lib_cell [get_lib_cells */${function}x*_ASAP7_75t_$vt] {
    set name [get_name $lib_cell]
    if {$name ni $sizes && ![string match *x1p* $name] && ![string match *xp* $name]} {
      lappend sizes $name
    }
  }
  return $sizes
}

# Split nets, then size
# Loads within near_distance um of the driver stay on it. Every other group
# of at least group_minimum loads gets its own buffer at its centre, so the
# long wire to it carries one buffer input. Smaller far groups stay on the
# driver, since a buffer there saves little and adds its own delay.
# The drivers of split nets, and drivers on failing paths whose output slew
# is over driver_slew, are resized where that gains size_gain ps. Two more
# passes take the long nets that the earlier ones uncovered, each net once.
set near_distance 25.0
set group_minimum 3
set split_buffer BUFx8_ASAP7_75t_SL
set buffer_sizes [lmap size {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f} {set size ${size}_ASAP7_75t_SL}]
set driver_slew 100.0
set size_gain 2.0
set split_gain 2.0
set stack_distance 5.0
set bypass_hold 30.0
set bypassed {}
set tried [dict create]
set split_nets {}
set new_buffers {}
set split_lines {}
set size_lines {}
foreach pass {1 2 3} {
  if {$pass == 1} {
    set slow_nets [wire_stages $output_dir/${round}_wire_stages_before.txt $wire_limit]
  } else {
    set slow_nets [wire_stages $output_dir/${round}_wire_stages_pass[expr {$pass - 1}].txt $wire_limit]
  }
  set pass_buffers {}
  set drivers {}
  set restore 0
  foreach net_name [lsort [dict keys $slow_nets]] {
    if {[dict exists $tried $net_name]} {
      continue
    }
    set net [get_nets $net_name]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    if {[llength $driver] != 1 || [llength $loads] < $min_fanout} {
      continue
    }
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {[[$driver_inst getMaster] isSequential]} {
      continue
    }
    lassign [inst_centre $driver_inst] driver_x driver_y
    set far {}
    foreach load $loads {
      lassign [inst_centre [sta::sta_to_db_inst [get_cells -of_objects $load]]] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $near_distance} {
        lappend far [list [get_full_name $load] $x $y]
      }
    }
    set groups {}
    if {[llength $far] >= $group_minimum} {
      foreach group [split_group $far $group_loads $group_span] {
        if {[llength $group] >= $group_minimum} {
          lappend groups $group
        }
      }
    }
    if {[llength $groups] == 0} {
      continue
    }
    dict set tried $net_name 1
    set slack_before [dict create]
    foreach load $far {
      dict set slack_before [lindex $load 0] [get_property [get_pins [lindex $load 0]] slack_max]
    }
    set inserted {}
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
      set group_names [lmap load $group {lindex $load 0}]
      # The new net must not share the buffer's name. The SPEF reader then
      # takes the net's inner nodes for pins of the buffer (STA-1652) and
      # leaves the net with no wire at all.
      insert_buffer -net $net -load_pins [get_pins $group_names] -buffer_cell $split_buffer \
        -location [list [format %.3f $x] [format %.3f $y]] -buffer_name split_ -net_name split_net_
      set buffer [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $group_names 0]]] -filter "direction==output"]]]
      foreach pin [get_pins -of_objects [get_cells $buffer]] {
        dict set estimated_nets [get_full_name [get_nets -of_objects $pin]] 1
      }
      estimate_nets [get_cells $buffer]
      set size [lindex [best_size $buffer $buffer_sizes 0.0] 1]
      lappend inserted [list $buffer $group_names $x $y $size]
    }

    # A group keeps its buffer only where its worst load gains split_gain ps.
    # Taking one buffer out puts its loads back on the trunk, which slows
    # the other groups, so the worst group is taken out first and the rest
    # are judged again.
    while {[llength $inserted] > 0} {
      set worst_gain 1e9
      set worst_index -1
      set index 0
      foreach item $inserted {
        set group_names [lindex $item 1]
        set gain [expr {[worst_slack_of $group_names] - [tcl::mathfunc::min {*}[lmap name $group_names {dict get $slack_before $name}]]}]
        if {$gain < $worst_gain} {
          set worst_gain $gain
          set worst_index $index
        }
        incr index
      }
      if {$worst_gain >= $split_gain} {
        break
      }
      lassign [lindex $inserted $worst_index] buffer group_names x y size
      lappend split_lines [format "pass %d %s: %d loads at %.1f %.1f, %.1f ps with %s, left on the driver" \
        $pass $net_name [llength $group_names] $x $y $worst_gain $size]
      remove_buffer $buffer
      set restore 1
      set inserted [lreplace $inserted $worst_index $worst_index]
    }
    set kept [llength $inserted]
    foreach item $inserted {
      lassign $item buffer group_names x y size
      set group_before [tcl::mathfunc::min {*}[lmap name $group_names {dict get $slack_before $name}]]
      lappend pass_buffers $buffer
      lappend split_lines [format "pass %d %s: %d loads at %.1f %.1f, %.1f to %.1f ps with %s %s" \
        $pass $net_name [llength $group_names] $x $y $group_before [worst_slack_of $group_names] $buffer $size]
    }
    if {$kept > 0} {
      lappend split_nets $net_name
      lappend drivers [$driver_inst getName]
    }
  }

  # A net whose buffers were all taken out again now times with the M2
  # estimate, although it keeps its routed wires. Reading the parasitics
  # of round 1 again gives every unchanged net its extracted RC back.
  if {$restore} {
    restore_parasitics
  }
  lappend new_buffers {*}$pass_buffers

  # Stacked buffers
  # Earlier repairs left buffers with a single load that stand beside both
  # their driver and that load (four in a row after corr_steps[27]), so they
  # add a stage and drive no wire. Such a buffer on a failing path is taken
  # out where both neighbours stand within stack_distance um of it and its
  # hold slack covers the delay that goes with it.
  set stacked {}
  foreach path [failing_paths] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [string match BUFx* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend stacked [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  foreach name [lsort -unique $stacked] {
    if {$name in $new_buffers} {
      continue
    }
    set cell [get_cells $name]
    set input [get_pins -of_objects $cell -filter "direction==input"]
    set output [get_pins -of_objects $cell -filter "direction==output"]
    set input_net [get_nets -of_objects $input]
    set output_net [get_nets -of_objects $output]
    set loads [get_pins -of_objects $output_net -filter "direction==input"]
    set sources [get_pins -quiet -of_objects $input_net -filter "direction==output"]
    if {[llength $loads] != 1 || [llength $sources] != 1 || [get_property $output slack_min] < $bypass_hold} {
      continue
    }
    lassign [inst_centre [sta::sta_to_db_inst $cell]] x y
    set near 1
    foreach neighbour [list [get_cells -of_objects $sources] [get_cells -of_objects $loads]] {
      lassign [inst_centre [sta::sta_to_db_inst $neighbour]] neighbour_x neighbour_y
      if {abs($neighbour_x - $x) + abs($neighbour_y - $y) > $stack_distance} {
        set near 0
      }
    }
    if {!$near} {
      continue
    }
    set slack_before [get_property $output slack_max]
    set load_name [remove_buffer $name]
    lappend bypassed $name
    lappend split_lines [format "pass %d bypassed %s, %.1f to %.1f ps at %s" $pass $name $slack_before \
      [get_property [get_pins $load_name] slack_max] $load_name]
  }

  foreach path [failing_paths] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] < $driver_slew} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"]] >= $min_fanout
          && ![[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
        lappend drivers [get_full_name $cell]
      }
    }
  }
  foreach name [lsort -unique $drivers] {
    if {$name in $new_buffers || $name in $bypassed} {
      continue
    }
    lassign [best_size $name [driver_sizes [get_property [get_cells $name] ref_name]] $size_gain] was now slack_before slack_after
    if {$was ne $now} {
      lappend size_lines [format "pass %d %s %s to %s, %.1f to %.1f ps" $pass $name $was $now $slack_before $slack_after]
    }
  }
}

# Every changed net once more with its own wire, in case a later edit
# next to it left the resizer's estimate in its place
dict for {name flag} $estimated_nets {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    continue
  }
  if {[pins_changed [sta::sta_to_db_net $net]]} {
    estimate_net $net
  }
}
sta::delays_invalid

set estimated [timing_figures]
wire_stages $output_dir/${round}_wire_stages.txt $wire_limit
set changed [changed_since $original]
set removed {}
dict for {name master} $original {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}

# No flop may be added or resized.
foreach name $changed {
  if {[[[$block findInst $name] getMaster] isSequential]} {
    error "$round: flop $name was added or changed"
  }
}

# Hold at the SRAM inputs, fast corner
# Faster cells between a launch flop and a bank eat into its 10 to 20 ps of
# hold slack, so every bank is timed again.
set bank_hold_after [lindex [sram_hold] 0]
set worst_bank_after [tcl::mathfunc::min {*}[dict values $bank_hold_after]]
if {$worst_bank_after < 0} {
  error "$round: SRAM input hold at FF is [format %.1f $worst_bank_after] ps"
}

lassign [slvt_share] slvt_cells standard_cells
set slvt_pct [expr {100.0 * $slvt_cells / $standard_cells}]
if {$slvt_pct > 35.0} {
  error "$round: SLVT share [format %.1f $slvt_pct]% is over 35%"
}

# Reports on the estimated parasitics of the changed nets
write_failing_endpoints $output_dir/${round}_endpoints.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {input_pin capacitance slew fanout} > $output_dir/${round}_paths.txt
set out [open $output_dir/${round}_splits.txt w]
puts $out [join $split_lines \n]
puts $out "sizes"
puts $out [join $size_lines \n]
close $out

# Legalisation
# Only new and resized cells may move. Cells of the same footprint as
# before stay locked where they are, so their wires still fit.
proc footprint {master_name} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} $master_name {}]
}

remove_fillers
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $original $name] \
      && [footprint [dict get $original $name]] eq [footprint [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set placed_at [dict create]
foreach name $new_buffers {
  dict set placed_at $name [[$block findInst $name] getLocation]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set fill_cells {}
foreach tag $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill_cells
global_connect
check_placement -verbose

set moved 0
foreach name $changed {
  if {[dict exists $original_places $name] && [dict get $original_places $name] ne [[$block findInst $name] getLocation]} {
    incr moved
  }
}
set largest_shift 0.0
dict for {name location} $placed_at {
  lassign $location x y
  lassign [[$block findInst $name] getLocation] legal_x legal_y
  set largest_shift [expr {max($largest_shift, (abs($legal_x - $x) + abs($legal_y - $y)) / 1000.0)}]
}

# Nets to route again
# A net is routed again if one of its cells changed or moved, if its pins
# changed, or if the incremental router took up its wires.
set changed_cells [dict create]
foreach name $changed {
  dict set changed_cells $name 1
}
set route_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins {}
  set touched 0
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    lappend pins "$inst_name/[[$iterm getMTerm] getName]"
    if {[dict exists $changed_cells $inst_name]} {
      set touched 1
    }
  }
  if {!$touched && [dict exists $original_pins $name] && [dict get $original_pins $name] eq [lsort $pins]} {
    if {![dict exists $wired $name] || [$net getWire] ne "NULL"} {
      continue
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend route_nets $name
}

# Nets for M4 to M7: those estimated on M4 and every other long net to
# route again, measured after legalisation
set route_high {}
foreach name $route_nets {
  set net [$block findNet $name]
  if {[dict exists $high_nets $name] || [net_span $net] >= $high_span} {
    lappend route_high $name
  }
}
set out [open $output_dir/${round}_high_nets.txt w]
puts $out [join $route_high \n]
close $out

# The global router gives a net of type CLOCK the clock layers, so the
# listed nets go to the router as clock nets. Every other use of this
# database must wait until eco/signal_nets.tcl has set them back to SIGNAL
# on the routed copy.
foreach name $route_high {
  [$block findNet $name] setSigType CLOCK
}

set out [open $output_dir/${round}_changes.txt w]
foreach name $changed {
  set was [expr {[dict exists $original $name] ? [dict get $original $name] : "-"}]
  puts $out "$name $was [[[$block findInst $name] getMaster] getName]"
}
foreach name $removed {
  puts $out "$name [dict get $original $name] -"
}
close $out

# Global routes of the changed nets, kept in the database as guides for the
# detailed router of flow/eco_route.tcl, which routes them against every
# other wire in a session of its own
global_route -end_incremental

set route_taken [write_route_nets $block $route_nets $output_dir/${round}_nets.txt]
lappend route_nets {*}$route_taken

# The database for the detailed router, with the changed nets unrouted
write_db $output_dir/${round}_placed.odb

set resized 0
set added 0
foreach name $changed {
  if {![dict exists $original $name]} {
    incr added
  } elseif {[footprint [dict get $original $name]] ne [footprint [[[$block findInst $name] getMaster] getName]]} {
    incr resized
  }
}
set lines [list "$round: $input_db at 941 ps, estimated parasitics on the changed nets" ""]
lappend lines {*}[figure_lines $before $estimated]
set worst_bank_before [tcl::mathfunc::min {*}[dict values $bank_hold_before]]
lappend lines [format "%-28s %10.1f %10.1f ps" "SRAM input hold worst, FF" $worst_bank_before $worst_bank_after]
lappend lines ""
lappend lines "nets split [llength $split_nets], buffers added [llength $new_buffers], stacked buffers taken out [llength $bypassed]"
lappend lines "cells changed [expr {[llength $changed] + [llength $removed]}]: resized $resized, Vt only [expr {[llength $changed] - $resized - $added}], added $added, removed [llength $removed], moved in legalisation $moved"
lappend lines [format "largest shift of a new buffer in legalisation %.2f um" $largest_shift]
lappend lines "nets to route again [llength $route_nets], on M4 to M7 [llength $route_high], unwired by the incremental global route [llength $route_taken]"
lappend lines [format "SLVT %d of %d standard cells, %.1f%%" $slvt_cells $standard_cells $slvt_pct]
lappend lines "" "$round took [expr {[clock seconds] - $start_time}] s"
write_round_report $output_dir/${round}_report.txt $lines
