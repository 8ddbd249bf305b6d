# Igloolik-DEMOD

Igloolik-DEMOD is the parallel OQPSK/8PSK demodulator of an Earth-observation ground-receiver chip, in IHP SG13G2 at 137.5 MHz. It takes eight matched-filtered complex samples a cycle from the on-die 1.1 GS/s ADC and delivers 500 Msym/s of soft symbols to the LDPC decoder, four symbols a cycle at peak. The design is one top, `demod_top` (sample buffer of four two-port SRAMs, timing and carrier loops with look-ahead NCOs, shared sign-error LMS, sync-word correlator, output packer, register ring), around four identical hardened lanes, `demod_lane` (Farrow interpolator, derotator, T/2 equalizer, Gardner and Costas detectors, slicer, symbol SRAM).

<img src="runs/demod_top_routed.png" width="600" alt="routed top of run MS5">

The picture shows the routed top of MS5, `make signoff` on a clean clone of a75aa2c. The four lanes sit in a row along the north edge with 39.84 um channels and the buffer SRAMs along the south edge. The band between them carries the top's logic and wiring, most of it on Metal5 (red), and the supply straps are hidden. The routed lane of L2 is in `runs/demod_lane_routed.png`.

**Status: the design is not signed off.** The RTL of a75aa2c synchronises every reset that another reset domain samples (`doc/design_review.rst`, A7), and MS5 built both levels from it and ran the sign-off command on each. MS5's lane failed setup (-0.305 ns), slew at four pins and the die-area goal. The lane flow of b246114 holds the plan's outline, gives the derotator's digit registers useful skew and ends with a setup and slew ECO; its trial L2, on the same RTL, ends `SIGNOFF PASS` with 29 checks (setup +0.120 ns, hold +0.006 ns). MS5's top ends `SIGNOFF FAIL` with 26 checks passing: levels fails on MS5's lane, and setup, clock slew and electrical limits stay open in `signoff/pending`. Flat timing across both levels meets insertion delay (3.444 ns) and skew (0.394 ns) for the first time in a whole run, and misses setup, shift-mode hold and two clock offsets. The next `make signoff`, with the lane flow of b246114, has not been run. Figures below name their run; earlier runs, on the RTL before the reset mend, are in `runs/history.rst` and `runs/top_route.rst`.

## Targets and results

Slack is at the slow corner with 5% OCV and 220 ps setup uncertainty; hold is at the fast corner. MS5 is `make signoff` of a75aa2c; L2 is the lane alone with the flow of b246114 on the same RTL (`runs/lane_route.rst`).

