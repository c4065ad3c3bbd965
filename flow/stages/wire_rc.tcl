# Layer and wire parasitics at the slow corner, fitted to the OpenRCX
# extraction of final-19 (run record "Correlation-1: estimated against
# extracted parasitics"). Units are pF/um and kohm/um, or kohm per cut.

# routing layers
# li1 and met5 carry no signal route, so their resistance is the
# extraction rules' own figure and their capacitance the platform's.
set_layer_rc -layer li1 -capacitance 1.499e-04 -resistance 9.098e-02
set_layer_rc -layer met1 -capacitance 1.703e-04 -resistance 1.665e-03
set_layer_rc -layer met2 -capacitance 1.739e-04 -resistance 1.667e-03
set_layer_rc -layer met3 -capacitance 2.059e-04 -resistance 2.334e-04
set_layer_rc -layer met4 -capacitance 1.822e-04 -resistance 2.321e-04
set_layer_rc -layer met5 -capacitance 1.541e-04 -resistance 2.416e-05

# vias
set_layer_rc -via mcon -resistance 9.366e-03
set_layer_rc -via via -resistance 4.833e-03
set_layer_rc -via via2 -resistance 3.555e-03
set_layer_rc -via via3 -resistance 3.805e-04
set_layer_rc -via via4 -resistance 5.800e-06

# placement estimates
# The values are per micron of Steiner tree, not of routed wire, so they
# carry the layer mix and the detour of the routes. They must not be given
# with -layer, which would take one layer's values per routed micron.
# Signal capacitance matches the nets without an antenna diode. Nets that
# later get a diode run half again as long as their tree, and matching
# them put the other nets 10 to 22% high, so they are left to the margins.
set_wire_rc -signal -resistance 1.850e-03 -capacitance 2.000e-04

# The estimator gives the clock values to the trunk alone (branches, taps
# and pads, mostly on met3 and met4). Leaf nets take the signal values.
set_wire_rc -clock -resistance 5.900e-04 -capacitance 2.027e-04

# repair margins, clock-tree stage
# Setup margin in ns, slew and capacitance margins in percent of the limit.
set placement_setup_margin 0.48
set placement_slew_margin 20
set placement_cap_margin 25

# repair margins, routing stage after global routing
set global_route_setup_margin 0.0
set global_route_slew_margin 11
set global_route_cap_margin 11
