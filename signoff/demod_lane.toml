include = "signoff/demod_lane.limits.toml"
design = "designs/demod_lane.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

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
