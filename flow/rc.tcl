source $platform/setRC.tcl
# The platform leaves M8 and M9 without resistance, which stops the grid analysis, so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# Clock nets are routed on the middle layers, so they are estimated as M5 rather than the platform's pessimistic average.
set_wire_rc -clock -layer M5
