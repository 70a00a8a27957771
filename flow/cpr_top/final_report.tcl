# The platform gives M8 and M9 no resistance, and the final drop analysis stops on the top's M8 and M9 straps
# (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
