# Queue manager sign-off
include = "signoff/queue_manager.limits.toml"
design = "design.json"
patience = 4

# Build folder; the flow passes its own with -D build=FOLDER
[vars]
build = "build/qm"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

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

# Mutants
# The survivors of the default draw below change nothing that a port rule of the specification can see, so no bench
# run catches them. None has a [[mutants.keep]] entry, because that key takes every mutant of its module out of the
# draw, and each of these modules has mutants that the bench catches.
#
# Survivor 25, rtl/cell_allocator.sv, bit 1 of the candidate pointer stuck at 1. The pointer only orders the search
# for the two candidate banks, and every bank that the search finds has a free cell and the enqueue takes the one that
# the dequeue does not read, so every cell is still written once, to a free address, in order. The search then starts
# at banks 2, 3, 6 or 7, and some banks take fewer cells. The bank spread does not show at the ports, the testbench
# may not read it inside the design, and at 8 banks the ingress_rate and one_cell_rate windows of the bench still run
# at one cell per cycle and one one-cell packet per two cycles with this mutant.
#
# Survivor 104, rtl/dequeue.sv, the term of one verdict register stuck at 0 in active_cover. The presentation of an
# accepted verdict holds vd_flow from p to the handshake h, so the presented register holds F in every cycle from p+1 to h+1
# and compares by flow alone. The packet being sent in p+1 is covered there and keeps the cover in active_covered. A
# packet whose head is checked in p+1 or later meets the presented register, the intake registers (h+1 and h+2) and
# the verdict register (h+3 to T+3) in the head check, which keeps the full compare, and is skipped, so no covered
# packet becomes the packet being sent. After T+3 the walk has taken every queued packet of the old epoch. The
# verdict registers therefore add nothing to active_cover.
#
# Survivor 12, rtl/synchronizer.sv, the first stage of the host half's acknowledge synchronizer without its reset.
# That stage then samples the clk half all through the host half's reset, and the host half's first edge out of
# reset takes the clk half's ready level and toggle from its last edge in reset instead of 0. Both resets clear both
# halves, and the clk half leaves reset first (3.75 ns at most after the later pin rises, against 5 ns at least for
# the host half), so that level is the clk half's own ready level after its reset, and its toggle is 0 because it
# takes no request while the host half's ready level is low. The link therefore comes up one hclk cycle sooner or at
# the same time, with the clk half out of reset and equal toggles. The specification lets the AHB side answer ERROR
# or OKAY in the first ten hclk cycles after a reset. In test_mode the clk half is still in reset at the host half's
# last edge in reset, so the stage samples 0, as with its reset.
#
# Survivor 17, rtl/register_bridge_device.sv, device_ready stuck at 1. Both resets clear both bridge halves, and the
# host half takes the level only outside its own reset, when the clk half is already out of reset and the level is
# 1 anyway. A fall of device_ready reaches the host half's access_done before the host half's own reset only when the
# clk half's reset acts before the first hclk edge after the pin falls. That leaves a window of one hclk period less
# two clk periods (none at exactly 400 and 800 MHz, 2 ps in the bench). An access that the clk half has already
# performed is then answered OKAY instead of ERROR. That answer is decided in the hclk edge in which the host half's
# reset acts, so both answers meet the specification's rule for an access in flight. Reset pulses shorter than the
# specification's 10 ns would show the change. In test_mode the resets act at the next edges after the pins fall,
# and it makes no difference.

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
