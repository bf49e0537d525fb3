# Memory BIST at 133 MHz

set core_period 7.5
set asynchronous_clocks {clk pclk  pclk clk  clk tck  tck clk  pclk tck  tck pclk}
source constraints/clocks.sdc

# Test controls
# scan_en is held low while the BIST controller runs.
set_case_analysis 0 [get_ports scan_en]
# SCAN_MODE is clear, so the resets keep their synchronizers.
set_case_analysis 0 [get_pins -of_objects [get_cells u_tap.scan_mode_q*] -filter "direction == output"]
# The BIST_MODE instruction was updated into the TAP before the run starts.
set_case_analysis 1 [get_pins -of_objects [get_cells u_tap.bist_mode_q*] -filter "direction == output"]

source constraints/interfaces.sdc
