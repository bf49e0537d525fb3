# Extraction settings shared by the extraction stages (flow/extract.tcl),
# the parasitic estimates of every stage (flow/rc.tcl) and the project's
# clock report (scripts/clock_report.tcl)

# Cut resistances
# The extraction takes the kit's technology LEF (sg13g2_tech.lef), in ohms a
# cut. Databases written before the flow's estimates took the corner scale
# carry a tenth of these, so they are set here before every extraction.
proc set_kit_cut_resistances {} {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# Corner scaling
# The kit gives one set of extraction rules. Sign-off times the slow corner
# with maximum RC and the fast one with minimum RC; its SPEFs for this block
# carry the extracted values with a capacitance unit of 1.12 pF at slow and
# 0.88 pF at fast (read in the C_UNIT lines of its parasitics), and
# resistance as extracted. The flow's corners take the same scale, so that
# repair sees the wire load that sign-off judges.
set spef_capacitance_scale {slow 1.12 fast 0.88}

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