| target | limit | measured | run | state |
|---|---|---|---|---|
| lane sign-off (`signoff run signoff/demod_lane.toml`) | SIGNOFF PASS | L2: SIGNOFF PASS, 29 checks (the lock is compared only in a clone with the lock beside it); MS5: SIGNOFF FAIL, 26 pass, failed slack, electrical and goals | L2, MS5 | met by L2, not yet in a whole run |
| top sign-off (`signoff run signoff/demod_top.toml`) | SIGNOFF PASS | SIGNOFF FAIL, 26 pass (routing, LVS, DRC, hold, crossings, equivalence, gate-level simulation 24 of 24, IR drop, goals among them); failed: levels (MS5's lane failed); open: slack, clocks, electrical | MS5 | open |
| throughput, 8PSK workload, transmitter +100 ppm | at least 500 Msym/s | 500.05 Msym/s | MS5 bench | met |
| peak symbols a cycle | 4 | 4 (10 cycles in a row), 3.6372 on average | MS5 bench | met |
| carrier and timing loop latency | at most 10 and 11 cycles | 9 and 10 | MS5 bench | met |
| mutants caught, all / control | 26 of 30 / 14 of 20 | lane 29 / 19, top 27 / 20 | MS5 | met |
| coverage, lines / branches | 90% / 90% | lane 99.11% / 98.18%, top 99.14% / 98.46% | MS5 | met |
| gate-level simulation, 12 runs from random starts | pass | lane 24 of 24, top 24 of 24 | MS5 | met |
| no control output unknown after reset (Icarus, four-state) | none | none | `make reset-x`, MS5 | met |
| reset-domain crossings | no lane split by an ADC reset, no register of one reset domain sampling another reset's clear in more than one register | `make reset-step` passes at 0.5 and 2.0 ns (fails on the RTL before the mend); `make own-reset-domains` passes with four reasoned exceptions (72 faults before the mend) | CI of cb91bd7 | met |
| cells a lane (estimate 18,000; locked 36,000) | | 34,488 synthesized | MS5 | about twice the estimate |
| cells at the top (estimate 13,000; locked 26,000) | | 35,796 synthesized, 39,528 placed | MS5 | about twice the estimate |
| die area, lane / top (locked goals) | 876,000 / 5,396,000 um2 | lane 875,644 um2 (L2; MS5 876,994, over); top 5,395,726 um2 | L2, MS5 | met with b246114 |
| starting utilization, lane / top | 56% | lane 55.95% (L2; MS5 55.87%), top 55.68% | `scripts/utilization.tcl`, MS5 | met |
| channels between lanes | at most 40 um | 39.84 um | `make own-channels`, MS5 | met |
| top global route | no overflow | 1,375 gcells after the repair (taken on with -allow_congestion; TR20 1,718) | MS5 | open |
| scan chains | 8 a lane, 8 at the top through every lane, shift passes | lane chains of 283 to 284 flops and top chains of 1,599 to 1,606 through all four lanes shift | `make own-scan`, MS5 | met |
| core_clk insertion delay, flat | 4.6 ns | 3.444 ns | `make own-flat`, MS5 | met |
| unscheduled skew, flat | 0.7 ns | 0.394 ns | `make own-flat`, MS5 | met |
| hold, flat, both modes | no negative slack | functional +0.052 ns at fast; shift -0.494 ns at slow (33 endpoints) and -0.183 ns at fast (20), every one the D pin of a ring node's crossing register inside a lane, which the scan flop deselects while scan_en is high (the kit's hold check on D has no condition on it) | `make own-flat`, MS5 | open |
| clock schedule offsets | within 150 ps of plan | lane SRAM clocks 0.016 to 0.130 ns and top B_CLK -0.064 to 0.121 ns (met); top A_CLK -0.225 to 0.037 ns and loop boundary registers -0.189 to 0.161 ns (over) | `make own-flat`, MS5 | open |
| hold buffers | under 8% of cell area | lane 1.24%, top 1.03% | `scripts/hold_buffers.tcl`, MS5 | met |
| lane setup and hold, extracted, both modes | no negative slack | L2: setup +0.120 ns, hold +0.006 ns, shift setup and hold met; MS5 setup -0.305 ns (11 endpoints, `u_derot/u_point_on.d_q`), hold +0.059 ns | L2, MS5 | met by L2 |
| static IR drop | 1.5% a level | lane 0.437% (5.2 mV, L2; MS5 0.503%, its wider outline off the feed points); top 0.981% (11.8 mV) on the feed points of c548231 | L2, MS5 | met |
| top setup, hold and electrical, extracted | no negative slack | setup -0.732 ns at slow (126 of 9,197 endpoints, TNS -26.8 ns, the window's head_hot copies into win_data_east); hold +0.052 ns; slew over at 9 pins (lane diodes, worst 3.062 ns), capacitance at 5 (window registers, 745.6 fF against 600), fanout at 1; clock slew 298.5 ps at typical at 26 adc_wclk pins | MS5 | open |
| detailed routing, DRC, LVS, both levels | no violations | lane and top: routing, DRC and LVS pass; the router's checker finds 0 violations in the top's final database (`make top-check-routing`) | MS5, L2 | met |

## Using it

The test command, which CI runs:

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the four-state reset simulation (`make reset-x`), the ADC reset near a core edge with one lane's window valid delayed (`make reset-step`), the reset-domain crossing check (`make own-reset-domains`), the lane through global placement with its floorplan, scan and log checks, the lane's scan stitching with a trace of every chain (`scripts/check_chains.tcl`), and `signoff run --early` on the placed lane and the synthesized top. CI runs `.ci/run`, which installs what it needs and calls `make ci`.

`make signoff` builds both levels from a clean checkout to GDS and views (`make lane`, `make top-routed`), runs the router's checker on the top's final database (`make top-check-routing`), the sign-off command on each and then the project's own checks (`make own-checks`: utilization, channels, hold-buffer area, flat timing with insertion delay, skew and the clock schedule, scan shift through every chain, the IR feed points against the top's database and the reset-domain crossings), the four-state reset simulation, `make reset-step` and `make handoff`. The top's synthesis and placement run beside the lane's back end, and the lane's sign-off beside the top's back end. It takes hours, so start it in the background. MS5 ran it in one piece in 14,539 s (4 h 2 min, exit status 1, `build/signoff.time`).

`make handoff` writes the hand-off views of both levels (GDS, LEF with antenna areas, Liberty at three corners, netlist, SPEF and SDC by mode) into `build/handoff` and checks them against each other. It reads the final databases that `make signoff` leaves and rebuilds nothing (104 s on TR20's and R15's databases). `make exceptions` writes `doc/exceptions.rst`, the table of every timing exception, from the SDC files. Chip integration works from `doc/integration.rst`.

Other targets are `make bench`, `make model-test`, `make cases`, `make lane-place`, `make lane-trial`, `make top-place`, `make top-timing`, `make top-route-eco`, `make top-clock-eco`, `make top-electrical-eco` and `make top-timing-eco`. What each does, and the top flow's trial knobs, are in `runs/history.rst` beside the runs that used them.

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is the sign-off and is configured in `signoff/`. Only `SIGNOFF PASS` is signed off. It also needs Yosys, OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA (`sta`, for the flat timing), the IHP SG13G2 kit (`$PDK_ROOT`), Verilator, Icarus Verilog, Python 3 with NumPy, and KLayout's Python module (`$PYTHON_EXE`, for the hand-off check).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `demod_pkg.sv`, wrappers in `lib/`, the lane in `lane/`, the top in `top/` |
| `tb/` | the self-checking top-level testbench |
| `model/` | bit-exact reference model, channel, case generator and the model's tests |
| `tests/cases/` | stimulus and expected output, generated by `model/gen_cases.py` |
| `designs/` | the design descriptions that the sign-off configurations read |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/`, `flow.mk` | synthesis settings and the project's own Tcl stages |
| `scripts/` | the project's own short checks and generators |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | plan, datapath, interface, design review, clock schedule, integration notes and the exception table |
| `runs/` | run table, run records, run history and layout pictures |
| `.ci/` | the CI entry point (`run`) and the landing checks (`checks.sh`) |
