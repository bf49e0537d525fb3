# At-speed scan capture at 133 MHz

set core_period 7.5
set asynchronous_clocks {clk pclk  pclk clk  clk tck  tck clk  pclk tck  tck pclk}
source constraints/clocks.sdc

# Test controls
# scan_en is low between shifts, so the functional paths launch and capture.
set_case_analysis 0 [get_ports scan_en]
# SCAN_MODE stays loaded in the TAP through capture, so the resets come straight from the pins.
set_case_analysis 1 [get_pins -of_objects [get_cells u_tap.scan_mode_q*] -filter "direction == output"]
# BIST_MODE is clear during scan test.
set_case_analysis 0 [get_pins -of_objects [get_cells u_tap.bist_mode_q*] -filter "direction == output"]

source constraints/interfaces.sdc
