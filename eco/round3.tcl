# ECO round 3 at 941 ps: useful skew at the failing capture flops and their launch flops

source eco/session.tcl
set start_time [clock seconds]

# The SPEF is read once, into the parasitics that both scenes share. Read
# with -corner, each scene gets its own copy, and est::estimate_parasitic_net
# then leaves a re-estimated net with no wire at all. Both corners read the
# same file anyway.
# The worst hold at FF reads about 2 ps lower in such a session than in
# eco/extract.tcl on the same files (6.9 against 8.9 ps on release 1.1's
# routed round 2),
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

open_round_shared round3 build/mlsd_eco/round1.odb build/mlsd_eco/round1.spef

# The timer searches on one thread. With four, two of four runs of this
# round on the release 1.2 base stopped on a segmentation fault in the
# timer's threaded arrival search (sta::Search::findTagGroup) while the
# chains were being climbed; the timer's results do not depend on its
# thread count.
sta::set_thread_count 1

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

# Margins, ps
# A delayed flop must reach setup_goal at its D pin and keep launch_margin
# on the paths that it launches. Hold at its D pin keeps hold_margin at
# both corners, 2 ps over the 10 ps that the round must keep at FF.
set setup_goal 3.0
set launch_margin 10.0
set hold_margin 12.0

# Scan pads aim higher, because the routed scan nets lost up to 3 ps of
# hold against the estimate: the SI pin of sum_correlation[1][158] went
# from 12.5 ps estimated to 9.5 ps on RCX at FF.
set scan_hold_margin 14.0

# Insertion cap
# The tree's budget is 400 ps at SS without the OCV derates, and most
# capture flops start at 363 to 372 ps. The session times with the 5% late
# derate on every clock cell and wire, so a flop's own insertion is its
# late arrival divided by 1.05. The cap keeps 3 ps of the budget for the
# step from estimate to extraction, which moved the delayed flops by -2.1
# to +1.2 ps in the routed trial without a cap.
set insertion_cap 397.0
set late_derate 1.05

