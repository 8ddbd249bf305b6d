include = "signoff/demod_top.limits.toml"
design = "designs/demod_top.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The lane's views come from its placed database until the lane is routed.
[[macro]]
name = "demod_lane"
lef = "build/flow_lane/abstract/demod_lane.lef"
lib = { slow = "build/flow_lane/abstract/demod_lane_slow.lib", typical = "build/flow_lane/abstract/demod_lane_typ.lib", fast = "build/flow_lane/abstract/demod_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/demod_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demod_top.shift.sdc"]

# COVERAGE
[[coverage.exclude]]
module = "lane_regs"
text = ["end else if (lms_overrun) begin"]
reason = "the LMS overrun cannot occur at 3 to 5 taps: a gradient block takes at least 16 cycles and a send at most 10, so every send ends before the next sums are copied"

[[coverage.exclude]]
module = "top_regs"
text = ["end else if (lms_overrun) begin"]
reason = "the top flags an LMS overrun only in a cycle in which the four lanes' sends differ in valid or index; the lanes share one window, valid and reset and run in step, so their sends always coincide"
