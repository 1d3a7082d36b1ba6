# Port registers at the die edge

# Keep each port's pin registers in the border strip in front of its own pins
# The ingress and egress pins sit 170 um from the spine, past the engines, and the registers at the pins have less
# than half a cycle to them. In the strip, the long wire falls on the register-to-register side of each crossing.
set core [$block getCoreArea]
set strip [ord::microns_to_dbu $::env(PIN_STRIP)]
set margin [ord::microns_to_dbu $::env(PIN_REGION_MARGIN)]

proc port_x_range {block pattern} {
  set xs {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    error "no port matches $pattern"
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

set groups {}
for {set port 0} {$port < 4} {incr port} {
  lappend groups [list ingress_$port ing${port}_* "g_ingress\\\[$port\\\].u_port.pin_*" south]
}
for {set port 0} {$port < 2} {incr port} {
  lappend groups [list egress_$port egr${port}_* "g_egress\\\[$port\\\].u_port.pin_*" north]
}

foreach entry $groups {
  lassign $entry name ports registers side
  lassign [port_x_range $block $ports] x_low x_high
  set x_low [expr {max([$core xMin], $x_low - $margin)}]
  set x_high [expr {min([$core xMax], $x_high + $margin)}]
  if {$side eq "south"} {
    set y_low [$core yMin]
    set y_high [expr {[$core yMin] + $strip}]
  } else {
    set y_low [expr {[$core yMax] - $strip}]
    set y_high [$core yMax]
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[string match $registers $plain] && [[$inst getMaster] isSequential]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "no register matches $registers"
  }
  puts [format "Pin region %s: %d registers in %.1f to %.1f um, %s strip" $name $count \
    [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $x_high] $side]
}
