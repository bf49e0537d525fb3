# Timing repair and placement checks of tayra_cdu

read_db $::env(FLOW_OUT)/3_1_place.odb
source flow/setup.tcl
source flow/rc.tcl
read_sdc constraints/func.sdc
free_scan_enable
set reports $out/reports

# Macro outputs
# A macro output may drive 64 fF, and on the routed layout the resizer can no
# longer buffer (RSZ-0075), so two outputs went over that limit in the last
# repair round. Every output that drives more than one load, or one load more
# than 20 um away, gets a four-drive buffer beside its pin here, so that the
# macro itself only ever drives a short wire.
set block [ord::get_db_block]
set output_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set output_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  regsub -all {[\\.\[\]]} [$inst getName] _ base
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0} {
      set load_box [[lindex $loads 0] getBBox]
      set distance [expr {abs(([$load_box xMin] + [$load_box xMax]) / 2 - $x) + abs(([$load_box yMin] + [$load_box yMax]) / 2 - $y)}]
      if {$distance <= 20000} {
        continue
      }
    }
    regsub -all {[\\[\]]} [[$iterm getMTerm] getName] _ pin
    set pin_net [odb::dbNet_create $block macro_out_${base}_$pin]
    set buffer [odb::dbInst_create $block $output_buffer macro_out_buf_${base}_$pin]
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $pin_net
    [$buffer findITerm X] connect $net
    # Pins face the channel: bottom edge in R0, top edge in MX.
    if {[$inst getOrient] eq "MX"} {
      set y [expr {$y + 6000}]
    } else {
      set y [expr {$y - 6000}]
    }
    $buffer setLocation [expr {$x - [$output_buffer getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    incr output_buffers
  }
}
puts "macro output buffers: $output_buffers"
detailed_placement
global_connect

# Timing repair
# Repair is bounded in passes, because paths that miss by more than a cycle
# must be fixed in the RTL and only cost run time here.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes $::env(REPAIR_PASSES) -max_utilization 70
detailed_placement
global_connect

# Legality and supplies
check_placement -verbose
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

# Reports
hold_func_mode
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/3_2_repair_slack.txt
report_tns -digits 3 >> $reports/3_2_repair_slack.txt
report_worst_slack -min -digits 3 >> $reports/3_2_repair_slack.txt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/3_2_repair_paths.txt
report_design_area > $reports/3_2_repair_area.txt
puts "instances: [llength [[ord::get_db_block] getInsts]]"
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

write_db $out/3_place.odb
