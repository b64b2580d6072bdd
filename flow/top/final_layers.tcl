# M8 AND M9 RESISTANCE
# The platform gives the supply mesh layers no resistance, which stops the grid analysis of the
# final report. The values are those of the extraction rules, in the units of the platform's
# setRC.tcl.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
