# Power grid of tayra_cdu

read_db $::env(FLOW_OUT)/2_2_scan.odb
source flow/setup.tcl

# Supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails are fed by stacked vias from the TopMetal1 straps. TopMetal2
# runs east-west over the whole L and takes the chip grid's taps.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 18.9
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 18.9
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Macro grid
# The SRAM supply pins run north-south on Metal4 at the east end of each
# macro. Metal5 straps cross them only over that pin area, which leaves
# Metal5 free for signals over the rest of the macro, and a TopMetal1 strap
# over the pins joins them to the core grid.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
  -grid_over_pg_pins -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 10.0 -offset 4.0
add_pdn_stripe -grid sram -layer TopMetal1 -width 4.0 -pitch 12.0 -offset 1.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}

pdngen

# Grid checks
# Every cell and macro must reach the grid before placement starts.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $out/2_3_pdn.odb
