# Kit views at the slow corner

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $::env(LIB_DIR)

# Read the layout views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
if {[info exists ::env(ENGINE_LEF)]} {
  read_lef $::env(ENGINE_LEF)
}

# Read the slow corner Liberty
# The kit's SIMPLE libraries time a few arcs from output pins, which STA warns about for every cell.
suppress_message STA 1212
foreach vt {L R SL} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}VT_SS_*.lib] {
    read_liberty $lib
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib
if {[info exists ::env(ENGINE_LIB)]} {
  read_liberty $::env(ENGINE_LIB)
}

set_thread_count 8
