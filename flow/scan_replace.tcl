# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net to drive the scan flops"
}

# Swap each DFFHQN for the SDFH of its drive and Vt
# odb swaps masters only between equal pin lists, so each flop is rebuilt under its own name with its nets.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $name"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Buffer scan_en as a tree
# scan_en is constant under case analysis, so repair_design never buffers it, and a single net to every SE pin stalls the
# placer's parasitic estimate. The loads are split in name order (which keeps registers together) under leaf buffers,
# and each level again until one root is left on the port. Placement regroups them by location.
set fanout 24
set loads [lsort -dictionary -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} \
  [$scan_enable getITerms]]
set level 0
while {[llength $loads] > 1 || $level == 0} {
  set master [$db findMaster [expr {$level == 0 ? "BUFx4_ASAP7_75t_L" : "BUFx12f_ASAP7_75t_L"}]]
  set inputs {}
  for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
    set name scan_en_tree_${level}_[llength $inputs]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    foreach iterm [lrange $loads $first [expr {$first + $fanout - 1}]] {
      $iterm disconnect
      $iterm connect $net
    }
    lappend inputs [$buffer findITerm A]
  }
  puts "Scan enable tree: level $level with [llength $inputs] buffers for [llength $loads] loads"
  set loads $inputs
  incr level
}
[lindex $loads 0] connect $scan_enable

# Count flops left without a scan twin
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![regexp {^(SDFH|ICG)} [$master getName]] && ![$master isBlock]} {
    puts "Plain flop: [$inst getName] ([$master getName])"
    incr plain
  }
}
puts "Scan replacement: $swapped flops swapped, $plain left plain"
