# After the power grid

# Add a VSS strap on M8 along the core's top edge
# The M8 pitch puts the next VSS strap just above the core, so pdngen leaves it out, and the top
# rows of the pin channels reached M8 only through their M5 straps (2.21% of VSS drop at sign-off
# before the strap). The routed ECO added the strap until now, and took the wires off 634 signal
# nets near its via pads; here the router sees it from the start.
source $::env(SCL_FLOW)/power_eco.tcl
supply_top_strap VSS
