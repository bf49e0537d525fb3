# Functional mode at 133 MHz

set core_period 7.5
set asynchronous_clocks {clk pclk  pclk clk  clk tck  tck clk  pclk tck  tck pclk}
source constraints/clocks.sdc

# Test controls
# scan_en is low in operation, so no chain shifts.
set_case_analysis 0 [get_ports scan_en]
# The TAP's SCAN_MODE register is clear unless the SCAN_MODE instruction was updated.
set_case_analysis 0 [get_pins -of_objects [get_cells u_tap.scan_mode_q*] -filter "direction == output"]
# The TAP's BIST_MODE register is clear unless the BIST_MODE instruction was updated.
set_case_analysis 0 [get_pins -of_objects [get_cells u_tap.bist_mode_q*] -filter "direction == output"]

source constraints/interfaces.sdc
