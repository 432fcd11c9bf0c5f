# Queue manager kit update ECO sign-off
include = "signoff/queue_manager.limits.toml"
design = "design.json"
patience = 4

# Build folder; the flow passes its own with -D build=FOLDER
[vars]
build = "build/qm"

# The ECO changes no function, so the frozen design's synthesized netlist stays the reference for equivalence
[files]
synth = "$build/synth.v"
odb = "$build/eco/final.odb"
gds = "$build/eco/final.gds"

# Corners: the kit's own Liberty, in which the banned cells are only don't-use, with the changed extraction rules
[[corner]]
name = "SS"
role = "slow"
rcx = "$build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "$build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "$build/kit_update/rcx_patterns.rules"

# Frozen start: the ECO moves no macro or pin, and eco/count_banned.tcl holds its cell changes to the banned instances
# plus 3% of the others and checks that no macro moved
[frozen]
start = "$build/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the kit update ECO replaces every banned instance and repairs timing at the new wire capacitance; cells and wires change, while the ports, pin shapes, pin order and outline stay"

[[mode]]
name = "func"
sdc = ["flow/queue_manager.sdc"]
vars = { QM_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/queue_manager.sdc"]
vars = { QM_MODE = "shift" }

# Memories
[[macro]]
name = "fakeram7_256x256"
model = ["tests/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tests/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tests/models/fakeram7_2048x39.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# Scan ports in the functional mode, half a period of their chain's clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# Every port in the shift mode keeps at least its functional budget
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Coverage
[[coverage.exclude]]
module = "ahb_slave"
text = ["default: begin"]
reason = "the state register only ever holds the five named codes, so the default item of the next-state case, which returns an unused code to idle, is reached by no input"

# Clock-domain crossings of the register bridge and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge_host.request_toggle", "u_register_bridge_device.acknowledge_toggle", "u_register_bridge_host.host_ready", "u_register_bridge_device.device_ready"]
modes = ["func"]
reason = "each side's request or acknowledge toggle and its ready flag enter the other clock through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge_host.request_data", "u_register_bridge_host.request_write", "u_register_bridge_host.request_address"]
to = ["u_register_bridge_device.register_write_data", "u_register_bridge_device.register_write", "u_register_bridge_device.register_address"]
modes = ["func"]
reason = "the request fields are held from the toggle until the acknowledge returns, and the device loads them only when its synchronized copy of the request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge_device.response_data", "u_register_bridge_device.response_error"]
modes = ["func"]
reason = "the response is held from the acknowledge toggle until the next request, and the host loads it only when its synchronized copy of the acknowledge toggle changes"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hrst_n"]
to = ["u_reset_sync_core.stage_0", "u_reset_sync_core_bus.stage_0", "u_reset_sync_bus.stage_0", "u_reset_sync_bus_core.stage_0"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through a two-stage reset synchronizer in each clock"

# Structure
[[allow]]
what = "constant_output"
names = ["crd_cells[2]", "crd_cells[3]", "crd_cells[4]", "crd_cells[5]", "crd_cells[6]", "crd_cells[7]", "crd_cells[8]", "crd_cells[9]", "crd_cells[10]", "crd_cells[11]"]
reason = "at most three credits fall due in one cycle, so bits 11 to 2 of the 12-bit credit count are always 0"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite NONSEQ and SEQ transfers are served alike, so only htrans[1] (a transfer, not IDLE or BUSY) is read"

[[allow]]
what = "constant_output"
names = ["eg_bytes[6]", "eg_bytes[7]"]
reason = "a cell holds 1 to 32 bytes, so bits 7 and 6 of the 8-bit byte count are always 0"
