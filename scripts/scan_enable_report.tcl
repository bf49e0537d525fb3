# scan_en against the tester's lead in one test mode (openroad -no_init -exit)
# SCAN_EN_DB is a database of the flow (after the tree), SCAN_EN_MODE shift
# or capture; estimated wires, or on a routed database the SPEFs
# SCAN_EN_SPEF_SLOW and SCAN_EN_SPEF_FAST when both are given.
read_db $::env(SCAN_EN_DB)
set ::env(FLOW_OUT) [file dirname $::env(SCAN_EN_DB)]
source flow/setup.tcl
source flow/rc.tcl
set ::clock_tree_built 1
read_sdc constraints/$::env(SCAN_EN_MODE).sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SCAN_EN_SPEF_SLOW)] && [info exists ::env(SCAN_EN_SPEF_FAST)]} {
  read_spef -corner slow $::env(SCAN_EN_SPEF_SLOW)
  read_spef -corner fast $::env(SCAN_EN_SPEF_FAST)
  puts "parasitics: $::env(SCAN_EN_SPEF_SLOW), $::env(SCAN_EN_SPEF_FAST)"
} else {
  estimate_parasitics -placement
  puts "parasitics: placement estimate"
}
report_worst_slack -max -digits 3

# Tree insertion from the port's input buffer to every scan-enable pin
set first [lindex [get_pins -of_objects [get_nets scan_en] -filter "direction == input"] 0]
set port_arrival [get_property $first arrival_max_fall]
set low 1e9
set high -1e9
set count 0
foreach pin [get_pins -hierarchical */SCE] {
  set arrival [get_property $pin arrival_max_fall]
  if {![string is double -strict $arrival]} {
    continue
  }
  set delay [expr {$arrival - $port_arrival}]
  set low [expr {min($low, $delay)}]
  set high [expr {max($high, $delay)}]
  incr count
}
if {$count == 0} {
  error "no scan-enable pin has an arrival"
}
puts [format "scan_en tree at slow: %d pins, %.3f to %.3f ns after the port" $count $low $high]

# Lead left at slow, hold at fast
report_checks -from [get_ports scan_en] -path_delay max -corner slow -group_path_count 2 -format end -digits 3
report_checks -from [get_ports scan_en] -path_delay min -corner fast -group_path_count 2 -format end -digits 3
