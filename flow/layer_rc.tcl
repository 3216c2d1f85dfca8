# M8 and M9 carry only the grid. The platform gives them no resistance, which
# stops the drop analysis, so they get the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
