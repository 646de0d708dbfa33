# Synthesis
yosys -import
source flow/settings.tcl

set lib_dir $::env(LIB_DIR)
set out_dir $::env(FLOW_DIR)
set rtl_files $::env(RTL_FILES)

# read cells and macros as black boxes
foreach lib [lsort [glob $lib_dir/*_SS_*.lib]] {
  read_liberty -lib -overwrite $lib
}
foreach macro $macro_masters {
  read_liberty -lib $platform_dir/lib/NLDM/$macro.lib
}

# elaborate
set slang_args [list -D SYNTHESIS --top $top --ignore-assertions --no-implicit-memories]
foreach macro $macro_masters {
  lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $top

# generic synthesis, flat
synth -flatten -top $top -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# keep register names for equivalence
splitnets
yosys rename -wire t:*DFF*

# map flops, then logic in the default flavour
set map_libs {}
foreach lib [lsort [glob $lib_dir/*_${vt_default}_SS_*.lib]] {
  lappend map_libs -liberty $lib
}
set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}
dfflibmap {*}$map_libs {*}$dont_use
opt

# Map for delay without ABC's buffering and sizing, so that the placer's repair sees the real loads.
set abc_script $out_dir/abc_delay.script
set handle [open $abc_script w]
puts $handle "&get -n\n&st\n&dch\n&nf\n&st\n&syn2\n&if -g -K 6\n&synch2\n&nf\n&put\ntopo\nstime -c"
close $handle
set handle [open $out_dir/abc.constr w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898"
close $handle
setundef -zero
abc -script $abc_script {*}$map_libs {*}$dont_use -constr $out_dir/abc.constr -D $::env(CORE_PERIOD)

# clean up and tie off
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$port_buffer

# check and write
tee -o $out_dir/reports/synth_check.txt check
tee -o $out_dir/reports/synth_stat.txt stat {*}$map_libs
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
