# Constraints of one mode (VIEW_MODE) for the hand-off, written out as plain SDC
#
# The committed SDC counts the port budgets from the registers' mean clock
# arrival through signoff's SDC procedures. Written out here, its delays name
# the register pin that they chose, so the file reads in any timer with the
# Liberty and the netlist alone.

source flow/handoff_corners.tcl
set out $::env(FLOW_OUT)
set views $out/handoff
read_db $out/6_final.odb
set_thread_count 3

# Every corner with its parasitics, so that the chosen pin is the one nearest
# the mean arrival at all of them
define_corners {*}[dict keys $handoff_corners]
foreach corner [dict keys $handoff_corners] {
  foreach file [corner_liberty $corner] {
    read_liberty -corner $corner $file
  }
  read_spef -corner $corner $views/tayra_cdu_$corner.spef
}

set mode $::env(VIEW_MODE)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $views/tayra_cdu_$mode.sdc
puts "$mode constraints written: [llength [all_clocks]] clocks"
