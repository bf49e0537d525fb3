# Port timing of tayra_cdu alone: ideal clocks at its pins, no delay, driver or derate outside

create_clock -name clk -period 7.5 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
create_clock -name tck -period 50.0 [get_ports tck]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk -group pclk -group tck

# Functional mode, as the model was written
set_case_analysis 0 [get_ports scan_en]

# Poses, capsules, results and scan on clk; scan_in[6] and scan_in[7] start
# with pclk registers
set_input_delay 0.0 -clock clk [get_ports {pose_valid pose_data[*] caps_valid caps_data[*] res_ready rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_output_delay 0.0 -clock clk [get_ports {pose_ready caps_ready res_valid res_data[*] scan_out[*]}]
set_input_delay 0.0 -clock pclk [get_ports {scan_in[6] scan_in[7]}]

# APB
set_input_delay 0.0 -clock pclk [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay 0.0 -clock pclk [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# JTAG
set_input_delay 0.0 -clock tck [get_ports {tms tdi trst_n}]
set_output_delay 0.0 -clock tck [get_ports tdo]

set_load 0.010 [all_outputs]
