# Scan shift at 50 MHz, with clk and pclk in phase

set core_period 20.0
set asynchronous_clocks {clk tck  tck clk  pclk tck  tck pclk}
source constraints/clocks.sdc

# Test controls
# scan_en is not held, so that its edges are timed against the shift clock.

# SCAN_MODE was loaded into the TAP before the test, so the resets come straight from the pins.
set_case_analysis 1 [get_pins -of_objects [get_cells u_tap.scan_mode_q*] -filter "direction == output"]
# BIST_MODE is clear during scan test.
set_case_analysis 0 [get_pins -of_objects [get_cells u_tap.bist_mode_q*] -filter "direction == output"]

source constraints/interfaces.sdc
