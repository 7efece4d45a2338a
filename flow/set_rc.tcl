# wire parasitics for placement, global routing and the ECO
# The per-layer values were fitted to the sign-off extraction of route-1 at the slow corner (27,425 nets over 20 um,
# Metal2 to Metal5); the kit's correlation values put Metal5 at 0.086 fF/um against 0.224 extracted and each cut at
# 2 ohm against 20, so long nets that leave a street between SRAMs were repaired as if a third as heavy.
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1.5E-04
set_layer_rc -layer Metal2 -resistance 0.44E-03 -capacitance 1.57E-04
set_layer_rc -layer Metal3 -resistance 0.44E-03 -capacitance 2.08E-04
set_layer_rc -layer Metal4 -resistance 0.44E-03 -capacitance 1.87E-04
set_layer_rc -layer Metal5 -resistance 0.44E-03 -capacitance 2.24E-04

# wires before global routing, as the length-weighted mean of route-1 with 0.09 cuts per um
set_wire_rc -signal -resistance 2.26E-03 -capacitance 1.93E-04
set_wire_rc -clock -resistance 2.26E-03 -capacitance 1.93E-04

set_layer_rc -via Via1 -resistance 20.0E-3
set_layer_rc -via Via2 -resistance 20.0E-3
set_layer_rc -via Via3 -resistance 20.0E-3
set_layer_rc -via Via4 -resistance 20.0E-3
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3
