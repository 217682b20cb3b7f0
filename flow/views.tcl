# Liberty of one corner, and the abstract, for the hand-off of one revision
#
# With several corners loaded, a timing model takes the slow corner's
# clock-to-output delays at the fast corner too, so each corner is written
# in a session of its own (MLSD_CORNER = SS, TT or FF).

source flow/config.tcl

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set corner $::env(MLSD_CORNER)
set name [setting MLSD_VIEWS_NAME $design]
set views_dir [setting MLSD_VIEWS_DIR $build_dir/views]
file mkdir $views_dir

# Model constraints
# write_timing_model adds the delay of the driving cell at the clk port to
# every arc, so the model is written from a copy of the mode's constraints
# without set_driving_cell. It sets port delays, loads, derates and
# uncertainty aside by itself.
set constraints [setting MLSD_VIEWS_SDC constraints/mlsd_func.sdc]
set model_sdc $views_dir/${name}_model.sdc
set source [open $constraints]
set model [open $model_sdc w]
set command ""
set dropped 0
foreach line [split [read -nonewline $source] \n] {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  if {[regexp {^\s*set_driving_cell\s} $command]} {
    incr dropped
  } else {
    puts -nonewline $model $command
  }
  set command ""
}
if {$command ne ""} {
  error "views: $constraints ends inside a command"
}
close $source
close $model
puts "views: $dropped set_driving_cell commands left out of $model_sdc"

read_db [setting MLSD_VIEWS_DB $build_dir/final.odb]
set cell [[ord::get_db_block] getName]
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_liberty $macro_lib

set ::clock_tree_built 1
read_constraints $model_sdc
set_propagated_clock [all_clocks]
read_spef [setting MLSD_VIEWS_SPEF $build_dir/final.spef]

# Timing model and abstract
set liberty $views_dir/${name}_$corner.lib
write_timing_model -library_name ${name}_$corner -cell_name $cell $liberty

# Supply pins
# The model gives VDD and VSS as signal inputs. They are rewritten as the
# kit's cells give them, pg_pins with a voltage map, to match the abstract.
set file [open $liberty]
set text [read $file]
close $file
set found [regexp {\n(\s*)nom_voltage\s*:\s*([0-9.]+);} $text line indent voltage]
set map "$line\n${indent}voltage_map (VDD, $voltage);\n${indent}voltage_map (VSS, 0);"
incr found [regsub {\n\s*nom_voltage\s*:\s*[0-9.]+;} $text $map text]
foreach {supply type} {VDD primary_power VSS primary_ground} {
  incr found [regsub "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}" $text \
    "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }" text]
}
if {$found != 4} {
  error "views: supply pins or nominal voltage not found in $liberty"
}
set file [open $liberty w]
puts -nonewline $file $text
close $file
set written [list $liberty]
if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$name.lef
  lappend written $views_dir/$name.lef
}
foreach view $written {
  if {![file exists $view] || [file size $view] == 0} {
    error "views: $view was not written"
  }
}
