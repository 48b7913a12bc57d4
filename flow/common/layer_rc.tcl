# WIRE PARASITICS FOR ESTIMATES
# The platform's values put 1.5 times the extracted capacitance and three to six times the
# extracted resistance on routed wires of a lane, so the tree was balanced on delays that the
# layout does not have and hold failed once extracted. These are fitted to the extraction rules
# on the routed lane (net capacitance and resistance against global-route layer lengths), with
# the kit's 20 ohm cuts.
set_layer_rc -layer Metal1 -resistance 8.6e-04 -capacitance 1.0e-10
set_layer_rc -layer Metal2 -resistance 1.0e-03 -capacitance 9.3e-05
set_layer_rc -layer Metal3 -resistance 4.5e-04 -capacitance 1.35e-04
set_layer_rc -layer Metal4 -resistance 4.5e-04 -capacitance 1.23e-04
set_layer_rc -layer Metal5 -resistance 4.5e-04 -capacitance 1.45e-04
set_wire_rc -signal -resistance 6.0e-04 -capacitance 1.1e-04
set_wire_rc -clock -resistance 4.5e-04 -capacitance 1.13e-04

set_layer_rc -via Via1 -resistance 2.0e-02
set_layer_rc -via Via2 -resistance 2.0e-02
set_layer_rc -via Via3 -resistance 2.0e-02
set_layer_rc -via Via4 -resistance 2.0e-02
set_layer_rc -via TopVia1 -resistance 4.0e-03
set_layer_rc -via TopVia2 -resistance 2.2e-03
