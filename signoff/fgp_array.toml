include = "signoff/fgp_array.limits.toml"
design = "designs/fgp_array.json"

[files]
synth = "build/fgp_array/1_synth.v"
odb = "build/fgp_array/6_final.odb"
gds = "build/fgp_array/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fgp_array.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fgp_array.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fgp_array.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fgp_array.sdc"]

[[timing.port]]
name = ["tile_in_tready", "tdo", "tdo_en", "scan_out*"]
load_ff = 10

# The tester's scan and test inputs have 40% of the core clock's period.
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
input_pct = [0, 40]
output_pct = [0, 40]

# Streams in shift mode, and the driver and load of every other port
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "push_lane"
lef = "build/push_lane/views/push_lane.lef"
gds = "build/push_lane/6_final.gds"
lib = { slow = "build/push_lane/views/push_lane_SS.lib", typical = "build/push_lane/views/push_lane_TT.lib", fast = "build/push_lane/views/push_lane_FF.lib" }

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done", "u_mbist.running", "u_registers.mbist_acknowledge", "u_registers.mbist_ready", "u_registers.mbist_refused",
        "u_registers.ring_acknowledge", "u_registers.ring_ready", "u_ring.core_request", "u_tap.mbist_request"]
reason = "request, acknowledge and status levels between the core, the ring node and the TAP, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.core_address", "u_ring.core_write", "u_ring.core_write_data", "u_ring.core_enable", "u_ring.core_mask",
        "u_registers.ring_read_data", "u_mbist.chain_bits"]
reason = "held data of the ring and MBIST handshakes, taken only after the synchronized request or acknowledge"

[[crossing]]
scheme = "static"
from = ["ring_node_id"]
reason = "a strap, fixed while the ring runs"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage"]
modes = ["func", "mbist"]
reason = "asserted asynchronously, released through the core's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage"]
modes = ["func", "mbist"]
reason = "asserted asynchronously, released through the ring's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_tap_reset.stage"]
modes = ["func", "mbist"]
reason = "asserted asynchronously, released through the TAP's two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n", "trst_n"]
modes = ["capture"]
reason = "test_mode bypasses the reset synchronizers in scan test, where the tester drives the resets between captures"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches that the placement stage puts between clock groups and at every chain end of the scan chains"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the floorplan stage swaps every flop for its scan twin and the placement stage stitches the chains; test_mode, which opens every clock gate and bypasses the reset synchronizers, is low in function"
