# Igloolik-DEMOD

Igloolik-DEMOD is the parallel OQPSK/8PSK demodulator of an Earth-observation ground-receiver chip, in IHP SG13G2 at 137.5 MHz. It takes eight matched-filtered complex samples a cycle from the on-die 1.1 GS/s ADC and delivers 500 Msym/s of soft symbols to the LDPC decoder, four symbols a cycle at peak. The design is one top, `demod_top` (sample buffer of four two-port SRAMs, timing and carrier loops with look-ahead NCOs, shared sign-error LMS, sync-word correlator, output packer, register ring), around four identical hardened lanes, `demod_lane` (Farrow interpolator, derotator, T/2 equalizer, Gardner and Costas detectors, slicer, symbol SRAM).

![routed top](runs/demod_top_routed.png)

The routed top of run TR20 (the frozen RTL of e9134b7 through the flow of 1eb15c8, with the lane of R15): four lanes in a row along the north edge with 39.84 um channels, the buffer SRAMs along the south edge, and the band between them carrying the top's logic and wiring, Metal5 (red) most of it; supply straps hidden. The routed lane of R15 is in `runs/demod_lane_routed.png`, the placed top of TR19c (the same placement as TR20's) in `runs/demod_top_placed.png`.

**Status: the lane is signed off; the top is not.** The full-size RTL of both levels passes its testbench, coverage and mutant bars. The lane R15, built from a clean build folder, passes its whole sign-off run, `SIGNOFF PASS` with 28 checks (setup +0.055 ns at slow, hold +0.064 ns at fast, shift output hold +0.147 ns, DRC, LVS, IR drop 0.40%), recorded in `runs/signoff.csv` (recorded again this time on the same database, with the same figures); `make lane` on a fresh clone rebuilds its databases and views byte for byte (`runs/lane_route.rst`).

The top's latest whole sign-off run, on TR20 (the frozen RTL routed for the first time), ends `SIGNOFF FAIL` with 26 checks passing (among them routing, LVS, DRC, hold, recovery, crossings, constrained, exceptions, IR drop, gatesim, equiv and antennas). Its one failed check, levels, read the lane's sign-off report as older than the third RTL round; the lane's run again on R15 with `--record` then passed (`SIGNOFF PASS`, 28 checks) and the top's levels check alone passed after it, but the whole top run was not repeated. Open, each under its row in `signoff/pending`: setup -1.627 ns at slow (414 of 9,192 endpoints, TNS -188.5 ns; 333 of them from the staging head's one-hot copies into the window copies, through fanout trees of single-strength buffers and small gates driving 50 to 120 fF of detailed wire), slew over at 20 pins (most of them at the lanes' input diodes, on long nets into the lanes), capacitance at 5 and fanout at 1, and clock slew 551 ps at typical at 33 `adc_wclk` register pins, against 150, behind an inner node of the tree that drives registers 1.6 mm apart. Setup reads 1.08 ns worse than at global route (-0.544 ns); a fit of the wire model to TR20's sign-off extraction puts the flow's estimates 11 to 16% under the top's extracted capacitance on Metal3 to Metal5 (the model was fitted to the lane), which is the next thing to change. The detailed route ended on one short between two nets over an SRAM that the routing ECO could not remove and that sign-off's routing check, LVS and DRC do not find (TR18: 55 router violations; TR20: 1). Flat timing across both levels (`make own-schedule`, the sign-off netlists and SPEF of TR20 and R15): setup -1.637 ns, functional hold +0.012 ns at fast; open: insertion delay 4.697 ns (over 4.6) and unscheduled skew 1.165 ns (over 0.7), both at a buffer synchroniser register against an SRAM clock, shift-mode hold -0.144 ns at fast inside lane 3, whose core_clk pin the top's tree reaches 0.29 ns before lane 2's, less than the lane clock balance's buffer, and the top SRAM clocks and loop boundary registers outside their 150 ps (the lane SRAM clocks are now within it). MS2 (`make signoff` on fc0eb69) repeated the whole top run on TR20's tree with the detailed route bounded at iteration 14. It ended `SIGNOFF FAIL` with 25 checks passing, routing and LVS failing on shorts that the bound left, and TR20's timing, electrical and clock misses (setup -1.634 ns). The bound has since gone back to 30, so TR20's figures stay the reference below. Since TR20: a wire model fitted to the top's own extraction (`flow/demod_top/top_rc.tcl`, knob `TOP_RC`) reads -0.465 ns at global route on TR20's placement against TR20's -0.544 ns on a 22% lighter model (TR21w); splitting far clock sinks on every tree net and a 2,000 um wire bound in the repair each read worse there (TR21x to TR21z); the lane clock balance at a 0.25 ns first threshold on TR20's database buffers lane 3 and brings flat shift-mode hold to +0.024 ns at slow and -0.068 ns at fast (TR20l); the resizing ECO on TR20 reads -1.389 ns at sign-off's timing with 24 router violations left (TR20e). None of these is in a signed-off run yet except the 0.25 ns threshold, which is the default since TR20l and gave lane 3 its buffer in MS2. TR21, the top model through MS2's bounded route, was stopped in its antenna repair with 545 router violations (342 after iteration 14, against MS2's 108 on TR20's route), so the model stays a knob. The earlier sign-off on the RTL before the freeze, TR18c, ended `SIGNOFF OPEN` with 27 checks passing and setup -0.928 ns (`runs/top_route.rst`). Two ECOs on the routed top stay outside the final stage: an electrical ECO, whose buffers left 54 to 117 router violations on TR18c, and a resizing repair in place (on TR18c, setup -0.928 to -0.775 ns with 4 router shorts left; not run on TR20).

