include = "signoff/xbs.limits.toml"
design = "design.json"
related_clocks = [["clk", "reg_clk"]]

[files]
synth = "build/xbs/synth.v"
def = "build/xbs/place.def"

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