# The global router must be in incremental mode before any cell changes, or
# the resizer crashes. New nets and nets whose pins change are estimated
# from placement: clock nets as M5 (set_wire_models), the short scan nets
# as M2.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
est::set_parasitics_src placement
set_wire_rc -signal -layer M2

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Hold slack of a pin in one scene
proc hold_slack {pin scene} {
  set paths [find_timing_paths -path_delay min -scenes $scene -to $pin -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc worst_hold {pins} {
  set worst 1e9
  foreach pin $pins {
    foreach scene {fast slow} {
      set worst [expr {min($worst, [hold_slack $pin $scene])}]
    }
  }
  return $worst
}

proc worst_setup {pins} {
  return [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]
}

# Delay chains
# A chain is a list of buffers from a driving net to a set of loads, the
# last one driving the loads. Its nets are estimated again after every
# change, since the timer drops the parasitics of a net whose pins change.
set chain_nets [dict create]

proc estimate_chain {input_net loads} {
  set nets [list $input_net [get_full_name [get_nets -of_objects [lindex $loads 0]]]]
  foreach name $nets {
    dict set ::chain_nets $name 1
  }
  foreach name [dict keys $::chain_nets] {
    set net [get_nets -quiet $name]
    if {$net ne ""} {
      est::estimate_parasitic_net $net
    }
  }
}

proc clock_net {name} {
  set db_net [[ord::get_db_block] findNet $name]
  if {$db_net ne "NULL"} {
    $db_net setSigType CLOCK
  }
}

# Make the chain match the list of cells: stages are added next to the
# loads, removed from the load end, and resized in place.
proc set_chain {chain input_net loads location prefix cells is_clock} {
  while {[llength $chain] < [llength $cells]} {
    set net [get_nets -of_objects [lindex $loads 0]]
    insert_buffer -net $net -load_pins [get_pins $loads] -buffer_cell [lindex $cells [llength $chain]] \
      -location $location -buffer_name $prefix -net_name ${prefix}net_
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction==output"]
    lappend chain [get_full_name [get_cells -of_objects $driver]]
    if {$is_clock} {
      clock_net [get_full_name [get_nets -of_objects [lindex $loads 0]]]
    }
  }
  while {[llength $chain] > [llength $cells]} {
    set cell [get_cells [lindex $chain end]]
    set input [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
    set output [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
    dict unset ::chain_nets [get_full_name $output]
    foreach load $loads {
      disconnect_pin $output [get_pins $load]
    }
    delete_instance $cell
    delete_net $output
    foreach load $loads {
      connect_pin $input [get_pins $load]
    }
    set chain [lrange $chain 0 end-1]
  }
  foreach name $chain cell $cells {
    if {[get_property [get_cells $name] ref_name] ne $cell} {
      replace_cell [get_cells $name] $cell
    }
  }
  foreach name $chain {
    foreach pin [get_pins -of_objects [get_cells $name]] {
      dict set ::chain_nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  estimate_chain $input_net $loads
  return $chain
}

# Steps of delay, slowest last. BUFx2 keeps the stages small; the RVT and
# LVT flavours keep them out of the SLVT share.
# On a leaf with two or three flops at SS, BUFx2 adds about 19 ps in SLVT
# and 29 to 31 ps in LVT or RVT, and a first stage that drives only the
# second adds 11, 15 or 27 ps. The steps below rise by 3 to 10 ps.
set ladder {
  {BUFx2_ASAP7_75t_SL}
  {BUFx2_ASAP7_75t_L}
  {BUFx2_ASAP7_75t_R}
  {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
  {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L}
  {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL}
  {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L}
  {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R}
  {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L}
  {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R}
}

# Climb the ladder until the goal is met. The check returns the margin to
# the goal and the margin to the limits; a step that breaks a limit is
# taken back and the climb ends there.
proc climb {input_net loads location prefix is_clock check} {
  set chain {}
  set kept -1
  set index 0
  foreach cells $::ladder {
    set chain [set_chain $chain $input_net $loads $location $prefix $cells $is_clock]
    lassign [$check] goal limit
    if {$limit < 0} {
      break
    }
    set kept $index
    if {$goal >= 0} {
      break
    }
    incr index
  }
  set cells [expr {$kept < 0 ? {} : [lindex $::ladder $kept]}]
  if {$cells ne [lmap name $chain {get_property [get_cells $name] ref_name}]} {
    set chain [set_chain $chain $input_net $loads $location $prefix $cells $is_clock]
  }
  return $chain
}

# Capture flops to delay
# Every flop endpoint short of setup_goal at SS, grouped by the leaf clock
# net that drives it. A group gets one chain on its own branch of the leaf.
set endpoints {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $setup_goal -sort_by_slack] {
  lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set groups [dict create]
set capture_before [dict create]
foreach item $endpoints {
  lassign $item pin_name slack
  set cell [get_cells -of_objects [get_pins $pin_name]]
  if {![[[sta::sta_to_db_inst $cell] getMaster] isSequential] || [lindex [split $pin_name /] end] ne "D"} {
    continue
  }
  set name [get_full_name $cell]
  set leaf [get_full_name [get_nets -of_objects [get_pins $name/CLK]]]
  dict lappend groups $leaf $name
  dict set capture_before $name $slack
}

proc insertion {name} {
  return [expr {[get_property [get_pins $name/CLK] arrival_max_rise] / $::late_derate}]
}

proc group_check {} {
  set setup [worst_setup [lmap name $::group_flops {get_pins $name/D}]]
  set launch [worst_setup [lmap name $::group_flops {get_pins -of_objects [get_cells $name] -filter "direction==output"}]]
  set hold [worst_hold [lmap name $::group_flops {get_pins $name/D}]]
  set latest [tcl::mathfunc::max {*}[lmap name $::group_flops {insertion $name}]]
  return [list [expr {$setup - $::setup_goal}] [expr {min($launch - $::launch_margin, $hold - $::hold_margin, \
    $::insertion_cap - $latest)}]]
}

# A group whose first step already breaks a limit is tried again flop by
# flop, so that a flop with little launch slack does not hold back the
# others on its leaf.
set skew_lines {}
set skew_buffers {}
set delayed {}
set arrival_before [dict create]
set queue {}
dict for {leaf flops} $groups {
  lappend queue [list $leaf $flops]
  foreach name $flops {
    set clock_pin [get_pins $name/CLK]
    dict set arrival_before $name [list [get_property $clock_pin arrival_max_rise] [get_property $clock_pin arrival_min_rise]]
  }
}
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] leaf flops
  set queue [lrange $queue 1 end]
  set xs {}
  set ys {}
  foreach name $flops {
    lassign [inst_centre [sta::sta_to_db_inst [get_cells $name]]] x y
    lappend xs $x
    lappend ys $y
  }
  set location [list [format %.3f [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
    [format %.3f [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
  set group_flops $flops
  set loads [lmap name $flops {string cat $name /CLK}]
  set chain [climb $leaf $loads $location skew_ 1 group_check]
  if {[llength $chain] == 0 && [llength $flops] > 1} {
    foreach name $flops {
      lappend queue [list $leaf [list $name]]
    }
    continue
  }
  lappend skew_buffers {*}$chain
  if {[llength $chain] > 0} {
    lappend delayed {*}$flops
  }
  set cells [lmap name $chain {get_property [get_cells $name] ref_name}]
  foreach name $flops {
    set clock_pin [get_pins $name/CLK]
    lassign [dict get $arrival_before $name] late early
    lappend skew_lines [format "%s on %s: %s, clock %+.1f ps at SS and %+.1f ps at FF, insertion %.1f ps, setup %.1f to %.1f ps, launched %.1f ps, hold D %.1f ps" \
      $name $leaf [expr {[llength $cells] ? [join $cells " "] : "none"}] \
      [expr {[get_property $clock_pin arrival_max_rise] - $late}] [expr {[get_property $clock_pin arrival_min_rise] - $early}] \
      [insertion $name] \
      [dict get $capture_before $name] [get_property [get_pins $name/D] slack_max] \
      [get_property [get_pins -of_objects [get_cells $name] -filter "direction==output"] slack_max] \
      [worst_hold [list [get_pins $name/D]]]]
  }
}

# Launch flops one level up
# Where an endpoint is still short of setup_goal, the flops that launch its
# paths under the goal are clocked from the input net of their leaf buffer.
# That takes one buffer stage off their clock, about 27 ps at SS and 15 ps
# at FF. A move is taken back if the flop then keeps under launch_margin at
# its D pin, if a functional path that it launches keeps under hold_margin
# at either corner, or if a register on its new net passes the insertion
# cap. SRAM input pins count as functional paths here, so a flop that drives
# a bank is kept only with its bank hold at FF checked again.
proc clock_parent {name} {
  set leaf [get_nets -of_objects [get_pins $name/CLK]]
  set driver [get_pins -of_objects $leaf -filter "direction==output"]
  if {[llength $driver] != 1 || ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
    return {}
  }
  set parent [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]]
  set parent_driver [get_pins -of_objects $parent -filter "direction==output"]
  if {[llength $parent_driver] != 1 || ![string match BUF* [get_property [get_cells -of_objects $parent_driver] ref_name]]} {
    return {}
  }
  return [list [get_full_name $leaf] [get_full_name $parent]]
}

proc move_clock_pin {name from to} {
  set pin [get_pins $name/CLK]
  disconnect_pin [get_nets $from] $pin
  connect_pin [get_nets $to] $pin
  foreach net [list $from $to] {
    dict set ::chain_nets $net 1
    est::estimate_parasitic_net [get_nets $net]
  }
}

# Hold of the functional paths that a flop launches, as the margin over
# hold_margin and the endpoint that sets it. Its scan path is padded later,
# like those of the delayed flops.
proc launch_hold_margin {name} {
  set worst 1e9
  set worst_end ""
  foreach scene {fast slow} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -from [get_cells $name] -group_path_count 100 \
        -endpoint_path_count 1 -sort_by_slack] {
      set end [get_full_name [get_property $path endpoint]]
      if {[string match */SI $end]} {
        continue
      }
      if {[get_property $path slack] - $::hold_margin < $worst} {
        set worst [expr {[get_property $path slack] - $::hold_margin}]
        set worst_end "$end $scene"
      }
    }
  }
  return [list $worst $worst_end]
}

proc scan_captures {name} {
  set captures {}
  foreach path [find_timing_paths -path_delay min -scenes fast -from [get_cells $name] -group_path_count 100 \
      -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[string match */SI [get_full_name $end]]} {
      lappend captures [get_full_name [get_cells -of_objects $end]]
    }
  }
  return $captures
}

proc latest_insertion {} {
  set latest 0.0
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise] / $::late_derate)}]
  }
  return $latest
}

# Clock arrivals before the moves
set clock_before [dict create]
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  dict set clock_before [get_full_name $pin] [get_property $pin arrival_min_rise]
}

# A move that fails is tried again in the next pass, after the others.
set raised {}
set launch_lines {}
set launch_tried [dict create]
for {set pass 1} {$pass <= 4} {incr pass} {
  set candidates {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 20 \
      -slack_max $setup_goal -sort_by_slack] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $start]]
    if {$name ni $candidates && $name ni $raised && $name ni $delayed && [llength [clock_parent $name]] > 0} {
      lappend candidates $name
    }
  }

  set kept 0
  foreach name $candidates {
    dict set launch_tried $name 1
    lassign [clock_parent $name] leaf parent
    set clock_pin [get_pins $name/CLK]
    set late [get_property $clock_pin arrival_max_rise]
    set early [get_property $clock_pin arrival_min_rise]
    set setup_before [get_property [get_pins $name/D] slack_max]
    set launched_before [get_property [get_pins -of_objects [get_cells $name] -filter "direction==output"] slack_max]

    move_clock_pin $name $leaf $parent
    set setup [get_property [get_pins $name/D] slack_max]
    lassign [launch_hold_margin $name] hold hold_end
    set latest [latest_insertion]
    set line [format "pass %d %s from %s to %s: clock %+.1f ps at SS and %+.1f ps at FF, setup D %.1f to %.1f ps, launched %.1f to %.1f ps, launched hold %.1f ps over its margin at %s, latest insertion %.1f ps" \
      $pass $name $leaf $parent [expr {[get_property $clock_pin arrival_max_rise] - $late}] \
      [expr {[get_property $clock_pin arrival_min_rise] - $early}] $setup_before $setup \
      $launched_before [get_property [get_pins -of_objects [get_cells $name] -filter "direction==output"] slack_max] \
      $hold $hold_end $latest]
    if {$setup < $launch_margin || $hold < 0 || $latest > $insertion_cap} {
      move_clock_pin $name $parent $leaf
      sta::delays_invalid
      lappend launch_lines "$line, taken back"
      continue
    }
    lappend raised $name
    lappend launch_lines $line
    incr kept
  }
  if {$kept == 0} {
    break
  }
}

