# SIGNAL LAYERS
# Resistance in kohm/um and capacitance in fF/um, the Liberty units. These are
# the kit's own fit (its setRC.tcl). A table fitted to run F11's extracted
# totals read the worst endpoints 16 ps more optimistic at global route, so
# the kit's values stay (Foehn-ROI technology notes, Wire RC before
# extraction). The kit's fit gives M1 a negative capacitance, so a minute
# positive value stands in.
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.84542E-01
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.53955E-01
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 1.89434E-01
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.71593E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.76146E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.47030E-01

# SUPPLY LAYERS
# The kit gives M8 and M9 no resistance, which stops the drop analysis. These
# are the minimum-width sheet values of the extraction rules. No signal uses
# these layers, so M7's capacitance only fills the field.
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01

# VIAS
set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03

# ESTIMATES BEFORE ROUTING
# The kit's clock figure (51 ohm/um) is a lower-layer average. The tree's
# trunk runs on M5 to M7, so clock wires take M5's values.
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
set_wire_rc -clock -layer M5
