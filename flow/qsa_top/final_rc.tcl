# M8 and M9 resistance
# The platform leaves the supply-only layers without resistance, which stops the drop analysis of the
# final report; the values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
