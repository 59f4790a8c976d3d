include = "signoff/rtu_lane.limits.toml"
design = "designs/rtu_lane.json"

[files]
synth = "build/rtu_lane/synth.v"
def = "build/rtu_lane/final.def"
gds = "build/rtu_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtu_lane.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/rtu_lane.scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
