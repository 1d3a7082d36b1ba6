# Pin stage placement

# The registers and clock gates next to a group of pins are fixed in a band along the die edge before global
# placement, each over the pin it serves, so that the paths between the pins and the spine cross an engine once.
# The caller sets band_low and band_high in um, and stage_pin to a command that returns the pin a cell serves, or
# nothing. Cells fill short columns two sites wide per cell, which leaves room for the stage's other cells.
# Expects block and margin from the floorplan, and leaves each cell's reserved span in stage_spans.

set band_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [ord::microns_to_dbu $band_low] && [$box yMax] <= [ord::microns_to_dbu $band_high] &&
      [$box xMax] - [$box xMin] > [ord::microns_to_dbu 100]} {
    lappend band_rows $row
  }
}
set band_rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $band_rows]
if {[llength $band_rows] < 8} {
  error "only [llength $band_rows] rows in the band from y = $band_low to $band_high um"
}

# Collect the taps and end caps already in the band
set blocked {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [$box yMin] >= [ord::microns_to_dbu $band_low] && [$box yMax] <= [ord::microns_to_dbu $band_high]} {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax]]
  }
}

# Give every stage cell the x of the pin it serves
set pin_x {}
foreach bterm [$block getBTerms] {
  dict set pin_x [$bterm getName] [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
}
set targets {}
foreach inst [$block getInsts] {
  set pin [$stage_pin [$inst getName]]
  if {$pin ne ""} {
    lappend targets [list $inst [dict get $pin_x $pin]]
  }
}
if {![llength $targets]} {
  error "no cells found for $stage_pin"
}

# Group the cells whose pins lie close together
set targets [lsort -integer -index 1 $targets]
set groups {}
set group {}
foreach entry $targets {
  if {[llength $group] && [lindex $entry 1] - [lindex $group end 1] > [ord::microns_to_dbu 20]} {
    lappend groups $group
    set group {}
  }
  lappend group $entry
}
lappend groups $group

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
set widest_reserve [tcl::mathfunc::max {*}[dict values $reserves]]

# Spread each group's columns over its pins
# A group takes as many columns as fit over its pins, and fills its columns from the lowest row up. Each column
# stands at the mean x of its own cells' pins, or just past the column before.
set column_width [expr {max(2 * 1350, $widest_reserve)}]
set row_count [llength $band_rows]
set row_end [lrepeat $row_count 0]
set next_x [ord::microns_to_dbu [expr {$margin + 2.0}]]
set placed 0
set deepest 0
set stage_spans {}
foreach group $groups {
  set span [expr {[lindex $group end 1] - [lindex $group 0 1]}]
  set columns [expr {max(($span / $column_width) + 1, ([llength $group] + $row_count - 1) / $row_count)}]
  set depth [expr {([llength $group] + $columns - 1) / $columns}]
  set deepest [expr {max($deepest, $depth)}]
  for {set first 0} {$first < [llength $group]} {incr first $depth} {
    set column [lrange $group $first [expr {$first + $depth - 1}]]
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $column {lindex $entry 1}]] / [llength $column]}]
    set column_x [expr {max($next_x, $mean - $column_width / 2)}]
    set filled 0
    foreach entry $column {
      lassign $entry inst x
      set row [lindex $band_rows $filled]
      set row_box [$row getBBox]
      set site [$row getSpacing]
      set width [dict get $reserves [regsub {x[0-9p]+(DC)?_ASAP7_75t_.*$} [[$inst getMaster] getName] {}]]

      # Step past any tap or end cap in the row, and past the reserve of the cell before
      set start [expr {max($column_x, [lindex $row_end $filled])}]
      set left [expr {[$row_box xMin] + (($start - [$row_box xMin] + $site - 1) / $site) * $site}]
      set moved 1
      while {$moved} {
        set moved 0
        foreach cell $blocked {
          lassign $cell xmin ymin xmax
          if {$ymin == [$row_box yMin] && $left < $xmax && $left + $width > $xmin} {
            set left [expr {[$row_box xMin] + (($xmax - [$row_box xMin] + $site - 1) / $site) * $site}]
            set moved 1
          }
        }
      }
      if {$left + $width > [$row_box xMax]} {
        error "no room left in the band for [$inst getName]"
      }
      lset row_end $filled [expr {$left + $width}]
      lappend stage_spans [list [$row_box yMin] $left [expr {$left + $width}]]
      set left [expr {$left + $site}]
      $inst setOrient [$row getOrient]
      $inst setLocation $left [$row_box yMin]
      $inst setPlacementStatus FIRM
      incr filled
      incr placed
    }
    set next_x [expr {$column_x + $column_width}]
  }
}
puts [format "Pin stages: %d cells of %s fixed between y = %.2f and %.2f um, up to %d rows deep" \
  $placed $stage_pin $band_low $band_high $deepest]
