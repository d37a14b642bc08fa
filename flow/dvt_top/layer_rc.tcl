# Layer parasitics: the platform's, with clock wires on M5 and resistance on M8 and M9
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires as the first routed top's clock nets came out in sign-off's
# SS extraction, over their placement-estimate length: 25.6 ohm/um and
# 0.118 fF/um on the 33 nets above 8 fF, which carry most of the tree's wire
# delay. The M5 values used before (19.3 ohm/um, 0.172 fF/um) put the top's
# registers 62 ps and the tile pins 34 ps later than routed.
set_wire_rc -clock -resistance 0.0256 -capacitance 0.118

# M8 and M9 resistance from the extraction rules; the platform leaves them at zero (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
