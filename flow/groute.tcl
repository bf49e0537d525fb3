# Global routing of tayra_cdu after the clock tree

read_db $::env(FLOW_OUT)/4_1_cts.odb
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

# Macro halo
# The floorplan's 2 um row halo left the standard cells' NWell 1.57 to
# 1.76 um from the macros' own NWell, under the kit's 1.8 um between NWells
# of different nets (DRC NW.b1). Rows are cut again 4 um clear of every
# macro, and detailed placement below moves the cells that stood there.
cut_rows -halo_width_x 4.0 -halo_width_y 4.0

# Notch
# The global router's grid is the die's bounding box, so it takes the notch
# as free space unless every routing layer is obstructed there.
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

# Tie cells
# One tie cell beside each load keeps constant nets short, since the tie
# cells placed with the netlist can sit far from the macro pins they hold.
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
detailed_placement
global_connect

# Layer adjustments
# Metal2 is crowded by cell pins and Metal5 crosses the macros, so the lower
# layers keep more spare capacity for the detailed router.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set congestion_report $reports/4_2_groute_congestion.rpt
file delete -force $congestion_report
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $congestion_report -verbose

# The congestion report lists one entry for every gcell left over capacity.
set overflow 0
if {[file exists $congestion_report]} {
  set report_file [open $congestion_report]
  set overflow [regexp -all {violation type:} [read $report_file]]
  close $report_file
}
puts "global route: $overflow congested gcells"

# A few isolated gcells one track over their capacity are left to the
# detailed router, which judges them; more than GROUTE_OVERFLOW_MAX stops
# the flow here.
write_db $out/4_2_groute.odb
if {$overflow > $::env(GROUTE_OVERFLOW_MAX)} {
  error "global route left $overflow congested gcells"
}