# Registers on the new parent nets whose clock now comes later, from the
# added load and the new estimate of the net, and the scan flops after the
# moved ones
set later {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[get_property $pin arrival_min_rise] > [dict get $clock_before [get_full_name $pin]] + 0.5 && $name ni $delayed} {
    lappend later $name
  }
}
foreach name $raised {
  foreach capture [scan_captures $name] {
    if {$capture ni $later && $capture ni $delayed} {
      lappend later $capture
    }
  }
}

# Vt swaps on the paths still short
# The cells of the worst path into each endpoint still under setup_goal go
# to SLVT, slowest stage first, until the endpoint reaches the goal. A swap
# is taken back if it gains the endpoint under 0.5 ps or leaves a path
# through the cell under hold_margin at either corner.
proc hold_through {pin} {
  set worst 1e9
  foreach scene {fast slow} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -through $pin -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

proc estimate_cell_nets {cell} {
  foreach pin [get_pins -of_objects $cell] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [dict exists $::chain_nets [get_full_name $net]]} {
      est::estimate_parasitic_net $net
    }
  }
}

# Combinational cells of a path that have an SLVT twin, slowest first
proc swap_candidates {path} {
  set stages {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set twin [regsub {_ASAP7_75t_(L|R)$} $master _ASAP7_75t_SL]
      if {$twin ne $master && ![[[sta::sta_to_db_inst $cell] getMaster] isSequential] \
          && ![string match *xp* $master] && ![string match *x1p* $master] && [get_lib_cells -quiet */$twin] ne ""} {
        lappend stages [list [expr {$arrival - $previous}] [get_full_name $cell] [get_full_name $pin] $twin]
      }
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 0 $stages]
}

