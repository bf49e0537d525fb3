# Feeds for late macros in the closing round (sourced by flow/eco_close.tcl
# after flow/clock_branches.tcl; uses its tree walks, moves and failed macros,
# and new_buffer, core_point and iterm_location from flow/eco_lib.tcl)
#
# The branch balance moves a late macro's buffer to a point within
# 1,000 um. Every early point of the clk tree lies in the west half, near
# the clk port, so tree banks 4, 5 and 7 at the east end of the south arm
# found none: on the routed layout of commit f921e19 their leads were
# -0.077 to 0.190 ns against the specification's 0.3 (Clock tree). The
# taps of tree banks 4 to 7 lay 2.3 to 2.7 mm away, and that wire gave
# their macro buffers' inputs 0.41 to 0.55 ns of slew at the tree stage.
#
# Such macros, grouped by place (within feed_group_um of the group's first),
# share a feed: feed_stages sixteen-drive buffers spaced evenly on an
# L-shaped path from a free-tree point to the group's branch point, and
# there one more for each macro buffer, which drives that buffer's wire
# alone. The point carries one buffer input more and a short wire. The
# timer has no wire for the new nets, so the point is chosen on a model of
# the feed's delay at slow: the point's arrival plus feed_delay_base and
# feed_delay_per_mm of path length, aimed at feed_lead_target.
#
# The model comes from the extracted closing round of commit 9322692's
# flow, whose feed had four stages to the group's centre, moved off the
# macros up or down, and a last buffer beside each macro buffer: from the
# point to the macro buffers' outputs 1.43 ns over 2,988 um (tree banks 4
# and 5) and 0.97 ns over 1,088 um (capsule bank 2), 0.15 to 0.2 ns more
# than the placement estimate. Tree banks 6 and 7 came another 0.22 ns
# later (leads 0.228 to 0.230 ns), since the centre lay in the channel of
# banks 4 and 5; the branch point and a buffer for each macro there take
# that detour off the shared part.
# On the routed layout of commit f921e19 (scripts/macro_feed_dry.tcl, the
# branch point, five stages) the placement estimate gave the feed 0.1 ns
# more than the model, and extraction has given more than the estimate, so
# the target lies above the window's middle.

set feed_group_um 800
set feed_lead_min 0.45
set feed_move_max_um 600
set feed_stages 5
set feed_lead_target 0.85
set feed_delay_base 0.62
set feed_delay_per_mm 0.24
set feed_halo_um 20

