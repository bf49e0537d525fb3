# Signal pins of tayra_cdu by edge: one line per port or bus

read_db $::env(PINS_DB)
source flow/outline.tcl
lassign [l_outline] box_width box_height notch_x notch_y
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pins grouped by bus
# A pin belongs to the edge that its centre lies within 1 um of.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  regsub {\[[0-9]+\]$} $name {} bus
  set boxes [concat {*}[lmap pin [$bterm getBPins] {$pin getBoxes}]]
  if {[llength $boxes] != 1} {
    error "$name has [llength $boxes] pin shapes"
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$x < 1.0} {
    set edge west
    set along $y
  } elseif {$y < 1.0} {
    set edge south
    set along $x
  } elseif {abs($x - $notch_x) < 1.0 && $y > $notch_y} {
    set edge "notch west"
    set along $y
  } elseif {abs($y - $notch_y) < 1.0 && $x > $notch_x} {
    set edge "notch south"
    set along $x
  } else {
    error "$name at ($x, $y) um lies on no edge of the L"
  }
  set key [list $bus $edge [[$box getTechLayer] getName]]
  dict lappend groups $key $along
}

puts [format "box %.2f x %.2f um, notch from x = %.2f, y = %.2f um" $box_width $box_height $notch_x $notch_y]
puts [format "%-12s %-12s %-7s %5s %9s %9s" Port Edge Layer Pins From To]
set rows {}
dict for {key positions} $groups {
  set positions [lsort -real $positions]
  lappend rows [list {*}$key [llength $positions] [lindex $positions 0] [lindex $positions end]]
}
foreach row [lsort -index 1 [lsort -real -index 4 $rows]] {
  puts [format "%-12s %-12s %-7s %5d %9.2f %9.2f" {*}$row]
}
