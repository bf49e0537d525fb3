# Parasitics of the routed tayra_cdu, one SPEF for each corner
#
# This stage writes no database: extract_parasitics drops the detailed
# router's patches from the session's layout (signoff help layout), so the
# repair stage after it (flow/eco.tcl) reads the routed database afresh and
# these SPEFs beside it.

read_db $::env(FLOW_OUT)/5_route.odb
set out $::env(FLOW_OUT)
set_thread_count 4

# Cut resistances
# The database carries the flow's via estimates (2 ohm a cut, flow/rc.tcl);
# the extraction takes the kit's technology LEF (sg13g2_tech.lef), in ohms a
# cut.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef $out/5_1_extract.spef
write_spef $spef

# Corner scaling
# The kit gives one set of extraction rules. Sign-off times the slow corner
# with maximum RC and the fast one with minimum RC; its SPEFs for this block
# carry the extracted values with a capacitance unit of 1.12 pF at slow and
# 0.88 pF at fast (read in the C_UNIT lines of its parasitics), and
# resistance as extracted. The flow's corners take the same scale, so that
# repair sees the wire load that sign-off judges.
proc scaled_spef {source target scale} {
  set input [open $source r]
  set output [open $target w]
  set replaced 0
  while {[gets $input line] >= 0} {
    if {!$replaced && $line eq "*C_UNIT 1 PF"} {
      set line "*C_UNIT $scale PF"
      set replaced 1
    }
    puts $output $line
  }
  close $input
  close $output
  if {!$replaced} {
    error "$source has no line '*C_UNIT 1 PF' to scale"
  }
}
scaled_spef $spef $out/5_1_extract_slow.spef 1.12
scaled_spef $spef $out/5_1_extract_fast.spef 0.88
file delete $spef
puts "SPEF written for slow (C x 1.12) and fast (C x 0.88)"
