# Kit views, corners and parasitic estimates shared by every OpenROAD stage

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set out $::env(FLOW_OUT)

# Results repeat exactly only at a fixed thread count.
set_thread_count 4

# Corners
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

# Cells kept from repair
# The floorplan stage reads its netlist after this file, and repair runs only
# in the stages that read a database.
if {[sta::network_is_linked]} {
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_antennanp}
}

# Test controls
# Sign-off holds scan_en at 0 in func and bist mode, and repair skips a
# constant net, which would leave every scan flop and clock gate on one
# unbuffered net. The flow frees it and times it as capture mode does, so
# that repair builds its tree for the tester's lead and the shift paths get
# hold repair.
proc free_scan_enable {} {
  set scan_en [get_ports scan_en]
  unset_case_analysis $scan_en
  set_multicycle_path -setup $::scan_enable_cycles -from $scan_en -to [get_clocks clk]
  set_multicycle_path -hold [expr {$::scan_enable_cycles - 1}] -from $scan_en -to [get_clocks clk]
  set_max_delay [expr {$::scan_enable_cycles * $::core_period}] -ignore_clock_latency -from $scan_en -to [get_clocks pclk]
}

# The TAP's mode registers are held by case analysis in every mode, which
# leaves their nets unbuffered and the scan reset bypass from rst_n, whose
# recovery capture mode times, unrepaired. Design and setup repair free them;
# hold repair holds them again, since hold on the bypass would only add delay
# to the reset paths.
proc set_tap_mode_registers {state} {
  foreach register {scan_mode_q bist_mode_q} {
    set pins [get_pins -of_objects [get_cells u_tap.$register*] -filter "direction == output"]
    if {$state eq "free"} {
      unset_case_analysis $pins
    } else {
      set_case_analysis 0 $pins
    }
  }
}

# Functional case for reports
# A stage's figures are read as sign-off's func mode reads them: scan_en and
# the TAP mode registers held at 0, and no hold check between clk and pclk.
# Without it the scan reset bypass from rst_n shows up as a functional path.
proc hold_func_mode {} {
  set_case_analysis 0 [get_ports scan_en]
  set_tap_mode_registers held
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
}

# Supply pins
# check_power_grid sees only pins that are on a supply net, so an instance
# whose supply pin was never connected is caught here.
proc check_supply_pins {} {
  set open_supplies {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open_supplies] > 0} {
    error "[llength $open_supplies] supply pins are not connected, first [lrange $open_supplies 0 4]"
  }
}
