# Ahead of the final report
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021). These are the extraction rules' values, in kohm/um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# supply grid: every instance, macros included, on VDD and VSS
check_power_grid -net VDD
check_power_grid -net VSS
