# Floorplan and scan targets of tayra_cdu, checked on a placed database (openroad -exit)

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] verdict.tcl]

proc um {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

# Outline
# The die is an L: a box less its northeast notch, which takes 40% of the
# width and 45% of the height.
set problems {}
set die [$block getDieArea]
set box_width [$die xMax]
set box_height [$die yMax]
set notch_x [expr {round(0.60 * $box_width)}]
set notch_y [expr {round(0.55 * $box_height)}]
set points {}
set polygon_points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$polygon_points size]} {incr index} {
  set point [$polygon_points get $index]
  lappend points [list [$point getX] [$point getY]]
}
if {[lindex $points 0] eq [lindex $points end]} {
  set points [lrange $points 0 end-1]
}
set expected [list [list 0 0] [list $box_width 0] [list $box_width $notch_y] \
  [list $notch_x $notch_y] [list $notch_x $box_height] [list 0 $box_height]]
foreach corner $expected {
  set close 0
  foreach point $points {
    if {abs([lindex $point 0] - [lindex $corner 0]) <= $dbu && abs([lindex $point 1] - [lindex $corner 1]) <= $dbu} {
      set close 1
    }
  }
  if {!$close} {
    lappend problems "die has no corner at ([um [lindex $corner 0]], [um [lindex $corner 1]])"
  }
}
if {[llength $points] != 6} {
  lappend problems "die polygon has [llength $points] corners, not 6"
}
verdict "outline is the L ([um $box_width] x [um $box_height] um, notch from ([um $notch_x], [um $notch_y]))" $problems

# Utilization over the L
# Cells and macros over the die's L, the area from which the specification
# sized the outline at 53%.
set l_area [expr {double($box_width) * $box_height - double($box_width - $notch_x) * ($box_height - $notch_y)}]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
set low $::env(UTIL_MIN)
set high $::env(UTIL_MAX)
set problems {}
if {$utilization < $low || $utilization > $high} {
  lappend problems [format "%.1f%% is outside %s%% to %s%%" $utilization $low $high]
}
verdict [format "utilization over the L %.1f%% (cells %.0f um2, macros %.0f um2, L %.0f um2)" \
  $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {$l_area / $dbu / $dbu}]] $problems

# Notch keep-out
# No row, cell, pin, grid shape, route guide or wire may enter the notch.
proc in_notch {box} {
  global notch_x notch_y
  return [expr {[$box xMax] > $notch_x && [$box yMax] > $notch_y}]
}
set problems {}
set guide_problems {}
# Guides are whole gcells, and the gcell grid is not aligned to the notch's
# edges, so a guide in the gcell column or row that the edge cuts reaches
# into the notch by less than one gcell while its wires stay outside (the
# wire verdict judges those). A guide fails when it reaches deeper.
set edge_guides 0
set gcell_step 0
set gcell_grid [$block getGCellGrid]
if {$gcell_grid ne "NULL"} {
  set grid_x [$gcell_grid getGridX]
  if {[llength $grid_x] > 1} {
    set gcell_step [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  }
}
foreach row [$block getRows] {
  if {[in_notch [$row getBBox]]} {
    lappend problems "row [$row getName]"
  }
}
foreach inst [$block getInsts] {
  if {[in_notch [$inst getBBox]]} {
    lappend problems "instance [$inst getName]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[in_notch $box]} {
        lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[in_notch $box]} {
        lappend problems "[$net getName] shape at ([um [$box xMin]], [um [$box yMin]])"
      }
    }
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[in_notch $box]} {
      set depth [expr {min([$box xMax] - $notch_x, [$box yMax] - $notch_y)}]
      if {$depth > $gcell_step} {
        lappend guide_problems "[$net getName] route guide on [[$guide getLayer] getName] [um $depth] um into the notch"
      } else {
        incr edge_guides
      }
    }
  }
  # A routed wire is read point by point: its bounding box is not offered
  # to Tcl. Its segments run along one axis, so one that enters the notch,
  # the box's northeast corner, has an end point inside it.
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        if {$x > $notch_x && $y > $notch_y} {
          lappend problems "[$net getName] wire on [[$decoder getLayer] getName] at ([um $x], [um $y])"
          break
        }
      }
    }
  }
}
verdict "notch keep-out on every layer: rows, cells, pins, grid shapes and wires" $problems
# Guides are kept apart, so that a wire in the notch is never hidden behind
# the first twenty guides of a long list.
verdict "notch keep-out on every layer: route guides ($edge_guides in the gcells that the notch's edges cut, gcell [um $gcell_step] um)" $guide_problems

# Pin sides
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [$bpin getPlacementStatus] eq "NONE"} {
    return ""
  }
  return [$bpin getBBox]
}

