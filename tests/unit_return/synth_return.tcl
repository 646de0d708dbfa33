# Return side synthesis for cell counts
yosys -import

set top $::env(RETURN_TOP)
set rtl $::env(RETURN_RTL)
set out $::env(RETURN_OUT)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# read the clock gate cell and the macros as black boxes
read_liberty -lib $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach macro {fakeregfile_128x64 fakeram_256x64} {
  read_liberty -lib $nldm/$macro.lib
}

# elaborate
set files {}
foreach name {sre_pkg sre_clock_gate sre_sram_1r1w_128x64 sre_sram_sp_256x64 sre_readcheck sre_shadow sre_errlog} {
  lappend files $rtl/$name.sv
}
read_slang --top $top --ignore-assertions {*}$files
hierarchy -check -top $top

# generic synthesis
synth -flatten -top $top
tee -o $out/$top.generic.stat stat

# map to the default flavour at SS
set libs {}
foreach group {SEQ AO INVBUF OA SIMPLE} {
  lappend libs -liberty [lindex [glob $nldm/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*] 0]
}
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4*}
dfflibmap {*}$libs {*}$dont_use
opt
setundef -zero
abc -D 909 {*}$libs {*}$dont_use
opt_clean -purge
tee -o $out/$top.stat stat {*}$libs
