include = "signoff/demod_top.limits.toml"
design = "designs/demod_top.json"
patience = 4

# A stage's database can be judged early with -D stage=cts, grt or routed, and a trial build with -D dir=...
[vars]
dir = "build/flow_top"
stage = "final"
lane_views = "build/flow_lane/views"
lane_lef = "build/flow_top/lane_routed/demod_lane.lef"

[files]
synth = "$dir/synth.v"
odb = "$dir/$stage.odb"
gds = "$dir/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The lane comes in as its routed views and layout. The LEF is the flow's run-time copy with the obstruction opened
# at the pin edges (flow/demod_top/lane_lef.tcl). An early run on the synthesized top reads the placed lane's
# abstract instead: -D lane_views=build/flow_lane/abstract -D lane_lef=build/flow_top/lane/demod_lane.lef.
[[macro]]
name = "demod_lane"
lef = "$lane_lef"
gds = "build/flow_lane/demod_lane.gds"
lib = { slow = "$lane_views/demod_lane_slow.lib", typical = "$lane_views/demod_lane_typ.lib", fast = "$lane_views/demod_lane_fast.lib" }

# SCAN
# The chains are stitched after placement (flow/demod_top/scan_stitch.tcl). Functional mode holds scan_en low,
# and each lane holds its own scan_out low while test_mode is low.
[[inserted]]
hold = { scan_en = 0, "demod_lane/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the eight top chains, their port buffers and lockup latches are added after placement, and they rewire the lanes' scan inputs, which the RTL ties low: those are compared held low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, at each hop between the adc_wclk, core_clk and ring_clk trees and at each hop into a lane"

[[mode]]
name = "func"
sdc = ["constraints/demod_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demod_top.shift.sdc"]

# TEST PORT BUDGETS
# In functional mode the chain ends carry no data, but constraints/demod_top.func.sdc times them so that no path is
# left unconstrained: the scan inputs, which feed each chain's ring_clk registers first, with the ring inputs'
# budget on ring_clk, and the scan outputs with the symbol outputs' budget on core_clk. The budgets are stated here
# to match (TR11's run failed sdc/output_delay without them).
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 3.6]

