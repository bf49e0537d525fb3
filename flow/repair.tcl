# Timing repair and placement checks of tayra_cdu

read_db $::env(FLOW_OUT)/3_1_place.odb
source flow/setup.tcl
source flow/rc.tcl
read_sdc constraints/func.sdc
free_scan_enable
set reports $out/reports

# Timing repair
# Repair is bounded in passes, because paths that miss by more than a cycle
# must be fixed in the RTL and only cost run time here.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes $::env(REPAIR_PASSES) -max_utilization 70
detailed_placement
global_connect

# Legality and supplies
check_placement -verbose
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

# Reports
hold_func_mode
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/3_2_repair_slack.txt
report_tns -digits 3 >> $reports/3_2_repair_slack.txt
report_worst_slack -min -digits 3 >> $reports/3_2_repair_slack.txt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/3_2_repair_paths.txt
report_design_area > $reports/3_2_repair_area.txt
puts "instances: [llength [[ord::get_db_block] getInsts]]"
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

write_db $out/3_place.odb
