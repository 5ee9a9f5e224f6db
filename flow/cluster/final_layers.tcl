# UPPER LAYER RESISTANCE
# The platform gives M8 and M9 no resistance, and the grid analysis in the final report stops on them
# (PSM-0021). The values are the extraction rules', in the platform's units.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
