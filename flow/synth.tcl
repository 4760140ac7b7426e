# Yosys synthesis at the slow corner, one level at a time
yosys -import

set top $::env(DESIGN)
set out_dir $::env(LEVEL_DIR)
set report_dir $::env(REPORT_DIR)

# Liberty views
set std_libs $::env(SYNTH_LIBS)
set macro_libs $::env(MACRO_LIBS)
read_liberty -overwrite -setattr liberty_cell -lib {*}$std_libs {*}$macro_libs

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

# RTL
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# The macro sits in a generate block of rre_sram_2p. We drop the block's
# prefix so that the instance reads u_bitmap_lo/u_macro in the netlist.
foreach module [tee -q -s result.string select -list-mod rre_sram_2p*] {
  foreach cell [tee -q -s result.string select -list $module/t:fakeregfile_*] {
    set name [lindex [split $cell /] end]
    yosys cd $module
    yosys rename $name u_macro
    yosys cd
  }
}

# Coarse synthesis, every module kept
synth -top $top -run :fine
keep_hierarchy
synth -top $top -run fine: -noabc
chformal -remove
delete t:\$print
opt -purge

# Flops named after their registers
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
dfflibmap -liberty $::env(SYNTH_DFF_LIB) {*}$dont_use
opt

# Logic mapping over all threshold voltages
setundef -zero
set constraint_file $out_dir/abc.constr
set constraints [open $constraint_file w]
puts $constraints "set_driving_cell $::env(SYNTH_DRIVER_CELL)"
puts $constraints "set_load $::env(SYNTH_LOAD_FF)"
close $constraints
set liberty_args {}
foreach lib $std_libs {
  lappend liberty_args -liberty $lib
}
abc {*}$liberty_args {*}$dont_use -constr $constraint_file -D $::env(SYNTH_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(SYNTH_TIEHI) -locell {*}$::env(SYNTH_TIELO)
insbuf -buf {*}$::env(SYNTH_BUFFER)

# Reports and netlist
tee -o $report_dir/synth_check.txt check
set stat_args {}
foreach lib [concat $std_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $report_dir/synth_cells.txt stat {*}$stat_args
check -assert -mapped
write_verilog -noexpr -nohex -nodec $out_dir/1_synth.v
