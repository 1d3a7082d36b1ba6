# Fill, final database and routed timing

source $::env(FLOW_DIR)/corners.tcl
set out $::env(OUT_DIR)
set design $::env(DESIGN)
set started [clock seconds]

set source [expr {[info exists ::env(FINISH_SOURCE)] ? $::env(FINISH_SOURCE) : "5_route"}]
read_db $out/$source.odb
set block [ord::get_db_block]

# Carry the routed engine's implant obstructions into the database
# The top is placed on the placed engine's abstract, which lacks the SLVT implant shapes of the cells added later,
# and sign-off compares the engine master in this database with the routed engine's LEF (run 2026-12-23-pcd_top-gds).
# Routing reads no implant layer, so the shapes are added here, where the layout is written.
if {[info exists ::env(ENGINE_LEF)]} {
  set routed_db [odb::dbDatabase_create]
  odb::read_lef $routed_db $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
  odb::read_lef $routed_db $::env(ENGINE_LEF)
  set tech [[ord::get_db] getTech]
  foreach routed_master [[lindex [$routed_db getLibs] end] getMasters] {
    set master [[ord::get_db] findMaster [$routed_master getName]]
    set present {}
    foreach box [$master getObstructions] {
      dict set present [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
    set added 0
    foreach box [$routed_master getObstructions] {
      set layer [[$box getTechLayer] getName]
      set key [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[regexp {VT[NP]$} $layer] && ![dict exists $present $key]} {
        odb::dbBox_create $master [$tech findLayer $layer] {*}[lrange $key 1 end]
        incr added
      }
    }
    puts "Finish: $added implant obstructions of [$master getName] taken from its routed LEF"
  }
  odb::dbDatabase_destroy $routed_db
}

# Rename nets that share a cell's name
# The scan enable tree gives each buffer and its output net one name, which a Verilog netlist cannot hold.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "Finish: $renamed nets renamed apart from their cells"

# Fill every row
# Plain fillers only, since decap placed after routing can break spacing to the wires. The placer needs fillers of
# each Vt, so that a gap is filled with the flavour of its neighbours.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# Write the final database before extraction
# extract_parasitics drops the router's patches, so the database and the DEF are written first.
write_db $out/6_final.odb
write_def $out/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/6_final.v

# Give the upper layers a resistance
# The platform leaves M8 and M9 without one, which stops the power analysis (PSM-0021); these are the extraction rules' values.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $out/6_final.spef
}

# Read the constraints in the main mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Report routed timing at each corner
set report $out/6_final_timing.rpt
close [open $report w]
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $report
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set figures [open $out/6_final_figures.txt w]
foreach corner $corners {
  set values [list \
    wns_${corner}_ps [sta::worst_slack -max -scene $corner] \
    tns_${corner}_ps [sta::total_negative_slack -max -scene $corner] \
    whs_${corner}_ps [sta::worst_slack -min -scene $corner] \
    ths_${corner}_ps [sta::total_negative_slack -min -scene $corner]]
  foreach {key value} $values {
    puts $figures [format "%s %.1f" $key $value]
    puts [format "Figure %s: %.1f" $key $value]
  }
}

# Count cells and fill
set cells 0
set fill 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    incr fill
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
foreach {key value} [list \
  cells $cells \
  fill_cells $fill \
  cell_area_um2 [format %.1f $cell_area] \
  hold_buffer_area_pct [format %.2f [expr {100.0 * $hold_area / $cell_area}]] \
  finish_seconds [expr {[clock seconds] - $started}]] {
  puts $figures "$key $value"
  puts "Figure $key: $value"
}
close $figures
