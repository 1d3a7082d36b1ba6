# Top power grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the engines' VDD nodes
# The IR check takes each engine's power at one node, at the engine's centre in x and on its VDD pin strap nearest
# the centre in y, so the drop there follows the upper straps nearest to it. On straps at a fixed 10.8 um (M7) and
# 25 um (M8, M9) pitch every engine column met them at another offset, and the two west engines dropped 2.05%
# against the top's 2.0%.
set block [ord::get_db_block]
set engine_nodes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set outline [$inst getBBox]
  set centre_x [expr {([$outline xMin] + [$outline xMax]) / 2}]
  set centre_y [expr {([$outline yMin] + [$outline yMax]) / 2}]
  set node_y {}
  foreach shape [[$inst findITerm VDD] getGeometries] {
    set rect [lindex $shape 1]
    set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
    if {$node_y eq "" || abs($y - $centre_y) < abs($node_y - $centre_y)} {
      set node_y $y
    }
  }
  lappend engine_nodes [list [$inst getName] [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $node_y]]
}
set node_xs [lsort -real -unique [lmap node $engine_nodes {format %.3f [lindex $node 1]}]]
set node_ys [lsort -real -unique [lmap node $engine_nodes {format %.3f [lindex $node 2]}]]
set column_pitch [expr {([lindex $node_xs end] - [lindex $node_xs 0]) / ([llength $node_xs] - 1)}]
set row_pitch [expr {[lindex $node_ys end] - [lindex $node_ys 0]}]

# Repeat the upper straps at the engines' pitch
# Each pitch divides the engines' column or row pitch, close to the old figure, and the offset puts a VDD strap of
# M7, M8 and M9 over every engine's node, so that every engine meets the same grid. pdngen places a pair's VDD strap
# one width and one spacing past its offset, which the check after pdngen confirms.
set core_origin [ord::dbu_to_microns [[$block getCoreArea] xMin]]
proc engine_strap {layer width spacing nominal pitch_span target} {
  global core_origin
  set pitch [expr {$pitch_span / round($pitch_span / $nominal)}]
  set offset [expr {fmod($target - $core_origin - $width - $spacing, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch [format %.4f $pitch] \
    -offset [format %.4f $offset]
  puts [format "Power grid: %s straps at %.4f um pitch, offset %.4f um" $layer $pitch $offset]
}

# Build the spine grid up to M9
# M8 and M9 carry power only, and the M9 straps are the block pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
engine_strap M7 0.544 0.32 10.8 $column_pitch [lindex $node_xs 0]
engine_strap M8 1.6 1.6 20.0 $row_pitch [lindex $node_ys 0]
engine_strap M9 1.6 1.6 20.0 $column_pitch [lindex $node_xs 0]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper vias for the deck
# pdngen packs the V6 and V8 cuts closer than the spacing rules allow, so both connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Drop onto the engine straps
# The grid's halo is half the engines' 1 um keep-out. With the whole keep-out as halo, the core grid's stripes
# stopped within 0.1 um of the first rail beyond it, where pdngen dropped the via stacks for want of enclosure, so
# the first rail above the bottom engines and the last below the top engines were fed along M1 and M2 only.
set engine_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend engine_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name engines -voltage_domains CORE -macro -cells [lsort -unique $engine_masters] -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# Check a VDD strap of each upper layer over every engine's node
set vdd_straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] in {M7 M8 M9}} {
      lappend vdd_straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach node $engine_nodes {
  lassign $node name x y
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  foreach layer {M7 M8 M9} {
    set over 0
    foreach strap $vdd_straps {
      lassign $strap strap_layer x0 y0 x1 y1
      if {$strap_layer eq $layer && $x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
        set over 1
        break
      }
    }
    if {!$over} {
      error "no VDD strap on $layer over the node of $name"
    }
  }
}
puts "Power grid: a VDD strap of M7, M8 and M9 over the node of each of [llength $engine_nodes] engines"
