# Session and reports shared by the ECO rounds

source flow/config.tcl
source flow/corners.tcl
set eco_threads 4
set_thread_count $eco_threads

# The functional constraints at 941 ps, with scan_en left free as in the
# flow, so that shift paths keep their hold check during repair
proc read_eco_constraints {} {
  set ::clock_tree_built 1
  read_constraints constraints/mlsd_eco_func.sdc
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  set_propagated_clock [all_clocks]
}

# Input and output of a round. The make fragment passes them; the defaults
# are the base's final database and the ECO build folder.
proc open_round {name default_db default_spef} {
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
  foreach corner {slow fast} {
    read_spef -corner $corner $input_spef
  }
  set block [ord::get_db_block]
}

# Master of every instance, to tell what a step changed
proc masters {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] [[$inst getMaster] getName]
  }
  return $result
}

proc changed_since {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $name
    }
  }
  return $changed
}

# Setup at SS, hold at both corners, TNS and failing setup endpoints
proc timing_figures {} {
  set figures [dict create]
  dict set figures setup_slow [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  dict set figures setup_fast [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] max]]
  dict set figures hold_slow [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]]
  dict set figures hold_fast [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
  dict set figures tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  dict set figures failing [llength [failing_paths]]
  return $figures
}

proc failing_paths {} {
  return [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
}

# Failing endpoints with their start and slack, for the next round to aim at
proc write_failing_endpoints {file} {
  set out [open $file w]
  foreach path [failing_paths] {
    puts $out [format "%8.1f %s %s" [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
  close $out
}

# SLVT share of the standard cells; taps, fill and decap are left out as in
# scripts/slvt_share.py
proc slvt_share {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {CORE_WELLTAP*} [$master getType]] \
        || [string match {CORE_SPACER*} [$master getType]] || [string match {ENDCAP*} [$master getType]]} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $total]
}

# Hold at the SRAM inputs, fast corner
# Each bank's worst hold slack over its data, address and enable pins, and
# the flops that launch those paths.
proc sram_hold {} {
  set banks [dict create]
  set launchers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set bank [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {wclk rclk}} {
        lappend pins [get_pins $bank/[[$iterm getMTerm] getName]]
      }
    }
    set worst 1e9
    foreach path [find_timing_paths -path_delay min -scenes fast -to $pins -group_path_count 100000 \
        -endpoint_path_count 4 -unique_paths_to_endpoint] {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      set start [get_property $path startpoint]
      if {[$start is_top_level_port]} {
        continue
      }
      set flop [get_full_name [$start instance]]
      dict lappend launchers $flop $bank
    }
    dict set banks $bank $worst
  }
  return [list $banks $launchers]
}

# Signal nets with two or more pins and no wire: after a round's
# incremental global route, the nets that the round unrouted and any whose
# wires that route took up as well (runs/eco-13)
proc unwired_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return [lsort $names]
}

# Writes the list of nets for the detailed router's check and the report
# after the incremental global route: the round's nets, then any net whose
# wires that route took up. Returns the latter.
proc write_route_nets {block route_nets file} {
  set taken {}
  foreach name [unwired_nets $block] {
    if {$name ni $route_nets} {
      lappend taken $name
    }
  }
  set out [open $file w]
  puts $out [join [concat $route_nets $taken] \n]
  close $out
  return $taken
}

proc write_round_report {file lines} {
  set out [open $file w]
  foreach line $lines {
    puts $out $line
  }
  close $out
  puts [join $lines \n]
}

proc figure_lines {before after} {
  set lines [list [format "%-28s %10s %10s" "" before after]]
  foreach {key label unit} {
    setup_slow "setup worst, SS" ps
    tns "TNS setup, SS" ps
    failing "failing endpoints, SS" ""
    setup_fast "setup worst, FF" ps
    hold_slow "hold worst, SS" ps
    hold_fast "hold worst, FF" ps
  } {
    if {$unit eq ""} {
      lappend lines [format "%-28s %10d %10d" $label [dict get $before $key] [dict get $after $key]]
    } else {
      lappend lines [format "%-28s %10.1f %10.1f %s" $label [dict get $before $key] [dict get $after $key] $unit]
    }
  }
  return $lines
}

# Wire and cell delay of the failing paths
# The delay from a driver pin to a load pin on a path is the net's wire
# delay to that load. Each failing path is written with its totals and its
# slowest wires, and every net with a wire over wire_limit is kept.
proc wire_stages {file limit} {
  set slow_nets [dict create]
  set out [open $file w]
  foreach path [failing_paths] {
    set cell 0.0
    set wire 0.0
    set slow {}
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne ""} {
        set delay [expr {$arrival - [lindex $previous 1]}]
        if {[get_property $pin direction] eq "input"} {
          set wire [expr {$wire + $delay}]
          if {$delay >= $limit} {
            set net [get_full_name [get_nets -of_objects $pin]]
            lappend slow [format "%s to %s %.1f" $net [get_full_name $pin] $delay]
            if {![dict exists $slow_nets $net] || [dict get $slow_nets $net] < $delay} {
              dict set slow_nets $net $delay
            }
          }
        } else {
          set cell [expr {$cell + $delay}]
        }
      }
      set previous [list $pin $arrival]
    }
    puts $out [format "%8.1f %s from %s cell %.1f wire %.1f" [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] $cell $wire]
    foreach line $slow {
      puts $out "         $line"
    }
  }
  close $out
  return $slow_nets
}