set swap_lines {}
set swap_tried [dict create]
set stuck [dict create]
for {set step 0} {$step < 40} {incr step} {
  set target ""
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $setup_goal -sort_by_slack] {
    if {![dict exists $stuck [get_full_name [get_property $path endpoint]]]} {
      set target $path
      break
    }
  }
  if {$target eq ""} {
    break
  }
  set endpoint [get_full_name [get_property $target endpoint]]
  set slack_before [get_property $target slack]
  set stage ""
  foreach candidate [swap_candidates $target] {
    if {![dict exists $swap_tried [lindex $candidate 1]]} {
      set stage $candidate
      break
    }
  }
  if {$stage eq ""} {
    dict set stuck $endpoint 1
    continue
  }
  lassign $stage delay name output twin
  dict set swap_tried $name 1
  set master [get_property [get_cells $name] ref_name]
  replace_cell [get_cells $name] $twin
  estimate_cell_nets [get_cells $name]
  set hold [hold_through [get_pins $output]]
  set slack [get_property [get_pins $endpoint] slack_max]
  set line [format "%s %s to %s, stage %.1f ps, %s %.1f to %.1f ps, hold through %.1f ps" $name $master $twin \
    $delay $endpoint $slack_before $slack $hold]
  if {$hold < $hold_margin || $slack < $slack_before + 0.5} {
    replace_cell [get_cells $name] $master
    estimate_cell_nets [get_cells $name]
    lappend swap_lines "$line, taken back"
    continue
  }
  lappend swap_lines $line
}

