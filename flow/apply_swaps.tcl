# Vt swaps chosen by a timing session, made on a copy of its input database

# No timer or global router runs here, so every wire stays in place. Swaps
# made in the timing session itself take up the wires of the cell's nets.
read_db $::env(MLSD_SWAP_INPUT)
set block [ord::get_db_block]

set swaps [open $::env(MLSD_SWAP_LIST)]
set count 0
while {[gets $swaps line] >= 0} {
  lassign $line name was now
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $was} {
    error "apply_swaps: $name is not a $was in $::env(MLSD_SWAP_INPUT)"
  }
  set master [[ord::get_db] findMaster $now]
  if {$master eq "NULL"} {
    error "apply_swaps: no cell $now"
  }
  $inst swapMaster $master
  incr count
}
close $swaps

write_db $::env(MLSD_SWAP_OUTPUT)
puts "apply_swaps: $count cells swapped"
