# Synthesis of the MLSD to the ASAP7 SS libraries (yosys -c)

source flow/config.tcl
set rtl_files $::env(MLSD_RTL_FILES)

# Liberty, unpacked where ABC can read it
set lib_copy_dir $scratch_dir/lib
file mkdir $lib_copy_dir
set synth_libs {}
foreach lib [corner_libs SS] {
  if {[file extension $lib] eq ".gz"} {
    set copy $lib_copy_dir/[file rootname [file tail $lib]]
    exec gzip -dc $lib > $copy
  } else {
    set copy $lib_copy_dir/[file tail $lib]
    file copy -force $lib $copy
  }
  lappend synth_libs $copy
}
set flop_lib [lsearch -inline $synth_libs *SEQ_LVT_SS*]

set liberty_args {}
foreach lib $synth_libs {
  foreach vt $synth_vt_names {
    if {[string match *_${vt}_SS_* $lib]} {
      lappend liberty_args -liberty $lib
    }
  }
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

foreach lib $synth_libs {
  yosys read_liberty -lib -overwrite $lib
}
yosys read_liberty -lib $macro_lib

# Elaboration
yosys read_slang --top $design --keep-hierarchy --ignore-assertions \
  --blackboxed-module $macro_name {*}$rtl_files
yosys setattr -unset init
yosys hierarchy -check -top $design

# Arrays become registers word by word. Merged into wider words, their bits
# took names that the RTL gives to other bits. A register fed by an array is
# kept out of the read port (-nordff): merged, it came back as an unnamed flop
# with its reset moved behind it (bus_valid of the sample buffer).
yosys proc
yosys memory -nowiden -nordff

# Generic synthesis, one unit at a time
# The units under the top keep their hierarchy for the unit report and the
# floorplan. Everything inside a unit is flattened, so that ABC sees a whole
# unit, such as the minimum tree of the reliability unit, at once.
yosys setattr -mod -set keep_hierarchy 1 $design/c:* %M
yosys synth -top $design -flatten -booth -noabc -run :fine
yosys synth -top $design -noabc -extra-map +/choices/kogge-stone.v -run fine:check
yosys chformal -remove
yosys delete t:\$print

# Flops keep their register names, for equivalence checking. The renaming
# comes after the last optimization of the generic flops, which replaces a
# flop that it simplifies by one with a new name.
yosys splitnets
yosys opt -purge
yosys rename -wire t:\$_*DFF*_

# Mapping
yosys dfflibmap -liberty $flop_lib {*}$dont_use_args
yosys opt
yosys setundef -zero

# ABC maps for the delay budget of flow/config.tcl and sizes against a BUFx2
# driver and about four inputs of load.
set constraint_file $scratch_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load"
close $channel
yosys abc -D $synth_delay_target -constr $constraint_file {*}$liberty_args {*}$dont_use_args

yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
yosys insbuf -buf BUFx2_ASAP7_75t_L A Y
yosys tee -o $build_dir/synth_hierarchy.txt stat -hierarchy {*}$liberty_args -liberty $macro_lib

# Flattening names every cell after its instance path. A round trip through
# Verilog first gives the ABC cells short public names (_123_).
yosys write_verilog -noattr -noexpr -nohex -nodec $scratch_dir/synth_hierarchy.v
yosys design -reset
foreach lib $synth_libs {
  yosys read_liberty -lib -overwrite $lib
}
yosys read_liberty -lib $macro_lib
yosys read_verilog $scratch_dir/synth_hierarchy.v
yosys hierarchy -check -top $design
yosys flatten
yosys opt_clean -purge
yosys check -assert -mapped
yosys tee -o $build_dir/synth_stat.txt stat {*}$liberty_args -liberty $macro_lib

yosys write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
