# Top floorplan

source $::env(FLOW_DIR)/views.tcl
set out $::env(OUT_DIR)

read_verilog $out/1_synth.v
link_design pcd_top
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# Swap flops for scan flops
source $::env(FLOW_DIR)/scan_replace.tcl

# Buffer the ports
# Sign-off wants a buffer between each port and its logic. The first routed top had 83 inputs without one, the
# egress ready pins and scan inputs that run straight into an engine (run 2026-12-23-pcd_top-gds). scan_en is held
# by case analysis here and keeps the root of its own tree.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# Find the engines
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend engines $inst
  }
}
set engines [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $engines]
if {[llength $engines] != 8} {
  error "expected 8 engines, found [llength $engines]"
}
set engine_master [[lindex $engines 0] getMaster]
set engine_width [ord::dbu_to_microns [$engine_master getWidth]]
set engine_height [ord::dbu_to_microns [$engine_master getHeight]]

# Size the spine from its horizontal wiring
# The spine carries about SPINE_TRACKS wires on M4 (48 nm pitch) and M6 (64 nm pitch), filled to SPINE_TRACK_FILL.
set tracks_per_um [expr {1.0 / 0.048 + 1.0 / 0.064}]
set spine_height [expr {$::env(SPINE_TRACKS) / ($tracks_per_um * $::env(SPINE_TRACK_FILL))}]
set row_height 0.270
set spine_height [expr {ceil($spine_height / $row_height) * $row_height}]
set channel $::env(ENGINE_CHANNEL)
set edge $::env(TOP_EDGE)

# Frame the die around two rows of four engines
set site_width 0.054
set die_width [expr {2 * $edge + 4 * $engine_width + 3 * $channel}]
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set die_height [expr {2 * $edge + 2 * $engine_height + $spine_height}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]
set margin 1.080
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$::env(MAX_LAYER) -clock M2-$::env(MAX_LAYER)
puts [format "Top: die %.3f x %.3f um, engine %.3f x %.3f um, spine %.3f um, channel %.3f um" \
  $die_width $die_height $engine_width $engine_height $spine_height $channel]

# Place the engines
# u_engine_0..3 face the spine from the north as R0, u_engine_4..7 from the south as MX.
set top_y [expr {$edge + $engine_height + $spine_height}]
foreach inst $engines {
  regexp {([0-9]+)$} [$inst getName] -> index
  set column [expr {$index % 4}]
  set x [expr {$edge + $column * ($engine_width + $channel)}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $top_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $edge] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# Add keep-outs around the engines
set halo [ord::microns_to_dbu $::env(ENGINE_HALO)]
foreach inst $engines {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Block the channels between engines when asked
# Soft blockages empty the channels but pack the crossbars into the middle of the spine, so the build sets none
# and spreads the spine by its placement density instead.
set channel_blockages 0
if {$::env(CHANNEL_BLOCKAGE) ne "none"} {
  foreach row_y [list $edge $top_y] {
    for {set column 0} {$column < 3} {incr column} {
      set x_low [expr {$edge + $column * ($engine_width + $channel) + $engine_width}]
      set blockage [odb::dbBlockage_create $block \
        [ord::microns_to_dbu $x_low] [ord::microns_to_dbu $row_y] \
        [ord::microns_to_dbu [expr {$x_low + $channel}]] [ord::microns_to_dbu [expr {$row_y + $engine_height}]]]
      if {$::env(CHANNEL_BLOCKAGE) eq "soft"} {
        $blockage setSoft
      }
      incr channel_blockages
    }
  }
}
puts "Top: $channel_blockages $::env(CHANNEL_BLOCKAGE) placement blockages over the channels"

# Insert well taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(ENGINE_HALO) \
  -halo_width_y $::env(ENGINE_HALO)

# Collect the pin groups
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
proc matching {ports pattern} {
  lmap name $ports {expr {[regexp $pattern $name] ? $name : [continue]}}
}
set ingress [matching $ports {^ing[0-9]+_}]
set egress [matching $ports {^egr[0-9]+_}]
set west [concat [matching $ports {^scan_en$}] [matching $ports {^scan_in}]]
set east [matching $ports {^scan_out}]
set centre [matching $ports {^(clk|rst_n)$}]
set placed [concat $ingress $egress $west $east $centre]
set missing [lmap name $ports {expr {[lsearch -exact $placed $name] < 0 ? $name : [continue]}}]
if {[llength $missing]} {
  error "ports without a pin group: $missing"
}

# List the M5 tracks between two x positions
proc m5_tracks {x_low x_high} {
  set tracks {}
  for {set x [expr {0.012 + ceil(($x_low - 0.012) / 0.048) * 0.048}]} {$x < $x_high} {set x [expr {$x + 0.048}]} {
    lappend tracks $x
  }
  return $tracks
}

# Spread a pin group evenly over its tracks
proc place_on_tracks {names tracks y} {
  if {[llength $names] > [llength $tracks]} {
    error "[llength $names] pins for [llength $tracks] tracks"
  }
  set index 0
  foreach name $names {
    set x [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / [llength $names])}]]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.4} -force_to_die_boundary
    incr index
  }
}

# Order a port's pins with its control pins between the two halves of its data bus
# The stage cells that serve no data pin sit over the control pins, and at the end of a port they ran out of row.
proc port_pins {ports prefix} {
  set data [matching $ports "^${prefix}_data"]
  set half [expr {[llength $data] / 2}]
  return [concat [lrange $data 0 [expr {$half - 1}]] [matching $ports "^${prefix}_\[a-z\]+\$"] [lrange $data $half end]]
}

