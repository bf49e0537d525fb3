# Detailed routing of tayra_cdu on Metal1 to Metal5, after fill

read_db $::env(FLOW_OUT)/4_3_grepair.odb
source flow/setup.tcl
source flow/rc.tcl
source flow/droute.tcl
set_thread_count $::env(ROUTE_THREADS)
set reports $out/reports

# Fill
# The kit's fill cells carry no decap, and placed before routing they stay
# clean against the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Congested guides
# Global routing leaves up to GROUTE_OVERFLOW_MAX gcells one track over
# (flow/groute.tcl), whose guides are written again unflagged; the count is
# reported here.
unflag_congested_guides

# Detailed route and antennas
# On the first full pass the router was down to about 70 violations after
# five passes and then held them for twenty more at two to three minutes a
# pass, so it stops after 20 passes and what is left is reported; a report
# after every pass shows where violations stay while the router runs.
# Repair on the guides (flow/grepair.tcl) left 32 nets over the antenna
# ratio after detailed routing on the first pass, hence the diode rounds.
set antenna_nets [route_with_antenna_repair 5_route 0]
check_antennas -report_file $reports/5_route_antenna.rpt

write_db $out/5_route.odb
