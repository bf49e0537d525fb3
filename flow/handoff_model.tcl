# Timing model of tayra_cdu for one corner (VIEW_CORNER)
#
# Each corner runs in a session of its own, since with several corners loaded
# write_timing_model gives every model the slow corner's clock-to-output.

source flow/handoff_corners.tcl
set out $::env(FLOW_OUT)
set views $out/handoff
set corner $::env(VIEW_CORNER)
read_db $out/6_final.odb
set_thread_count 3
foreach file [corner_liberty $corner] {
  read_liberty $file
}
read_spef $views/tayra_cdu_$corner.spef

# Functional constraints without driving cells
# write_timing_model counts an input's driving cell into every arc from that
# port, a clock port's into every arc of the model, and the chip's own
# drivers are timed again at the model's pins. So the model is written from
# the hand-off func constraints less their set_driving_cell lines. The tool
# itself sets the port delays, loads and derates aside.
set input [open $views/tayra_cdu_func.sdc]
set undriven [open $views/tayra_cdu_func_$corner.undriven.sdc w]
set dropped 0
foreach line [split [read $input] \n] {
  if {[string match set_driving_cell* $line]} {
    if {[string index $line end] eq "\\"} {
      error "set_driving_cell continues past its line: $line"
    }
    incr dropped
    continue
  }
  puts $undriven $line
}
close $input
close $undriven
if {$dropped == 0} {
  error "$views/tayra_cdu_func.sdc sets no driving cell, so the constraints are not as expected"
}
read_sdc $views/tayra_cdu_func_$corner.undriven.sdc
file delete $views/tayra_cdu_func_$corner.undriven.sdc
puts "func constraints read without $dropped set_driving_cell lines"

write_timing_model -library_name tayra_cdu_$corner -cell_name tayra_cdu $views/tayra_cdu_$corner.lib
puts "timing model written for $corner"
