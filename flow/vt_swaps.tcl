# Vt swaps by the project's own rules, for the routed repair
# (flow/repair.tcl) and ECO round 1 (eco/round1.tcl)
#
# A cell of another Vt has the same footprint and pins, so a swap moves no
# wire. Each swap is tried on the timer and kept only if its endpoint
# gains, the paths through the cell keep their margin, and neither the
# design's worst setup slack, its setup TNS nor its worst hold slack gets
# worse. Slacks are in ps. Each kept swap is printed with TAG in front.

proc faster_master {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

proc slower_master {name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

proc endpoint_slack {pin minmax} {
  set path [find_timing_paths -path_delay $minmax -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path]} {
    return 1e9
  }
  return [get_property $path slack]
}

# Worst slack of the paths through the cell's outputs
proc through_slack {cell minmax} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    foreach path [find_timing_paths -path_delay $minmax -through $pin -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Worst hold slack of the paths that start at the cell's outputs or end at
# its inputs
proc hold_around {cell} {
  set worst [through_slack $cell min]
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    set worst [expr {min($worst, [endpoint_slack $pin min])}]
  }
  return $worst
}

proc design_slacks {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# The swap to TWIN of the cell behind db instance INST, kept if ACCEPT
# (an expression over slack_was, slack_now, around, setup_was, setup_now,
# tns_was, tns_now, hold_was and hold_now) holds; returns 1 if kept.
# AROUND_KIND is hold (hold around the cell) or setup (setup through it).
proc try_swap {inst cell twin endpoint minmax around_kind accept} {
  set was [[$inst getMaster] getName]
  set slack_was [endpoint_slack $endpoint $minmax]
  lassign [design_slacks] setup_was tns_was hold_was
  $inst swapMaster [[ord::get_db] findMaster $twin]
  set slack_now [endpoint_slack $endpoint $minmax]
  set around [expr {$around_kind eq "hold" ? [hold_around $cell] : [through_slack $cell max]}]
  lassign [design_slacks] setup_now tns_now hold_now
  if {[expr $accept]} {
    return [list 1 $slack_was $slack_now $around]
  }
  $inst swapMaster [[ord::get_db] findMaster $was]
  return [list 0 $slack_was $slack_now $around]
}

# Setup by faster flops. repair_timing leaves the scan flops alone (SDF*
# is kept out of mapping and repair), so the launch and capture flops of
# each endpoint under SETUP_MARGIN are tried one Vt faster (RVT to LVT,
# LVT to SLVT), kept only if every hold path from and into the flop keeps
# HOLD_TARGET. Returns the number of swaps kept.
proc swap_flops_for_setup {setup_margin hold_target tag} {
  set swaps 0
  set tried [dict create]
  for {set pass 1} {$pass <= 5} {incr pass} {
    # Endpoints and cells are taken from the paths before any swap, since
    # a swap rebuilds the timing graph under the path objects.
    set todo {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $setup_margin] {
      set flops {}
      foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] && [[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
          lappend flops $cell
        }
      }
      lappend todo [list [get_property $path endpoint] $flops]
    }
    set kept 0
    foreach item $todo {
      lassign $item endpoint flops
      foreach cell $flops {
        set inst [sta::sta_to_db_inst $cell]
        set was [[$inst getMaster] getName]
        set key [list [get_full_name $cell] $was [get_full_name $endpoint]]
        set twin [faster_master $was]
        if {[dict exists $tried $key] || $twin eq "" || [[ord::get_db] findMaster $twin] eq "NULL" || [string match ICG* $was]} {
          continue
        }
        dict set tried $key 1
        if {[endpoint_slack $endpoint max] >= $setup_margin} {
          break
        }
        lassign [try_swap $inst $cell $twin $endpoint max hold [format {
          $slack_now > $slack_was + 0.05 && $around >= %s && $setup_now >= $setup_was - 0.05
          && $tns_now >= $tns_was - 0.05 && $hold_now >= min($hold_was, %s) - 0.05} $hold_target $hold_target]] \
          ok slack_was slack_now around
        if {$ok} {
          incr swaps
          incr kept
          puts [format "%s: setup swap %s %s -> %s at %s: %.1f -> %.1f ps, hold around %.1f ps" \
            $tag [get_full_name $cell] $was $twin [get_full_name $endpoint] $slack_was $slack_now $around]
        }
      }
    }
    if {$kept == 0} {
      break
    }
  }
  return $swaps
}

# Hold by slower Vt. Each cell on the data path of an endpoint under
# HOLD_TARGET (the launch flop included, clock gates and cells that drive
# the clock network not) is tried one Vt slower (SLVT to LVT, LVT to RVT),
# kept only if every setup path through it keeps SETUP_MARGIN. Returns the
# number of swaps kept.
proc swap_cells_for_hold {setup_margin hold_target tag} {
  set swaps 0
  set tried [dict create]
  for {set pass 1} {$pass <= 10} {incr pass} {
    set todo {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_target] {
      set cells {}
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {[llength $cell] && [lsearch -exact $cells $cell] < 0} {
          lappend cells $cell
        }
      }
      lappend todo [list [get_property $path endpoint] $cells]
    }
    set kept 0
    foreach item $todo {
      lassign $item endpoint cells
      foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        set was [[$inst getMaster] getName]
        set key [list [get_full_name $cell] $was [get_full_name $endpoint]]
        set twin [slower_master $was]
        if {[dict exists $tried $key] || $twin eq "" || [[ord::get_db] findMaster $twin] eq "NULL" || [string match ICG* $was]} {
          continue
        }
        dict set tried $key 1
        set clock_cell 0
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock_cell 1
          }
        }
        if {$clock_cell} {
          continue
        }
        if {[endpoint_slack $endpoint min] >= $hold_target} {
          break
        }
        lassign [try_swap $inst $cell $twin $endpoint min setup [format {
          $slack_now > $slack_was + 0.05 && $around >= %s && $setup_now >= $setup_was - 0.05
          && $tns_now >= $tns_was - 0.05 && $hold_now >= min($hold_was, $slack_was) - 0.05} $setup_margin]] \
          ok slack_was slack_now around
        if {$ok} {
          incr swaps
          incr kept
          puts [format "%s: hold swap %s %s -> %s at %s: %.1f -> %.1f ps, setup through %.1f ps" \
            $tag [get_full_name $cell] $was $twin [get_full_name $endpoint] $slack_was $slack_now $around]
        }
      }
    }
    if {$kept == 0} {
      break
    }
  }
  return $swaps
}
