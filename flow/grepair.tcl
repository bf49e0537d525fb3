# Design, hold and antenna repair of tayra_cdu on the routed guides of
# flow/groute.tcl, which the database holds, and global route again

read_db $::env(FLOW_OUT)/4_2_groute.odb
source flow/setup.tcl
source flow/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_antennanp}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
# Every sign-off mode holds scan_en by case analysis, so its own transitions
# are never timed there. The flow frees it for the shift paths' hold only.
set_false_path -setup -from [get_ports scan_en]
# The TAP's mode registers are held by case analysis in every mode, which
# leaves their nets to the whole design unbuffered. They are freed here so
# that repair_design buffers them.
foreach register {scan_mode_q bist_mode_q} {
  unset_case_analysis [get_pins -of_objects [get_cells u_tap.$register*] -filter "direction == output"]
}
set reports $out/reports

# Notch
# The global router's grid is the die's bounding box, so it took the notch
# as free space: 417 guides of the first route lay in it. Routing
# obstructions over the notch on every routing layer keep wires out of it.
# They must stand before the first estimate from the guides below, which
# builds the router's grid: created after it, they changed nothing.
set block [ord::get_db_block]
set die [$block getDieArea]
set box_width [$die xMax]
set box_height [$die yMax]
set notch_x [expr {round(0.60 * $box_width)}]
set notch_y [expr {round(0.55 * $box_height)}]
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer $notch_x $notch_y $box_width $box_height
}

# Repair on the routed guides
# Estimates come from the guides that the database holds. An incremental
# reroute on guides read back from the database stopped setup repair twice
# at the same gcell with an edge usage wrapped below zero (GRT-0228), with
# and without the tree's non-default rules, so this stage repairs on the
# guides of the nets it leaves alone and on placement estimates for the nets
# it changes, and then routes every net again. Setup repair is left out: it
# took over half an hour a round at this size, so setup misses on the
# extracted layout are listed instead.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
repair_design -slew_margin 10 -cap_margin 10
# With their nets buffered, the mode registers are held again as in every
# sign-off mode, so that timing repair does not work on the scan reset
# bypass, which only test modes use.
foreach register {scan_mode_q bist_mode_q} {
  set_case_analysis 0 [get_pins -of_objects [get_cells u_tap.$register*] -filter "direction == output"]
}
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 20 -max_utilization 70
detailed_placement
global_connect

# Global route again, with the first route's layer adjustments
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set congestion_report $reports/4_3_grepair_congestion.rpt
file delete -force $congestion_report
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $congestion_report -verbose
set overflow 0
if {[file exists $congestion_report]} {
  set report_file [open $congestion_report]
  set overflow [regexp -all {violation type:} [read $report_file]]
  close $report_file
}
puts "global route after repair: $overflow congested gcells"
if {$overflow > $::env(GROUTE_OVERFLOW_MAX)} {
  write_db $out/4_3_grepair_failed.odb
  error "global route after repair left $overflow congested gcells"
}

# Antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
write_db $out/4_3_grepair.odb

# Reports
# After antenna repair the session may no longer offer its routes to the
# parasitic estimate (EST-0005, seen once); the reports then say that they
# use placement estimates.
set parasitics "global routing"
if {[catch {estimate_parasitics -global_routing} message]} {
  puts "estimate from global routing failed: $message"
  estimate_parasitics -placement
  set parasitics "placement (global routing estimate failed)"
}
puts "report parasitics: $parasitics"
set slack_report [open $reports/4_3_grepair_slack.txt w]
puts $slack_report "parasitics: $parasitics"
close $slack_report
report_worst_slack -max -digits 3 >> $reports/4_3_grepair_slack.txt
report_tns -digits 3 >> $reports/4_3_grepair_slack.txt
report_worst_slack -min -digits 3 >> $reports/4_3_grepair_slack.txt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -digits 3 > $reports/4_3_grepair_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 > $reports/4_3_grepair_hold_paths.txt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