**RTL freeze: e9134b7** (bench 5dc10b2). TR18c's extracted paths called for a third RTL round, now in, each change keeping every register's cycle and the model's results: one-hot copies of the window offset and of the staging head in place of the decode and fanout trees into the window copies (the worst paths, 7.2 ns of data path), the LMS sum registered ahead of its shift, a carry select on the fraction of the position NCO, a carry-save match count in the correlator, and sums formed ahead of their selects in the packer (`runs/top_rtl_timing.rst`, third round; Yosys proves the NCO and packer units equal to their earlier form). Coverage and mutants pass at both levels on it. TR19c (bc744bf, with the window held in a box) placed it at -0.297 ns and read -0.535 ns after the repair at global route (TR18 -0.697 ns); TR19e (e9e1113) added the early-leaf balance of the tree, and TR20 routed and signed it off with the same placement and tree (figures above). Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Figures name their run (`runs/runs.rst`) and commit. Slack is at the slow corner with 5% OCV and 220 ps setup uncertainty; hold is at the fast corner.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| lane sign-off (`signoff run signoff/demod_lane.toml`, every check, both modes) | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | R15, whole run recorded in `runs/signoff.csv`, c2ddcaf; repeated at f050223 and, recorded, at e0cc427 on the same database, same figures; rebuilt byte for byte and passed again in MS1 and MS2 (`make signoff`) | met |
| top sign-off (`signoff run signoff/demod_top.toml`) | SIGNOFF PASS | SIGNOFF FAIL, 26 checks pass, among them routing, LVS, DRC, hold, recovery, crossings, constrained, exceptions, IR drop, bench, coverage, gatesim (24 of 24), equiv, macros and power; failed: levels (the lane's report older than the third RTL round; the lane's run again with `--record` passes, and `--only levels` then passes); open, each in `signoff/pending`: slack (setup), electrical (slew, capacitance, one fanout) and clocks (clock slew). TR18c (RTL before the freeze): SIGNOFF OPEN, 27 pass | TR20, whole run recorded in `runs/signoff.csv`, flow 1eb15c8, RTL e9134b7; MS2 (fc0eb69, `make signoff`, its route bounded at 14 iterations): SIGNOFF FAIL, 25 pass, routing and LVS failed on 7 and 5 shorts, setup -1.634 ns | open |
| throughput, 8PSK workload, transmitter +100 ppm | at least 500 Msym/s | 500.05 Msym/s, every symbol after lock once and in order | bench `workload`, 4a6f9fb | met |
| peak symbols a cycle | 4 | 4 (10 cycles in a row), 3.6372 on average | bench `peak`, 4a6f9fb | met |
| carrier loop latency | at most 10 cycles | 9 (asserted, measured from the ports) | bench `latency`, 5dc10b2 | met |
| timing loop latency | at most 11 cycles | 10 (asserted, measured from the ports) | bench `latency`, eae3c72 and 5dc10b2 | met |
| mutants caught, all / control | 26 of 30 / 14 of 20 | lane 29 / 19 and top 27 / 20 on the RTL of e9134b7 | `function.rst`, bench 5dc10b2 | met |
| coverage, lines / branches | 90% / 90% | lane 99.10% / 98.16%, top 99.14% / 98.45% on the RTL of e9134b7 | `function.rst`, bench 5dc10b2 | met |
| gate-level simulation, 12 runs from random starts | pass | lane 24 of 24 (R15); top 24 of 24 on the routed netlist of TR11 | whole sign-off runs of R15 and TR11 | met |
| no control output unknown after reset (Icarus, four-state) | none | none | `make reset-x`, cf15276; again on the frozen RTL, e9134b7 | met |
| cells a lane (estimate 18,000; locked 36,000) | | 34,221 at 3 taps | R6 | about twice the estimate |
| cells at the top (estimate 13,000; locked 26,000) | | about 27,100 logic cells, 29,813 with split tie cells (4be37bf); 35,771 synthesized cells on the frozen RTL and 40,500 in the final database (TR20) | `top_rtl_timing.rst`, 4be37bf; TR20 sign-off | about twice the estimate |
| starting utilization, lane | 56% | 55.79% (1,946 x 248 sites, 934.08 x 937.44 um) | R11, `scripts/utilization.tcl`, afb5080 | met |
| starting utilization, top | 56% | 55.57% (die 4,020.96 x 1,341.90 um, 2.9965:1) on the frozen RTL; 55.98% on the RTL before it (TP) | TR19c, `scripts/utilization.tcl`, bc744bf | met |
| channels between lanes | at most 40 um | 39.84 um | `make own-channels` on the top's final database (TR20) | met |
| lane placed WNS | no worse than -0.36 ns | +0.241 ns | R11, `make lane-place`, afb5080 | met |
| top placed WNS | no worse than -0.36 ns | -0.297 ns, TNS -1.51 ns on the frozen RTL with the window box (TR19c, and TR20 with the same placement); TR19 -0.045 ns, TR19b -0.055 ns; TR17 -0.261 ns | TR19c, `make top-timing`, bc744bf | met |
| lane after clock tree and global route | no negative slack | WNS -0.258 ns, TNS -2.127 ns (slicer logic depth, 15 endpoints), hold +0.080 ns, shift hold +0.070 ns after the shift-mode session repeated at global route, no overflow, on the wire model fitted to sign-off extraction | R15, `lane_route.rst`, 52d4ed9 | open on estimates, met extracted |
| top global route | no overflow | 1,718 gcells after 10 iterations on the frozen RTL with the window box and the early-leaf balance (TR19e and TR20, the same route; setup -0.544 ns after the repair at global route); TR19c 1,734; TR19b 2,390 with the box and 3,111 without it; TR18 2,764; TR20t (timing-driven placement) 5,376 | TR20, TR19e, TR19c, TR19b, TR18, `top_route.rst` | open |
| scan chains | 8 a lane, 8 at the top through every lane, shift passes | lane 8 of 282 to 283 flops; top 8 chains of 1,598 to 1,601 clocks through all four lanes; shift passes on the routed netlists | `make own-scan` on TR20 and R15; CI `lane-chains` | met |
| core_clk insertion delay, flat | 4.6 ns | 4.697 ns at `u_buffer.g_write_ptr_sync[5].u_sync.meta` on TR20 (mean of the 12,308 registers 3.991 ns); MS2 4.703 ns; TR18c 4.696 ns, TR17 4.548 ns | `make own-schedule` on the sign-off netlists and SPEF of TR20 and R15 | open |
| unscheduled skew, flat | 0.7 ns | 1.165 ns on TR20 (`u_sbuf0` B_CLK to `u_buffer.g_write_ptr_sync[5].u_sync.meta`; the lanes' core_clk pins 2.098 to 2.390 ns at slow, none buffered by the lane clock balance); MS2 1.165 ns; TR18c 0.679 ns | the same | open |
| hold, flat, both modes | no negative slack | TR20: functional +0.012 ns at fast; shift -0.144 ns at fast (14 endpoints) and -0.162 ns at slow (3), inside lane 3 between its core and ring registers; MS2 (lane 3 buffered): functional +0.010 ns, shift -0.085 ns at fast (7 endpoints) and -0.013 ns at slow (1); TR18c: +0.039 ns, shift +0.001 and +0.171 ns | the same | open |
| clock schedule offsets | within 150 ps of plan | TR20: lane SRAM clocks -0.130 to +0.107 ns (met); top SRAM B_CLK -0.459 to +0.391 ns and A_CLK +0.086 to +0.270 ns against 0; loop boundary registers -0.355 to +0.469 ns against 0 (`doc/clock_schedule.rst`); MS2: lane SRAM clocks -0.047 to +0.115 ns, top B_CLK -0.506 to +0.336 ns, A_CLK +0.076 to +0.270 ns, loop boundary -0.270 to +0.419 ns; TR18c: lane SRAM clocks up to +0.160 ns, top B_CLK +0.083 to +0.291 ns | the same | open |
| hold buffers | under 8% of cell area | lane 1.25% on the final database (R15); top 2.22% on the final database (TR20, 873 buffers; TR18c 1.88%) | `scripts/hold_buffers.tcl` | met |
| lane setup and hold, extracted, both modes | no negative slack | setup +0.055 ns at slow, hold +0.064 ns at fast, output hold in shift +0.147 ns at fast; slew, capacitance and antennas met | R15, whole sign-off run (`runs/signoff.csv`), c2ddcaf | met |
| static IR drop | 1.5% a level | lane 0.40% (4.82 mV, R15); top 1.10% on VDD (13.2 mV) and 1.01% on VSS (12.1 mV) (TR20; TR18c 1.19% and 0.91%), fed at the ends of its 14 um TopMetal2 straps | whole sign-off runs | met |
| top setup, hold and electrical, extracted | no negative slack | TR20 at sign-off: setup -1.627 ns at slow (414 of 9,192 endpoints, TNS -188.5 ns; the window copies 333, the packer 44, the buffer 25, others 12); hold +0.012 ns at fast, recovery and shift-mode output hold met; slew over at 20 pins (worst 3.653 ns at a lane diode), capacitance at 5 (841 fF against 600), fanout 21 against 8 at `load_slew12188`; antennas met. TR18c: -0.928 ns, 17 slew pins | TR20 whole sign-off run | open |
| lane detailed routing | no violations | 0 violations, 0 antenna nets; DRC and LVS pass (862 KLayout rules; 114,007 instances and 39,381 nets compared) | R15, whole sign-off run, c2ddcaf | met |
| top detailed routing, DRC, LVS | no violations | TR20: 1 router violation after detailed routing and the ECO (a short between `net7430` and `adc_data[117]` on Metal5 over `u_sbuf1`); sign-off routing and LVS pass and KLayout DRC finds no marker (TR18c: 0 router violations after its ECOs, TR18 32) | TR20 whole sign-off run | open on the router's count |

## Using it

The test command, which CI runs:

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the four-state reset simulation (`make reset-x`), the lane through global placement with its floorplan, scan and log checks, the lane's scan stitching with a trace of every chain (`scripts/check_chains.tcl`), and `signoff run --early` on the placed lane and the synthesized top. CI runs `.ci/run`, which installs what it needs and calls `make ci`.

`make signoff` builds both levels from a clean checkout to GDS and views (`make lane`, `make top-routed`), runs the sign-off command on each and then the project's own checks (`make own-checks`: utilization, channels, hold-buffer area, flat timing with insertion delay, skew and the clock schedule, scan shift through every chain). It takes hours; start it in the background. The top's synthesis and placement run beside the lane's back end, and the lane's sign-off beside the top's back end. It ran in one piece as MS2 (a fresh clone of fc0eb69, `runs/top_route.rst`): 14,876 s (4 h 8 min, `build/signoff.time`, exit status 1). The lane came out byte for byte R15's and passed (`SIGNOFF PASS`, 28 checks), and the top's tree and global route were TR20's. The top's sign-off ended `SIGNOFF FAIL` with 25 checks passing, because routing and LVS found shorts among the 178 router violations that a detailed route bounded at iteration 14 left (setup -1.634 ns). The own checks passed except flat timing, and `make reset-x` passed. Two changes came after MS2. First, the detailed route's bound is TR20's 30 again (7813b46), since the antenna repair's reroutes under the lower bound never reached the router's guide-tile iterations. Second, the top's tools run on the first `TOP_THREADS` CPUs (`TOP_CPUS`, dfc9eaa), because the tree depends on how many CPUs the tools may use: the tree stage on TR20's placement gives TR20's tree under `taskset -c 0-7`, as TR20 ran, and MS1's on fifteen CPUs even with `OMP_NUM_THREADS=8` (CT1, CT2). MS2 had that pin by hand; MS1's tree, built on ten CPUs, had sent its detailed route another way, into a guide-tile iteration of 1 h 50 min. With both changes the flow is TR20's from the tree on. It has not yet run whole as one `make signoff`, which should take about 5 h 10 min here. Other targets: `make bench`, `make model-test`, `make cases` (rewrites `tests/cases/` from the model), `make lane-place`, `make lane-trial` (synthesis at 3, 4 and 5 taps), `make top-place` (`TOP_REGIONS=central`, the default, holds the window and the loops in one region over the middle of the band, `TOP_DECISION_BOX` the correlator's decision stage in a box over the correlator, `TOP_WINDOW_BOX` the window in a box over the middle of the band and `TOP_PACKER_BOX`, empty by default, the packer in a box; `1` holds every unit in a region, `0` places free), `make top-timing`, `make top-route-eco` (the nets that detailed routing left in violation routed again inside a box over their pins, then with guides around their new wires), `make top-clock-eco` (buffers ahead of the lanes' core_clk pins that the routed tree reaches early, timed on an extraction like sign-off's; the final stage reads its database), and two trials on the routed top that do not feed the final database: `make top-electrical-eco` (buffers on the nets over the slew, capacitance and fanout limits, far clock-leaf buffers moved) and `make top-timing-eco` (setup repaired by resizing cells in place). `scripts/fit_rc.py ROUTED.def EXTRACTED.spef` refits the wire model of `flow/rc.tcl` to a sign-off extraction; `flow/demod_top/top_rc.tcl` is its fit to TR20's extraction. Trial knobs of the top flow, whose defaults are TR20's flow except where said: `TOP_RC=flow/demod_top/top_rc.tcl` (the top's own wire model from the clock tree on), `TOP_CLOCK_SPLIT=all` (the far-sink clock split on every net of the tree, not only the leaves), `TOP_GRT_MAX_WIRE=2000` (a wire-length bound in the repair after global routing) and `TOP_LANE_CLOCK_FIRST` (the lane clock balance's threshold for a lane's first buffer, 0.25 ns by default since TR20l, 0.30 ns up to TR20); their trials are TR20l and TR21w to TR21z in `runs/top_route.rst`. `make signoff` places the top beside the lane's back end.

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