set caps_west $box_width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    set caps_west [expr {min($caps_west, [[$inst getBBox] xMin])}]
  }
}
set problems {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $name]
  if {$box eq ""} {
    lappend problems "$name is not placed"
    continue
  }
  if {[string match pose_* $name]} {
    set side [expr {[$box xMin] == 0 && [$box yMax] <= $notch_y ? "ok" : "not on the west edge of the south arm"}]
  } elseif {[string match res_* $name]} {
    set side [expr {[$box xMax] == $notch_x && [$box yMin] >= $notch_y ? "ok" : "not on the notch's inner west edge"}]
  } elseif {[string match apb_* $name] || $name in {pclk presetn}} {
    set side [expr {[$box yMax] == $notch_y && [$box xMin] >= $notch_x ? "ok" : "not on the notch's inner south edge"}]
  } else {
    set side [expr {[$box yMin] == 0 && [$box xMax] < $caps_west ? "ok" : "not on the south edge west of the capsule banks"}]
  }
  if {$side ne "ok"} {
    lappend problems "$name at ([um [$box xMin]], [um [$box yMin]]) is $side"
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$layer ni {Metal2 Metal3}} {
    lappend problems "$name is on $layer"
  }
}
verdict "pin sides" $problems

# Macros
# R0 or MX only, so the pins lie on the south or north edge. Pins face logic
# through a channel of at least 40 um, and a macro may abut another only
# back to back.
set channel_min [expr {40 * $dbu}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set problems {}
if {[llength $macros] != 15} {
  lappend problems "[llength $macros] macros, not 15"
}
foreach inst $macros {
  set name [$inst getName]
  set orientation [$inst getOrient]
  set box [$inst getBBox]
  if {$orientation ni {R0 MX}} {
    lappend problems "$name is $orientation"
    continue
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    lappend problems "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] || [in_notch $box]} {
    lappend problems "$name lies outside the core"
  }
  if {$orientation eq "R0"} {
    set front_low [expr {[$box yMin] - $channel_min}]
    set front_high [$box yMin]
  } else {
    set front_low [$box yMax]
    set front_high [expr {[$box yMax] + $channel_min}]
  }
  if {$front_low < [$core yMin] || $front_high > [$core yMax]} {
    lappend problems "$name faces the core edge with its pins"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} {
      continue
    }
    if {[$other_box yMax] > $front_low && [$other_box yMin] < $front_high} {
      lappend problems "$name pins face [$other getName] closer than 40 um"
    }
    if {[$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
verdict "macro orientation, pin channels and overlaps" $problems

# Routing layers
# Signals on Metal2 to Metal5 above the Metal1 pins, and the grid on Metal1,
# Metal5, TopMetal1 and TopMetal2 (with the macros' own Metal4 pins).
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set grid_layers {Metal1 Metal4 Metal5 TopMetal1 TopMetal2}
set problems {}
set guides 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] ni $grid_layers} {
          lappend problems "[$net getName] strap on [[$box getTechLayer] getName]"
          break
        }
      }
    }
    continue
  }
  foreach guide [$net getGuides] {
    incr guides
    if {[[$guide getLayer] getName] ni $signal_layers} {
      lappend problems "[$net getName] routed on [[$guide getLayer] getName]"
      break
    }
  }
}
verdict "routing layers ($guides route guides read)" $problems

# Scan chains
# Until chains are stitched, every scan flop has SCE on scan_en and SCD tied
# low. Once stitched, no SCD is tied.
set scan_flops {}
set problems {}
set tied 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set sce [$inst findITerm SCE]
  lappend scan_flops $inst
  set enable_net [$sce getNet]
  if {$enable_net eq "NULL"} {
    lappend problems "[$inst getName] SCE is open"
  }
  set data_net [[$inst findITerm SCD] getNet]
  if {$data_net eq "NULL"} {
    lappend problems "[$inst getName] SCD is open"
    continue
  }
  foreach iterm [$data_net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
      incr tied
    }
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master] && ![string match u_tap.* [$inst getName]] && ![string match u_tck_reset.* [$inst getName]]} {
    lappend problems "[$inst getName] is a plain flop ($master)"
  }
}
set stitched [expr {[llength $scan_flops] - $tied}]
if {$::env(CHAINS) eq "unstitched"} {
  if {$stitched != 0} {
    lappend problems "$stitched scan flops are stitched, but the flow expects none yet"
  }
  verdict "scan flops ([llength $scan_flops], chains not stitched yet)" $problems
} else {
  # Lengths, boxes, latches and order are measured by scripts/check_chains.tcl
  # against the chain description; here every scan flop must be stitched.
  if {$tied != 0} {
    lappend problems "$tied scan flops still have SCD tied low"
  }
  verdict "scan flops ([llength $scan_flops], all stitched)" $problems
}

puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
