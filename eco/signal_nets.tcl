# Nets routed as clock nets for their layers, set back to SIGNAL after the route

set input_db $::env(MLSD_ECO_INPUT)
set list_file $::env(MLSD_ECO_NETS)
read_db $input_db
set block [ord::get_db_block]

set names {}
set file [open $list_file]
foreach line [split [read $file] \n] {
  set name [string trim $line]
  if {$name ne ""} {
    lappend names $name
  }
}
close $file

# A listed net that is not CLOCK here did not reach the router as one, so
# its layers were not the clock range.
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "signal_nets: $name is not in $input_db"
  }
  if {[$net getSigType] ne "CLOCK"} {
    error "signal_nets: $name is [$net getSigType], not CLOCK, in $input_db"
  }
  if {[$net getWire] eq "NULL"} {
    error "signal_nets: $name has no wires in $input_db"
  }
  $net setSigType SIGNAL
}

write_db $input_db
puts "signal_nets: [llength $names] nets set back to SIGNAL in $input_db"
