# Egress output stage placement

# Each port's stage registers and clock gates are fixed in the band between the top engines and the north edge,
# before global placement, so that egrJ_ready and the pin register paths stay local. The pin and skid registers of
# each data bit stand under the pin of that bit, and the control registers and clock gates under egrJ_ready. Each
# cell keeps a free site on each side, which leaves room for the stage's multiplexers and buffers around them.
# Expects block and band_low from the floorplan.

set band_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [ord::microns_to_dbu $band_low] && [$box xMax] - [$box xMin] > [ord::microns_to_dbu 100]} {
    lappend band_rows $row
  }
}
set band_rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $band_rows]
if {[llength $band_rows] < 8} {
  error "only [llength $band_rows] rows in the north band"
}

# Collect the taps and end caps already in each band row
set blocked {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [$box yMin] >= [ord::microns_to_dbu $band_low]} {
    dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Give every stage cell the x of the pin it serves
set pin_x {}
foreach bterm [$block getBTerms] {
  dict set pin_x [$bterm getName] [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
}
set targets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^g_egress\\?\[([0-9]+)\\?\]\.u_port\.u_stage\.(.*)$} $name -> port local]} {
    continue
  }
  if {[regexp {^(pin_data|skid_data)\\?\[([0-9]+)\\?\]_reg$} $local -> kind index]} {
    set x [dict get $pin_x "egr${port}_data\[[expr {$index % 256}]\]"]
  } else {
    set x [dict get $pin_x "egr${port}_ready"]
  }
  lappend targets [list $inst $x]
}
if {![llength $targets]} {
  error "no egress stage cells found"
}

# Reserve for each cell the widest size of its kind and a site on each side
# The resizer may later swap a fixed cell for a stronger one in place, which must not overlap a tap or a neighbour.
set reserves {}
foreach entry $targets {
  set master [[lindex $entry 0] getMaster]
  set kind [regsub {x[0-9p]+(DC)?_ASAP7_75t_.*$} [$master getName] {}]
  if {![dict exists $reserves $kind]} {
    set widest 0
    foreach lib [[ord::get_db] getLibs] {
      foreach other [$lib getMasters] {
        if {[regexp "^${kind}x\[0-9p\]+(DC)?_ASAP7_75t_" [$other getName]]} {
          set widest [expr {max($widest, [$other getWidth])}]
        }
      }
    }
    dict set reserves $kind [expr {$widest + 2 * [[lindex $band_rows 0] getSpacing]}]
  }
}

# Put each cell at the free place nearest its pin
# Cells go in the order of their pins, each into the band row where it lands closest to its pin, and the rows
# nearest the pins win a tie.
set targets [lsort -integer -index 1 $targets]
set band_rows [lreverse $band_rows]
set row_end [lrepeat [llength $band_rows] 0]
set placed 0
set worst_offset 0
foreach entry $targets {
  lassign $entry inst x
  set width [dict get $reserves [regsub {x[0-9p]+(DC)?_ASAP7_75t_.*$} [[$inst getMaster] getName] {}]]
  set best {}
  set index 0
  foreach row $band_rows {
    set row_box [$row getBBox]
    set site [$row getSpacing]

    # Step past any tap or end cap in the row, and past the reserve of the cell before
    set start [expr {max($x - $width / 2, [lindex $row_end $index], [$row_box xMin])}]
    set left [expr {[$row_box xMin] + (($start - [$row_box xMin] + $site - 1) / $site) * $site}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach cell [expr {[dict exists $blocked [$row_box yMin]] ? [dict get $blocked [$row_box yMin]] : {}}] {
        lassign $cell xmin xmax
        if {$left < $xmax && $left + $width > $xmin} {
          set left [expr {[$row_box xMin] + (($xmax - [$row_box xMin] + $site - 1) / $site) * $site}]
          set moved 1
        }
      }
    }
    set offset [expr {abs($left + $width / 2 - $x)}]
    if {$left + $width <= [$row_box xMax] && (![llength $best] || $offset < [lindex $best 0])} {
      set best [list $offset $index $left]
    }
    incr index
  }
  if {![llength $best]} {
    error "no room in the north band for [$inst getName]"
  }
  lassign $best offset index left
  set row [lindex $band_rows $index]
  lset row_end $index [expr {$left + $width}]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$left + [$row getSpacing]}] [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  set worst_offset [expr {max($worst_offset, $offset)}]
  incr placed
}
puts [format "Egress stages: %d cells fixed in %d rows above y = %.2f um, at most %.2f um from their pins" \
  $placed [llength $band_rows] $band_low [ord::dbu_to_microns $worst_offset]]
