# Dry run of the closing round's clock step on a routed tayra_cdu
# (openroad -exit): the branch balance and the macro feeds of
# flow/eco_close.tcl on FEED_DB with the SPEFs FEED_SPEF_slow.spef and
# FEED_SPEF_fast.spef, then every net on placement estimates and each
# macro buffer's lead at slow. Nothing is written.
set out $::env(FLOW_OUT)
read_db $::env(FEED_DB)
source flow/setup.tcl
source flow/rc.tcl
source flow/eco_lib.tcl
set block [ord::get_db_block]
set eco_buffer_count 0
set ::clock_tree_built 1
read_sdc constraints/func.sdc
free_scan_enable
set_tap_mode_registers free
read_spef -corner slow $::env(FEED_SPEF)_slow.spef
read_spef -corner fast $::env(FEED_SPEF)_fast.spef
set branch_early_edge -1.0
set branch_late_edge 1.0
source flow/clock_branches.tcl
source flow/macro_feed.tcl
estimate_parasitics -placement
set arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock == 1"] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF"} {
    lappend arrivals $arrival
  }
}
if {[llength $arrivals] == 0} {
  error "no clk register arrivals"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "clk register mean at slow, estimated: %.3f ns" $mean]
foreach inst [$block getInsts] {
  if {[string match clk_macro_buf_* [$inst getName]]} {
    set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
    puts [format "%-60s lead %.3f ns (estimate), from %s" [$inst getName] [expr {$mean - $arrival}] \
      [[[$inst findITerm A] getNet] getName]]
  }
}
