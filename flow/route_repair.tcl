# Repair slew on the routed wires

source $::env(FLOW_DIR)/corners.tcl
set out $::env(OUT_DIR)
set started [clock seconds]

read_db $out/5_route.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set block [ord::get_db_block]

# Time the extracted wires at every corner
# Repair before routing worked from estimates, and the extracted wires left ports and long nets over the slew limit.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/5_2_repair_before.spef
foreach corner $corners {
  read_spef -corner $corner $out/5_2_repair_before.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators > $out/5_2_repair_before.rpt

# Note every cell before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair with margin, then legalise
set slew_margin $::env(REPAIR_SLEW_MARGIN)
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
detailed_placement
check_placement -verbose

# Unroute every net of a new, moved or resized cell
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Route repair: [dict size $touched] nets to route again"
global_route -end_incremental
global_connect

# Route the touched nets in detail
detailed_route \
  -output_drc $out/5_2_repair_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1

set violations 0
if {[file exists $out/5_2_repair_drc.rpt]} {
  set channel [open $out/5_2_repair_drc.rpt]
  foreach line [split [read $channel] \n] {
    if {[string match "*violation type:*" $line]} {
      incr violations
    }
  }
  close $channel
}
puts "Figure repair_router_violations: $violations"
puts "Route repair: stage took [expr {[clock seconds] - $started}] s"

write_db $out/5_2_repair.odb
