yosys -import

set top $::env(TOP)
set out $::env(OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out/reports

# libraries at ss, lvt only
set cell_libs {}
foreach name {
  AO_LVT_SS_nldm_211120.lib.gz
  INVBUF_LVT_SS_nldm_220122.lib.gz
  OA_LVT_SS_nldm_211120.lib.gz
  SIMPLE_LVT_SS_nldm_211120.lib.gz
  SEQ_LVT_SS_nldm_220123.lib
} {
  lappend cell_libs $lib_dir/asap7sc7p5t_$name
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs $::env(MACRO_LIBS)

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib $lib
}

# rtl
# SYNTHESIS keeps code that serves only assertions out of the netlist.
set slang_args [list --top $top --ignore-assertions -D SYNTHESIS]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# generic synthesis, by module
synth -top $top -noabc

# register names
# Flops are named after the bit that they drive in their own module, before the
# design is flattened and mapped, so that the netlist's registers carry the RTL's
# hierarchical names. Ports are split too, except the top's, so that a register
# behind an output port is named after it and not after the net outside.
set modules [tee -q -s result.string select -list-mod *]
foreach module $modules {
  if {$module ne $top} {
    splitnets -ports $module
  }
}
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
flatten
opt -purge

# flops
# Only DFFHQNx1 is allowed, because the floorplan swaps every flop for its
# scan twin SDFHx1 and DFFHQx4 has none.
set flop_dont_use {}
foreach cell {DFFHQNx2* DFFHQNx3* DFFHQx4* DFFL* DFFASR* SDF* ICG* DHL* DLL*} {
  lappend flop_dont_use -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$flop_dont_use
opt

# combinational mapping for delay
# The stock adder map is left out: FAx1 and HAxp5 are slow at ss.
set period_ps $::env(PERIOD_PS)
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file

set abc_args [list -script $::env(FLOW_HOME)/scripts/abc_area.script -constr $constraints -D $period_ps]
foreach lib $cell_libs {
  lappend abc_args -liberty $lib
}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*} {
  lappend abc_args -dont_use $cell
}
abc {*}$abc_args

splitnets
opt_clean -purge
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge

# reports
set stat_args {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $out/reports/1_synth_stat.txt stat {*}$stat_args
tee -o $out/reports/1_synth_check.txt check -mapped
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# OpenSTA reads no parameters on an instance, so those of the blocks are dropped.
set file [open $out/1_synth.v]
set netlist [read $file]
close $file
foreach module $::env(BLACKBOXES) {
  regsub -all "(\n  $module) #\\((\n    \\.\\w+\\(\[^)\]*\\),?)+\n  \\)" $netlist {\1} netlist
}
set file [open $out/1_synth.v w]
puts -nonewline $file $netlist
close $file
