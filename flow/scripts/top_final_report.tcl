# M8 AND M9 RESISTANCE
# The platform leaves M8 and M9 without resistance, and the drop analysis of the final report stops on the
# top's mesh (PSM-0021). These are the extraction rules' values per micron at minimum width.
set_layer_rc -layer M8 -resistance 8.44656E-03
set_layer_rc -layer M9 -resistance 8.89465E-03
