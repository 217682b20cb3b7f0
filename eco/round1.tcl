# ECO round 1 at 941 ps: Vt swaps on the failing setup paths

source eco/session.tcl
source flow/vt_swaps.tcl
set start_time [clock seconds]
open_round round1 $build_dir/final.odb $build_dir/final.spef

set before [timing_figures]
write_failing_endpoints $output_dir/${round}_endpoints_before.txt
lassign [sram_hold] bank_hold_before sram_launchers
set original [masters]

# Vt swaps
# The global router must be in incremental mode before any cell changes, or
# it crashes on the change (SIGSEGV in addDirtyNet). Pin swaps are turned off
# because repair_timing still makes them after the swap sequence, and a
# swapped pin leaves the routed wires on the wrong pins.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
repair_timing -setup -setup_margin 5 -sequence vt_swap -skip_pin_swap -repair_tns 100 -max_passes 10

# The last pass of repair_timing also sizes cells up, which moves their pins
# off the routed wires. Each such cell keeps its original size in the new Vt.
foreach name [changed_since $original] {
  set inst [$block findInst $name]
  set was [dict get $original $name]
  set now [[$inst getMaster] getName]
  regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $was -> was_cell was_vt
  regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $now -> now_cell now_vt
  if {$was_cell ne $now_cell} {
    set twin [[ord::get_db] findMaster ${was_cell}_ASAP7_75t_$now_vt]
    if {$twin eq "NULL"} {
      set twin [[ord::get_db] findMaster $was]
    }
    $inst swapMaster $twin
  }
}

# The scan flops are outside repair_timing, so the launch and capture flops
# of the endpoints still under the margin are tried one Vt faster, each
# kept only where every hold path from and into it keeps 2 ps
# (flow/vt_swaps.tcl).
set flop_swaps [swap_flops_for_setup 5.0 2.0 $round]
set swapped [changed_since $original]

# Flops that drive SRAM inputs
# A faster launch flop eats into the 10 to 20 ps of hold slack at the bank
# pins at FF. Every bank whose launch flops were swapped is timed again, and
# if its hold fails those swaps are undone.
# The timer names instances without the database's escapes.
set swapped_launchers {}
foreach name $swapped {
  if {[dict exists $sram_launchers [string map {\\ {}} $name]]} {
    lappend swapped_launchers $name
  }
}
set reverted {}
if {[llength $swapped_launchers] > 0} {
  set bank_hold_after [lindex [sram_hold] 0]
  foreach flop $swapped_launchers {
    foreach bank [dict get $sram_launchers [string map {\\ {}} $flop]] {
      if {[dict get $bank_hold_after $bank] < 0} {
        [$block findInst $flop] swapMaster [[ord::get_db] findMaster [dict get $original $flop]]
        lappend reverted $flop
        break
      }
    }
  }
  if {[llength $reverted] > 0} {
    set swapped [changed_since $original]
  }
}
set bank_hold_after [lindex [sram_hold] 0]

set after [timing_figures]
lassign [slvt_share] slvt_cells standard_cells
set slvt_pct [expr {100.0 * $slvt_cells / $standard_cells}]
if {$slvt_pct > 35.0} {
  error "$round: SLVT share [format %.1f $slvt_pct]% is over 35%"
}

# Swaps and parasitics
# The incremental global router takes up the wires of every net on a changed
# cell, so this session writes no database. flow/apply_swaps.tcl makes the
# same swaps on a copy of the input, whose wires and parasitics then stand.
set out [open $output_dir/${round}_swaps.txt w]
foreach name $swapped {
  puts $out [list $name [dict get $original $name] [[[$block findInst $name] getMaster] getName]]
}
close $out
file copy -force $input_spef $output_dir/$round.spef

# Reports
write_failing_endpoints $output_dir/${round}_endpoints.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {capacitance slew fanout} > $output_dir/${round}_paths.txt

set lines [list "$round: $input_db at 941 ps" ""]
lappend lines {*}[figure_lines $before $after]
set worst_bank_before [tcl::mathfunc::min {*}[dict values $bank_hold_before]]
set worst_bank_after [tcl::mathfunc::min {*}[dict values $bank_hold_after]]
lappend lines [format "%-28s %10.1f %10.1f ps" "SRAM input hold worst, FF" $worst_bank_before $worst_bank_after]
lappend lines ""
lappend lines "Vt swaps [llength $swapped], of which flops for setup by flow/vt_swaps.tcl $flop_swaps, flops driving SRAM inputs [llength $swapped_launchers], undone [llength $reverted]"
lappend lines "flops driving SRAM inputs [dict size $sram_launchers]"
lappend lines [format "SLVT %d of %d standard cells, %.1f%%" $slvt_cells $standard_cells $slvt_pct]
lappend lines "" [format "%-40s %10s %10s" "SRAM hold at FF" before after]
foreach bank [lsort [dict keys $bank_hold_before]] {
  lappend lines [format "%-40s %10.1f %10.1f ps" $bank [dict get $bank_hold_before $bank] [dict get $bank_hold_after $bank]]
}
lappend lines "" "$round took [expr {[clock seconds] - $start_time}] s"
write_round_report $output_dir/${round}_report.txt $lines
