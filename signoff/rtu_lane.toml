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

# port budgets of the lane, derived in the specification
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["rst_n", "refill_*", "leaf_taken", "cfg_*", "slot_free", "box_busy", "leaf_valid", "leaf_final", "leaf_data*"]
modes = ["func"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]

[[timing.port]]
name = "node_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["node_rsp_data[122]", "node_rsp_data[123]", "node_rsp_data[124]", "node_rsp_data[125]", "node_rsp_data[126]", "node_rsp_data[127]", "test_mode"]
reason = "bits 127 to 122 of a node beat are reserved and ignored by the node format; test_mode belongs to the lane's test interface but has no use inside the lane, which holds no reset synchronizer or other test bypass"
