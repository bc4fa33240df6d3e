# Layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 the resistance of the extraction rules
# The platform leaves them at zero, which stops the drop analysis of a grid that reaches them.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.3e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.3e-1

# Estimate clock wires on M5
# The platform's figure for clock wires (51 ohm/um) is for thin layers, while the tree is routed on M4 to M7.
set_wire_rc -clock -layer M5
