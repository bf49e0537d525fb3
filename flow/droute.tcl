# Detailed routing with antenna repair, shared by the repair stage on the
# routed database (flow/eco.tcl). flow/route.tcl holds the same steps inline
# and moves to these procedures at its next change, since an edit there runs
# detailed routing again.

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Congested guides
# Global routing may leave up to GROUTE_OVERFLOW_MAX gcells one track over
# and then flags every guide of each net through them as congested, which
# the detailed router refuses (DRT-0352). Those guides are written again
# unflagged, so that the detailed router routes them and its violation count
# judges the spots.
proc unflag_congested_guides {} {
  set congested_guides 0
  set congested_nets 0
  foreach net [[ord::get_db_block] getNets] {
    set flagged {}
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} {
        lappend flagged $guide
      }
    }
    if {[llength $flagged] == 0} {
      continue
    }
    incr congested_nets
    foreach guide $flagged {
      set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      $copy setIsJumper [$guide isJumper]
      odb::dbGuide_destroy $guide
      incr congested_guides
    }
  }
  puts "guides flagged congested and written again: $congested_guides on $congested_nets nets"
}

# Detailed route, then antenna repair
# Signals stay on Metal1 to Metal5; TopMetal1 and TopMetal2 belong to the
# grid. While nets break the antenna rule, diodes go in beside their gates
# and the router runs again, up to three rounds; the fill is taken out for
# the diodes and placed again. Returns the nets still over the rule.
proc route_with_antenna_repair {name} {
  global fill_cells reports
  set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
  detailed_route -droute_end_iter 20 -output_drc $reports/${name}_drc.rpt -verbose 1
  set antenna_nets [check_antennas -report_file $reports/${name}_antenna_first.rpt]
  puts "antenna nets after detailed route: $antenna_nets"
  set antenna_rounds 0
  while {$antenna_nets > 0 && $antenna_rounds < 3} {
    incr antenna_rounds
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    detailed_placement
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    detailed_route -droute_end_iter 20 -output_drc $reports/${name}_drc.rpt -verbose 1
    set antenna_nets [check_antennas -report_file $reports/${name}_antenna.rpt]
    puts "antenna nets after repair round $antenna_rounds: $antenna_nets"
  }
  return $antenna_nets
}
