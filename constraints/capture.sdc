# At-speed scan capture at 133 MHz

set core_period 7.5
set asynchronous_clocks {clk pclk  pclk clk  clk tck  tck clk  pclk tck  tck pclk}
source constraints/clocks.sdc

# Test controls
# SCAN_MODE stays loaded in the TAP through capture, so the resets come straight from the pins.
set_case_analysis 1 [get_pins -of_objects [get_cells u_tap.scan_mode_q*] -filter "direction == output"]
# BIST_MODE is clear during scan test.
set_case_analysis 0 [get_pins -of_objects [get_cells u_tap.bist_mode_q*] -filter "direction == output"]

source constraints/interfaces.sdc

# Scan enable
# scan_en is left free, so that its fall ahead of the capture pulses and its
# rise ahead of the next shift are timed. No clock edge comes within 10 ns of
# either, so the edge one period after the launch never takes it, and the
# scan shift bench fails a tester sequence that breaks this.
set_multicycle_path -setup $scan_enable_cycles -from [get_ports scan_en] -to [get_clocks clk]
# Hold stays on the launching edge.
set_multicycle_path -hold [expr {$scan_enable_cycles - 1}] -from [get_ports scan_en] -to [get_clocks clk]
# The APB unit's pclk flops take scan_en across the asynchronous pair, and
# the tester pulses pclk with clk, so they get the same lead in place of the
# crossing's one period. The multicycles above stop at clk, since the flow's
# hold repair times clk to pclk as shift mode does, where a hold check moved
# by one period would ask 10 ns of the scan-enable tree.
set_max_delay [expr {$scan_enable_cycles * $core_period}] -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk]
