# Parasitics of the routed database

source $::env(FLOW_DIR)/corners.tcl
set out $::env(OUT_DIR)
set stage $::env(EXTRACT_STAGE)

read_db $out/$stage.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Extract in a session of its own
# extract_parasitics drops the router's patches from the database in memory, so nothing is written back here.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/$stage.spef
puts "Extract: wrote $out/$stage.spef"
