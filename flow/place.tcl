# Global and detailed placement of tayra_cdu with design repair

read_db $::env(FLOW_OUT)/2_3_pdn.odb
source flow/setup.tcl
source flow/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_antennanp}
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
# Case analysis holds scan_en at 0 in func, and repair skips a constant net,
# which left its 15,662 loads on one unbuffered net. The flow frees it so that
# repair_design builds its tree and shift paths are timed.
unset_case_analysis [get_ports scan_en]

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
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/3_1_place_slack.txt
report_tns -digits 3 >> $reports/3_1_place_slack.txt
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/3_1_place_paths.txt
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $out/3_1_place.odb
