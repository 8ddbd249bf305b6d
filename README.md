# Igloolik-DEMOD

Igloolik-DEMOD is the parallel OQPSK/8PSK demodulator of an Earth-observation ground-receiver chip, in IHP SG13G2 at 137.5 MHz. It takes eight matched-filtered complex samples a cycle from the on-die 1.1 GS/s ADC and delivers 500 Msym/s of soft symbols to the LDPC decoder, four symbols a cycle at peak. The design is one top, `demod_top` (sample buffer of four two-port SRAMs, timing and carrier loops with look-ahead NCOs, shared sign-error LMS, sync-word correlator, output packer, register ring), around four identical hardened lanes, `demod_lane` (Farrow interpolator, derotator, T/2 equalizer, Gardner and Costas detectors, slicer, symbol SRAM).

<img src="runs/demod_top_routed.png" width="600" alt="routed top of run MS6">

The picture shows the routed top of MS6, `make signoff` on a clean clone of 4222765. The four lanes sit in a row along the north edge with 39.84 um channels and the buffer SRAMs along the south edge. The band between them carries the top's logic and wiring, most of it on Metal5 (red), and the supply straps are hidden. The routed lane of MS6 is in `runs/demod_lane_routed.png`.

**Status: the lane is signed off; the top is not.** MS6, `make signoff` on a clean clone of 4222765 (the RTL with the reset mend of a75aa2c, which synchronises every reset that another reset domain samples, `doc/design_review.rst` A7, and the lane flow of b246114), ends the lane's sign-off `SIGNOFF PASS` with 29 checks, the lock among them. The top's sign-off of the same run ends `SIGNOFF OPEN` with 27 checks passing, levels among them: setup (-0.744 ns) and recovery (-0.141 ns), clock slew at 25 `adc_wclk` pins and electrical limits at 10 pins stay open in `signoff/pending`. Flat timing across both levels meets insertion delay (3.673 ns), unscheduled skew (0.457 ns with the lane's useful skew planned, 0.689 ns without) and the window reset's clear (+0.519 ns), and misses setup, shift-mode hold and four clock-schedule rows. The current RTL defaults CAR_GAIN to 0xD4, and in 8PSK the carrier integrator waits for a quiet timing loop, so that the loops acquire at every corner of the specified range (`doc/datapath.rst`, model runs MC1 and MC2 in `runs/function.rst`). The flow holds every recovery check to 0.5 ns after the clock tree and after global routing (`flow/reset_trees.tcl`, RR1). The last finished layout is MS7b, `make signoff` of d3a0eb9 (CAR_GAIN 0xD4 and the reset-tree step, without the integrator hold): its lane ends `SIGNOFF PASS` with 29 checks, and its top's recovery passes at +1.118 ns, but its top route ends with two Metal5 shorts, which fail routing and LVS, and its top setup (-1.362 ns), signal slew (7 pins) and clock slew (27 pins) are worse than MS6's listed figures (`runs/top_route.rst`). The RTL with the hold (f3e0937) has had no finished whole run, so the top's figures below remain MS6's. Figures below name their run; earlier runs are in `runs/history.rst`, `runs/lane_route.rst` and `runs/top_route.rst`.

## Targets and results

Slack is at the slow corner with 5% OCV and 220 ps setup uncertainty; hold is at the fast corner. MS6 is `make signoff` of 4222765 (`runs/top_route.rst`, `runs/lane_route.rst`); its top was built around its own lane.

| target | limit | measured | run | state |
|---|---|---|---|---|
| lane sign-off (`signoff run signoff/demod_lane.toml`) | SIGNOFF PASS | SIGNOFF PASS, 29 checks | MS6 | met |
| top sign-off (`signoff run signoff/demod_top.toml`) | SIGNOFF PASS | SIGNOFF OPEN, 27 pass (levels, routing, LVS, DRC, hold, crossings, equivalence, gate-level simulation 24 of 24, IR drop, goals among them); open: slack, clocks, electrical | MS6 | open |
| throughput, 8PSK workload, transmitter +100 ppm | at least 500 Msym/s | 500.05 Msym/s | MS6 bench | met |
| peak symbols a cycle | 4 | 4 (10 cycles in a row), 3.6372 on average | MS6 bench | met |
| carrier and timing loop latency | at most 10 and 11 cycles | 9 and 10 | MS6 bench | met |
| mutants caught, all / control | 26 of 30 / 14 of 20 | lane 29 / 19, top 27 / 20 | MS6 | met |
| coverage, lines / branches | 90% / 90% | lane 99.11% / 98.18%, top 99.14% / 98.46% | MS6 | met |
| gate-level simulation, 12 runs from random starts | pass | lane 24 of 24, top 24 of 24 | MS6 | met |
| no control output unknown after reset (Icarus, four-state) | none | none | `make reset-x`, MS6 | met |
| reset-domain crossings | no lane split by an ADC reset, no register of one reset domain sampling another reset's clear in more than one register | `make reset-step` passes at 0.5 and 2.0 ns (fails on the RTL before the mend); `make own-reset-domains` passes with four reasoned exceptions (72 faults before the mend); the window reset's clear meets timing by +0.519 ns (flat) | MS6 | met |
| cells a lane (estimate 18,000; locked 36,000) | | 34,488 synthesized | MS6 | about twice the estimate |
| cells at the top (estimate 13,000; locked 26,000) | | 35,796 synthesized, 39,371 placed | MS6 | about twice the estimate |
| die area, lane / top (locked goals) | 876,000 / 5,396,000 um2 | lane 875,644 um2, top 5,395,726 um2 | MS6 | met |
| starting utilization, lane / top | 56% | lane 55.95%, top 55.48% | `scripts/utilization.tcl`, MS6 | met |
| channels between lanes | at most 40 um | 39.84 um | `make own-channels`, MS6 | met |
| top global route | no overflow | 1,551 gcells in the first global route (taken on with -allow_congestion; MS5 1,375); the detailed route ends clean | MS6 | open |
| scan chains | 8 a lane, 8 at the top through every lane, shift passes | lane chains of 283 to 284 flops and top chains of 1,599 to 1,603 through all four lanes shift | `make own-scan`, MS6 | met |
| core_clk insertion delay, flat | 4.6 ns | 3.673 ns | `make own-flat`, MS6 | met |
| unscheduled skew, flat | 0.7 ns | 0.457 ns with the lane's useful skew as a planned offset (0.689 ns counted against it, as MS6's own run of the script did) | `scripts/flat_timing.tcl` of 1e4a465 on MS6 | met |
| hold, flat, both modes | no negative slack | functional +0.065 ns at fast; shift -0.340 ns at slow (19 endpoints) and -0.113 ns at fast (11), every one the D pin of a ring node's crossing register inside a lane, which the scan flop deselects while scan_en is high (the kit's hold check on D has no condition on it) | `make own-flat`, MS6 | open |
| clock schedule offsets | within 150 ps of plan | lane SRAM clocks -0.046 to 0.084 ns (met); top B_CLK 0.055 to 0.164 ns, top A_CLK -0.193 to -0.033 ns, loop boundary registers -0.236 to 0.188 ns and the lane's useful skew 0.284 to 0.429 ns against 0.45 (over) | `scripts/flat_timing.tcl` of 1e4a465 on MS6 | open |
| hold buffers | under 8% of cell area | lane 1.26%, top 0.88% | `scripts/hold_buffers.tcl`, MS6 | met |
| lane setup and hold, extracted, both modes | no negative slack | setup +0.120 ns, hold +0.071 ns, shift-mode output hold +0.006 ns at `ring_out_frame` | MS6 | met |
| static IR drop | 1.5% a level | lane 0.437% (5.2 mV), top 1.033% (12.4 mV), both on the committed feed points | MS6 | met |
| top setup, hold and electrical, extracted | no negative slack | setup -0.744 ns at slow (98 of 9,197 endpoints, TNS -17.3 ns, the window's head_hot copies into win_data_west and win_data_east); recovery -0.141 ns (17 endpoints, a chain of sg13g2_buf_1 on the core reset); hold +0.065 ns; slew over at 3 pins (lane diodes, worst 2.975 ns), capacitance at 6 (window registers, 765 fF against 600), fanout at 1; clock slew 337.8 ps at typical at 25 adc_wclk pins | MS6 | open |
| detailed routing, DRC, LVS, both levels | no violations | lane and top: routing, DRC and LVS pass; the router's checker finds 0 violations in the top's final database (`make top-check-routing`) | MS6 | met |

## Using it

The test command, which CI runs:

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the four-state reset simulation (`make reset-x`), the ADC reset near a core edge with one lane's window valid delayed (`make reset-step`), the reset-domain crossing check (`make own-reset-domains`), the lane through global placement with its floorplan, scan and log checks, the lane's scan stitching with a trace of every chain (`scripts/check_chains.tcl`), and `signoff run --early` on the placed lane and the synthesized top. CI runs `.ci/run`, which installs what it needs and calls `make ci`.

`make signoff` builds both levels from a clean checkout to GDS and views (`make lane`, `make top-routed`), runs the router's checker on the top's final database (`make top-check-routing`), the sign-off command on each and then the project's own checks (`make own-checks`: utilization, channels, hold-buffer area, flat timing with insertion delay, skew and the clock schedule, scan shift through every chain, the IR feed points against the top's database and the reset-domain crossings), the four-state reset simulation, `make reset-step` and `make handoff`. The top's synthesis and placement run beside the lane's back end, and the lane's sign-off beside the top's back end. It takes hours, so start it in the background. MS6 ran it in one piece in 15,598 s (4 h 20 min, `build/signoff.time`); it exits with status 1 while the own checks' flat timing fails.

`make handoff` writes the hand-off views of both levels (GDS, LEF with antenna areas, Liberty at three corners, netlist, SPEF and SDC by mode) into `build/handoff` and checks them against each other. It reads the final databases that `make signoff` leaves and rebuilds nothing (119 s in MS6, views PASS). `make exceptions` writes `doc/exceptions.rst`, the table of every timing exception, from the SDC files. Chip integration works from `doc/integration.rst`.

Other targets are `make bench`, `make model-test`, `make cases`, `make lane-place`, `make lane-trial`, `make top-place`, `make top-timing`, `make top-route-eco`, `make top-clock-eco`, `make top-electrical-eco` and `make top-timing-eco`. What each does, and the top flow's trial knobs, are in `runs/history.rst` beside the runs that used them. `make top-electrical-eco` and `make top-timing-eco` are trials outside the flow, which MS6's layout does not use: the electrical ECO last ran on TR18c's database (eb61ba2), and the resizing ECO's script on MS5's (a75aa2c, TE1 in `runs/top_route.rst`). `make integration-figures` prints the figures of `doc/integration.rst` from the final databases and abstracts.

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