# IR DROP FEED
# The top's TopMetal2 straps are part of the chip grid, which joins them where they leave the block, so each VDD and
# VSS strap is fed at both ends, 3 um inside the die. Written by flow/demod_top/power_sources.tcl (make
# top-power-sources) from the top's final database (TR20) through scripts/check_power_sources.py --write; make
# own-power-sources fails whenever the outline or the grid gives other points.
[power]
sources.VDD = [
  ["TopMetal2", 3.00, 1072.18],
  ["TopMetal2", 3.00, 1147.78],
  ["TopMetal2", 3.00, 1223.38],
  ["TopMetal2", 3.00, 1298.98],
  ["TopMetal2", 3.00, 164.98],
  ["TopMetal2", 3.00, 240.58],
  ["TopMetal2", 3.00, 316.18],
  ["TopMetal2", 3.00, 391.78],
  ["TopMetal2", 3.00, 467.38],
  ["TopMetal2", 3.00, 542.98],
  ["TopMetal2", 3.00, 618.58],
  ["TopMetal2", 3.00, 694.18],
  ["TopMetal2", 3.00, 769.78],
  ["TopMetal2", 3.00, 845.38],
  ["TopMetal2", 3.00, 89.38],
  ["TopMetal2", 3.00, 920.98],
  ["TopMetal2", 3.00, 996.58],
  ["TopMetal2", 4017.96, 1072.18],
  ["TopMetal2", 4017.96, 1147.78],
  ["TopMetal2", 4017.96, 1223.38],
  ["TopMetal2", 4017.96, 1298.98],
  ["TopMetal2", 4017.96, 164.98],
  ["TopMetal2", 4017.96, 240.58],
  ["TopMetal2", 4017.96, 316.18],
  ["TopMetal2", 4017.96, 391.78],
  ["TopMetal2", 4017.96, 467.38],
  ["TopMetal2", 4017.96, 542.98],
  ["TopMetal2", 4017.96, 618.58],
  ["TopMetal2", 4017.96, 694.18],
  ["TopMetal2", 4017.96, 769.78],
  ["TopMetal2", 4017.96, 845.38],
  ["TopMetal2", 4017.96, 89.38],
  ["TopMetal2", 4017.96, 920.98],
  ["TopMetal2", 4017.96, 996.58],
]
sources.VSS = [
  ["TopMetal2", 3.00, 1034.38],
  ["TopMetal2", 3.00, 1109.98],
  ["TopMetal2", 3.00, 1185.58],
  ["TopMetal2", 3.00, 1261.18],
  ["TopMetal2", 3.00, 127.18],
  ["TopMetal2", 3.00, 202.78],
  ["TopMetal2", 3.00, 278.38],
  ["TopMetal2", 3.00, 353.98],
  ["TopMetal2", 3.00, 429.58],
  ["TopMetal2", 3.00, 505.18],
  ["TopMetal2", 3.00, 51.58],
  ["TopMetal2", 3.00, 580.78],
  ["TopMetal2", 3.00, 656.38],
  ["TopMetal2", 3.00, 731.98],
  ["TopMetal2", 3.00, 807.58],
  ["TopMetal2", 3.00, 883.18],
  ["TopMetal2", 3.00, 958.78],
  ["TopMetal2", 4017.96, 1034.38],
  ["TopMetal2", 4017.96, 1109.98],
  ["TopMetal2", 4017.96, 1185.58],
  ["TopMetal2", 4017.96, 1261.18],
  ["TopMetal2", 4017.96, 127.18],
  ["TopMetal2", 4017.96, 202.78],
  ["TopMetal2", 4017.96, 278.38],
  ["TopMetal2", 4017.96, 353.98],
  ["TopMetal2", 4017.96, 429.58],
  ["TopMetal2", 4017.96, 505.18],
  ["TopMetal2", 4017.96, 51.58],
  ["TopMetal2", 4017.96, 580.78],
  ["TopMetal2", 4017.96, 656.38],
  ["TopMetal2", 4017.96, 731.98],
  ["TopMetal2", 4017.96, 807.58],
  ["TopMetal2", 4017.96, 883.18],
  ["TopMetal2", 4017.96, 958.78],
]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.drop_gray", "u_buffer.read_gray", "u_buffer.write_gray", "u_regs.u_node.ack_toggle", "u_regs.u_node.req_toggle"]
reason = "the sample buffer's pointers and drop count cross in Gray code, and the ring node's request and acknowledge toggles cross, each through a two-stage synchroniser"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_resets.u_sync_ring.held", "u_resets.u_sync_ring.meta"]
reason = "the ring reset is asserted at once and released through its own synchroniser"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_resets.u_sync_buffer_read.meta", "u_resets.u_sync_buffer_read.q", "u_resets.u_sync_buffer_write.held", "u_resets.u_sync_buffer_write.meta", "u_resets.u_sync_core.held", "u_resets.u_sync_core.meta"]
reason = "the core reset clears the core domain and both sides of the sample buffer at once, each released through its own synchroniser"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["adc_rst_n"]
to = ["u_resets.u_sync_buffer_write.held", "u_resets.u_sync_buffer_write.meta"]
reason = "the ADC reset clears the buffer's write side at once and releases it through its adc_wclk synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["adc_rst_n"]
to = ["u_resets.u_sync_buffer_read.meta"]
reason = "the ADC reset enters core_clk through a two-stage synchroniser for both edges, which clears the read side, the staging register and the window at a core_clk edge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_resets.u_sync_core.held", "u_resets.u_sync_ring.held"]
reason = "the synchronised core and ring resets reach the lanes, which register them again at their edge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_node.req_data", "u_regs.u_node.req_header", "u_regs.u_node.rdata_hold"]
reason = "address, write data and read data of the ring node's toggle handshake are held from the toggle until the next request, and are loaded only after the synchronised toggle"

[[crossing]]
scheme = "static"
from = ["u_lane*.scan_out"]
reason = "each lane holds scan_out low while test_mode is low, so in functional mode the chain hops out of the lanes carry a constant"

# COVERAGE
[[coverage.exclude]]
module = "lane_regs"
text = ["end else if (lms_overrun) begin"]
reason = "the LMS overrun cannot occur at 3 to 5 taps: a gradient block takes at least 16 cycles and a send at most 10, so every send ends before the next sums are copied"

[[coverage.exclude]]
module = "top_regs"
text = ["end else if (lms_overrun) begin"]
reason = "the top flags an LMS overrun only in a cycle in which the four lanes' sends differ in valid or index; the lanes share one window, whose valid the ADC reset clears only at a core_clk edge, and one core reset, so they take the same groups and their sends always coincide"