# Spread the ingress ports along the south edge and the egress ports along the north edge
# Global routing sees M7 over the engines, so a port's pins need not face a channel. Each ingress port spans the
# bottom engine of its column, egress port 0 the west two top engines and port 1 the east two, and clk and rst_n
# stand at the centre channel's mouth.
set column_pitch [expr {$engine_width + $channel}]
for {set port 0} {$port < 4} {incr port} {
  set x_low [expr {$edge + $port * $column_pitch}]
  place_on_tracks [port_pins $ports ing$port] [m5_tracks $x_low [expr {$x_low + $engine_width}]] 0.2
}
set centre_x [expr {$edge + 2 * $column_pitch - $channel / 2.0}]
place_on_tracks $centre [m5_tracks [expr {$centre_x - 1.0}] [expr {$centre_x + 1.0}]] 0.2
foreach port {0 1} {
  set x_low [expr {$edge + 2 * $port * $column_pitch}]
  place_on_tracks [port_pins $ports egr$port] [m5_tracks $x_low [expr {$x_low + 2 * $engine_width + $channel}]] \
    [expr {$die_height - 0.2}]
}
puts "Pins: [llength $ingress] ingress along the south edge and [llength $egress] egress along the north edge on M5"

# Place the scan pins on the west and east edges along the spine
set spine_low [expr {$edge + $engine_height}]
foreach side {west east} {
  set names [set $side]
  set pitch [expr {floor($spine_height / [llength $names] / 0.048) * 0.048}]
  set x [expr {$side eq "west" ? 0.2 : $die_width - 0.2}]
  set position 0
  foreach name $names {
    set y [expr {0.012 + round(($spine_low + ($position + 0.5) * $pitch - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.4 0.024} -force_to_die_boundary
    incr position
  }
}

# Fix the egress output stages in the north band
# The data registers go over the pins of their bits, and the control registers and clock gates over egrJ_ready.
proc egress_stage_pin {name} {
  if {![regexp {^g_egress\\?\[([0-9]+)\\?\]\.u_port\.u_stage\.(.*)$} $name -> port local]} {
    return ""
  }
  if {[regexp {^(pin_data|skid_data)\\?\[([0-9]+)\\?\]_reg$} $local -> kind index]} {
    return "egr${port}_data\[[expr {$index % 256}]\]"
  }
  return "egr${port}_ready"
}
set band_low [expr {$top_y + $engine_height + $::env(ENGINE_HALO)}]
set band_high [expr {$die_height - $margin}]
set stage_pin egress_stage_pin
source $::env(FLOW_DIR)/egress_stage_place.tcl

# Fix the ingress pin registers in the south band
# Each port's first registers on ingK_valid, ingK_last and ingK_data, and its ingK_credit register, go over their
# pins, with the port buffers and gates between them and the pins. Those are found by walking from each pin to the
# first flop, through the loads of an input and the drivers of an output.
set ingress_cells {}
foreach bterm [$block getBTerms] {
  if {![regexp {^ing[0-9]+_} [$bterm getName]]} {
    continue
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set nets [list [$bterm getNet]]
  for {set hop 0} {$hop < 4 && [llength $nets]} {incr hop} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        dict set ingress_cells [$inst getName] [$bterm getName]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
          continue
        }
        foreach other [$inst getITerms] {
          if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
}
proc ingress_stage_pin {name} {
  global ingress_cells
  return [expr {[dict exists $ingress_cells $name] ? [dict get $ingress_cells $name] : ""}]
}
set band_low $margin
set band_high [expr {$edge - $::env(ENGINE_HALO)}]
set stage_pin ingress_stage_pin
source $::env(FLOW_DIR)/egress_stage_place.tcl

# Close the rest of the south band to cells
# Open, the band drew each ingress port's buffer entries and read multiplexer down to the pin registers, and the
# multiplexer's outputs crossed the engine back to the spine (-106.8 ps at placement). Each row of the band is
# blocked but for the spans reserved for its fixed cells and its taps, and loses its taps where it holds no fixed cell.
set x_low [ord::microns_to_dbu $edge]
set x_high [ord::microns_to_dbu [expr {$die_width - $edge}]]
set spans {}
foreach span $stage_spans {
  lassign $span y left right
  dict lappend spans $y [list $left $right]
}
set taps {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[string match TAPCELL* [[$inst getMaster] getName]] && [$box yMax] <= [ord::microns_to_dbu $band_high] &&
      [$box xMin] >= $x_low && [$box xMax] <= $x_high} {
    dict lappend taps [$box yMin] $inst
  }
}
set removed_taps 0
set band_blockages 0
foreach row $band_rows {
  set box [$row getBBox]
  set y [$box yMin]
  set open {}
  if {[dict exists $spans $y]} {
    set open [dict get $spans $y]
    if {[dict exists $taps $y]} {
      foreach tap [dict get $taps $y] {
        lappend open [list [[$tap getBBox] xMin] [[$tap getBBox] xMax]]
      }
    }
  } elseif {[dict exists $taps $y]} {
    foreach tap [dict get $taps $y] {
      odb::dbInst_destroy $tap
      incr removed_taps
    }
  }
  set from $x_low
  foreach span [lsort -integer -index 0 $open] {
    lassign $span left right
    if {$left > $from} {
      odb::dbBlockage_create $block $from [$box yMin] $left [$box yMax]
      incr band_blockages
    }
    set from [expr {max($from, $right)}]
  }
  if {$from < $x_high} {
    odb::dbBlockage_create $block $from [$box yMin] $x_high [$box yMax]
    incr band_blockages
  }
}
puts "Top: south band closed but for its fixed cells, $band_blockages blockages, $removed_taps taps removed"

# Build the power grid
source $::env(FLOW_DIR)/pdn_top.tcl

write_db $out/2_floorplan.odb
write_sdc $out/2_floorplan.sdc