# Scan inputs of the delayed flops and of the registers clocked later
# A later clock eats into the hold slack of the scan path into SI, which
# has only 12 to 36 ps at FF. Where it falls under scan_hold_margin, a
# chain on the SI pin alone pads the scan path; functional paths do not
# pass it.
proc scan_check {} {
  set pin [get_pins $::scan_pin]
  return [list [expr {[worst_hold [list $pin]] - $::scan_hold_margin}] [expr {[get_property $pin slack_max] - $::launch_margin}]]
}

set scan_buffers {}
set scan_lines {}
foreach name [concat $delayed $later] {
  set scan_pin $name/SI
  if {[get_pins -quiet $scan_pin] eq ""} {
    continue
  }
  set hold_before [worst_hold [list [get_pins $scan_pin]]]
  if {$hold_before >= $scan_hold_margin} {
    continue
  }
  set input_net [get_full_name [get_nets -of_objects [get_pins $scan_pin]]]
  lassign [inst_centre [sta::sta_to_db_inst [get_cells $name]]] x y
  set chain [climb $input_net [list $scan_pin] [list [format %.3f $x] [format %.3f $y]] scan_pad_ 0 scan_check]
  lappend scan_buffers {*}$chain
  lappend scan_lines [format "%s: %s, hold %.1f to %.1f ps, setup %.1f ps" $scan_pin \
    [join [lmap cell $chain {get_property [get_cells $cell] ref_name}] " "] $hold_before \
    [worst_hold [list [get_pins $scan_pin]]] [get_property [get_pins $scan_pin] slack_max]]
}

set new_buffers [concat $skew_buffers $scan_buffers]
set changed [changed_since $original]

# No flop may be added or resized.
foreach name $changed {
  if {[[[$block findInst $name] getMaster] isSequential]} {
    error "$round: flop $name was added or changed"
  }
}

# Legalisation
# Only the new buffers may move. Every other cell stays locked where it is,
# so its wires still fit.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $original [$inst getName]]} {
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

# Figures on the legal places, every changed net estimated again
foreach name [dict keys $chain_nets] {
  set net [get_nets -quiet $name]
  if {$net ne ""} {
    est::estimate_parasitic_net $net
  }
}
sta::delays_invalid
set estimated [timing_figures]

# Hold at the SRAM inputs, fast corner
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

# Worst hold over every pin of the delayed flops, after legalisation
set delayed_pins {}
foreach name $delayed {
  lappend delayed_pins {*}[get_pins -quiet [list $name/D $name/SI]]
}
set delayed_hold_fast 1e9
set delayed_hold_slow 1e9
foreach pin $delayed_pins {
  set delayed_hold_fast [expr {min($delayed_hold_fast, [hold_slack $pin fast])}]
  set delayed_hold_slow [expr {min($delayed_hold_slow, [hold_slack $pin slow])}]
}

