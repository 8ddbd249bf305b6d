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
