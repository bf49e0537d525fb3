# Detailed routing of tayra_cdu on Metal1 to Metal5, after fill

read_db $::env(FLOW_OUT)/4_3_grepair.odb
source flow/setup.tcl
source flow/rc.tcl
set_thread_count $::env(ROUTE_THREADS)
set reports $out/reports

# Fill
# The kit's fill cells carry no decap, and placed before routing they stay
# clean against the wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Congested guides
# Global routing leaves up to GROUTE_OVERFLOW_MAX gcells one track over
# (flow/groute.tcl) and then flags every guide of each net through them as
# congested, which the detailed router refuses (DRT-0352). Those guides are
# written again unflagged, so that the detailed router routes them and its
# violation count judges the spots; the count is reported here.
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

# Detailed route
# Signals stay on Metal1 to Metal5. TopMetal1 and TopMetal2 belong to the grid.
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
# A report after every pass shows where violations stay while the router runs.
# On the first full pass the router was down to about 70 violations after
# five passes and then held them for twenty more at two to three minutes a
# pass, so it stops after 20 passes and what is left is reported.
detailed_route -droute_end_iter 20 -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 1 -verbose 1

# Antennas
# Repair on the guides (flow/grepair.tcl) left 32 nets over the ratio after
# detailed routing on the first pass. The router's own wires are checked now;
# while nets break the rule, diodes go in beside their gates and the router
# runs again. The fill is taken out for the diodes and placed again.
set antenna_nets [check_antennas -report_file $reports/5_route_antenna_first.rpt]
puts "antenna nets after detailed route: $antenna_nets"
set antenna_rounds 0
while {$antenna_nets > 0 && $antenna_rounds < 3} {
  incr antenna_rounds
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  detailed_placement
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  detailed_route -droute_end_iter 20 -output_drc $reports/5_route_drc.rpt -verbose 1
  set antenna_nets [check_antennas -report_file $reports/5_route_antenna.rpt]
  puts "antenna nets after repair round $antenna_rounds: $antenna_nets"
}
check_antennas -report_file $reports/5_route_antenna.rpt

write_db $out/5_route.odb
