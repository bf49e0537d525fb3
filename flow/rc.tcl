# Parasitic estimates and routing layers, once tracks exist

# Layer and wire RC from the kit's correlation, scaled by corner
# Sign-off times the slow corner with 1.12 times the extracted wire
# capacitance and the fast corner with 0.88 times (flow/spef.tcl), so every
# stage's estimates take the same scale; without it the stages before routing
# saw 12% less wire capacitance at slow than sign-off. Cut resistances are
# the kit's technology LEF values (Via1 to Via4 20 ohm, TopVia1 4 ohm, TopVia2
# 2.2 ohm), which the extraction uses too; the correlation set had a tenth
# of them.
# A session may define one corner only (scripts/clock_report.tcl).
source flow/spef.tcl
foreach corner [sta::scenes] {
  set scale [dict get $spef_capacitance_scale $corner]
  foreach {layer resistance capacitance} {
    Metal1 8.54576E-03 1e-10
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
  } {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  foreach {via resistance} {Via1 20.0E-3 Via2 20.0E-3 Via3 20.0E-3 Via4 20.0E-3 TopVia1 4.0E-3 TopVia2 2.2E-3} {
    set_layer_rc -corner $corner -via $via -resistance $resistance
  }
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
  # Clock wires run on Metal4 and Metal5 (below), so their estimate is the
  # mean of those two layers.
  set_wire_rc -corner $corner -clock -resistance 6.57738E-04 -capacitance [expr {1.25999E-04 * $scale}]
}

# Signals route on Metal2 to Metal5, above the Metal1 pins. Clocks take
# Metal4 and Metal5, whose resistance is a quarter of Metal2's: on the guides
# of the first full pass that cut the latest clk arrival from 5.34 to 4.09 ns
# and the worst setup from -5.86 to -2.60 ns on the same placement. Only the
# pin access of a clock net goes below Metal4.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
