# Global routing of the placed tayra_cdu, for congestion and wire timing

read_db $::env(FLOW_OUT)/3_place.odb
source flow/setup.tcl
source flow/rc.tcl
read_sdc constraints/func.sdc
set reports $out/reports

# Layer adjustments
# Metal2 is crowded by cell pins and Metal5 crosses the macros, so the lower
# layers keep more spare capacity for the detailed router.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -allow_congestion -congestion_iterations 50 \
  -congestion_report_file $reports/4_groute_congestion.rpt -verbose

# Timing on global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/4_groute_slack.txt
report_tns -digits 3 >> $reports/4_groute_slack.txt
report_worst_slack -min -digits 3 >> $reports/4_groute_slack.txt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -digits 3 > $reports/4_groute_paths.txt
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $out/4_groute.odb