# Worst hold at the pins of the flops moved up the tree and on the paths
# that they launch
set raised_hold [dict create fast 1e9 slow 1e9]
foreach name $raised {
  foreach scene {fast slow} {
    set worst [dict get $raised_hold $scene]
    foreach pin [get_pins -quiet [list $name/D $name/SI]] {
      set worst [expr {min($worst, [hold_slack $pin $scene])}]
    }
    foreach path [find_timing_paths -path_delay min -scenes $scene -from [get_cells $name] -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    dict set raised_hold $scene $worst
  }
}
set later_hold [dict create fast 1e9 slow 1e9]
foreach name $later {
  foreach pin [get_pins -quiet [list $name/D $name/SI]] {
    foreach scene {fast slow} {
      dict set later_hold $scene [expr {min([dict get $later_hold $scene], [hold_slack $pin $scene])}]
    }
  }
}
set latest [latest_insertion]

write_failing_endpoints $output_dir/${round}_endpoints.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {input_pin capacitance slew fanout} > $output_dir/${round}_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  > $output_dir/${round}_hold_paths.txt
set out [open $output_dir/${round}_skew.txt w]
puts $out [join $skew_lines \n]
puts $out "scan inputs"
puts $out [join $scan_lines \n]
puts $out "launch flops"
puts $out [join $launch_lines \n]
puts $out "Vt swaps"
puts $out [join $swap_lines \n]
close $out

# Nets to route again
# A net is routed again if one of its cells is new, if its pins changed,
# or if the incremental router took up its wires.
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

set out [open $output_dir/${round}_changes.txt w]
foreach name $changed {
  set was [expr {[dict exists $original $name] ? [dict get $original $name] : "-"}]
  puts $out "$name $was [[[$block findInst $name] getMaster] getName]"
}
close $out

# The incremental global route is ended; a net whose wires it took up is
# routed again with the changed nets (flow/eco_box_route.sh, which makes its
# own global route in each box).
global_route -end_incremental

set route_taken [write_route_nets $block $route_nets $output_dir/${round}_nets.txt]
lappend route_nets {*}$route_taken

# The database for the router, with the changed nets unrouted
write_db $output_dir/${round}_placed.odb

set lines [list "$round: $input_db at 941 ps, estimated parasitics on the changed nets" ""]
lappend lines {*}[figure_lines $before $estimated]
set worst_bank_before [tcl::mathfunc::min {*}[dict values $bank_hold_before]]
lappend lines [format "%-28s %10.1f %10.1f ps" "SRAM input hold worst, FF" $worst_bank_before $worst_bank_after]
lappend lines [format "%-28s %10s %10.1f ps" "delayed flops hold, FF" "" $delayed_hold_fast]
lappend lines [format "%-28s %10s %10.1f ps" "delayed flops hold, SS" "" $delayed_hold_slow]
if {[llength $delayed] > 0} {
  lappend lines [format "%-28s %10s %10.1f ps" "delayed flops insertion, SS" "" \
    [tcl::mathfunc::max {*}[lmap name $delayed {insertion $name}]]]
}
if {[llength $raised] > 0} {
  lappend lines [format "%-28s %10s %10.1f ps" "raised flops hold, FF" "" [dict get $raised_hold fast]]
  lappend lines [format "%-28s %10s %10.1f ps" "raised flops hold, SS" "" [dict get $raised_hold slow]]
}
if {[llength $later] > 0} {
  lappend lines [format "%-28s %10s %10.1f ps" "later registers hold, FF" "" [dict get $later_hold fast]]
  lappend lines [format "%-28s %10s %10.1f ps" "later registers hold, SS" "" [dict get $later_hold slow]]
}
lappend lines [format "%-28s %10s %10.1f ps" "clk insertion latest, SS" "" $latest]
lappend lines ""
lappend lines "capture flops delayed [llength $delayed] on [dict size $groups] leaf nets, clock buffers [llength $skew_buffers], scan-input buffers [llength $scan_buffers]"
lappend lines "launch flops clocked one level up [llength $raised] of [dict size $launch_tried] tried, registers clocked later [llength $later], Vt swaps [llength [lsearch -all -inline -not $swap_lines {*taken back}]]"
lappend lines "cells changed [llength $changed], moved in legalisation $moved, and [llength $raised] flops on a new clock net"
lappend lines [format "largest shift of a new buffer in legalisation %.2f um" $largest_shift]
lappend lines "nets to route again [llength $route_nets], unwired by the incremental global route [llength $route_taken]"
lappend lines [format "SLVT %d of %d standard cells, %.1f%%" $slvt_cells $standard_cells $slvt_pct]
lappend lines "" "$round took [expr {[clock seconds] - $start_time}] s"
write_round_report $output_dir/${round}_report.txt $lines
