# Global and detailed placement of tayra_cdu with design repair

read_db $::env(FLOW_OUT)/2_3_pdn.odb
source flow/setup.tcl
source flow/rc.tcl
set reports $out/reports
file mkdir $reports

# Constraints
# A constraint that matches nothing, and an endpoint without a constraint,
# stop the flow here rather than at sign-off.
tee -quiet -variable sdc_messages {read_sdc constraints/func.sdc}
puts -nonewline $sdc_messages
if {[regexp {WARNING} $sdc_messages]} {
  error "constraints/func.sdc names objects that do not exist"
}
tee -quiet -variable setup_messages {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
puts -nonewline $setup_messages
if {[string trim $setup_messages] ne ""} {
  error "check_setup found unconstrained or unclocked logic"
}

# Scan enable
free_scan_enable

# Port buffers
buffer_ports -inputs -outputs

# Global placement
# The notch has no rows, so the density applies to the L alone.
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Design repair
repair_design -slew_margin 10 -cap_margin 10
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
report_worst_slack -max -digits 3 > $reports/3_1_place_slack.txt
report_tns -digits 3 >> $reports/3_1_place_slack.txt
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/3_1_place_paths.txt
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $out/3_1_place.odb
