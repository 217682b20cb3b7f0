# Gated branches against the ungated tree
# The builder puts the eleven root gates on a small tree of their own and
# balances it apart from the ungated registers, so the gated branches came
# 9 to 50 ps early (runs/cts-03). Each gate is taken off the builder's own
# delay buffers and then gets a chain of delay buffers ahead of its clock
# input, so that the median arrival of its registers meets that of the
# ungated registers, and is then trimmed by faster buffers in its chain
# (runs/cts-07). Needs gates, tree_nets and arrival.

set gate_delay_buffer BUFx2_ASAP7_75t_SL

proc branch_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      lappend pins {*}[branch_registers [[$inst findITerm Y] getNet]]
    } elseif {[string match SDFH* $master] || [string match DFF* $master]} {
      lappend pins "[$inst getName]/CLK"
    }
  }
  return $pins
}

proc median_arrival {pins} {
  set values {}
  foreach pin $pins {
    lappend values [arrival $pin]
  }
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Delay chains of the tree builder ahead of the gates
# The builder balances latency by its own estimate and puts chains of up to
# four BUFx12 delay buffers ahead of some gates; the timer then read those
# branches 38 to 44 ps late (runs/cts-06), which delay buffers cannot mend.
# Each gate is first taken off such a chain, and buffers left driving
# nothing are removed.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set builder_chains {}
foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  set count 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    incr count
  }
  dict set builder_chains [$gate getName] $count
  if {$count == 0} {
    continue
  }
  set old [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $net
  while {1} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [net_driver $old]
    if {$loads > 0 || $driver eq ""} {
      break
    }
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $next
  }
}
estimate_parasitics -placement

set ungated_pins {}
foreach net $tree_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend ungated_pins "[$inst getName]/CLK"
    }
  }
}
set ungated_median [median_arrival $ungated_pins]

# Delay buffers between a gate's clock input and its feed, named by pass
proc add_gate_buffers {gate count pass} {
  global block db dbu gate_delay_buffer
  set clock_pin [$gate findITerm CLK]
  set feed [$clock_pin getNet]
  $clock_pin disconnect
  set location [$gate getLocation]
  for {set index 0} {$index < $count} {incr index} {
    set name "[$gate getName]_delay_${pass}_$index"
    set buffer [odb::dbInst_create $block [$db findMaster $gate_delay_buffer] $name]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {[lindex $location 0] - ($index + 1) * round(0.5 * $dbu)}] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    set feed $net
  }
  $clock_pin connect $feed
}

# A gate's registers' median arrival against the ungated median, in ps:
# positive when they are early
proc gate_offset {gate} {
  global ungated_median
  return [expr {$ungated_median - [median_arrival [branch_registers [[$gate findITerm GCLK] getNet]]]}]
}

# The gate's own delay buffers
proc gate_chain {gate} {
  set prefix "[$gate getName]_delay_"
  set chain {}
  set net [[$gate findITerm CLK] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || [string first $prefix [$driver getName]] != 0} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

set gate_report {}
foreach pass {1 2} {
  foreach gate $gates {
    set pins [branch_registers [[$gate findITerm GCLK] getNet]]
    set lag [expr {$ungated_median - [median_arrival $pins]}]
    if {$pass == 1} {
      dict set gate_report [$gate getName] [list $lag 0]
    }
    # One buffer ahead of a gate adds about 19 ps at SS (runs/cts-03).
    set count [expr {int(round($lag / 19.0))}]
    if {$count < 1} {
      continue
    }
    add_gate_buffers $gate $count $pass
    dict set gate_report [$gate getName] [list [lindex [dict get $gate_report [$gate getName]] 0] \
      [expr {[lindex [dict get $gate_report [$gate getName]] 1] + $count}]]
  }
  detailed_placement
  global_connect
  estimate_parasitics -placement
}
# Trim
# The buffers come in steps of about 19 ps, which left the gates up to 10 ps
# from the ungated median (runs/cts-06). A gate still early by more than
# gate_trim_ps gets one buffer more; then, while a gate is late by more
# than that, one buffer of its chain at a time is swapped to the faster
# buffer that brings its median closest to the ungated median.
set gate_trim_ps 3.0
set gate_trim_masters {BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
  BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set trim_report {}
foreach gate $gates {
  set added 0
  if {[gate_offset $gate] > $gate_trim_ps} {
    add_gate_buffers $gate 1 3
    set added 1
  }
  dict set trim_report [$gate getName] [list $added 0]
}
estimate_parasitics -placement
foreach gate $gates {
  set offset [gate_offset $gate]
  set swaps 0
  while {$offset < -$gate_trim_ps} {
    set best {}
    foreach buffer [gate_chain $gate] {
      set master [$buffer getMaster]
      if {[$master getName] ne $gate_delay_buffer} {
        continue
      }
      foreach name $gate_trim_masters {
        $buffer swapMaster [$db findMaster $name]
        set trial [gate_offset $gate]
        if {$best eq "" || abs($trial) < abs([lindex $best 2])} {
          set best [list $buffer $name $trial]
        }
        $buffer swapMaster $master
      }
    }
    if {$best eq "" || abs([lindex $best 2]) >= abs($offset)} {
      break
    }
    lassign $best buffer name offset
    $buffer swapMaster [$db findMaster $name]
    incr swaps
  }
  dict set trim_report [$gate getName] [list [lindex [dict get $trim_report [$gate getName]] 0] $swaps]
}
detailed_placement
global_connect
estimate_parasitics -placement

foreach gate $gates {
  set entry [dict get $gate_report [$gate getName]]
  dict set gate_report [$gate getName] [list {*}$entry [gate_offset $gate]]
}
