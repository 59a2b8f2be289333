# M8 AND M9 RESISTANCE
# The platform gives the two power layers no resistance, which stops the drop analysis (PSM-0021).
# The values are the extraction rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
