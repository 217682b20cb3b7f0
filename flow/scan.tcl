# Port buffers and scan chains of the MLSD

source flow/config.tcl
set_thread_count $threads

read_db $build_dir/place.odb
read_libs
source $platform_dir/setRC.tcl
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Port buffers
# The test inputs are held by case analysis in the functional constraints,
# which buffer_ports would skip, so they are freed here for it.
read_constraints constraints/mlsd_func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set port_buffer BUFx4_ASAP7_75t_L
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Clock domain of a flop: follow its clock net back through the root gates
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return ""
}

# Scan flops by domain
# A synchronizer's first stage stays off the chains: its SI takes its own D,
# so that it samples the other domain in every mode.
set flops [dict create clk {} pclk {}]
set held 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match *sync.stage1* [$inst getName]]} {
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect [[$inst findITerm D] getNet]
    incr held
    continue
  }
  set port [clock_port_of [$inst findITerm CLK]]
  if {![dict exists $flops $port]} {
    error "scan flop [$inst getName] has no clk or pclk root"
  }
  set location [$inst getLocation]
  dict lappend flops $port [list [lindex $location 0] [lindex $location 1] $inst]
}

# Chain order
# The clk flops are cut into vertical stripes of equal count from west to
# east, one a chain. Each chain runs north up the stripe's west half and back
# south down its east half, so both of its ends lie on the south edge with
# the scan pins.
proc stripe_order {members} {
  set members [lsort -integer -index 0 $members]
  set half [expr {[llength $members] / 2}]
  set up [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $members $half end]]
  set order {}
  foreach member [concat $up $down] {
    lappend order [lindex $member 2]
  }
  return $order
}

set clk_chains 15
set clk_flops [lsort -integer -index 0 [dict get $flops clk]]
set chains {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * [llength $clk_flops] / $clk_chains}]
  set last [expr {($chain + 1) * [llength $clk_flops] / $clk_chains - 1}]
  lappend chains [stripe_order [lrange $clk_flops $first $last]]
}
lappend chains [stripe_order [dict get $flops pclk]]

# Stitching
# SDFH has only QN, so each link inverts. scan_in feeds the first flop
# through a buffer beside its pin, and the last QN replaces the constant that
# the RTL gives scan_out ahead of its port buffer.
proc port_driver {name} {
  global block
  set net [[$block findBTerm $name] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "port $name has no driver"
  }
  return $driver
}

set report [open $build_dir/scan_report.txt w]
puts $report [format "%-6s %-5s %6s  %-40s %s" chain clock flops first last]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set in_buffer ""
  foreach load [$in_net getITerms] {
    set in_buffer [$load getInst]
  }
  if {$in_buffer eq ""} {
    set pin_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set in_buffer [odb::dbInst_create $block [$db findMaster $port_buffer] "scan_in_buffer_$chain"]
    $in_buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
    $in_buffer setPlacementStatus PLACED
    [$in_buffer findITerm A] connect $in_net
  }
  set link [[$in_buffer findITerm Y] getNet]
  if {$link eq "NULL"} {
    set link [odb::dbNet_create $block "scan_link_$chain"]
    [$in_buffer findITerm Y] connect $link
  }
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $link
    set qn [$inst findITerm QN]
    set link [$qn getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block "scan_link_[$inst getName]"]
      $qn connect $link
    }
  }
  set out_input [[[port_driver "scan_out\[$chain\]"] getInst] findITerm A]
  $out_input disconnect
  $out_input connect $link
  set clock [expr {$chain < $clk_chains ? "clk" : "pclk"}]
  puts $report [format "%-6d %-5s %6d  %-40s %s" $chain $clock [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
puts $report "synchronizer first stages held off the chains: $held"
close $report

# Buffers and ties left without a load
# The constants that drove scan_out in the RTL now drive nothing.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
      continue
    }
    set loaded 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set loaded 1
      }
    }
    if {!$loaded} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}

# Legalize the new buffers
detailed_placement
global_connect
check_placement -verbose

write_db $build_dir/scan.odb