# A place outside every macro and its halo: a point inside one moves to the
# nearer of the macro's lower and upper halo edge.
proc feed_clear_of_macros {x y} {
  global feed_halo_um
  set block [ord::get_db_block]
  set halo [expr {$feed_halo_um * [$block getDbUnitsPerMicron]}]
  foreach pass {1 2 3} {
    set moved 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
        set below [expr {[$box yMin] - $halo - 5000}]
        set above [expr {[$box yMax] + $halo + 5000}]
        set y [expr {$y - $below < $above - $y ? $below : $above}]
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  core_point $x $y
}

# The place of stage index of count on the L-shaped path from (tx, ty) to
# (cx, cy), first across, then up or down
proc feed_stage_place {index count tx ty cx cy} {
  set length [expr {abs($cx - $tx) + abs($cy - $ty)}]
  set along [expr {$count == 1 ? $length : double($length) * $index / ($count - 1)}]
  set across [expr {abs($cx - $tx)}]
  if {$along <= $across} {
    set x [expr {$tx + ($cx >= $tx ? 1 : -1) * $along}]
    set y $ty
  } else {
    set x $cx
    set y [expr {$ty + ($cy >= $ty ? 1 : -1) * ($along - $across)}]
  }
  feed_clear_of_macros [expr {int($x)}] [expr {int($y)}]
}

# The group's branch point: its centre, or, where that lies on a macro or
# its halo, the point beside that macro's edge on the clk port's side. The
# centre of tree banks 4 to 7 lies on banks 5 and 6; moved up or down it
# lay in one channel, 270 to 390 um of detour from the other's macros.
proc feed_branch_point {x y} {
  global feed_halo_um
  set block [ord::get_db_block]
  set halo [expr {$feed_halo_um * [$block getDbUnitsPerMicron]}]
  set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  foreach pass {1 2 3} {
    set moved 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
        if {$port_x < $x} {
          set x [expr {[$box xMin] - $halo - 5000}]
        } else {
          set x [expr {[$box xMax] + $halo + 5000}]
        }
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  core_point $x $y
}

# The step runs inside a procedure, so that its names leave the closing
# round's own alone (a first run of this file set the round's stage to 4).
proc macro_feeds {} {
  global branch_failed branch_block branch_moves branch_macro_buffers branch_new_mean branch_touched
  global branch_max_fanout branch_moved_nodes feed_group_um feed_lead_min feed_stages feed_lead_target
  global feed_delay_base feed_delay_per_mm feed_move_max_um
  set feed_buffers [lmap name $branch_failed {$branch_block findInst $name}]
  # A macro that the balance moved further than feed_move_max_um takes a
  # feed instead: in the closing round of commit 18ab1a9's flow capsule bank
  # 2 was moved 989 um for an estimated lead of 0.354 ns and came to
  # 0.250 ns on the routed layout.
  foreach move $branch_moves {
    lassign $move pin candidate
    set inst [$pin getInst]
    if {![string match clk_macro_buf_* [$inst getName]]} {
      continue
    }
    set distance [branch_distance [iterm_location $pin] [iterm_location [driver_iterm $candidate]]]
    if {$distance > $feed_move_max_um} {
      puts [format "  macro %-70s moved %.0f um: takes a feed instead" [$inst getName] $distance]
      lappend feed_buffers $inst
    }
  }
  set feed_groups {}
  foreach buffer $feed_buffers {
    lassign [$buffer getLocation] x y
    set joined 0
    for {set index 0} {$index < [llength $feed_groups]} {incr index} {
      lassign [lindex $feed_groups $index 0] first fx fy
      if {abs($x - $fx) + abs($y - $fy) <= $feed_group_um * [$branch_block getDbUnitsPerMicron]} {
        lset feed_groups $index [concat [lindex $feed_groups $index] [list [list $buffer $x $y]]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend feed_groups [list [list $buffer $x $y]]
    }
  }

  # A macro that the balance left in place with a lead under feed_lead_min
  # joins a group that lies within feed_group_um: on the routed layout of
  # commit f921e19 tree bank 6, beside banks 5 and 7, kept a tap 2.5 mm away
  # with a lead of 0.355 ns, just inside the window.
  set feed_moved [dict create]
  foreach move $branch_moves {
    dict set feed_moved [[[lindex $move 0] getInst] getName] 1
  }
  foreach inst $branch_macro_buffers {
    if {[lsearch -exact $feed_buffers $inst] >= 0 || [dict exists $feed_moved [$inst getName]]} {
      continue
    }
    set lead ""
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set lead [expr {$branch_new_mean - [branch_arrival $iterm]}]
        break
      }
    }
    if {$lead eq "" || $lead >= $feed_lead_min} {
      continue
    }
    lassign [$inst getLocation] x y
    for {set index 0} {$index < [llength $feed_groups]} {incr index} {
      lassign [lindex $feed_groups $index 0] first fx fy
      if {abs($x - $fx) + abs($y - $fy) <= $feed_group_um * [$branch_block getDbUnitsPerMicron]} {
        lset feed_groups $index [concat [lindex $feed_groups $index] [list [list $inst $x $y]]]
        lappend feed_buffers $inst
        puts [format "  macro %-70s lead %.3f ns: joins the feed of %s" [$inst getName] $lead [$first getName]]
        break
      }
    }
  }
  puts "macro feeds: [llength $feed_groups] for [llength $feed_buffers] macro buffers"

  set feed_built 0
  foreach group $feed_groups {
    set x_sum 0
    set y_sum 0
    foreach entry $group {
      lassign $entry buffer x y
      incr x_sum $x
      incr y_sum $y
    }
    lassign [feed_branch_point [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]] cx cy
    set here [list $cx $cy]

    # The point whose modelled lead lies nearest the target: any net of the
    # free tree that a buffer drives, with a free load. The branch balance's
    # points leave out nets with many registers below, because a move hangs
    # a wire on them; a feed hangs one buffer input.
    set best ""
    set best_cost 1e9
    foreach net [$branch_block getNets] {
      if {[$net getSigType] ne "CLOCK" || [string match clk_macro_* [$net getName]] || [dict exists $branch_touched [$net getName]]} {
        continue
      }
      set driver [driver_iterm $net]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      if {[llength [net_loads $net]] >= $branch_max_fanout || [branch_root $net] ne "port"} {
        continue
      }
      set ancestors [branch_ancestors $net]
      if {[llength $ancestors] == 0} {
        continue
      }
      set root_terms [[[branch_input [lindex $ancestors end]] getNet] getBTerms]
      if {[llength $root_terms] == 0 || [[lindex $root_terms 0] getName] ne "clk"} {
        continue
      }
      set below_moved 0
      foreach inst $ancestors {
        if {[dict exists $branch_moved_nodes [$inst getName]]} {
          set below_moved 1
          break
        }
      }
      if {$below_moved} {
        continue
      }
      set arrival [branch_arrival $driver]
      set place [iterm_location $driver]
      set distance [branch_distance $place $here]
      set lead [expr {$branch_new_mean - ($arrival + $feed_delay_base + $distance / 1000.0 * $feed_delay_per_mm)}]
      set cost [expr {abs($lead - $feed_lead_target)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $net $arrival $place $distance $lead]
      }
    }
    if {$best eq ""} {
      error "no free clk tree point for a macro feed to [[lindex $group 0 0] getName]"
    }
    lassign $best point arrival place distance lead
    lassign $place tx ty
    dict set branch_touched [$point getName] 1

    # The chain, from the point to the branch point, and there a last
    # buffer for each macro buffer, which drives its wire alone.
    set net $point
    for {set stage 0} {$stage < $feed_stages} {incr stage} {
      lassign [feed_stage_place $stage $feed_stages $tx $ty $cx $cy] x y
      set stage_buffer [new_buffer sg13g2_buf_16 clk_macro_feed $net {} $x $y]
      set net [[$stage_buffer findITerm X] getNet]
      $net setSigType CLOCK
      dict set branch_touched [$net getName] 1
    }
    foreach entry $group {
      lassign $entry buffer
      set last [new_buffer sg13g2_buf_16 clk_macro_feed $net [list [$buffer findITerm A]] $cx $cy]
      [[$last findITerm X] getNet] setSigType CLOCK
      dict set branch_touched [[[$last findITerm X] getNet] getName] 1
    }
    incr feed_built
    foreach entry $group {
      puts [format "  macro %-70s feed from %s (%.3f ns, %.0f um), lead %.3f ns (model)" [[lindex $entry 0] getName] \
        [$point getName] $arrival $distance $lead]
    }
  }
  puts "macro feeds built: $feed_built"
}
macro_feeds
