# Detailed routing with antenna repair, for the first detailed route
# (flow/route.tcl) and the repair rounds on the routed layout (flow/eco.tcl,
# flow/eco_close.tcl)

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

# Detailed route with pins the router cannot reach
# After an engineering change the router can stop with DRT-1231 (a pin
# without an access point) on a net the change did not touch, beside a new
# or moved cell; the second run of flow/eco.tcl stopped so at
# u_apb.wdata_q[8]/SCD. The router's messages go to a file as well, every
# net on the named instances loses its wires, and the router runs again, up
# to four times. Any other error stops the stage.
proc detailed_route_retrying {name args} {
  global reports
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set log $reports/${name}_droute_$attempt.log
    if {![catch {tee -file $log [list detailed_route {*}$args]} message]} {
      return
    }
    if {$message ne "DRT-1231"} {
      error "detailed route stopped: $message"
    }
    set input [open $log r]
    set text [read $input]
    close $input
    set unwired 0
    foreach {-> pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "DRT-1231 names $pin, which is not in the database"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr unwired
        }
      }
    }
    puts "detailed route attempt $attempt stopped on DRT-1231; wires taken off $unwired nets"
    if {$unwired == 0} {
      error "detailed route stopped on DRT-1231 with no wire left to take off"
    }
  }
  error "detailed route stopped on DRT-1231 four times"
}

# Detailed route, then antenna repair
# Signals stay on Metal1 to Metal5; TopMetal1 and TopMetal2 belong to the
# grid. While nets break the antenna rule, diodes go in beside their gates
# and the router runs again, up to three rounds; the fill is taken out for
# the diodes and placed again. Returns the nets still over the rule.
# The repair rounds (retrying 1) route through detailed_route_retrying and
# unflag the diodes' guides before each new route. The first detailed route
# (retrying 0) calls the router as it always has, with a violation report
# after every pass of its first run, and neither retries nor unflags.
proc route_with_antenna_repair {name {retrying 1}} {
  global fill_cells reports
  set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
  if {$retrying} {
    detailed_route_retrying $name -droute_end_iter 20 -output_drc $reports/${name}_drc.rpt -verbose 1
  } else {
    detailed_route -droute_end_iter 20 -output_drc $reports/${name}_drc.rpt -drc_report_iter_step 1 -verbose 1
  }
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
    if {$retrying} {
      # The diodes' nets are routed again globally, and guides through a
      # crowded gcell come back flagged (DRT-0352 stopped the fifth run of
      # flow/eco.tcl here).
      unflag_congested_guides
      detailed_route_retrying ${name}_antenna_$antenna_rounds -droute_end_iter 20 -output_drc $reports/${name}_drc.rpt -verbose 1
    } else {
      detailed_route -droute_end_iter 20 -output_drc $reports/${name}_drc.rpt -verbose 1
    }
    set antenna_nets [check_antennas -report_file $reports/${name}_antenna.rpt]
    puts "antenna nets after repair round $antenna_rounds: $antenna_nets"
  }
  return $antenna_nets
}
