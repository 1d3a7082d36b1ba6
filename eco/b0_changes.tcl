# B0 changes against A0

source $::env(FLOW_DIR)/b0_counts.tcl
set out $::env(OUT_DIR)
set design $::env(DESIGN)
set a0_odb $::env(A0_DIR)/6_final.odb
set b0_odb [expr {[info exists ::env(B0_ODB)] ? $::env(B0_ODB) : "$out/6_final.odb"}]
set share 0.04

# Read both databases
# The LEFs come with each database, so no library is read here.
proc block_of {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}
set a0_block [block_of $a0_odb]
set b0_block [block_of $b0_odb]
puts "B0 changes: $b0_odb against $a0_odb"

# Note each A0 cell's master and place
set physical {CORE_SPACER CORE_WELLTAP ENDCAP}
set a0_cells [dict create]
foreach inst [$a0_block getInsts] {
  if {[[$inst getMaster] getType] ni $physical} {
    dict set a0_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# Sort each B0 cell as added, resized or moved
set added 0
set resized 0
set moved 0
set changed 0
set seen [dict create]
foreach inst [$b0_block getInsts] {
  if {[[$inst getMaster] getType] in $physical} {
    continue
  }
  set name [$inst getName]
  dict set seen $name 1
  if {![dict exists $a0_cells $name]} {
    incr added
    incr changed
    continue
  }
  lassign [dict get $a0_cells $name] master location
  set is_resized [expr {$master ne [[$inst getMaster] getName]}]
  set is_moved [expr {$location ne [$inst getLocation]}]
  incr resized $is_resized
  incr moved $is_moved
  if {$is_resized || $is_moved} {
    incr changed
  }
}
set removed 0
foreach name [dict keys $a0_cells] {
  if {![dict exists $seen $name]} {
    incr removed
    incr changed
  }
}

# Judge the changes against the A0 count
set instances [countable_instances $a0_block]
set allowed [expr {int($share * $instances)}]
set lines [list \
  "design $design" \
  "a0_instances $instances" \
  "allowed $allowed (4% of A0 instances)" \
  "cells_added $added" \
  "cells_resized $resized" \
  "cells_moved $moved" \
  "cells_removed $removed" \
  "cells_changed $changed" \
  "changes_within [expr {$changed <= $allowed ? "yes" : "no"}]"]
set channel [open $out/b0_changes.txt w]
foreach line $lines {
  puts $channel $line
  puts "B0 changes: $line"
}
close $channel
if {$changed > $allowed} {
  puts "FAIL: $design B0 changes $changed cells, over $allowed (4% of $instances A0 instances)"
  exit 1
}
puts "Done: $design B0 changes $changed cells, within $allowed"
