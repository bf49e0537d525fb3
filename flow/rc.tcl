# Parasitic estimates and routing layers, once tracks exist

# Layer and wire RC from the kit's correlation
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
set_layer_rc -via Via1 -resistance 2.0E-3
set_layer_rc -via Via2 -resistance 2.0E-3
set_layer_rc -via Via3 -resistance 2.0E-3
set_layer_rc -via Via4 -resistance 2.0E-3
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_layer_rc -via TopVia2 -resistance 0.22E-3
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
# Clock wires run on Metal4 and Metal5 (below), so their estimate is the
# mean of those two layers.
set_wire_rc -clock -resistance 6.57738E-04 -capacitance 1.25999E-04

# Signals route on Metal2 to Metal5, above the Metal1 pins. Clocks take
# Metal4 and Metal5, whose resistance is a quarter of Metal2's: on the guides
# of the first full pass that cut the latest clk arrival from 5.34 to 4.09 ns
# and the worst setup from -5.86 to -2.60 ns on the same placement. Only the
# pin access of a clock net goes below Metal4.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
