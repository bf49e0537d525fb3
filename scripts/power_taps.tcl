# Chip-grid taps of tayra_cdu: five points per rail on the TopMetal2 straps
#
# The taps spread over the L where the current is drawn: the west arm's top
# and middle, the south arm's west half, and two on the east end of the
# south arm beside the tree stack. Each point is a fraction of the bounding
# box, moved to the centre line of the nearest TopMetal2 strap of its net.
# The lines printed are the [power] sources of signoff/tayra_cdu.toml.

read_db $::env(TAPS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set box_width [expr {[$die dx] / double($dbu)}]
set box_height [expr {[$die dy] / double($dbu)}]
set notch_x [expr {0.60 * $box_width}]
set notch_y [expr {0.55 * $box_height}]

set fractions {{0.15 0.94} {0.45 0.76} {0.30 0.29} {0.84 0.47} {0.84 0.07}}

proc strap_lines {net_name} {
  upvar dbu dbu
  set lines {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      lappend lines [list [expr {[$wire xMin] / double($dbu)}] [expr {[$wire xMax] / double($dbu)}] \
        [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]]
    }
  }
  if {[llength $lines] == 0} {
    error "no TopMetal2 strap on $net_name"
  }
  return $lines
}

foreach net_name {VDD VSS} {
  set points {}
  foreach fraction $fractions {
    lassign $fraction fx fy
    set x [expr {round($fx * $box_width)}]
    set y [expr {$fy * $box_height}]
    if {$x > $notch_x && $y > $notch_y} {
      error "tap at ($x, $y) lies in the notch"
    }
    set best {}
    foreach line [strap_lines $net_name] {
      lassign $line x_min x_max center
      if {$x < $x_min || $x > $x_max} {
        continue
      }
      if {$best eq "" || abs($center - $y) < abs($best - $y)} {
        set best $center
      }
    }
    if {$best eq ""} {
      error "no $net_name strap on TopMetal2 passes x = $x um"
    }
    lappend points [format {["TopMetal2", %.1f, %.2f]} $x $best]
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
}
