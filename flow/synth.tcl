# Synthesis
yosys -import

set top $::env(DESIGN)
set out $::env(OUT_DIR)
set lib_dir $::env(LIB_DIR)

# Load the slow corner views
set vts {L R SL}
set cell_libs {}
foreach vt $vts {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_*.lib]
  }
}
set seq_lib [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_*.lib]
set macro_libs [glob $lib_dir/fakeram7_64x256.lib]
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib -ignore_miss_func $lib
}

# Read the RTL in compile order
set files [exec python3 -c "import json,sys; print(' '.join(json.load(open(sys.argv\[1\]))\['files'\]))" $::env(DESIGN_JSON)]
# Arrays are read as memories and mapped word by word, so that their registers keep the RTL's names
set slang_args [list -D SYNTHESIS --top $top --ignore-assertions]
set blackboxes [expr {[info exists ::env(BLACKBOX)] ? $::env(BLACKBOX) : ""}]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
if {[info exists ::env(CHASE_POSITIONS)] && $::env(CHASE_POSITIONS) ne ""} {
  lappend slang_args -G CHASE_POSITIONS=$::env(CHASE_POSITIONS)
}
read_slang {*}$slang_args {*}$files
setattr -unset init

# Elaborate and flatten below the top
hierarchy -check -top $top
synth -top $top -flatten -extra-map +/choices/kogge-stone.v -run :fine

# Map generic logic without the adder cells
synth -top $top -noabc -extra-map +/choices/kogge-stone.v -run fine:check
chformal -remove
delete t:\$print
yosys rename -wire -suffix _reg t:\$_*DFF* t:\$_*SDFF* t:\$_*DLATCH*
opt -purge

# Map flops to cells that have a scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* ASYNC*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Map logic over three Vt flavours, LVT first
setundef -zero
set abc_args [list -D $::env(CLOCK_PERIOD_PS)]
foreach lib $cell_libs {
  lappend abc_args -liberty $lib
}
abc {*}$abc_args {*}$dont_use_args

# Clean up names and constants
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
splitnets
opt_clean -purge

# Drop the parameter from the hardened engines
# The top instantiates pcd_engine without an override, and the netlist reader of the layout tools rejects parameters on a black box.
foreach module $blackboxes {
  setparam -unset CHASE_POSITIONS t:$module
}

# Report and write the netlist
tee -o $out/synth_check.txt check -mapped
set stat_args {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $out/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
