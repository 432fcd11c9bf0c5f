# Power grid
source flow/setup.tcl
read_db $build/2_1_floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps only on the grid layers: M8 across, M9 upward, which holds the block pins
lassign $grid_layers strap_layer_across strap_layer_up
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer_up

# Rails on M1 and M2
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_connect -grid core -layers {M1 M2}

# M9 straps, tied to every rail that they cross by a stack of vias
# Each stack is held to two cuts across, so that it blocks only a few tracks on M3 to M8.
# The pitch leaves less than a link macro's width between the straps of one net, so every SRAM gets both nets.
# The cut pitch spaces the V6, V7 and V8 cuts as the kit's rules ask.
add_pdn_stripe -grid core -layer $strap_layer_up -width 1.6 -spacing 2.72 -pitch 8.64 -offset 2.0
add_pdn_connect -grid core -layers [list M2 $strap_layer_up] -cut_pitch 0.114 -max_columns 2

# M8 straps joining the M9 straps
# Each lies in the gap between two rails, since an M8 strap over a rail blocks that rail's stacks to M9.
# That limits it to 0.144 um, which keeps 0.04 um to the stack pads on both sides.
add_pdn_stripe -grid core -layer $strap_layer_across -width 0.144 -spacing 0.126 -pitch 10.8 -offset 4.455
add_pdn_connect -grid core -layers $grid_layers -cut_pitch 0.114

# SRAM grid: stacks from the macros' M4 supply pins to the M9 straps that cross them
# Give it no halo, or the short rows beside the SRAMs lose their rails (PDN-0179)
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo {0 0 0 0}
add_pdn_connect -grid sram -layers [list M4 $strap_layer_up] -cut_pitch 0.114 -max_columns 2

pdngen

# Check that every supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/2_2_power.odb
