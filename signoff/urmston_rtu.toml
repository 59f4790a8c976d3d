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

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.config_request_q*", "u_apb_regs.status_request_q*", "u_config_sync.config_acknowledge_q*", "u_config_sync.status_acknowledge_q*"]
reason = "the four-phase handshakes of the APB block: each request and acknowledge crosses through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_root_q*", "u_apb_regs.hold_node_base_q*", "u_apb_regs.hold_watermark_low_q*", "u_apb_regs.hold_watermark_high_q*", "u_config_sync.status_hold_q*"]
reason = "held transfer data: it changes only while its handshake is idle and is captured on an enable derived from the synchronized request or acknowledge"

# Static drop is fed at the bumps, one for each rail where an M9 strap crosses an M8 strap of its net,
# 50.4 um apart both ways. A bump's pad is 16 um across, so it feeds its M9 strap at three points.
[power]
sources.VDD = [
  ["M9", 17.36, 11.36], ["M9", 17.36, 17.36], ["M9", 17.36, 23.36],
  ["M9", 17.36, 61.76], ["M9", 17.36, 67.76], ["M9", 17.36, 73.76],
  ["M9", 17.36, 112.16], ["M9", 17.36, 118.16], ["M9", 17.36, 124.16],
  ["M9", 17.36, 162.56], ["M9", 17.36, 168.56], ["M9", 17.36, 174.56],
  ["M9", 17.36, 212.96], ["M9", 17.36, 218.96], ["M9", 17.36, 224.96],
  ["M9", 17.36, 263.36], ["M9", 17.36, 269.36], ["M9", 17.36, 275.36],
  ["M9", 17.36, 313.76], ["M9", 17.36, 319.76], ["M9", 17.36, 325.76],
  ["M9", 17.36, 364.16], ["M9", 17.36, 370.16], ["M9", 17.36, 376.16],
  ["M9", 67.76, 11.36], ["M9", 67.76, 17.36], ["M9", 67.76, 23.36],
  ["M9", 67.76, 61.76], ["M9", 67.76, 67.76], ["M9", 67.76, 73.76],
  ["M9", 67.76, 112.16], ["M9", 67.76, 118.16], ["M9", 67.76, 124.16],
  ["M9", 67.76, 162.56], ["M9", 67.76, 168.56], ["M9", 67.76, 174.56],
  ["M9", 67.76, 212.96], ["M9", 67.76, 218.96], ["M9", 67.76, 224.96],
  ["M9", 67.76, 263.36], ["M9", 67.76, 269.36], ["M9", 67.76, 275.36],
  ["M9", 67.76, 313.76], ["M9", 67.76, 319.76], ["M9", 67.76, 325.76],
  ["M9", 67.76, 364.16], ["M9", 67.76, 370.16], ["M9", 67.76, 376.16],
  ["M9", 118.16, 11.36], ["M9", 118.16, 17.36], ["M9", 118.16, 23.36],
  ["M9", 118.16, 61.76], ["M9", 118.16, 67.76], ["M9", 118.16, 73.76],
  ["M9", 118.16, 112.16], ["M9", 118.16, 118.16], ["M9", 118.16, 124.16],
  ["M9", 118.16, 162.56], ["M9", 118.16, 168.56], ["M9", 118.16, 174.56],
  ["M9", 118.16, 212.96], ["M9", 118.16, 218.96], ["M9", 118.16, 224.96],
  ["M9", 118.16, 263.36], ["M9", 118.16, 269.36], ["M9", 118.16, 275.36],
  ["M9", 118.16, 313.76], ["M9", 118.16, 319.76], ["M9", 118.16, 325.76],
  ["M9", 118.16, 364.16], ["M9", 118.16, 370.16], ["M9", 118.16, 376.16],
  ["M9", 168.56, 11.36], ["M9", 168.56, 17.36], ["M9", 168.56, 23.36],
  ["M9", 168.56, 61.76], ["M9", 168.56, 67.76], ["M9", 168.56, 73.76],
  ["M9", 168.56, 112.16], ["M9", 168.56, 118.16], ["M9", 168.56, 124.16],
  ["M9", 168.56, 162.56], ["M9", 168.56, 168.56], ["M9", 168.56, 174.56],
  ["M9", 168.56, 212.96], ["M9", 168.56, 218.96], ["M9", 168.56, 224.96],
  ["M9", 168.56, 263.36], ["M9", 168.56, 269.36], ["M9", 168.56, 275.36],
  ["M9", 168.56, 313.76], ["M9", 168.56, 319.76], ["M9", 168.56, 325.76],
  ["M9", 168.56, 364.16], ["M9", 168.56, 370.16], ["M9", 168.56, 376.16],
  ["M9", 218.96, 11.36], ["M9", 218.96, 17.36], ["M9", 218.96, 23.36],
  ["M9", 218.96, 61.76], ["M9", 218.96, 67.76], ["M9", 218.96, 73.76],
  ["M9", 218.96, 112.16], ["M9", 218.96, 118.16], ["M9", 218.96, 124.16],
  ["M9", 218.96, 162.56], ["M9", 218.96, 168.56], ["M9", 218.96, 174.56],
  ["M9", 218.96, 212.96], ["M9", 218.96, 218.96], ["M9", 218.96, 224.96],
  ["M9", 218.96, 263.36], ["M9", 218.96, 269.36], ["M9", 218.96, 275.36],
  ["M9", 218.96, 313.76], ["M9", 218.96, 319.76], ["M9", 218.96, 325.76],
  ["M9", 218.96, 364.16], ["M9", 218.96, 370.16], ["M9", 218.96, 376.16],
  ["M9", 269.36, 11.36], ["M9", 269.36, 17.36], ["M9", 269.36, 23.36],
  ["M9", 269.36, 61.76], ["M9", 269.36, 67.76], ["M9", 269.36, 73.76],
  ["M9", 269.36, 112.16], ["M9", 269.36, 118.16], ["M9", 269.36, 124.16],
  ["M9", 269.36, 162.56], ["M9", 269.36, 168.56], ["M9", 269.36, 174.56],
  ["M9", 269.36, 212.96], ["M9", 269.36, 218.96], ["M9", 269.36, 224.96],
  ["M9", 269.36, 263.36], ["M9", 269.36, 269.36], ["M9", 269.36, 275.36],
  ["M9", 269.36, 313.76], ["M9", 269.36, 319.76], ["M9", 269.36, 325.76],
  ["M9", 269.36, 364.16], ["M9", 269.36, 370.16], ["M9", 269.36, 376.16],
  ["M9", 319.76, 11.36], ["M9", 319.76, 17.36], ["M9", 319.76, 23.36],
  ["M9", 319.76, 61.76], ["M9", 319.76, 67.76], ["M9", 319.76, 73.76],
  ["M9", 319.76, 112.16], ["M9", 319.76, 118.16], ["M9", 319.76, 124.16],
  ["M9", 319.76, 162.56], ["M9", 319.76, 168.56], ["M9", 319.76, 174.56],
  ["M9", 319.76, 212.96], ["M9", 319.76, 218.96], ["M9", 319.76, 224.96],
  ["M9", 319.76, 263.36], ["M9", 319.76, 269.36], ["M9", 319.76, 275.36],
  ["M9", 319.76, 313.76], ["M9", 319.76, 319.76], ["M9", 319.76, 325.76],
  ["M9", 319.76, 364.16], ["M9", 319.76, 370.16], ["M9", 319.76, 376.16],
  ["M9", 370.16, 11.36], ["M9", 370.16, 17.36], ["M9", 370.16, 23.36],
  ["M9", 370.16, 61.76], ["M9", 370.16, 67.76], ["M9", 370.16, 73.76],
  ["M9", 370.16, 112.16], ["M9", 370.16, 118.16], ["M9", 370.16, 124.16],
  ["M9", 370.16, 162.56], ["M9", 370.16, 168.56], ["M9", 370.16, 174.56],
  ["M9", 370.16, 212.96], ["M9", 370.16, 218.96], ["M9", 370.16, 224.96],
  ["M9", 370.16, 263.36], ["M9", 370.16, 269.36], ["M9", 370.16, 275.36],
  ["M9", 370.16, 313.76], ["M9", 370.16, 319.76], ["M9", 370.16, 325.76],
  ["M9", 370.16, 364.16], ["M9", 370.16, 370.16], ["M9", 370.16, 376.16],
  ["M9", 420.56, 11.36], ["M9", 420.56, 17.36], ["M9", 420.56, 23.36],
  ["M9", 420.56, 61.76], ["M9", 420.56, 67.76], ["M9", 420.56, 73.76],
  ["M9", 420.56, 112.16], ["M9", 420.56, 118.16], ["M9", 420.56, 124.16],
  ["M9", 420.56, 162.56], ["M9", 420.56, 168.56], ["M9", 420.56, 174.56],
  ["M9", 420.56, 212.96], ["M9", 420.56, 218.96], ["M9", 420.56, 224.96],
  ["M9", 420.56, 263.36], ["M9", 420.56, 269.36], ["M9", 420.56, 275.36],
  ["M9", 420.56, 313.76], ["M9", 420.56, 319.76], ["M9", 420.56, 325.76],
  ["M9", 420.56, 364.16], ["M9", 420.56, 370.16], ["M9", 420.56, 376.16],
  ["M9", 470.96, 11.36], ["M9", 470.96, 17.36], ["M9", 470.96, 23.36],
  ["M9", 470.96, 61.76], ["M9", 470.96, 67.76], ["M9", 470.96, 73.76],
  ["M9", 470.96, 112.16], ["M9", 470.96, 118.16], ["M9", 470.96, 124.16],
  ["M9", 470.96, 162.56], ["M9", 470.96, 168.56], ["M9", 470.96, 174.56],
  ["M9", 470.96, 212.96], ["M9", 470.96, 218.96], ["M9", 470.96, 224.96],
  ["M9", 470.96, 263.36], ["M9", 470.96, 269.36], ["M9", 470.96, 275.36],
  ["M9", 470.96, 313.76], ["M9", 470.96, 319.76], ["M9", 470.96, 325.76],
  ["M9", 470.96, 364.16], ["M9", 470.96, 370.16], ["M9", 470.96, 376.16],
  ["M9", 521.36, 11.36], ["M9", 521.36, 17.36], ["M9", 521.36, 23.36],
  ["M9", 521.36, 61.76], ["M9", 521.36, 67.76], ["M9", 521.36, 73.76],
  ["M9", 521.36, 112.16], ["M9", 521.36, 118.16], ["M9", 521.36, 124.16],
  ["M9", 521.36, 162.56], ["M9", 521.36, 168.56], ["M9", 521.36, 174.56],
  ["M9", 521.36, 212.96], ["M9", 521.36, 218.96], ["M9", 521.36, 224.96],
  ["M9", 521.36, 263.36], ["M9", 521.36, 269.36], ["M9", 521.36, 275.36],
  ["M9", 521.36, 313.76], ["M9", 521.36, 319.76], ["M9", 521.36, 325.76],
  ["M9", 521.36, 364.16], ["M9", 521.36, 370.16], ["M9", 521.36, 376.16],
  ["M9", 571.76, 11.36], ["M9", 571.76, 17.36], ["M9", 571.76, 23.36],
  ["M9", 571.76, 61.76], ["M9", 571.76, 67.76], ["M9", 571.76, 73.76],
  ["M9", 571.76, 112.16], ["M9", 571.76, 118.16], ["M9", 571.76, 124.16],
  ["M9", 571.76, 162.56], ["M9", 571.76, 168.56], ["M9", 571.76, 174.56],
  ["M9", 571.76, 212.96], ["M9", 571.76, 218.96], ["M9", 571.76, 224.96],
  ["M9", 571.76, 263.36], ["M9", 571.76, 269.36], ["M9", 571.76, 275.36],
  ["M9", 571.76, 313.76], ["M9", 571.76, 319.76], ["M9", 571.76, 325.76],
  ["M9", 571.76, 364.16], ["M9", 571.76, 370.16], ["M9", 571.76, 376.16],
  ["M9", 622.16, 11.36], ["M9", 622.16, 17.36], ["M9", 622.16, 23.36],
  ["M9", 622.16, 61.76], ["M9", 622.16, 67.76], ["M9", 622.16, 73.76],
  ["M9", 622.16, 112.16], ["M9", 622.16, 118.16], ["M9", 622.16, 124.16],
  ["M9", 622.16, 162.56], ["M9", 622.16, 168.56], ["M9", 622.16, 174.56],
  ["M9", 622.16, 212.96], ["M9", 622.16, 218.96], ["M9", 622.16, 224.96],
  ["M9", 622.16, 263.36], ["M9", 622.16, 269.36], ["M9", 622.16, 275.36],
  ["M9", 622.16, 313.76], ["M9", 622.16, 319.76], ["M9", 622.16, 325.76],
  ["M9", 622.16, 364.16], ["M9", 622.16, 370.16], ["M9", 622.16, 376.16],
  ["M9", 672.56, 11.36], ["M9", 672.56, 17.36], ["M9", 672.56, 23.36],
  ["M9", 672.56, 61.76], ["M9", 672.56, 67.76], ["M9", 672.56, 73.76],
  ["M9", 672.56, 112.16], ["M9", 672.56, 118.16], ["M9", 672.56, 124.16],
  ["M9", 672.56, 162.56], ["M9", 672.56, 168.56], ["M9", 672.56, 174.56],
  ["M9", 672.56, 212.96], ["M9", 672.56, 218.96], ["M9", 672.56, 224.96],
  ["M9", 672.56, 263.36], ["M9", 672.56, 269.36], ["M9", 672.56, 275.36],
  ["M9", 672.56, 313.76], ["M9", 672.56, 319.76], ["M9", 672.56, 325.76],
  ["M9", 672.56, 364.16], ["M9", 672.56, 370.16], ["M9", 672.56, 376.16],
  ["M9", 722.96, 11.36], ["M9", 722.96, 17.36], ["M9", 722.96, 23.36],
  ["M9", 722.96, 61.76], ["M9", 722.96, 67.76], ["M9", 722.96, 73.76],
  ["M9", 722.96, 112.16], ["M9", 722.96, 118.16], ["M9", 722.96, 124.16],
  ["M9", 722.96, 162.56], ["M9", 722.96, 168.56], ["M9", 722.96, 174.56],
  ["M9", 722.96, 212.96], ["M9", 722.96, 218.96], ["M9", 722.96, 224.96],
  ["M9", 722.96, 263.36], ["M9", 722.96, 269.36], ["M9", 722.96, 275.36],
  ["M9", 722.96, 313.76], ["M9", 722.96, 319.76], ["M9", 722.96, 325.76],
  ["M9", 722.96, 364.16], ["M9", 722.96, 370.16], ["M9", 722.96, 376.16],
]
sources.VSS = [
  ["M9", 14.76, 8.76], ["M9", 14.76, 14.76], ["M9", 14.76, 20.76],
  ["M9", 14.76, 59.16], ["M9", 14.76, 65.16], ["M9", 14.76, 71.16],
  ["M9", 14.76, 109.56], ["M9", 14.76, 115.56], ["M9", 14.76, 121.56],
  ["M9", 14.76, 159.96], ["M9", 14.76, 165.96], ["M9", 14.76, 171.96],
  ["M9", 14.76, 210.36], ["M9", 14.76, 216.36], ["M9", 14.76, 222.36],
  ["M9", 14.76, 260.76], ["M9", 14.76, 266.76], ["M9", 14.76, 272.76],
  ["M9", 14.76, 311.16], ["M9", 14.76, 317.16], ["M9", 14.76, 323.16],
  ["M9", 14.76, 361.56], ["M9", 14.76, 367.56], ["M9", 14.76, 373.56],
  ["M9", 65.16, 8.76], ["M9", 65.16, 14.76], ["M9", 65.16, 20.76],
  ["M9", 65.16, 59.16], ["M9", 65.16, 65.16], ["M9", 65.16, 71.16],
  ["M9", 65.16, 109.56], ["M9", 65.16, 115.56], ["M9", 65.16, 121.56],
  ["M9", 65.16, 159.96], ["M9", 65.16, 165.96], ["M9", 65.16, 171.96],
  ["M9", 65.16, 210.36], ["M9", 65.16, 216.36], ["M9", 65.16, 222.36],
  ["M9", 65.16, 260.76], ["M9", 65.16, 266.76], ["M9", 65.16, 272.76],
  ["M9", 65.16, 311.16], ["M9", 65.16, 317.16], ["M9", 65.16, 323.16],
  ["M9", 65.16, 361.56], ["M9", 65.16, 367.56], ["M9", 65.16, 373.56],
  ["M9", 115.56, 8.76], ["M9", 115.56, 14.76], ["M9", 115.56, 20.76],
  ["M9", 115.56, 59.16], ["M9", 115.56, 65.16], ["M9", 115.56, 71.16],
  ["M9", 115.56, 109.56], ["M9", 115.56, 115.56], ["M9", 115.56, 121.56],
  ["M9", 115.56, 159.96], ["M9", 115.56, 165.96], ["M9", 115.56, 171.96],
  ["M9", 115.56, 210.36], ["M9", 115.56, 216.36], ["M9", 115.56, 222.36],
  ["M9", 115.56, 260.76], ["M9", 115.56, 266.76], ["M9", 115.56, 272.76],
  ["M9", 115.56, 311.16], ["M9", 115.56, 317.16], ["M9", 115.56, 323.16],
  ["M9", 115.56, 361.56], ["M9", 115.56, 367.56], ["M9", 115.56, 373.56],
  ["M9", 165.96, 8.76], ["M9", 165.96, 14.76], ["M9", 165.96, 20.76],
  ["M9", 165.96, 59.16], ["M9", 165.96, 65.16], ["M9", 165.96, 71.16],
  ["M9", 165.96, 109.56], ["M9", 165.96, 115.56], ["M9", 165.96, 121.56],
  ["M9", 165.96, 159.96], ["M9", 165.96, 165.96], ["M9", 165.96, 171.96],
  ["M9", 165.96, 210.36], ["M9", 165.96, 216.36], ["M9", 165.96, 222.36],
  ["M9", 165.96, 260.76], ["M9", 165.96, 266.76], ["M9", 165.96, 272.76],
  ["M9", 165.96, 311.16], ["M9", 165.96, 317.16], ["M9", 165.96, 323.16],
  ["M9", 165.96, 361.56], ["M9", 165.96, 367.56], ["M9", 165.96, 373.56],
  ["M9", 216.36, 8.76], ["M9", 216.36, 14.76], ["M9", 216.36, 20.76],
  ["M9", 216.36, 59.16], ["M9", 216.36, 65.16], ["M9", 216.36, 71.16],
  ["M9", 216.36, 109.56], ["M9", 216.36, 115.56], ["M9", 216.36, 121.56],
  ["M9", 216.36, 159.96], ["M9", 216.36, 165.96], ["M9", 216.36, 171.96],
  ["M9", 216.36, 210.36], ["M9", 216.36, 216.36], ["M9", 216.36, 222.36],
  ["M9", 216.36, 260.76], ["M9", 216.36, 266.76], ["M9", 216.36, 272.76],
  ["M9", 216.36, 311.16], ["M9", 216.36, 317.16], ["M9", 216.36, 323.16],
  ["M9", 216.36, 361.56], ["M9", 216.36, 367.56], ["M9", 216.36, 373.56],
  ["M9", 266.76, 8.76], ["M9", 266.76, 14.76], ["M9", 266.76, 20.76],
  ["M9", 266.76, 59.16], ["M9", 266.76, 65.16], ["M9", 266.76, 71.16],
  ["M9", 266.76, 109.56], ["M9", 266.76, 115.56], ["M9", 266.76, 121.56],
  ["M9", 266.76, 159.96], ["M9", 266.76, 165.96], ["M9", 266.76, 171.96],
  ["M9", 266.76, 210.36], ["M9", 266.76, 216.36], ["M9", 266.76, 222.36],
  ["M9", 266.76, 260.76], ["M9", 266.76, 266.76], ["M9", 266.76, 272.76],
  ["M9", 266.76, 311.16], ["M9", 266.76, 317.16], ["M9", 266.76, 323.16],
  ["M9", 266.76, 361.56], ["M9", 266.76, 367.56], ["M9", 266.76, 373.56],
  ["M9", 317.16, 8.76], ["M9", 317.16, 14.76], ["M9", 317.16, 20.76],
  ["M9", 317.16, 59.16], ["M9", 317.16, 65.16], ["M9", 317.16, 71.16],
  ["M9", 317.16, 109.56], ["M9", 317.16, 115.56], ["M9", 317.16, 121.56],
  ["M9", 317.16, 159.96], ["M9", 317.16, 165.96], ["M9", 317.16, 171.96],
  ["M9", 317.16, 210.36], ["M9", 317.16, 216.36], ["M9", 317.16, 222.36],
  ["M9", 317.16, 260.76], ["M9", 317.16, 266.76], ["M9", 317.16, 272.76],
  ["M9", 317.16, 311.16], ["M9", 317.16, 317.16], ["M9", 317.16, 323.16],
  ["M9", 317.16, 361.56], ["M9", 317.16, 367.56], ["M9", 317.16, 373.56],
  ["M9", 367.56, 8.76], ["M9", 367.56, 14.76], ["M9", 367.56, 20.76],
  ["M9", 367.56, 59.16], ["M9", 367.56, 65.16], ["M9", 367.56, 71.16],
  ["M9", 367.56, 109.56], ["M9", 367.56, 115.56], ["M9", 367.56, 121.56],
  ["M9", 367.56, 159.96], ["M9", 367.56, 165.96], ["M9", 367.56, 171.96],
  ["M9", 367.56, 210.36], ["M9", 367.56, 216.36], ["M9", 367.56, 222.36],
  ["M9", 367.56, 260.76], ["M9", 367.56, 266.76], ["M9", 367.56, 272.76],
  ["M9", 367.56, 311.16], ["M9", 367.56, 317.16], ["M9", 367.56, 323.16],
  ["M9", 367.56, 361.56], ["M9", 367.56, 367.56], ["M9", 367.56, 373.56],
  ["M9", 417.96, 8.76], ["M9", 417.96, 14.76], ["M9", 417.96, 20.76],
  ["M9", 417.96, 59.16], ["M9", 417.96, 65.16], ["M9", 417.96, 71.16],
  ["M9", 417.96, 109.56], ["M9", 417.96, 115.56], ["M9", 417.96, 121.56],
  ["M9", 417.96, 159.96], ["M9", 417.96, 165.96], ["M9", 417.96, 171.96],
  ["M9", 417.96, 210.36], ["M9", 417.96, 216.36], ["M9", 417.96, 222.36],
  ["M9", 417.96, 260.76], ["M9", 417.96, 266.76], ["M9", 417.96, 272.76],
  ["M9", 417.96, 311.16], ["M9", 417.96, 317.16], ["M9", 417.96, 323.16],
  ["M9", 417.96, 361.56], ["M9", 417.96, 367.56], ["M9", 417.96, 373.56],
  ["M9", 468.36, 8.76], ["M9", 468.36, 14.76], ["M9", 468.36, 20.76],
  ["M9", 468.36, 59.16], ["M9", 468.36, 65.16], ["M9", 468.36, 71.16],
  ["M9", 468.36, 109.56], ["M9", 468.36, 115.56], ["M9", 468.36, 121.56],
  ["M9", 468.36, 159.96], ["M9", 468.36, 165.96], ["M9", 468.36, 171.96],
  ["M9", 468.36, 210.36], ["M9", 468.36, 216.36], ["M9", 468.36, 222.36],
  ["M9", 468.36, 260.76], ["M9", 468.36, 266.76], ["M9", 468.36, 272.76],
  ["M9", 468.36, 311.16], ["M9", 468.36, 317.16], ["M9", 468.36, 323.16],
  ["M9", 468.36, 361.56], ["M9", 468.36, 367.56], ["M9", 468.36, 373.56],
  ["M9", 518.76, 8.76], ["M9", 518.76, 14.76], ["M9", 518.76, 20.76],
  ["M9", 518.76, 59.16], ["M9", 518.76, 65.16], ["M9", 518.76, 71.16],
  ["M9", 518.76, 109.56], ["M9", 518.76, 115.56], ["M9", 518.76, 121.56],
  ["M9", 518.76, 159.96], ["M9", 518.76, 165.96], ["M9", 518.76, 171.96],
  ["M9", 518.76, 210.36], ["M9", 518.76, 216.36], ["M9", 518.76, 222.36],
  ["M9", 518.76, 260.76], ["M9", 518.76, 266.76], ["M9", 518.76, 272.76],
  ["M9", 518.76, 311.16], ["M9", 518.76, 317.16], ["M9", 518.76, 323.16],
  ["M9", 518.76, 361.56], ["M9", 518.76, 367.56], ["M9", 518.76, 373.56],
  ["M9", 569.16, 8.76], ["M9", 569.16, 14.76], ["M9", 569.16, 20.76],
  ["M9", 569.16, 59.16], ["M9", 569.16, 65.16], ["M9", 569.16, 71.16],
  ["M9", 569.16, 109.56], ["M9", 569.16, 115.56], ["M9", 569.16, 121.56],
  ["M9", 569.16, 159.96], ["M9", 569.16, 165.96], ["M9", 569.16, 171.96],
  ["M9", 569.16, 210.36], ["M9", 569.16, 216.36], ["M9", 569.16, 222.36],
  ["M9", 569.16, 260.76], ["M9", 569.16, 266.76], ["M9", 569.16, 272.76],
  ["M9", 569.16, 311.16], ["M9", 569.16, 317.16], ["M9", 569.16, 323.16],
  ["M9", 569.16, 361.56], ["M9", 569.16, 367.56], ["M9", 569.16, 373.56],
  ["M9", 619.56, 8.76], ["M9", 619.56, 14.76], ["M9", 619.56, 20.76],
  ["M9", 619.56, 59.16], ["M9", 619.56, 65.16], ["M9", 619.56, 71.16],
  ["M9", 619.56, 109.56], ["M9", 619.56, 115.56], ["M9", 619.56, 121.56],
  ["M9", 619.56, 159.96], ["M9", 619.56, 165.96], ["M9", 619.56, 171.96],
  ["M9", 619.56, 210.36], ["M9", 619.56, 216.36], ["M9", 619.56, 222.36],
  ["M9", 619.56, 260.76], ["M9", 619.56, 266.76], ["M9", 619.56, 272.76],
  ["M9", 619.56, 311.16], ["M9", 619.56, 317.16], ["M9", 619.56, 323.16],
  ["M9", 619.56, 361.56], ["M9", 619.56, 367.56], ["M9", 619.56, 373.56],
  ["M9", 669.96, 8.76], ["M9", 669.96, 14.76], ["M9", 669.96, 20.76],
  ["M9", 669.96, 59.16], ["M9", 669.96, 65.16], ["M9", 669.96, 71.16],
  ["M9", 669.96, 109.56], ["M9", 669.96, 115.56], ["M9", 669.96, 121.56],
  ["M9", 669.96, 159.96], ["M9", 669.96, 165.96], ["M9", 669.96, 171.96],
  ["M9", 669.96, 210.36], ["M9", 669.96, 216.36], ["M9", 669.96, 222.36],
  ["M9", 669.96, 260.76], ["M9", 669.96, 266.76], ["M9", 669.96, 272.76],
  ["M9", 669.96, 311.16], ["M9", 669.96, 317.16], ["M9", 669.96, 323.16],
  ["M9", 669.96, 361.56], ["M9", 669.96, 367.56], ["M9", 669.96, 373.56],
  ["M9", 720.36, 8.76], ["M9", 720.36, 14.76], ["M9", 720.36, 20.76],
  ["M9", 720.36, 59.16], ["M9", 720.36, 65.16], ["M9", 720.36, 71.16],
  ["M9", 720.36, 109.56], ["M9", 720.36, 115.56], ["M9", 720.36, 121.56],
  ["M9", 720.36, 159.96], ["M9", 720.36, 165.96], ["M9", 720.36, 171.96],
  ["M9", 720.36, 210.36], ["M9", 720.36, 216.36], ["M9", 720.36, 222.36],
  ["M9", 720.36, 260.76], ["M9", 720.36, 266.76], ["M9", 720.36, 272.76],
  ["M9", 720.36, 311.16], ["M9", 720.36, 317.16], ["M9", 720.36, 323.16],
  ["M9", 720.36, 361.56], ["M9", 720.36, 367.56], ["M9", 720.36, 373.56],
  ["M9", 770.76, 8.76], ["M9", 770.76, 14.76], ["M9", 770.76, 20.76],
  ["M9", 770.76, 59.16], ["M9", 770.76, 65.16], ["M9", 770.76, 71.16],
  ["M9", 770.76, 109.56], ["M9", 770.76, 115.56], ["M9", 770.76, 121.56],
  ["M9", 770.76, 159.96], ["M9", 770.76, 165.96], ["M9", 770.76, 171.96],
  ["M9", 770.76, 210.36], ["M9", 770.76, 216.36], ["M9", 770.76, 222.36],
  ["M9", 770.76, 260.76], ["M9", 770.76, 266.76], ["M9", 770.76, 272.76],
  ["M9", 770.76, 311.16], ["M9", 770.76, 317.16], ["M9", 770.76, 323.16],
  ["M9", 770.76, 361.56], ["M9", 770.76, 367.56], ["M9", 770.76, 373.56],
]
