include = "signoff/demod_lane.limits.toml"
design = "designs/demod_lane.json"

# An earlier stage's database can be judged with -D stage=cts or grt.
[vars]
stage = "final"

[files]
synth = "build/flow_lane/synth.v"
odb = "build/flow_lane/$stage.odb"
gds = "build/flow_lane/demod_lane.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# SCAN
# The chains are stitched after placement (flow/demod_lane/stitch.tcl). Functional mode holds scan_en low, and
# test_mode gates each chain's last bit onto scan_out.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the eight scan chains, their lockup latches and scan_out gates are added after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, at each hop between the core_clk and ring_clk trees and at the end of every chain"

[[mode]]
name = "func"
sdc = ["constraints/demod_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demod_lane.shift.sdc"]

# Lane port budgets, registered on both sides. At slow an input's side in the top takes 2.77 ns (0.49 ns
# clock-to-output, 1.48 ns for 1,900 um through six sg13g2_buf_4, 5% derate, 0.70 ns skew) and its side in the
# lane 1.22 ns (pin buffer, 900 um, setup). Each keeps half of the rest of the 7.05 ns cycle: 4.3 ns outside an
# input. An output swaps clock-to-output and setup (2.47 ns outside, 1.51 ns inside): 4.0 ns outside it. The ring
# needs a few ns of its 40 ns cycle, so it takes the top's own ring budget of 16 ns, and shift the top's 10 ns.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["core_rst_n", "win_*", "tim_*", "car_*", "eq_wr_*", "cfg_*", "nbr_in_*", "lane_id*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = ["nbr_out_*", "err_*", "lms_*", "dec_*", "soft_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_rst_n", "ring_in_*"]
modes = ["func"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# IR DROP FEED
# The top feeds the lane from its TopMetal2 straps through vias onto the lane's TopMetal1 straps, so the lane is fed
# where straps of one net cross. Written by flow/demod_lane/power_sources.tcl (make lane-power-sources) from the
# top's database with lane 0 at 359.10 um; the points must be written again whenever either grid or the lane's
# height in the top changes.
[power]
sources.VDD = [
  ["TopMetal1", 27.18, 32.68],
  ["TopMetal1", 27.18, 108.28],
  ["TopMetal1", 27.18, 183.88],
  ["TopMetal1", 27.18, 259.48],
  ["TopMetal1", 27.18, 335.08],
  ["TopMetal1", 27.18, 410.68],
  ["TopMetal1", 27.18, 486.28],
  ["TopMetal1", 27.18, 561.88],
  ["TopMetal1", 27.18, 637.48],
  ["TopMetal1", 27.18, 713.08],
  ["TopMetal1", 27.18, 788.68],
  ["TopMetal1", 27.18, 864.28],
  ["TopMetal1", 64.98, 32.68],
  ["TopMetal1", 64.98, 108.28],
  ["TopMetal1", 64.98, 183.88],
  ["TopMetal1", 64.98, 259.48],
  ["TopMetal1", 64.98, 335.08],
  ["TopMetal1", 64.98, 410.68],
  ["TopMetal1", 64.98, 486.28],
  ["TopMetal1", 64.98, 561.88],
  ["TopMetal1", 64.98, 637.48],
  ["TopMetal1", 64.98, 713.08],
  ["TopMetal1", 64.98, 788.68],
  ["TopMetal1", 64.98, 864.28],
  ["TopMetal1", 102.78, 32.68],
  ["TopMetal1", 102.78, 108.28],
  ["TopMetal1", 102.78, 183.88],
  ["TopMetal1", 102.78, 259.48],
  ["TopMetal1", 102.78, 335.08],
  ["TopMetal1", 102.78, 410.68],
  ["TopMetal1", 102.78, 486.28],
  ["TopMetal1", 102.78, 561.88],
  ["TopMetal1", 102.78, 637.48],
  ["TopMetal1", 102.78, 713.08],
  ["TopMetal1", 102.78, 788.68],
  ["TopMetal1", 102.78, 864.28],
  ["TopMetal1", 140.58, 32.68],
  ["TopMetal1", 140.58, 108.28],
  ["TopMetal1", 140.58, 183.88],
  ["TopMetal1", 140.58, 259.48],
  ["TopMetal1", 140.58, 335.08],
  ["TopMetal1", 140.58, 410.68],
  ["TopMetal1", 140.58, 486.28],
  ["TopMetal1", 140.58, 561.88],
  ["TopMetal1", 140.58, 637.48],
  ["TopMetal1", 140.58, 713.08],
  ["TopMetal1", 140.58, 788.68],
  ["TopMetal1", 140.58, 864.28],
  ["TopMetal1", 178.38, 32.68],
  ["TopMetal1", 178.38, 108.28],
  ["TopMetal1", 178.38, 183.88],
  ["TopMetal1", 178.38, 259.48],
  ["TopMetal1", 178.38, 335.08],
  ["TopMetal1", 178.38, 410.68],
  ["TopMetal1", 178.38, 486.28],
  ["TopMetal1", 178.38, 561.88],
  ["TopMetal1", 178.38, 637.48],
  ["TopMetal1", 178.38, 713.08],
  ["TopMetal1", 178.38, 788.68],
  ["TopMetal1", 178.38, 864.28],
  ["TopMetal1", 216.18, 32.68],
  ["TopMetal1", 216.18, 108.28],
  ["TopMetal1", 216.18, 183.88],
  ["TopMetal1", 216.18, 259.48],
  ["TopMetal1", 216.18, 335.08],
  ["TopMetal1", 216.18, 410.68],
  ["TopMetal1", 216.18, 486.28],
  ["TopMetal1", 216.18, 561.88],
  ["TopMetal1", 216.18, 637.48],
  ["TopMetal1", 216.18, 713.08],
  ["TopMetal1", 216.18, 788.68],
  ["TopMetal1", 216.18, 864.28],
  ["TopMetal1", 253.98, 32.68],
  ["TopMetal1", 253.98, 108.28],
  ["TopMetal1", 253.98, 183.88],
  ["TopMetal1", 253.98, 259.48],
  ["TopMetal1", 253.98, 335.08],
  ["TopMetal1", 253.98, 410.68],
  ["TopMetal1", 253.98, 486.28],
  ["TopMetal1", 253.98, 561.88],
  ["TopMetal1", 253.98, 637.48],
  ["TopMetal1", 253.98, 713.08],
  ["TopMetal1", 253.98, 788.68],
  ["TopMetal1", 253.98, 864.28],
  ["TopMetal1", 291.78, 32.68],
  ["TopMetal1", 291.78, 108.28],
  ["TopMetal1", 291.78, 183.88],
  ["TopMetal1", 291.78, 259.48],
  ["TopMetal1", 291.78, 335.08],
  ["TopMetal1", 291.78, 410.68],
  ["TopMetal1", 291.78, 486.28],
  ["TopMetal1", 291.78, 561.88],
  ["TopMetal1", 291.78, 637.48],
  ["TopMetal1", 291.78, 713.08],
  ["TopMetal1", 291.78, 788.68],
  ["TopMetal1", 291.78, 864.28],
  ["TopMetal1", 329.58, 32.68],
  ["TopMetal1", 329.58, 108.28],
  ["TopMetal1", 329.58, 183.88],
  ["TopMetal1", 329.58, 259.48],
  ["TopMetal1", 329.58, 335.08],
  ["TopMetal1", 329.58, 410.68],
  ["TopMetal1", 329.58, 486.28],
  ["TopMetal1", 329.58, 561.88],
  ["TopMetal1", 329.58, 637.48],
  ["TopMetal1", 329.58, 713.08],
  ["TopMetal1", 329.58, 788.68],
  ["TopMetal1", 329.58, 864.28],
  ["TopMetal1", 367.38, 32.68],
  ["TopMetal1", 367.38, 108.28],
  ["TopMetal1", 367.38, 183.88],
  ["TopMetal1", 367.38, 259.48],
  ["TopMetal1", 367.38, 335.08],
  ["TopMetal1", 367.38, 410.68],
  ["TopMetal1", 367.38, 486.28],
  ["TopMetal1", 367.38, 561.88],
  ["TopMetal1", 367.38, 637.48],
  ["TopMetal1", 367.38, 713.08],
  ["TopMetal1", 367.38, 788.68],
  ["TopMetal1", 367.38, 864.28],
  ["TopMetal1", 405.18, 32.68],
  ["TopMetal1", 405.18, 108.28],
  ["TopMetal1", 405.18, 183.88],
  ["TopMetal1", 405.18, 259.48],
  ["TopMetal1", 405.18, 335.08],
  ["TopMetal1", 405.18, 410.68],
  ["TopMetal1", 405.18, 486.28],
  ["TopMetal1", 405.18, 561.88],
  ["TopMetal1", 405.18, 637.48],
  ["TopMetal1", 405.18, 713.08],
  ["TopMetal1", 405.18, 788.68],
  ["TopMetal1", 405.18, 864.28],
  ["TopMetal1", 442.98, 32.68],
  ["TopMetal1", 442.98, 108.28],
  ["TopMetal1", 442.98, 183.88],
  ["TopMetal1", 442.98, 259.48],
  ["TopMetal1", 442.98, 335.08],
  ["TopMetal1", 442.98, 410.68],
  ["TopMetal1", 442.98, 486.28],
  ["TopMetal1", 442.98, 561.88],
  ["TopMetal1", 442.98, 637.48],
  ["TopMetal1", 442.98, 713.08],
  ["TopMetal1", 442.98, 788.68],
  ["TopMetal1", 442.98, 864.28],
  ["TopMetal1", 480.78, 32.68],
  ["TopMetal1", 480.78, 108.28],
  ["TopMetal1", 480.78, 183.88],
  ["TopMetal1", 480.78, 259.48],
  ["TopMetal1", 480.78, 335.08],
  ["TopMetal1", 480.78, 410.68],
  ["TopMetal1", 480.78, 486.28],
  ["TopMetal1", 480.78, 561.88],
  ["TopMetal1", 480.78, 637.48],
  ["TopMetal1", 480.78, 713.08],
  ["TopMetal1", 480.78, 788.68],
  ["TopMetal1", 480.78, 864.28],
  ["TopMetal1", 518.58, 32.68],
  ["TopMetal1", 518.58, 108.28],
  ["TopMetal1", 518.58, 183.88],
  ["TopMetal1", 518.58, 259.48],
  ["TopMetal1", 518.58, 335.08],
  ["TopMetal1", 518.58, 410.68],
  ["TopMetal1", 518.58, 486.28],
  ["TopMetal1", 518.58, 561.88],
  ["TopMetal1", 518.58, 637.48],
  ["TopMetal1", 518.58, 713.08],
  ["TopMetal1", 518.58, 788.68],
  ["TopMetal1", 518.58, 864.28],
  ["TopMetal1", 556.38, 32.68],
  ["TopMetal1", 556.38, 108.28],
  ["TopMetal1", 556.38, 183.88],
  ["TopMetal1", 556.38, 259.48],
  ["TopMetal1", 556.38, 335.08],
  ["TopMetal1", 556.38, 410.68],
  ["TopMetal1", 556.38, 486.28],
  ["TopMetal1", 556.38, 561.88],
  ["TopMetal1", 556.38, 637.48],
  ["TopMetal1", 556.38, 713.08],
  ["TopMetal1", 556.38, 788.68],
  ["TopMetal1", 556.38, 864.28],
  ["TopMetal1", 594.18, 32.68],
  ["TopMetal1", 594.18, 108.28],
  ["TopMetal1", 594.18, 183.88],
  ["TopMetal1", 594.18, 259.48],
  ["TopMetal1", 594.18, 335.08],
  ["TopMetal1", 594.18, 410.68],
  ["TopMetal1", 594.18, 486.28],
  ["TopMetal1", 594.18, 561.88],
  ["TopMetal1", 594.18, 637.48],
  ["TopMetal1", 594.18, 713.08],
  ["TopMetal1", 594.18, 788.68],
  ["TopMetal1", 594.18, 864.28],
  ["TopMetal1", 631.98, 32.68],
  ["TopMetal1", 631.98, 108.28],
  ["TopMetal1", 631.98, 183.88],
  ["TopMetal1", 631.98, 259.48],
  ["TopMetal1", 631.98, 335.08],
  ["TopMetal1", 631.98, 410.68],
  ["TopMetal1", 631.98, 486.28],
  ["TopMetal1", 631.98, 561.88],
  ["TopMetal1", 631.98, 637.48],
  ["TopMetal1", 631.98, 713.08],
  ["TopMetal1", 631.98, 788.68],
  ["TopMetal1", 631.98, 864.28],
  ["TopMetal1", 669.78, 32.68],
  ["TopMetal1", 669.78, 108.28],
  ["TopMetal1", 669.78, 183.88],
  ["TopMetal1", 669.78, 259.48],
  ["TopMetal1", 669.78, 335.08],
  ["TopMetal1", 669.78, 410.68],
  ["TopMetal1", 669.78, 486.28],
  ["TopMetal1", 669.78, 561.88],
  ["TopMetal1", 669.78, 637.48],
  ["TopMetal1", 669.78, 713.08],
  ["TopMetal1", 669.78, 788.68],
  ["TopMetal1", 669.78, 864.28],
  ["TopMetal1", 707.58, 32.68],
  ["TopMetal1", 707.58, 108.28],
  ["TopMetal1", 707.58, 183.88],
  ["TopMetal1", 707.58, 259.48],
  ["TopMetal1", 707.58, 335.08],
  ["TopMetal1", 707.58, 410.68],
  ["TopMetal1", 707.58, 486.28],
  ["TopMetal1", 707.58, 561.88],
  ["TopMetal1", 707.58, 637.48],
  ["TopMetal1", 707.58, 713.08],
  ["TopMetal1", 707.58, 788.68],
  ["TopMetal1", 707.58, 864.28],
  ["TopMetal1", 745.38, 32.68],
  ["TopMetal1", 745.38, 108.28],
  ["TopMetal1", 745.38, 183.88],
  ["TopMetal1", 745.38, 259.48],
  ["TopMetal1", 745.38, 335.08],
  ["TopMetal1", 745.38, 410.68],
  ["TopMetal1", 745.38, 486.28],
  ["TopMetal1", 745.38, 561.88],
  ["TopMetal1", 745.38, 637.48],
  ["TopMetal1", 745.38, 713.08],
  ["TopMetal1", 745.38, 788.68],
  ["TopMetal1", 745.38, 864.28],
  ["TopMetal1", 783.18, 32.68],
  ["TopMetal1", 783.18, 108.28],
  ["TopMetal1", 783.18, 183.88],
  ["TopMetal1", 783.18, 259.48],
  ["TopMetal1", 783.18, 335.08],
  ["TopMetal1", 783.18, 410.68],
  ["TopMetal1", 783.18, 486.28],
  ["TopMetal1", 783.18, 561.88],
  ["TopMetal1", 783.18, 637.48],
  ["TopMetal1", 783.18, 713.08],
  ["TopMetal1", 783.18, 788.68],
  ["TopMetal1", 783.18, 864.28],
  ["TopMetal1", 820.98, 32.68],
  ["TopMetal1", 820.98, 108.28],
  ["TopMetal1", 820.98, 183.88],
  ["TopMetal1", 820.98, 259.48],
  ["TopMetal1", 820.98, 335.08],
  ["TopMetal1", 820.98, 410.68],
  ["TopMetal1", 820.98, 486.28],
  ["TopMetal1", 820.98, 561.88],
  ["TopMetal1", 820.98, 637.48],
  ["TopMetal1", 820.98, 713.08],
  ["TopMetal1", 820.98, 788.68],
  ["TopMetal1", 820.98, 864.28],
  ["TopMetal1", 858.78, 32.68],
  ["TopMetal1", 858.78, 108.28],
  ["TopMetal1", 858.78, 183.88],
  ["TopMetal1", 858.78, 259.48],
  ["TopMetal1", 858.78, 335.08],
  ["TopMetal1", 858.78, 410.68],
  ["TopMetal1", 858.78, 486.28],
  ["TopMetal1", 858.78, 561.88],
  ["TopMetal1", 858.78, 637.48],
  ["TopMetal1", 858.78, 713.08],
  ["TopMetal1", 858.78, 788.68],
  ["TopMetal1", 858.78, 864.28],
  ["TopMetal1", 896.58, 32.68],
  ["TopMetal1", 896.58, 108.28],
  ["TopMetal1", 896.58, 183.88],
  ["TopMetal1", 896.58, 259.48],
  ["TopMetal1", 896.58, 335.08],
  ["TopMetal1", 896.58, 410.68],
  ["TopMetal1", 896.58, 486.28],
  ["TopMetal1", 896.58, 561.88],
  ["TopMetal1", 896.58, 637.48],
  ["TopMetal1", 896.58, 713.08],
  ["TopMetal1", 896.58, 788.68],
  ["TopMetal1", 896.58, 864.28],
]
sources.VSS = [
  ["TopMetal1", 8.28, 70.48],
  ["TopMetal1", 8.28, 146.08],
  ["TopMetal1", 8.28, 221.68],
  ["TopMetal1", 8.28, 297.28],
  ["TopMetal1", 8.28, 372.88],
  ["TopMetal1", 8.28, 448.48],
  ["TopMetal1", 8.28, 524.08],
  ["TopMetal1", 8.28, 599.68],
  ["TopMetal1", 8.28, 675.28],
  ["TopMetal1", 8.28, 750.88],
  ["TopMetal1", 8.28, 826.48],
  ["TopMetal1", 8.28, 902.08],
  ["TopMetal1", 46.08, 70.48],
  ["TopMetal1", 46.08, 146.08],
  ["TopMetal1", 46.08, 221.68],
  ["TopMetal1", 46.08, 297.28],
  ["TopMetal1", 46.08, 372.88],
  ["TopMetal1", 46.08, 448.48],
  ["TopMetal1", 46.08, 524.08],
  ["TopMetal1", 46.08, 599.68],
  ["TopMetal1", 46.08, 675.28],
  ["TopMetal1", 46.08, 750.88],
  ["TopMetal1", 46.08, 826.48],
  ["TopMetal1", 46.08, 902.08],
  ["TopMetal1", 83.88, 70.48],
  ["TopMetal1", 83.88, 146.08],
  ["TopMetal1", 83.88, 221.68],
  ["TopMetal1", 83.88, 297.28],
  ["TopMetal1", 83.88, 372.88],
  ["TopMetal1", 83.88, 448.48],
  ["TopMetal1", 83.88, 524.08],
  ["TopMetal1", 83.88, 599.68],
  ["TopMetal1", 83.88, 675.28],
  ["TopMetal1", 83.88, 750.88],
  ["TopMetal1", 83.88, 826.48],
  ["TopMetal1", 83.88, 902.08],
  ["TopMetal1", 121.68, 70.48],
  ["TopMetal1", 121.68, 146.08],
  ["TopMetal1", 121.68, 221.68],
  ["TopMetal1", 121.68, 297.28],
  ["TopMetal1", 121.68, 372.88],
  ["TopMetal1", 121.68, 448.48],
  ["TopMetal1", 121.68, 524.08],
  ["TopMetal1", 121.68, 599.68],
  ["TopMetal1", 121.68, 675.28],
  ["TopMetal1", 121.68, 750.88],
  ["TopMetal1", 121.68, 826.48],
  ["TopMetal1", 121.68, 902.08],
  ["TopMetal1", 159.48, 70.48],
  ["TopMetal1", 159.48, 146.08],
  ["TopMetal1", 159.48, 221.68],
  ["TopMetal1", 159.48, 297.28],
  ["TopMetal1", 159.48, 372.88],
  ["TopMetal1", 159.48, 448.48],
  ["TopMetal1", 159.48, 524.08],
  ["TopMetal1", 159.48, 599.68],
  ["TopMetal1", 159.48, 675.28],
  ["TopMetal1", 159.48, 750.88],
  ["TopMetal1", 159.48, 826.48],
  ["TopMetal1", 159.48, 902.08],
  ["TopMetal1", 197.28, 70.48],
  ["TopMetal1", 197.28, 146.08],
  ["TopMetal1", 197.28, 221.68],
  ["TopMetal1", 197.28, 297.28],
  ["TopMetal1", 197.28, 372.88],
  ["TopMetal1", 197.28, 448.48],
  ["TopMetal1", 197.28, 524.08],
  ["TopMetal1", 197.28, 599.68],
  ["TopMetal1", 197.28, 675.28],
  ["TopMetal1", 197.28, 750.88],
  ["TopMetal1", 197.28, 826.48],
  ["TopMetal1", 197.28, 902.08],
  ["TopMetal1", 235.08, 70.48],
  ["TopMetal1", 235.08, 146.08],
  ["TopMetal1", 235.08, 221.68],
  ["TopMetal1", 235.08, 297.28],
  ["TopMetal1", 235.08, 372.88],
  ["TopMetal1", 235.08, 448.48],
  ["TopMetal1", 235.08, 524.08],
  ["TopMetal1", 235.08, 599.68],
  ["TopMetal1", 235.08, 675.28],
  ["TopMetal1", 235.08, 750.88],
  ["TopMetal1", 235.08, 826.48],
  ["TopMetal1", 235.08, 902.08],
  ["TopMetal1", 272.88, 70.48],
  ["TopMetal1", 272.88, 146.08],
  ["TopMetal1", 272.88, 221.68],
  ["TopMetal1", 272.88, 297.28],
  ["TopMetal1", 272.88, 372.88],
  ["TopMetal1", 272.88, 448.48],
  ["TopMetal1", 272.88, 524.08],
  ["TopMetal1", 272.88, 599.68],
  ["TopMetal1", 272.88, 675.28],
  ["TopMetal1", 272.88, 750.88],
  ["TopMetal1", 272.88, 826.48],
  ["TopMetal1", 272.88, 902.08],
  ["TopMetal1", 310.68, 70.48],
  ["TopMetal1", 310.68, 146.08],
  ["TopMetal1", 310.68, 221.68],
  ["TopMetal1", 310.68, 297.28],
  ["TopMetal1", 310.68, 372.88],
  ["TopMetal1", 310.68, 448.48],
  ["TopMetal1", 310.68, 524.08],
  ["TopMetal1", 310.68, 599.68],
  ["TopMetal1", 310.68, 675.28],
  ["TopMetal1", 310.68, 750.88],
  ["TopMetal1", 310.68, 826.48],
  ["TopMetal1", 310.68, 902.08],
  ["TopMetal1", 348.48, 70.48],
  ["TopMetal1", 348.48, 146.08],
  ["TopMetal1", 348.48, 221.68],
  ["TopMetal1", 348.48, 297.28],
  ["TopMetal1", 348.48, 372.88],
  ["TopMetal1", 348.48, 448.48],
  ["TopMetal1", 348.48, 524.08],
  ["TopMetal1", 348.48, 599.68],
  ["TopMetal1", 348.48, 675.28],
  ["TopMetal1", 348.48, 750.88],
  ["TopMetal1", 348.48, 826.48],
  ["TopMetal1", 348.48, 902.08],
  ["TopMetal1", 386.28, 70.48],
  ["TopMetal1", 386.28, 146.08],
  ["TopMetal1", 386.28, 221.68],
  ["TopMetal1", 386.28, 297.28],
  ["TopMetal1", 386.28, 372.88],
  ["TopMetal1", 386.28, 448.48],
  ["TopMetal1", 386.28, 524.08],
  ["TopMetal1", 386.28, 599.68],
  ["TopMetal1", 386.28, 675.28],
  ["TopMetal1", 386.28, 750.88],
  ["TopMetal1", 386.28, 826.48],
  ["TopMetal1", 386.28, 902.08],
  ["TopMetal1", 424.08, 70.48],
  ["TopMetal1", 424.08, 146.08],
  ["TopMetal1", 424.08, 221.68],
  ["TopMetal1", 424.08, 297.28],
  ["TopMetal1", 424.08, 372.88],
  ["TopMetal1", 424.08, 448.48],
  ["TopMetal1", 424.08, 524.08],
  ["TopMetal1", 424.08, 599.68],
  ["TopMetal1", 424.08, 675.28],
  ["TopMetal1", 424.08, 750.88],
  ["TopMetal1", 424.08, 826.48],
  ["TopMetal1", 424.08, 902.08],
  ["TopMetal1", 461.88, 70.48],
  ["TopMetal1", 461.88, 146.08],
  ["TopMetal1", 461.88, 221.68],
  ["TopMetal1", 461.88, 297.28],
  ["TopMetal1", 461.88, 372.88],
  ["TopMetal1", 461.88, 448.48],
  ["TopMetal1", 461.88, 524.08],
  ["TopMetal1", 461.88, 599.68],
  ["TopMetal1", 461.88, 675.28],
  ["TopMetal1", 461.88, 750.88],
  ["TopMetal1", 461.88, 826.48],
  ["TopMetal1", 461.88, 902.08],
  ["TopMetal1", 499.68, 70.48],
  ["TopMetal1", 499.68, 146.08],
  ["TopMetal1", 499.68, 221.68],
  ["TopMetal1", 499.68, 297.28],
  ["TopMetal1", 499.68, 372.88],
  ["TopMetal1", 499.68, 448.48],
  ["TopMetal1", 499.68, 524.08],
  ["TopMetal1", 499.68, 599.68],
  ["TopMetal1", 499.68, 675.28],
  ["TopMetal1", 499.68, 750.88],
  ["TopMetal1", 499.68, 826.48],
  ["TopMetal1", 499.68, 902.08],
  ["TopMetal1", 537.48, 70.48],
  ["TopMetal1", 537.48, 146.08],
  ["TopMetal1", 537.48, 221.68],
  ["TopMetal1", 537.48, 297.28],
  ["TopMetal1", 537.48, 372.88],
  ["TopMetal1", 537.48, 448.48],
  ["TopMetal1", 537.48, 524.08],
  ["TopMetal1", 537.48, 599.68],
  ["TopMetal1", 537.48, 675.28],
  ["TopMetal1", 537.48, 750.88],
  ["TopMetal1", 537.48, 826.48],
  ["TopMetal1", 537.48, 902.08],
  ["TopMetal1", 575.28, 70.48],
  ["TopMetal1", 575.28, 146.08],
  ["TopMetal1", 575.28, 221.68],
  ["TopMetal1", 575.28, 297.28],
  ["TopMetal1", 575.28, 372.88],
  ["TopMetal1", 575.28, 448.48],
  ["TopMetal1", 575.28, 524.08],
  ["TopMetal1", 575.28, 599.68],
  ["TopMetal1", 575.28, 675.28],
  ["TopMetal1", 575.28, 750.88],
  ["TopMetal1", 575.28, 826.48],
  ["TopMetal1", 575.28, 902.08],
  ["TopMetal1", 613.08, 70.48],
  ["TopMetal1", 613.08, 146.08],
  ["TopMetal1", 613.08, 221.68],
  ["TopMetal1", 613.08, 297.28],
  ["TopMetal1", 613.08, 372.88],
  ["TopMetal1", 613.08, 448.48],
  ["TopMetal1", 613.08, 524.08],
  ["TopMetal1", 613.08, 599.68],
  ["TopMetal1", 613.08, 675.28],
  ["TopMetal1", 613.08, 750.88],
  ["TopMetal1", 613.08, 826.48],
  ["TopMetal1", 613.08, 902.08],
  ["TopMetal1", 650.88, 70.48],
  ["TopMetal1", 650.88, 146.08],
  ["TopMetal1", 650.88, 221.68],
  ["TopMetal1", 650.88, 297.28],
  ["TopMetal1", 650.88, 372.88],
  ["TopMetal1", 650.88, 448.48],
  ["TopMetal1", 650.88, 524.08],
  ["TopMetal1", 650.88, 599.68],
  ["TopMetal1", 650.88, 675.28],
  ["TopMetal1", 650.88, 750.88],
  ["TopMetal1", 650.88, 826.48],
  ["TopMetal1", 650.88, 902.08],
  ["TopMetal1", 688.68, 70.48],
  ["TopMetal1", 688.68, 146.08],
  ["TopMetal1", 688.68, 221.68],
  ["TopMetal1", 688.68, 297.28],
  ["TopMetal1", 688.68, 372.88],
  ["TopMetal1", 688.68, 448.48],
  ["TopMetal1", 688.68, 524.08],
  ["TopMetal1", 688.68, 599.68],
  ["TopMetal1", 688.68, 675.28],
  ["TopMetal1", 688.68, 750.88],
  ["TopMetal1", 688.68, 826.48],
  ["TopMetal1", 688.68, 902.08],
  ["TopMetal1", 726.48, 70.48],
  ["TopMetal1", 726.48, 146.08],
  ["TopMetal1", 726.48, 221.68],
  ["TopMetal1", 726.48, 297.28],
  ["TopMetal1", 726.48, 372.88],
  ["TopMetal1", 726.48, 448.48],
  ["TopMetal1", 726.48, 524.08],
  ["TopMetal1", 726.48, 599.68],
  ["TopMetal1", 726.48, 675.28],
  ["TopMetal1", 726.48, 750.88],
  ["TopMetal1", 726.48, 826.48],
  ["TopMetal1", 726.48, 902.08],
  ["TopMetal1", 764.28, 70.48],
  ["TopMetal1", 764.28, 146.08],
  ["TopMetal1", 764.28, 221.68],
  ["TopMetal1", 764.28, 297.28],
  ["TopMetal1", 764.28, 372.88],
  ["TopMetal1", 764.28, 448.48],
  ["TopMetal1", 764.28, 524.08],
  ["TopMetal1", 764.28, 599.68],
  ["TopMetal1", 764.28, 675.28],
  ["TopMetal1", 764.28, 750.88],
  ["TopMetal1", 764.28, 826.48],
  ["TopMetal1", 764.28, 902.08],
  ["TopMetal1", 802.08, 70.48],
  ["TopMetal1", 802.08, 146.08],
  ["TopMetal1", 802.08, 221.68],
  ["TopMetal1", 802.08, 297.28],
  ["TopMetal1", 802.08, 372.88],
  ["TopMetal1", 802.08, 448.48],
  ["TopMetal1", 802.08, 524.08],
  ["TopMetal1", 802.08, 599.68],
  ["TopMetal1", 802.08, 675.28],
  ["TopMetal1", 802.08, 750.88],
  ["TopMetal1", 802.08, 826.48],
  ["TopMetal1", 802.08, 902.08],
  ["TopMetal1", 839.88, 70.48],
  ["TopMetal1", 839.88, 146.08],
  ["TopMetal1", 839.88, 221.68],
  ["TopMetal1", 839.88, 297.28],
  ["TopMetal1", 839.88, 372.88],
  ["TopMetal1", 839.88, 448.48],
  ["TopMetal1", 839.88, 524.08],
  ["TopMetal1", 839.88, 599.68],
  ["TopMetal1", 839.88, 675.28],
  ["TopMetal1", 839.88, 750.88],
  ["TopMetal1", 839.88, 826.48],
  ["TopMetal1", 839.88, 902.08],
  ["TopMetal1", 877.68, 70.48],
  ["TopMetal1", 877.68, 146.08],
  ["TopMetal1", 877.68, 221.68],
  ["TopMetal1", 877.68, 297.28],
  ["TopMetal1", 877.68, 372.88],
  ["TopMetal1", 877.68, 448.48],
  ["TopMetal1", 877.68, 524.08],
  ["TopMetal1", 877.68, 599.68],
  ["TopMetal1", 877.68, 675.28],
  ["TopMetal1", 877.68, 750.88],
  ["TopMetal1", 877.68, 826.48],
  ["TopMetal1", 877.68, 902.08],
  ["TopMetal1", 915.48, 70.48],
  ["TopMetal1", 915.48, 146.08],
  ["TopMetal1", 915.48, 221.68],
  ["TopMetal1", 915.48, 297.28],
  ["TopMetal1", 915.48, 372.88],
  ["TopMetal1", 915.48, 448.48],
  ["TopMetal1", 915.48, 524.08],
  ["TopMetal1", 915.48, 599.68],
  ["TopMetal1", 915.48, 675.28],
  ["TopMetal1", 915.48, 750.88],
  ["TopMetal1", 915.48, 826.48],
  ["TopMetal1", 915.48, 902.08],
]

# COVERAGE
[[coverage.exclude]]
module = "lane_regs"
text = ["end else if (lms_overrun) begin"]
reason = "the LMS overrun cannot occur at 3 to 5 taps: a gradient block takes at least 16 cycles and a send at most 10, so every send ends before the next sums are copied"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["car_phase[1]", "car_phase[0]", "car_phase_mid[1]", "car_phase_mid[0]",
  "nbr_in_data[44]", "nbr_in_data[45]", "nbr_in_data[46]", "nbr_in_data[47]", "nbr_in_data[48]", "nbr_in_data[49]", "nbr_in_data[50]", "nbr_in_data[51]", "nbr_in_data[52]", "nbr_in_data[53]", "nbr_in_data[54]", "nbr_in_data[55]", "nbr_in_data[56]", "nbr_in_data[57]", "nbr_in_data[58]", "nbr_in_data[59]", "nbr_in_data[60]", "nbr_in_data[61]", "nbr_in_data[62]", "nbr_in_data[63]", "nbr_in_data[64]", "nbr_in_data[65]", "nbr_in_data[66]", "nbr_in_data[67]", "nbr_in_data[68]", "nbr_in_data[69]", "nbr_in_data[70]", "nbr_in_data[71]", "nbr_in_data[72]", "nbr_in_data[73]", "nbr_in_data[74]", "nbr_in_data[75]", "nbr_in_data[76]", "nbr_in_data[77]", "nbr_in_data[78]", "nbr_in_data[79]", "nbr_in_data[80]", "nbr_in_data[81]", "nbr_in_data[82]", "nbr_in_data[83]", "nbr_in_data[84]", "nbr_in_data[85]", "nbr_in_data[86]", "nbr_in_data[87]"]
reason = "at three equalizer taps nothing reads the forwarded half of nbr_in_data, and the two low carrier phase bits lie below the sine table's resolution"

# CROSSINGS
# The ring node's toggle handshake between ring_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_node.ack_toggle", "u_regs.u_node.req_toggle"]
reason = "request and acknowledge toggles of the ring node, each into a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_node.req_header", "u_regs.u_node.req_data"]
reason = "the issued header and write data are held from the request toggle until the next request, and the core side copies them on the synchronised toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_node.rdata_hold"]
reason = "read data is held in the core domain from the acknowledge toggle, and the ring side loads it on the synchronised toggle"

[[crossing]]
scheme = "reset"
from = ["core_rst_q", "ring_rst_q"]
modes = ["func"]
reason = "each domain's lane-edge reset clears the other domain's up flag at once and releases it through a two-stage synchroniser"

[[crossing]]
scheme = "static"
from = ["lane_id"]
reason = "lane_id is strapped to a constant at the top and never changes while either clock runs"
