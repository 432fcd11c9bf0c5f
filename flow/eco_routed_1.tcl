# Routed design repair, first pass
set eco_stage 5_4
set eco_start 5_3_eco
# Setup margin in ps
set eco_setup_margin 10
# 5 ps covers only the estimate of the nets that this stage changes: the rest is already extracted, and at 2 s an
# endpoint a wider margin costs hours (9,268 endpoints were under 20 ps at the pre-route stage)
set eco_hold_margin 5
# No extra margin on the data inputs
set eco_port_hold_margin 0
# Register clock pins on trunk nets move to a leaf net here, so that the second pass repairs on the changed clock
# nets' extracted wires
set eco_clock_sinks 1
source flow/eco_routed.tcl
