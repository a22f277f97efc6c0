include = "signoff/xbs.limits.toml"
design = "design.json"
related_clocks = [["clk", "reg_clk"]]
# the block is large for the machine, so every tool gets three times the default time
patience = 3

[files]
synth = "build/xbs/synth.v"
def = "build/xbs/final.def"
gds = "build/xbs/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# scan capture, a mode of the implementation, at the shift clock
[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "reg_clk"
modes = ["capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.024]

# status outputs go to the same neighbour as the grants
[[timing.port]]
name = "slot_start"
modes = ["func", "bist"]
output_ns = [0.0, 0.32]

[[timing.port]]
name = "sched_ready"
modes = ["func", "bist"]
output_ns = [0.0, 0.32]

# scan pins: idle at speed, half the shift cycle in the test modes
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[macro]]
name = "fakeram_32x46"
model = ["tb/fakeram_32x46.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "bist"]
reason = "asynchronous resets at the pins, each into the two-stage synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "the tester holds both resets steady while it shifts and captures, and the chains pass through the synchronizers"

# the build of record has one sub-scheduler, whose slot counter modulo K stays at 0
[[coverage.exclude]]
module = "xbs_slot_timer"
text = ["slot_mod_k <= slot_mod_k == 2'(SUBSCHEDULERS - 1)"]
reason = "at SUBSCHEDULERS = 1 the counter has a single state, so it wraps on every slot and never counts up"

[[coverage.exclude]]
module = "xbs_subscheduler"
text = ["assign slot_offset = 2'(slot_sum >= 3'(SUBSCHEDULERS)"]
reason = "at SUBSCHEDULERS = 1 slot_sum is always 1, never below K, so the offset is always reduced"

# register port bits that the interface fixes
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "The register port answers OKAY (0) or SLVERR (2) only, so bit 0 of each response is 0 (Oolite-XBS interface, Responses)."

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "Every register is a 32-bit word, and address bits 1:0 are ignored (Oolite-XBS interface, Registers)."
