# Igloolik-DEMOD

Igloolik-DEMOD is the parallel OQPSK/8PSK demodulator of an Earth-observation ground-receiver chip, in IHP SG13G2 at 137.5 MHz. It takes eight matched-filtered complex samples a cycle from the on-die 1.1 GS/s ADC and delivers 500 Msym/s of soft symbols to the LDPC decoder, four symbols a cycle at peak. The design is one top, `demod_top` (sample buffer of four two-port SRAMs, timing and carrier loops with look-ahead NCOs, shared sign-error LMS, sync-word correlator, output packer, register ring), around four identical hardened lanes, `demod_lane` (Farrow interpolator, derotator, T/2 equalizer, Gardner and Costas detectors, slicer, symbol SRAM).

![routed top](runs/demod_top_routed.png)

The routed top of run TR18 (commit 8a1da1a, the routing ECO of da89a64, with the lane of R15): four lanes in a row along the north edge with 39.84 um channels, the buffer SRAMs along the south edge, and the band between them carrying the top's logic and wiring, Metal5 (red) most of it; supply straps hidden. The routed lane of R15 is in `runs/demod_lane_routed.png`, the placed top of TR17, whose placement TR18 reuses, in `runs/demod_top_placed.png`.

**Status: the lane is signed off; the top is not.** The full-size RTL of both levels passes its testbench, coverage and mutant bars. The lane R15, built from a clean build folder, passes its whole sign-off run, `SIGNOFF PASS` with 28 checks (setup +0.055 ns at slow, hold +0.064 ns at fast, shift output hold +0.147 ns, DRC, LVS, IR drop 0.40%), recorded in `runs/signoff.csv`. The top's previous whole sign-off run, TR17's, whose RTL (also TR18's) holds the window's staging head one-hot, so that its bits select the shifter's words without a decode, and its functional SDC times the scan inputs on `ring_clk`, where every chain starts, and bounds the chains' ring-to-adc hops as a crossing. Its whole sign-off run ends `SIGNOFF FAIL` on `levels` alone, because the lane's sign-off record predated the window's RTL change, which the lane's bench also reads (the lane's whole sign-off was run again on R15's unchanged database, `SIGNOFF PASS` with 28 checks, and `signoff run --only levels` on the top then passes); every other miss is on the pending list: setup -1.241 ns at slow (427 endpoints; TR14 -2.415 ns), recovery now met, slew over at 84 pins and capacitance at 127 on the long nets into the lanes, clock slew over 150 ps at 8 clock pins (worst 540.6 ps at typical, an adc_wclk register), and routing, LVS and DRC at two nets that the router forced into lane 1 (26 router violations after the routing ECO). A flow-wide 0.6 ns slew target (TR16) added 54,000 um2 of cells and overflowed global routing tenfold, and was taken out again. The flat timing across both levels of TR17 reads 1.103 ns of core_clk skew against 0.7 and shift-mode hold misses inside the lanes (-0.350 ns at fast) from the shift-mode balance of the ring tree (`runs/top_route.rst`). TR18 (commits 8a1da1a to da89a64, TR17's placement) aims the flow's repairs at what sign-off reads: the shift-mode balance ends with buffers a fifth of a delay cell, the flow no longer times the lanes' scan inputs on the functional clocks (the flow's worst endpoints in TR17, met at sign-off), and the repair after global routing keeps capacitance and slew margins. Its whole sign-off run ends `SIGNOFF FAIL` (24 checks pass, among them hold, recovery, crossings, constrained, exceptions, IR drop at 1.19%, gatesim, equiv and antennas), every miss on the pending list: setup -0.928 ns at slow (401 of 9,048 endpoints, TNS -95.3 ns, against TR17's -1.241 ns, 427, -108.3 ns; the window copies 282 of them), slew over at 17 pins and capacitance at 1 (TR17: 84 and 127) and a fanout of 23 on one repair buffer, clock slew 223 ps at typical at 10 clock pins (TR17 540.6 ps), and routing and LVS at one net that the router forced into lane 1's south-west corner (32 router violations after the routing ECO). KLayout DRC finds no marker (TR17: 36); the run's one failed check is drc's pending row, which no longer matched a miss ("nothing fails under the pending row demod_top:drc: remove the row") and is now removed, with drc not run again. Its flat timing reads shift-mode hold -0.126 ns at fast (TR17 -0.350 ns), now from lane 0's clock pin arriving 0.59 ns before lane 2's, skew 1.084 ns, and an insertion delay of 4.696 ns, over the 4.6 ns limit. Two ECOs on the extracted routed top were tried and are not yet part of the final stage, since no run has been signed off through them: a lane clock balance, which on TR18's routed database put one buffer ahead of lane 0 and one ahead of lane 1 and took the lanes' core_clk pins from 0.585 to 0.121 ns apart, and with them the flat skew to 0.679 ns (met), shift-mode hold to +0.001 ns at fast (met) and the lane SRAM offsets into their 150 ps (met), with setup unchanged and the router's count down from 32 to 8; and a resizing repair (on TR17's database setup -1.240 to -1.136 ns and TNS -109.7 to -47.3 ns, but 146 router violations against 26). The RTL is not frozen: at global route in TR18 the flow's worst endpoint is the correlator's popcount into `count_first`, and whether it calls for a pipeline stage has not been read from a sign-off report yet.

## Targets and results

Figures name their run (`runs/runs.rst`) and commit. Slack is at the slow corner with 5% OCV and 220 ps setup uncertainty; hold is at the fast corner.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| lane sign-off (`signoff run signoff/demod_lane.toml`, every check, both modes) | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | R15, whole run recorded in `runs/signoff.csv`, c2ddcaf; repeated at f050223 on the same database, same figures | met |
| top sign-off (`signoff run signoff/demod_top.toml`) | SIGNOFF PASS | SIGNOFF FAIL, 24 checks pass; failed: drc, only on its stale pending row (KLayout DRC found no marker; the row is removed, drc not run again); open, each in `signoff/pending`: slack (setup), electrical (slew, capacitance, one fanout), clocks (clock slew), routing and LVS; hold, recovery, crossings, constrained, exceptions, IR drop, bench, coverage, gatesim (24 of 24), equiv, macros and power pass. TR17: SIGNOFF FAIL on `levels` alone | TR18, whole run recorded in `runs/signoff.csv`, da89a64 (flow of 8a1da1a) | open |
| throughput, 8PSK workload, transmitter +100 ppm | at least 500 Msym/s | 500.05 Msym/s, every symbol after lock once and in order | bench `workload`, 4a6f9fb | met |
| peak symbols a cycle | 4 | 4 (10 cycles in a row), 3.6372 on average | bench `peak`, 4a6f9fb | met |
| carrier loop latency | at most 10 cycles | 9 (asserted, measured from the ports) | bench `latency`, 4a6f9fb | met |
| timing loop latency | at most 11 cycles | 10 (stage count, asserted) | RTL assertions | met by count |
| mutants caught, all / control | 26 of 30 / 14 of 20 | lane 29 / 19 and top 26 / 20 on the RTL of 4ce8c6f | `function.rst`, bench e4fd994 | met |
| coverage, lines / branches | 90% / 90% | lane 99.10% / 98.16%, top 99.10% / 98.42% | `function.rst`, bench e4fd994 | met |
| gate-level simulation, 12 runs from random starts | pass | lane 24 of 24 (R15); top 24 of 24 on the routed netlist of TR11 | whole sign-off runs of R15 and TR11 | met |
| no control output unknown after reset (Icarus, four-state) | none | none | `make reset-x`, cf15276 | met |
| cells a lane (estimate 18,000; locked 36,000) | | 34,221 at 3 taps | R6 | about twice the estimate |
| cells at the top (estimate 13,000; locked 26,000) | | about 27,100 logic cells, 29,813 with split tie cells | `top_rtl_timing.rst`, 4be37bf | about twice the estimate |
| starting utilization, lane | 56% | 55.79% (1,946 x 248 sites, 934.08 x 937.44 um) | R11, `scripts/utilization.tcl`, afb5080 | met |
| starting utilization, top | 56% | 55.98% (die 4,015.20 x 1,338.12 um, 3.0006:1) | TP, `scripts/utilization.tcl`, af320f3 | met |
| channels between lanes | at most 40 um | 39.84 um | `make own-channels` on the top's placed database | met |
| lane placed WNS | no worse than -0.36 ns | +0.241 ns | R11, `make lane-place`, afb5080 | met |
| top placed WNS | no worse than -0.36 ns | -0.261 ns, TNS -0.895 ns (TR17, with the correlator's decision stage in its box and the one-hot window head); TR15 -0.055 ns; -1.094 ns without the box (TR11, TR14) | TR17, `make top-timing`, f050223 | met |
| lane after clock tree and global route | no negative slack | WNS -0.258 ns, TNS -2.127 ns (slicer logic depth, 15 endpoints), hold +0.080 ns, shift hold +0.070 ns after the shift-mode session repeated at global route, no overflow, on the wire model fitted to sign-off extraction | R15, `lane_route.rst`, 52d4ed9 | open on estimates, met extracted |
| top global route | no overflow | 2,764 gcells after 10 iterations (TR18; TR17 2,759, TR14 2,129), highest above `u_sbuf1` (x 750 to 1,500 um) and `u_sbuf2` (x 2,500 to 3,000 um); 26,287 with a 0.6 ns slew target in the flow (TR16) | TR18, TR17, TR16, `top_route.rst`, 8a1da1a, f050223, 4c0ed0b | open |
| scan chains | 8 a lane, 8 at the top through every lane, shift passes | lane 8 of 282 to 283 flops; top 8 chains of 1,589 to 1,591 clocks through all four lanes; shift passes on the routed netlists | `make own-scan` on TR17 and R15; CI `lane-chains` | met |
| core_clk insertion delay, flat | 4.6 ns | 4.696 ns at `u_window.g_slot[3].word[88]` on TR18 (top registers 3.991 to 4.473 ns at slow); 4.548 ns on TR17 with the sign-off SPEF | `make own-flat` on the routed netlists of TR18 (top SPEF from an extraction like sign-off's) and R15; TR17 with sign-off SPEF | open (TR18) |
| unscheduled skew, flat | 0.7 ns | 1.084 ns on TR18 (`u_lane0` interpolator registers to `u_window.g_slot[3].word[88]`; the lanes' core_clk pins 2.054 to 2.639 ns at slow), 1.103 ns on TR17; 0.679 ns (within 0.7) on TR18 with the lane clock balance trial (`make top-clock-eco`, not yet in the final stage) | the same | open |
| hold, flat, both modes | no negative slack | functional +0.033 ns at fast (met); shift -0.126 ns at fast (10 endpoints) and -0.201 ns at slow (4), inside lane 0 and lane 1 from core_clk registers into ring_clk synchronisers, from their early core_clk pins (TR17: -0.350 and -0.704 ns, from the shift-mode balance, now within 0.05 ns); with the lane clock balance trial shift hold +0.001 ns at fast and +0.171 ns at slow | the same, TR18 | open |
| clock schedule offsets | within 150 ps of plan | TR18: lane SRAM clocks -0.246 to +0.237 ns; top SRAM B_CLK +0.246 to +0.441 ns against 0, A_CLK -0.007 to +0.086 ns (met); loop boundary registers -0.469 to +0.533 ns against 0 (TR17 in `doc/clock_schedule.rst`); with the lane clock balance trial the lane SRAM clocks +0.022 to +0.111 ns (met), top B_CLK +0.095 to +0.302 ns, loop boundary -0.203 to +0.393 ns | the same | open |
| hold buffers | under 8% of cell area | lane 1.25% on the final database (R15); top 1.88% on the final database (TR18; TR17 1.87%) | `scripts/hold_buffers.tcl` | met |
| lane setup and hold, extracted, both modes | no negative slack | setup +0.055 ns at slow, hold +0.064 ns at fast, output hold in shift +0.147 ns at fast; slew, capacitance and antennas met | R15, whole sign-off run (`runs/signoff.csv`), c2ddcaf | met |
| static IR drop | 1.5% a level | lane 0.40% (4.82 mV, R15); top 1.19% on VDD (14.3 mV) and 0.91% on VSS (TR18; TR17 1.15% and 0.94%), fed at the ends of its 14 um TopMetal2 straps (TR14 1.17%; 1.93% with 6 um straps in TR11) | whole sign-off runs | met |
| top setup, hold and electrical, extracted | no negative slack | TR18 at sign-off: setup -0.928 ns at slow (401 of 9,048 endpoints, TNS -95.3 ns; the window copies 282, the buffer 45, the timing loop 19, the packer 13, the correlator 11, the LMS 10); hold, recovery and shift-mode output hold met; slew over at 17 pins (worst 3.608 ns at a lane diode), capacitance at 1 (784.8 fF against 600), fanout 23 against 8 at `load_slew8604`; antennas met. TR17: -1.241 ns, 84 slew and 127 capacitance pins | TR18 whole sign-off run | open |
| lane detailed routing | no violations | 0 violations, 0 antenna nets; DRC and LVS pass (862 KLayout rules; 114,007 instances and 39,381 nets compared) | R15, whole sign-off run, c2ddcaf | met |
| top detailed routing, DRC, LVS | no violations | TR18: 55 router violations after 29 iterations and three antenna rounds, 32 after the routing ECO; at sign-off 10 shorts with lane 1's obstruction and VSS on Metal4 to TopMetal1, LVS 1 short (VSS with `net6970`) and 8 wires at the lane's inner Metal5, all on `net6970` at x = 1,065 to 1,286 um in lane 1's south-west corner; KLayout DRC no marker (TR17: 26 router violations, 1 short and 101 wires, 36 DRC markers, two nets at the same corner) | TR18 whole sign-off run | open (DRC met) |

## Using it

The test command, which CI runs:

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the four-state reset simulation (`make reset-x`), the lane through global placement with its floorplan, scan and log checks, the lane's scan stitching with a trace of every chain (`scripts/check_chains.tcl`), and `signoff run --early` on the placed lane and the synthesized top. CI runs `.ci/run`, which installs what it needs and calls `make ci`.

`make signoff` builds both levels from a clean checkout to GDS and views (`make lane`, `make top-routed`), runs the sign-off command on each and then the project's own checks (`make own-checks`: utilization, channels, hold-buffer area, flat timing with insertion delay, skew and the clock schedule, scan shift through every chain). It takes hours; start it in the background. Other targets: `make bench`, `make model-test`, `make cases` (rewrites `tests/cases/` from the model), `make lane-place`, `make lane-trial` (synthesis at 3, 4 and 5 taps), `make top-place` (`TOP_REGIONS=central`, the default, holds the window and the loops in one region over the middle of the band, and `TOP_DECISION_BOX` the correlator's decision stage in a box over the correlator; `1` holds every unit in a region, `0` places free), `make top-timing`, `make top-route-eco` (rip-up and reroute of the nets that detailed routing left in violation, ahead of fill), and two trials on the routed top that do not feed the final database yet: `make top-clock-eco` (buffers ahead of the lanes' core_clk pins that the routed tree reaches early, timed on an extraction like sign-off's) and `make top-timing-eco` (setup repaired by resizing cells in place on that extraction). `scripts/fit_rc.py ROUTED.def EXTRACTED.spef` refits the wire model of `flow/rc.tcl` to a sign-off extraction.

The project needs the machine's `signoff` command (the sign-off, configured in `signoff/`), Yosys, OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Verilator, Icarus Verilog and Python 3 with NumPy. Only `SIGNOFF PASS` is signed off.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `demod_pkg.sv`, wrappers in `lib/`, the lane in `lane/`, the top in `top/` |
| `tb/` | the self-checking top-level testbench |
| `model/` | bit-exact reference model, channel, case generator and the model's tests |
| `tests/cases/` | stimulus and expected output, generated by `model/gen_cases.py` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/`, `flow.mk` | synthesis settings and the project's own Tcl stages |
| `scripts/` | the project's own short checks and generators |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | plan, datapath, interface, design review and clock schedule |
| `runs/` | run table, run records and layout pictures |
