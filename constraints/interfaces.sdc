# Port budgets and clock crossings of tayra_cdu, for every mode

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]
set jtag_outside [at_mean_arrival tck]
set core_half [expr {0.5 * $core_period}]

# Poses, capsules and results
set_input_delay {*}$core_outside -min 0.0 [get_ports {pose_valid pose_data[*] caps_valid caps_data[*] res_ready}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {pose_ready caps_ready res_valid res_data[*]}]
if {$core_period < 10.0} {
  set_input_delay {*}$core_outside -max 3.4 [get_ports {pose_valid pose_data[*]}]
  set_input_delay {*}$core_outside -max 3.75 [get_ports {caps_valid caps_data[*]}]
  set_output_delay {*}$core_outside -max 3.0 [get_ports {res_valid res_data[*]}]
} else {
  set_input_delay {*}$core_outside -max $core_half [get_ports {pose_valid pose_data[*] caps_valid caps_data[*]}]
  set_output_delay {*}$core_outside -max $core_half [get_ports {res_valid res_data[*]}]
}
set_input_delay {*}$core_outside -max $core_half [get_ports res_ready]
set_output_delay {*}$core_outside -max $core_half [get_ports {pose_ready caps_ready}]

# Core reset and scan
# A scan input is budgeted against the clock of its chain's first register.
# Stitching puts each chain's pclk run first, and on this floorplan only
# chain 7 holds pclk registers (all 93 of the APB unit's), so scan_in[7] is
# counted from pclk and the others from clk; the stitching stage stops if its
# chains start otherwise. Counted from clk, such a port left about 0.43 ns at
# the slow corner for 2 mm of wire to the APB unit on the first outline.
set_input_delay {*}$core_outside -min 0.0 [get_ports {rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max $core_half [get_ports {rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[7]}]
# Half pclk's period, as for every port of its clock that the specification
# gives no budget of its own. Counted from pclk at clk's half period
# (3.75 ns), the port failed signoff's sdc check in func, capture and bist
# on the fixed outline's final layout (commit 6407447).
set_input_delay {*}$apb_outside -max 10.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -max $core_half [get_ports {scan_out[*]}]

# Scan enable
# The tester moves scan_en at least 10 ns before the next clk edge
# (interface specification, Scan tests and tester results). The delay places
# the edge exactly that lead ahead of the edge that takes it: half the period
# at 20 ns, and 5 ns at 7.5 ns, where capture mode takes the path over two
# periods.
set scan_enable_lead 10.0
set scan_enable_cycles [expr {int(ceil($scan_enable_lead / $core_period))}]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$core_outside -max [expr {$scan_enable_cycles * $core_period - $scan_enable_lead}] [get_ports scan_en]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_input_delay {*}$apb_outside -max 8.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 [get_ports presetn]
set_input_delay {*}$apb_outside -max 10.0 [get_ports presetn]
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs

# JTAG, 40% of TCK each way
set_input_delay {*}$jtag_outside -min 0.0 [get_ports {tms tdi}]
set_input_delay {*}$jtag_outside -max 20.0 [get_ports {tms tdi}]
set_output_delay {*}$jtag_outside -min 0.0 [get_ports tdo]
set_output_delay {*}$jtag_outside -max 20.0 [get_ports tdo]
set_input_delay {*}$jtag_outside -min 0.0 [get_ports trst_n]
set_input_delay {*}$jtag_outside -max 25.0 [get_ports trst_n]

# Clock crossings
# The clocks listed in each mode are asynchronous to each other. Every path
# between them ends in a cdu_sync or cdu_reset_sync first stage, or carries
# data that is held until such a synchronizer has passed its strobe, so it is
# bounded by one core period and has no hold check.
foreach {launch capture} $asynchronous_clocks {
  set_max_delay 7.5 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
