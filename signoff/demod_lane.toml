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
# top's final database (TR20) through scripts/check_power_sources.py --write; make own-power-sources fails whenever
# either grid or the lane's place in the top gives other points.
[power]
sources.VDD = [
  ["TopMetal1", 27.18, 28.90],
  ["TopMetal1", 27.18, 104.50],
  ["TopMetal1", 27.18, 180.10],
  ["TopMetal1", 27.18, 255.70],
  ["TopMetal1", 27.18, 331.30],
  ["TopMetal1", 27.18, 406.90],
  ["TopMetal1", 27.18, 482.50],
  ["TopMetal1", 27.18, 558.10],
  ["TopMetal1", 27.18, 633.70],
  ["TopMetal1", 27.18, 709.30],
  ["TopMetal1", 27.18, 784.90],
  ["TopMetal1", 27.18, 860.50],
  ["TopMetal1", 27.18, 936.10],
  ["TopMetal1", 64.98, 28.90],
  ["TopMetal1", 64.98, 104.50],
  ["TopMetal1", 64.98, 180.10],
  ["TopMetal1", 64.98, 255.70],
  ["TopMetal1", 64.98, 331.30],
  ["TopMetal1", 64.98, 406.90],
  ["TopMetal1", 64.98, 482.50],
  ["TopMetal1", 64.98, 558.10],
  ["TopMetal1", 64.98, 633.70],
  ["TopMetal1", 64.98, 709.30],
  ["TopMetal1", 64.98, 784.90],
  ["TopMetal1", 64.98, 860.50],
  ["TopMetal1", 64.98, 936.10],
  ["TopMetal1", 102.78, 28.90],
  ["TopMetal1", 102.78, 104.50],
  ["TopMetal1", 102.78, 180.10],
  ["TopMetal1", 102.78, 255.70],
  ["TopMetal1", 102.78, 331.30],
  ["TopMetal1", 102.78, 406.90],
  ["TopMetal1", 102.78, 482.50],
  ["TopMetal1", 102.78, 558.10],
  ["TopMetal1", 102.78, 633.70],
  ["TopMetal1", 102.78, 709.30],
  ["TopMetal1", 102.78, 784.90],
  ["TopMetal1", 102.78, 860.50],
  ["TopMetal1", 102.78, 936.10],
  ["TopMetal1", 140.58, 28.90],
  ["TopMetal1", 140.58, 104.50],
  ["TopMetal1", 140.58, 180.10],
  ["TopMetal1", 140.58, 255.70],
  ["TopMetal1", 140.58, 331.30],
  ["TopMetal1", 140.58, 406.90],
  ["TopMetal1", 140.58, 482.50],
  ["TopMetal1", 140.58, 558.10],
  ["TopMetal1", 140.58, 633.70],
  ["TopMetal1", 140.58, 709.30],
  ["TopMetal1", 140.58, 784.90],
  ["TopMetal1", 140.58, 860.50],
  ["TopMetal1", 140.58, 936.10],
  ["TopMetal1", 178.38, 28.90],
  ["TopMetal1", 178.38, 104.50],
  ["TopMetal1", 178.38, 180.10],
  ["TopMetal1", 178.38, 255.70],
  ["TopMetal1", 178.38, 331.30],
  ["TopMetal1", 178.38, 406.90],
  ["TopMetal1", 178.38, 482.50],
  ["TopMetal1", 178.38, 558.10],
  ["TopMetal1", 178.38, 633.70],
  ["TopMetal1", 178.38, 709.30],
  ["TopMetal1", 178.38, 784.90],
  ["TopMetal1", 178.38, 860.50],
  ["TopMetal1", 178.38, 936.10],
  ["TopMetal1", 216.18, 28.90],
  ["TopMetal1", 216.18, 104.50],
  ["TopMetal1", 216.18, 180.10],
  ["TopMetal1", 216.18, 255.70],
  ["TopMetal1", 216.18, 331.30],
  ["TopMetal1", 216.18, 406.90],
  ["TopMetal1", 216.18, 482.50],
  ["TopMetal1", 216.18, 558.10],
  ["TopMetal1", 216.18, 633.70],
  ["TopMetal1", 216.18, 709.30],
  ["TopMetal1", 216.18, 784.90],
  ["TopMetal1", 216.18, 860.50],
  ["TopMetal1", 216.18, 936.10],
  ["TopMetal1", 253.98, 28.90],
  ["TopMetal1", 253.98, 104.50],
  ["TopMetal1", 253.98, 180.10],
  ["TopMetal1", 253.98, 255.70],
  ["TopMetal1", 253.98, 331.30],
  ["TopMetal1", 253.98, 406.90],
  ["TopMetal1", 253.98, 482.50],
  ["TopMetal1", 253.98, 558.10],
  ["TopMetal1", 253.98, 633.70],
  ["TopMetal1", 253.98, 709.30],
  ["TopMetal1", 253.98, 784.90],
  ["TopMetal1", 253.98, 860.50],
  ["TopMetal1", 253.98, 936.10],
  ["TopMetal1", 291.78, 28.90],
  ["TopMetal1", 291.78, 104.50],
  ["TopMetal1", 291.78, 180.10],
  ["TopMetal1", 291.78, 255.70],
  ["TopMetal1", 291.78, 331.30],
  ["TopMetal1", 291.78, 406.90],
  ["TopMetal1", 291.78, 482.50],
  ["TopMetal1", 291.78, 558.10],
  ["TopMetal1", 291.78, 633.70],
  ["TopMetal1", 291.78, 709.30],
  ["TopMetal1", 291.78, 784.90],
  ["TopMetal1", 291.78, 860.50],
  ["TopMetal1", 291.78, 936.10],
  ["TopMetal1", 329.58, 28.90],
  ["TopMetal1", 329.58, 104.50],
  ["TopMetal1", 329.58, 180.10],
  ["TopMetal1", 329.58, 255.70],
  ["TopMetal1", 329.58, 331.30],
  ["TopMetal1", 329.58, 406.90],
  ["TopMetal1", 329.58, 482.50],
  ["TopMetal1", 329.58, 558.10],
  ["TopMetal1", 329.58, 633.70],
  ["TopMetal1", 329.58, 709.30],
  ["TopMetal1", 329.58, 784.90],
  ["TopMetal1", 329.58, 860.50],
  ["TopMetal1", 329.58, 936.10],
  ["TopMetal1", 367.38, 28.90],
  ["TopMetal1", 367.38, 104.50],
  ["TopMetal1", 367.38, 180.10],
  ["TopMetal1", 367.38, 255.70],
  ["TopMetal1", 367.38, 331.30],
  ["TopMetal1", 367.38, 406.90],
  ["TopMetal1", 367.38, 482.50],
  ["TopMetal1", 367.38, 558.10],
  ["TopMetal1", 367.38, 633.70],
  ["TopMetal1", 367.38, 709.30],
  ["TopMetal1", 367.38, 784.90],
  ["TopMetal1", 367.38, 860.50],
  ["TopMetal1", 367.38, 936.10],
  ["TopMetal1", 405.18, 28.90],
  ["TopMetal1", 405.18, 104.50],
  ["TopMetal1", 405.18, 180.10],
  ["TopMetal1", 405.18, 255.70],
  ["TopMetal1", 405.18, 331.30],
  ["TopMetal1", 405.18, 406.90],
  ["TopMetal1", 405.18, 482.50],
  ["TopMetal1", 405.18, 558.10],
  ["TopMetal1", 405.18, 633.70],
  ["TopMetal1", 405.18, 709.30],
  ["TopMetal1", 405.18, 784.90],
  ["TopMetal1", 405.18, 860.50],
  ["TopMetal1", 405.18, 936.10],
  ["TopMetal1", 442.98, 28.90],
  ["TopMetal1", 442.98, 104.50],
  ["TopMetal1", 442.98, 180.10],
  ["TopMetal1", 442.98, 255.70],
  ["TopMetal1", 442.98, 331.30],
  ["TopMetal1", 442.98, 406.90],
  ["TopMetal1", 442.98, 482.50],
  ["TopMetal1", 442.98, 558.10],
  ["TopMetal1", 442.98, 633.70],
  ["TopMetal1", 442.98, 709.30],
  ["TopMetal1", 442.98, 784.90],
  ["TopMetal1", 442.98, 860.50],
  ["TopMetal1", 442.98, 936.10],
  ["TopMetal1", 480.78, 28.90],
  ["TopMetal1", 480.78, 104.50],
  ["TopMetal1", 480.78, 180.10],
  ["TopMetal1", 480.78, 255.70],
  ["TopMetal1", 480.78, 331.30],
  ["TopMetal1", 480.78, 406.90],
  ["TopMetal1", 480.78, 482.50],
  ["TopMetal1", 480.78, 558.10],
  ["TopMetal1", 480.78, 633.70],
  ["TopMetal1", 480.78, 709.30],
  ["TopMetal1", 480.78, 784.90],
  ["TopMetal1", 480.78, 860.50],
  ["TopMetal1", 480.78, 936.10],
  ["TopMetal1", 518.58, 28.90],
  ["TopMetal1", 518.58, 104.50],
  ["TopMetal1", 518.58, 180.10],
  ["TopMetal1", 518.58, 255.70],
  ["TopMetal1", 518.58, 331.30],
  ["TopMetal1", 518.58, 406.90],
  ["TopMetal1", 518.58, 482.50],
  ["TopMetal1", 518.58, 558.10],
  ["TopMetal1", 518.58, 633.70],
  ["TopMetal1", 518.58, 709.30],
  ["TopMetal1", 518.58, 784.90],
  ["TopMetal1", 518.58, 860.50],
  ["TopMetal1", 518.58, 936.10],
  ["TopMetal1", 556.38, 28.90],
  ["TopMetal1", 556.38, 104.50],
  ["TopMetal1", 556.38, 180.10],
  ["TopMetal1", 556.38, 255.70],
  ["TopMetal1", 556.38, 331.30],
  ["TopMetal1", 556.38, 406.90],
  ["TopMetal1", 556.38, 482.50],
  ["TopMetal1", 556.38, 558.10],
  ["TopMetal1", 556.38, 633.70],
  ["TopMetal1", 556.38, 709.30],
  ["TopMetal1", 556.38, 784.90],
  ["TopMetal1", 556.38, 860.50],
  ["TopMetal1", 556.38, 936.10],
  ["TopMetal1", 594.18, 28.90],
  ["TopMetal1", 594.18, 104.50],
  ["TopMetal1", 594.18, 180.10],
  ["TopMetal1", 594.18, 255.70],
  ["TopMetal1", 594.18, 331.30],
  ["TopMetal1", 594.18, 406.90],
  ["TopMetal1", 594.18, 482.50],
  ["TopMetal1", 594.18, 558.10],
  ["TopMetal1", 594.18, 633.70],
  ["TopMetal1", 594.18, 709.30],
  ["TopMetal1", 594.18, 784.90],
  ["TopMetal1", 594.18, 860.50],
  ["TopMetal1", 594.18, 936.10],
  ["TopMetal1", 631.98, 28.90],
  ["TopMetal1", 631.98, 104.50],
  ["TopMetal1", 631.98, 180.10],
  ["TopMetal1", 631.98, 255.70],
  ["TopMetal1", 631.98, 331.30],
  ["TopMetal1", 631.98, 406.90],
  ["TopMetal1", 631.98, 482.50],
  ["TopMetal1", 631.98, 558.10],
  ["TopMetal1", 631.98, 633.70],
  ["TopMetal1", 631.98, 709.30],
  ["TopMetal1", 631.98, 784.90],
  ["TopMetal1", 631.98, 860.50],
  ["TopMetal1", 631.98, 936.10],
  ["TopMetal1", 669.78, 28.90],
  ["TopMetal1", 669.78, 104.50],
  ["TopMetal1", 669.78, 180.10],
  ["TopMetal1", 669.78, 255.70],
  ["TopMetal1", 669.78, 331.30],
  ["TopMetal1", 669.78, 406.90],
  ["TopMetal1", 669.78, 482.50],
  ["TopMetal1", 669.78, 558.10],
  ["TopMetal1", 669.78, 633.70],
  ["TopMetal1", 669.78, 709.30],
  ["TopMetal1", 669.78, 784.90],
  ["TopMetal1", 669.78, 860.50],
  ["TopMetal1", 669.78, 936.10],
  ["TopMetal1", 707.58, 28.90],
  ["TopMetal1", 707.58, 104.50],
  ["TopMetal1", 707.58, 180.10],
  ["TopMetal1", 707.58, 255.70],
  ["TopMetal1", 707.58, 331.30],
  ["TopMetal1", 707.58, 406.90],
  ["TopMetal1", 707.58, 482.50],
  ["TopMetal1", 707.58, 558.10],
  ["TopMetal1", 707.58, 633.70],
  ["TopMetal1", 707.58, 709.30],
  ["TopMetal1", 707.58, 784.90],
  ["TopMetal1", 707.58, 860.50],
  ["TopMetal1", 707.58, 936.10],
  ["TopMetal1", 745.38, 28.90],
  ["TopMetal1", 745.38, 104.50],
  ["TopMetal1", 745.38, 180.10],
  ["TopMetal1", 745.38, 255.70],
  ["TopMetal1", 745.38, 331.30],
  ["TopMetal1", 745.38, 406.90],
  ["TopMetal1", 745.38, 482.50],
  ["TopMetal1", 745.38, 558.10],
  ["TopMetal1", 745.38, 633.70],
  ["TopMetal1", 745.38, 709.30],
  ["TopMetal1", 745.38, 784.90],
  ["TopMetal1", 745.38, 860.50],
  ["TopMetal1", 745.38, 936.10],
  ["TopMetal1", 783.18, 28.90],
  ["TopMetal1", 783.18, 104.50],
  ["TopMetal1", 783.18, 180.10],
  ["TopMetal1", 783.18, 255.70],
  ["TopMetal1", 783.18, 331.30],
  ["TopMetal1", 783.18, 406.90],
  ["TopMetal1", 783.18, 482.50],
  ["TopMetal1", 783.18, 558.10],
  ["TopMetal1", 783.18, 633.70],
  ["TopMetal1", 783.18, 709.30],
  ["TopMetal1", 783.18, 784.90],
  ["TopMetal1", 783.18, 860.50],
  ["TopMetal1", 783.18, 936.10],
  ["TopMetal1", 820.98, 28.90],
  ["TopMetal1", 820.98, 104.50],
  ["TopMetal1", 820.98, 180.10],
  ["TopMetal1", 820.98, 255.70],
  ["TopMetal1", 820.98, 331.30],
  ["TopMetal1", 820.98, 406.90],
  ["TopMetal1", 820.98, 482.50],
  ["TopMetal1", 820.98, 558.10],
  ["TopMetal1", 820.98, 633.70],
  ["TopMetal1", 820.98, 709.30],
  ["TopMetal1", 820.98, 784.90],
  ["TopMetal1", 820.98, 860.50],
  ["TopMetal1", 820.98, 936.10],
  ["TopMetal1", 858.78, 28.90],
  ["TopMetal1", 858.78, 104.50],
  ["TopMetal1", 858.78, 180.10],
  ["TopMetal1", 858.78, 255.70],
  ["TopMetal1", 858.78, 331.30],
  ["TopMetal1", 858.78, 406.90],
  ["TopMetal1", 858.78, 482.50],
  ["TopMetal1", 858.78, 558.10],
  ["TopMetal1", 858.78, 633.70],
  ["TopMetal1", 858.78, 709.30],
  ["TopMetal1", 858.78, 784.90],
  ["TopMetal1", 858.78, 860.50],
  ["TopMetal1", 858.78, 936.10],
  ["TopMetal1", 896.58, 28.90],
  ["TopMetal1", 896.58, 104.50],
  ["TopMetal1", 896.58, 180.10],
  ["TopMetal1", 896.58, 255.70],
  ["TopMetal1", 896.58, 331.30],
  ["TopMetal1", 896.58, 406.90],
  ["TopMetal1", 896.58, 482.50],
  ["TopMetal1", 896.58, 558.10],
  ["TopMetal1", 896.58, 633.70],
  ["TopMetal1", 896.58, 709.30],
  ["TopMetal1", 896.58, 784.90],
  ["TopMetal1", 896.58, 860.50],
  ["TopMetal1", 896.58, 936.10],
]
sources.VSS = [
  ["TopMetal1", 8.28, 66.70],
  ["TopMetal1", 8.28, 142.30],
  ["TopMetal1", 8.28, 217.90],
  ["TopMetal1", 8.28, 293.50],
  ["TopMetal1", 8.28, 369.10],
  ["TopMetal1", 8.28, 444.70],
  ["TopMetal1", 8.28, 520.30],
  ["TopMetal1", 8.28, 595.90],
  ["TopMetal1", 8.28, 671.50],
  ["TopMetal1", 8.28, 747.10],
  ["TopMetal1", 8.28, 822.70],
  ["TopMetal1", 8.28, 898.30],
  ["TopMetal1", 46.08, 66.70],
  ["TopMetal1", 46.08, 142.30],
  ["TopMetal1", 46.08, 217.90],
  ["TopMetal1", 46.08, 293.50],
  ["TopMetal1", 46.08, 369.10],
  ["TopMetal1", 46.08, 444.70],
  ["TopMetal1", 46.08, 520.30],
  ["TopMetal1", 46.08, 595.90],
  ["TopMetal1", 46.08, 671.50],
  ["TopMetal1", 46.08, 747.10],
  ["TopMetal1", 46.08, 822.70],
  ["TopMetal1", 46.08, 898.30],
  ["TopMetal1", 83.88, 66.70],
  ["TopMetal1", 83.88, 142.30],
  ["TopMetal1", 83.88, 217.90],
  ["TopMetal1", 83.88, 293.50],
  ["TopMetal1", 83.88, 369.10],
  ["TopMetal1", 83.88, 444.70],
  ["TopMetal1", 83.88, 520.30],
  ["TopMetal1", 83.88, 595.90],
  ["TopMetal1", 83.88, 671.50],
  ["TopMetal1", 83.88, 747.10],
  ["TopMetal1", 83.88, 822.70],
  ["TopMetal1", 83.88, 898.30],
  ["TopMetal1", 121.68, 66.70],
  ["TopMetal1", 121.68, 142.30],
  ["TopMetal1", 121.68, 217.90],
  ["TopMetal1", 121.68, 293.50],
  ["TopMetal1", 121.68, 369.10],
  ["TopMetal1", 121.68, 444.70],
  ["TopMetal1", 121.68, 520.30],
  ["TopMetal1", 121.68, 595.90],
  ["TopMetal1", 121.68, 671.50],
  ["TopMetal1", 121.68, 747.10],
  ["TopMetal1", 121.68, 822.70],
  ["TopMetal1", 121.68, 898.30],
  ["TopMetal1", 159.48, 66.70],
  ["TopMetal1", 159.48, 142.30],
  ["TopMetal1", 159.48, 217.90],
  ["TopMetal1", 159.48, 293.50],
  ["TopMetal1", 159.48, 369.10],
  ["TopMetal1", 159.48, 444.70],
  ["TopMetal1", 159.48, 520.30],
  ["TopMetal1", 159.48, 595.90],
  ["TopMetal1", 159.48, 671.50],
  ["TopMetal1", 159.48, 747.10],
  ["TopMetal1", 159.48, 822.70],
  ["TopMetal1", 159.48, 898.30],
  ["TopMetal1", 197.28, 66.70],
  ["TopMetal1", 197.28, 142.30],
  ["TopMetal1", 197.28, 217.90],
  ["TopMetal1", 197.28, 293.50],
  ["TopMetal1", 197.28, 369.10],
  ["TopMetal1", 197.28, 444.70],
  ["TopMetal1", 197.28, 520.30],
  ["TopMetal1", 197.28, 595.90],
  ["TopMetal1", 197.28, 671.50],
  ["TopMetal1", 197.28, 747.10],
  ["TopMetal1", 197.28, 822.70],
  ["TopMetal1", 197.28, 898.30],
  ["TopMetal1", 235.08, 66.70],
  ["TopMetal1", 235.08, 142.30],
  ["TopMetal1", 235.08, 217.90],
  ["TopMetal1", 235.08, 293.50],
  ["TopMetal1", 235.08, 369.10],
  ["TopMetal1", 235.08, 444.70],
  ["TopMetal1", 235.08, 520.30],
  ["TopMetal1", 235.08, 595.90],
  ["TopMetal1", 235.08, 671.50],
  ["TopMetal1", 235.08, 747.10],
  ["TopMetal1", 235.08, 822.70],
  ["TopMetal1", 235.08, 898.30],
  ["TopMetal1", 272.88, 66.70],
  ["TopMetal1", 272.88, 142.30],
  ["TopMetal1", 272.88, 217.90],
  ["TopMetal1", 272.88, 293.50],
  ["TopMetal1", 272.88, 369.10],
  ["TopMetal1", 272.88, 444.70],
  ["TopMetal1", 272.88, 520.30],
  ["TopMetal1", 272.88, 595.90],
  ["TopMetal1", 272.88, 671.50],
  ["TopMetal1", 272.88, 747.10],
  ["TopMetal1", 272.88, 822.70],
  ["TopMetal1", 272.88, 898.30],
  ["TopMetal1", 310.68, 66.70],
  ["TopMetal1", 310.68, 142.30],
  ["TopMetal1", 310.68, 217.90],
  ["TopMetal1", 310.68, 293.50],
  ["TopMetal1", 310.68, 369.10],
  ["TopMetal1", 310.68, 444.70],
  ["TopMetal1", 310.68, 520.30],
  ["TopMetal1", 310.68, 595.90],
  ["TopMetal1", 310.68, 671.50],
  ["TopMetal1", 310.68, 747.10],
  ["TopMetal1", 310.68, 822.70],
  ["TopMetal1", 310.68, 898.30],
  ["TopMetal1", 348.48, 66.70],
  ["TopMetal1", 348.48, 142.30],
  ["TopMetal1", 348.48, 217.90],
  ["TopMetal1", 348.48, 293.50],
  ["TopMetal1", 348.48, 369.10],
  ["TopMetal1", 348.48, 444.70],
  ["TopMetal1", 348.48, 520.30],
  ["TopMetal1", 348.48, 595.90],
  ["TopMetal1", 348.48, 671.50],
  ["TopMetal1", 348.48, 747.10],
  ["TopMetal1", 348.48, 822.70],
  ["TopMetal1", 348.48, 898.30],
  ["TopMetal1", 386.28, 66.70],
  ["TopMetal1", 386.28, 142.30],
  ["TopMetal1", 386.28, 217.90],
  ["TopMetal1", 386.28, 293.50],
  ["TopMetal1", 386.28, 369.10],
  ["TopMetal1", 386.28, 444.70],
  ["TopMetal1", 386.28, 520.30],
  ["TopMetal1", 386.28, 595.90],
  ["TopMetal1", 386.28, 671.50],
  ["TopMetal1", 386.28, 747.10],
  ["TopMetal1", 386.28, 822.70],
  ["TopMetal1", 386.28, 898.30],
  ["TopMetal1", 424.08, 66.70],
  ["TopMetal1", 424.08, 142.30],
  ["TopMetal1", 424.08, 217.90],
  ["TopMetal1", 424.08, 293.50],
  ["TopMetal1", 424.08, 369.10],
  ["TopMetal1", 424.08, 444.70],
  ["TopMetal1", 424.08, 520.30],
  ["TopMetal1", 424.08, 595.90],
  ["TopMetal1", 424.08, 671.50],
  ["TopMetal1", 424.08, 747.10],
  ["TopMetal1", 424.08, 822.70],
  ["TopMetal1", 424.08, 898.30],
  ["TopMetal1", 461.88, 66.70],
  ["TopMetal1", 461.88, 142.30],
  ["TopMetal1", 461.88, 217.90],
  ["TopMetal1", 461.88, 293.50],
  ["TopMetal1", 461.88, 369.10],
  ["TopMetal1", 461.88, 444.70],
  ["TopMetal1", 461.88, 520.30],
  ["TopMetal1", 461.88, 595.90],
  ["TopMetal1", 461.88, 671.50],
  ["TopMetal1", 461.88, 747.10],
  ["TopMetal1", 461.88, 822.70],
  ["TopMetal1", 461.88, 898.30],
  ["TopMetal1", 499.68, 66.70],
  ["TopMetal1", 499.68, 142.30],
  ["TopMetal1", 499.68, 217.90],
  ["TopMetal1", 499.68, 293.50],
  ["TopMetal1", 499.68, 369.10],
  ["TopMetal1", 499.68, 444.70],
  ["TopMetal1", 499.68, 520.30],
  ["TopMetal1", 499.68, 595.90],
  ["TopMetal1", 499.68, 671.50],
  ["TopMetal1", 499.68, 747.10],
  ["TopMetal1", 499.68, 822.70],
  ["TopMetal1", 499.68, 898.30],
  ["TopMetal1", 537.48, 66.70],
  ["TopMetal1", 537.48, 142.30],
  ["TopMetal1", 537.48, 217.90],
  ["TopMetal1", 537.48, 293.50],
  ["TopMetal1", 537.48, 369.10],
  ["TopMetal1", 537.48, 444.70],
  ["TopMetal1", 537.48, 520.30],
  ["TopMetal1", 537.48, 595.90],
  ["TopMetal1", 537.48, 671.50],
  ["TopMetal1", 537.48, 747.10],
  ["TopMetal1", 537.48, 822.70],
  ["TopMetal1", 537.48, 898.30],
  ["TopMetal1", 575.28, 66.70],
  ["TopMetal1", 575.28, 142.30],
  ["TopMetal1", 575.28, 217.90],
  ["TopMetal1", 575.28, 293.50],
  ["TopMetal1", 575.28, 369.10],
  ["TopMetal1", 575.28, 444.70],
  ["TopMetal1", 575.28, 520.30],
  ["TopMetal1", 575.28, 595.90],
  ["TopMetal1", 575.28, 671.50],
  ["TopMetal1", 575.28, 747.10],
  ["TopMetal1", 575.28, 822.70],
  ["TopMetal1", 575.28, 898.30],
  ["TopMetal1", 613.08, 66.70],
  ["TopMetal1", 613.08, 142.30],
  ["TopMetal1", 613.08, 217.90],
  ["TopMetal1", 613.08, 293.50],
  ["TopMetal1", 613.08, 369.10],
  ["TopMetal1", 613.08, 444.70],
  ["TopMetal1", 613.08, 520.30],
  ["TopMetal1", 613.08, 595.90],
  ["TopMetal1", 613.08, 671.50],
  ["TopMetal1", 613.08, 747.10],
  ["TopMetal1", 613.08, 822.70],
  ["TopMetal1", 613.08, 898.30],
  ["TopMetal1", 650.88, 66.70],
  ["TopMetal1", 650.88, 142.30],
  ["TopMetal1", 650.88, 217.90],
  ["TopMetal1", 650.88, 293.50],
  ["TopMetal1", 650.88, 369.10],
  ["TopMetal1", 650.88, 444.70],
  ["TopMetal1", 650.88, 520.30],
  ["TopMetal1", 650.88, 595.90],
  ["TopMetal1", 650.88, 671.50],
  ["TopMetal1", 650.88, 747.10],
  ["TopMetal1", 650.88, 822.70],
  ["TopMetal1", 650.88, 898.30],
  ["TopMetal1", 688.68, 66.70],
  ["TopMetal1", 688.68, 142.30],
  ["TopMetal1", 688.68, 217.90],
  ["TopMetal1", 688.68, 293.50],
  ["TopMetal1", 688.68, 369.10],
  ["TopMetal1", 688.68, 444.70],
  ["TopMetal1", 688.68, 520.30],
  ["TopMetal1", 688.68, 595.90],
  ["TopMetal1", 688.68, 671.50],
  ["TopMetal1", 688.68, 747.10],
  ["TopMetal1", 688.68, 822.70],
  ["TopMetal1", 688.68, 898.30],
  ["TopMetal1", 726.48, 66.70],
  ["TopMetal1", 726.48, 142.30],
  ["TopMetal1", 726.48, 217.90],
  ["TopMetal1", 726.48, 293.50],
  ["TopMetal1", 726.48, 369.10],
  ["TopMetal1", 726.48, 444.70],
  ["TopMetal1", 726.48, 520.30],
  ["TopMetal1", 726.48, 595.90],
  ["TopMetal1", 726.48, 671.50],
  ["TopMetal1", 726.48, 747.10],
  ["TopMetal1", 726.48, 822.70],
  ["TopMetal1", 726.48, 898.30],
  ["TopMetal1", 764.28, 66.70],
  ["TopMetal1", 764.28, 142.30],
  ["TopMetal1", 764.28, 217.90],
  ["TopMetal1", 764.28, 293.50],
  ["TopMetal1", 764.28, 369.10],
  ["TopMetal1", 764.28, 444.70],
  ["TopMetal1", 764.28, 520.30],
  ["TopMetal1", 764.28, 595.90],
  ["TopMetal1", 764.28, 671.50],
  ["TopMetal1", 764.28, 747.10],
  ["TopMetal1", 764.28, 822.70],
  ["TopMetal1", 764.28, 898.30],
  ["TopMetal1", 802.08, 66.70],
  ["TopMetal1", 802.08, 142.30],
  ["TopMetal1", 802.08, 217.90],
  ["TopMetal1", 802.08, 293.50],
  ["TopMetal1", 802.08, 369.10],
  ["TopMetal1", 802.08, 444.70],
  ["TopMetal1", 802.08, 520.30],
  ["TopMetal1", 802.08, 595.90],
  ["TopMetal1", 802.08, 671.50],
  ["TopMetal1", 802.08, 747.10],
  ["TopMetal1", 802.08, 822.70],
  ["TopMetal1", 802.08, 898.30],
  ["TopMetal1", 839.88, 66.70],
  ["TopMetal1", 839.88, 142.30],
  ["TopMetal1", 839.88, 217.90],
  ["TopMetal1", 839.88, 293.50],
  ["TopMetal1", 839.88, 369.10],
  ["TopMetal1", 839.88, 444.70],
  ["TopMetal1", 839.88, 520.30],
  ["TopMetal1", 839.88, 595.90],
  ["TopMetal1", 839.88, 671.50],
  ["TopMetal1", 839.88, 747.10],
  ["TopMetal1", 839.88, 822.70],
  ["TopMetal1", 839.88, 898.30],
  ["TopMetal1", 877.68, 66.70],
  ["TopMetal1", 877.68, 142.30],
  ["TopMetal1", 877.68, 217.90],
  ["TopMetal1", 877.68, 293.50],
  ["TopMetal1", 877.68, 369.10],
  ["TopMetal1", 877.68, 444.70],
  ["TopMetal1", 877.68, 520.30],
  ["TopMetal1", 877.68, 595.90],
  ["TopMetal1", 877.68, 671.50],
  ["TopMetal1", 877.68, 747.10],
  ["TopMetal1", 877.68, 822.70],
  ["TopMetal1", 877.68, 898.30],
  ["TopMetal1", 915.48, 66.70],
  ["TopMetal1", 915.48, 142.30],
  ["TopMetal1", 915.48, 217.90],
  ["TopMetal1", 915.48, 293.50],
  ["TopMetal1", 915.48, 369.10],
  ["TopMetal1", 915.48, 444.70],
  ["TopMetal1", 915.48, 520.30],
  ["TopMetal1", 915.48, 595.90],
  ["TopMetal1", 915.48, 671.50],
  ["TopMetal1", 915.48, 747.10],
  ["TopMetal1", 915.48, 822.70],
  ["TopMetal1", 915.48, 898.30],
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
reason = "each domain's lane-edge reset clears the other domain's up-flag synchroniser at once and releases it through its two stages; the flag is registered once more before it holds the handshake"

[[crossing]]
scheme = "static"
from = ["lane_id"]
reason = "lane_id is strapped to a constant at the top and never changes while either clock runs"
