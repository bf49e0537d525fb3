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
