# Routed design repair, second pass
set eco_stage 5_5
set eco_start 5_4_eco_routed
# The first pass's new nets came out 15.8 ps slower for setup and 6.5 ps faster for hold than their placement
# estimate, so this pass keeps 20 ps and 10 ps; all other nets are extracted
set eco_setup_margin 20
set eco_hold_margin 10
# Sign-off's reference register of each corner can lie up to 5.7 ps earlier than the flow's
set eco_port_hold_margin 5
# The first pass has moved the register clock pins off the trunk nets
set eco_clock_sinks 0
source flow/eco_routed.tcl
