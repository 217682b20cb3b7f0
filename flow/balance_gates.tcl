# Gated branches against the ungated tree
# The builder puts the eleven root gates on a small tree of their own and
# balances it apart from the ungated registers, so the gated branches came
# 9 to 50 ps early (runs/cts-03). Each gate gets a chain of delay buffers
# ahead of its clock input, so that the median arrival of its registers
# meets that of the ungated registers. Needs gates, tree_nets and arrival.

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
    dict set gate_report [$gate getName] [list [lindex [dict get $gate_report [$gate getName]] 0] \
      [expr {[lindex [dict get $gate_report [$gate getName]] 1] + $count}]]
  }
  detailed_placement
  global_connect
  estimate_parasitics -placement
}
foreach gate $gates {
  set pins [branch_registers [[$gate findITerm GCLK] getNet]]
  set entry [dict get $gate_report [$gate getName]]
  dict set gate_report [$gate getName] [list {*}$entry [expr {$ungated_median - [median_arrival $pins]}]]
}
