include = "signoff/urmston_rtu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/urmston_rtu/synth.v"
def = "build/urmston_rtu/final.def"
gds = "build/urmston_rtu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/urmston_rtu.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/urmston_rtu.scan_shift.sdc"]

[[macro]]
name = "rtu_lane"
lef = "build/rtu_lane/views/rtu_lane.lef"
gds = "build/rtu_lane/final.gds"
lib = { slow = "build/rtu_lane/views/rtu_lane_SS.lib", typical = "build/rtu_lane/views/rtu_lane_TT.lib", fast = "build/rtu_lane/views/rtu_lane_FF.lib" }

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset pin is synchronized in its own clock domain before it reaches any register"
