# Bounding box and notch corner of the L outline in the open database, in um

proc l_outline {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set box_width [expr {[$die xMax] / double($dbu)}]
  set box_height [expr {[$die yMax] / double($dbu)}]

  set points [[$block getDieAreaPolygon] getPoints]
  set corners {}
  set inner {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    set x [expr {[$point getX] / double($dbu)}]
    set y [expr {[$point getY] / double($dbu)}]
    lappend corners [list $x $y]
    if {$x > 0 && $x < $box_width && $y > 0 && $y < $box_height} {
      lappend inner [list $x $y]
    }
  }
  if {[$die xMin] != 0 || [$die yMin] != 0 || [llength $inner] != 1} {
    error "die is not an L from the origin with one notch corner: $corners"
  }
  lassign [lindex $inner 0] notch_x notch_y
  if {[lsearch $corners [list $notch_x $box_height]] < 0 || [lsearch $corners [list $box_width $notch_y]] < 0} {
    error "notch is not at the northeast corner: $corners"
  }
  return [list $box_width $box_height $notch_x $notch_y]
}
