# Igloolik-DEMOD

Igloolik-DEMOD is the parallel OQPSK/8PSK demodulator of an Earth-observation ground-receiver chip, in IHP SG13G2 at 137.5 MHz. It takes eight matched-filtered complex samples a cycle from the on-die 1.1 GS/s ADC and delivers 500 Msym/s of soft symbols to the LDPC decoder, four symbols a cycle at peak. The design is one top, `demod_top` (sample buffer of four two-port SRAMs, timing and carrier loops with look-ahead NCOs, shared sign-error LMS, sync-word correlator, output packer, register ring), around four identical hardened lanes, `demod_lane` (Farrow interpolator, derotator, T/2 equalizer, Gardner and Costas detectors, slicer, symbol SRAM).

<img src="runs/demod_top_routed.png" width="600" alt="routed top of run MS11">

The picture shows the routed top of MS11, `make signoff` on a clean clone of 06797fe. The four lanes sit in a row along the north edge with 39.84 um channels and the buffer SRAMs along the south edge. The band between them carries the top's logic and wiring, most of it on Metal5 (red), and the supply straps are hidden. The routed lane of MS11 is in `runs/demod_lane_routed.png`.

**Status: the lane is signed off; the top is not.** MS11, `make signoff` on a clean clone of 06797fe, is the latest whole run; 0283ba7 then took out the pending row of the lane's former capacitance miss, without a change to the flow, and the lane's sign-off ran again on the same build. The lane's sign-off ends `SIGNOFF PASS` with 29 checks: setup +0.159 ns, hold +0.082 ns, every electrical limit met, with an antenna diode under each of its 380 input pins. The top's sign-off ends `SIGNOFF OPEN` with 27 checks passing, routing, LVS, DRC, levels, hold and recovery among them; open are setup (-0.496 ns), clock slew (367.42 ps at 25 `adc_wclk` pins) and electrical limits (slew at 8 pins, capacitance at 5, fanout at 1). Flat timing across both levels meets insertion delay (3.682 ns), unscheduled skew (0.588 ns), the window reset's clear (+0.670 ns) and the top and lane SRAM clock offsets, and misses setup (-0.496 ns), shift-mode hold (-0.670 ns at slow, -0.287 ns at fast) and the loop boundary registers' offsets (-0.278 to +0.274 ns). Against MS6's figures, the last that `signoff/pending` listed before the antenna diodes, the top's setup, worst slew, capacitance and fanout are better, and its clock slew, shift-mode hold, loop boundary offsets and number of slew pins are worse.

**Antennas.** The strict antenna check (`make own-antenna`: the kit's rules with a diode or driver counted only from the metal that joins it, on the GDS with the lanes' and SRAMs' metal and gates) finds no fault in MS11's lane GDS; in its top GDS it finds 2 nets over the limit of 200, 1 of them over 220 (MS10: 2 nets, none over 220), so the check fails MS11; which nets they are was not read. They are listed in `signoff/pending`.

Rows of the table below that name MS8 give MS8's figures: MS11 ran the same checks, but its logs were read only for the figures given above and in `runs/top_route.rst`, `runs/lane_route.rst` and `runs/runs.rst`. Earlier runs are in `runs/history.rst`.

## Targets and results

Slack is at the slow corner with 5% OCV and 220 ps setup uncertainty; hold is at the fast corner. MS11 is `make signoff` of 06797fe and MS8 of f3e0937 (`runs/top_route.rst`, `runs/lane_route.rst`); each top was built around its own lane.

| target | limit | measured | run | state |
|---|---|---|---|---|
| lane sign-off (`signoff run signoff/demod_lane.toml`) | SIGNOFF PASS | SIGNOFF PASS, 29 checks | MS11 | met |
| top sign-off (`signoff run signoff/demod_top.toml`) | SIGNOFF PASS | SIGNOFF OPEN, 27 pass (routing, LVS, DRC, levels, hold, recovery, crossings, equivalence, gate-level simulation 24 of 24, IR drop, goals among them); open: slack, clocks, electrical | MS11 | open |
| throughput, 8PSK workload, transmitter +100 ppm | at least 500 Msym/s | 500.05 Msym/s | MS8 bench | met |
| peak symbols a cycle | 4 | 4 (10 cycles in a row), 3.6372 on average | MS8 bench | met |
| carrier and timing loop latency | at most 10 and 11 cycles | 9 and 10 | MS8 bench | met |
| mutants caught, all / control | 26 of 30 / 14 of 20 | lane 29 / 19, top 27 / 20 | MS8 | met |
| coverage, lines / branches | 90% / 90% | lane 99.11% / 98.18%, top 99.16% / 98.48% | MS8 | met |
| gate-level simulation, 12 runs from random starts | pass | lane 24 of 24, top 24 of 24 | MS8 | met |
| no control output unknown after reset (Icarus, four-state) | none | none | `make reset-x`, MS8 | met |
| reset-domain crossings | no lane split by an ADC reset, no register of one reset domain sampling another reset's clear in more than one register | `make reset-step` passes at 0.5 and 2.0 ns (fails on the RTL before the mend); `make own-reset-domains` passes with four reasoned exceptions (72 faults before the mend); the window reset's clear meets timing by +0.842 ns (flat) | MS8 | met |
| cells a lane (estimate 18,000; locked 36,000) | | 34,488 synthesized | MS8 | about twice the estimate |
| cells at the top (estimate 13,000; locked 26,000) | | 36,330 synthesized, 40,171 in the final database | MS8 | about twice the estimate |
| die area, lane / top (locked goals) | 876,000 / 5,396,000 um2 | lane 875,644 um2, top 5,395,726 um2 | MS8 | met |
| starting utilization, lane / top | 56% | lane 55.95%, top 55.99% | `scripts/utilization.tcl`, MS11 | met |
| channels between lanes | at most 40 um | 39.84 um | `make own-channels`, MS11 | met |
| top global route | no overflow | 1,252 gcells in the first global route (taken on with -allow_congestion; MS6 1,551); the route ECO ends with 0 router violations | MS11 | open |
| scan chains | 8 a lane, 8 at the top through every lane, shift passes | lane chains of 283 to 284 flops and top chains of 1,609 to 1,614 through all four lanes shift | `make own-scan`, MS11 | met |
| core_clk insertion delay, flat | 4.6 ns | 3.682 ns | `make own-flat`, MS11 | met |
| unscheduled skew, flat | 0.7 ns | 0.588 ns with the lane's useful skew as a planned offset | `make own-flat`, MS11 | met |
| hold, flat, both modes | no negative slack | functional +0.071 ns at fast; shift -0.670 ns at slow (64 endpoints) and -0.287 ns at fast (40), worse than MS6's -0.340 and -0.113 ns; in MS6 and MS8 the worst endpoints read were D pins of ring nodes' crossing registers inside the lanes (`u_node.u_ack_sync.meta`, `u_node.data[]`), which the scan flop deselects while scan_en is high (the kit's hold check on D has no condition on it); MS11's endpoints were not read | `make own-flat`, MS11 | open |
| clock schedule offsets | within 150 ps of plan | lane SRAM clocks -0.115 to -0.019 ns, top A_CLK -0.087 to 0.044 ns, top B_CLK 0.082 to 0.131 ns and the lane's useful skew 0.358 to 0.470 ns against 0.45 (met); loop boundary registers -0.278 to 0.274 ns (over) | `make own-flat`, MS11 | open |
| hold buffers | under 8% of cell area | lane 1.33%, top 1.03% | `scripts/hold_buffers.tcl`, MS11 | met |
| lane setup and hold, extracted, both modes | no negative slack | setup +0.159 ns, hold +0.082 ns | MS11 | met |
| static IR drop | 1.5% a level | lane 0.436% (5.2 mV), top 0.981% (11.8 mV), both on the committed feed points | MS8 | met |
| top setup, hold and electrical, extracted | no negative slack | setup -0.496 ns at slow (108 of 9,376 endpoints, 15.38 ns in all, worst `u_window.head_hot[22]` to `win_data_west[78]`); hold and recovery met; slew over at 8 pins (worst `lane_diode_1948/A` 2.78 ns against 2.507), capacitance at 5 (worst `u_window.win_data_east[84]` Q 720.5 fF against 600), fanout at 1 (22 against 8); clock slew 367.42 ps at typical at 25 adc_wclk pins | MS11 | open |
| antennas, strict: a diode or driver counts only from the metal that joins it, macros' metal and gates read (`make own-antenna`) | no net over 200 (metal) or 20 (via) | MS10: lane 0; top 2 nets, 219 on Metal3 inside `u_buffer.u_sbuf2` and 200 on Metal3 at clock gate `u_buffer.g_read_register[3].u_gate.u_cell_clone3`, none over 220; MS8's top 25 nets, worst 903 on Metal4 (a check outside the project's runs) | MS10 | open |
| detailed routing, DRC, LVS, both levels | no violations | lane and top: routing, DRC and LVS pass; the router's checker finds 0 violations in the top's final database (`make top-check-routing`) | MS11 | met |

## Using it

The test command, which CI runs:

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the four-state reset simulation (`make reset-x`), the ADC reset near a core edge with one lane's window valid delayed (`make reset-step`), the reset-domain crossing check (`make own-reset-domains`), the strict antenna check on its four test layouts (`make antenna-strict-test`), the lane through global placement with its floorplan, scan and log checks, the lane's scan stitching with a trace of every chain (`scripts/check_chains.tcl`), and `signoff run --early` on the placed lane and the synthesized top. CI runs `.ci/run`, which installs what it needs and calls `make ci`.

`make signoff` builds both levels from a clean checkout to GDS and views (`make lane`, `make top-routed`), runs the router's checker on the top's final database (`make top-check-routing`), the sign-off command on each and then the project's own checks (`make own-checks`: utilization, channels, hold-buffer area, flat timing with insertion delay, skew and the clock schedule, scan shift through every chain, the IR feed points against the top's database, the reset-domain crossings and the strict antenna check of each level's GDS), the four-state reset simulation, `make reset-step` and `make handoff`. The top's synthesis and placement run beside the lane's back end, and the lane's sign-off beside the top's back end. It takes hours, so start it in the background. MS10 ran it in one piece in 16,194 s (4 h 30 min, `build/signoff.time`; MS8 12,137 s); it exits with status 1 while the own checks' flat timing fails.

`make handoff` writes the hand-off views of both levels (GDS, LEF with antenna areas, Liberty at three corners, netlist, SPEF and SDC by mode) into `build/handoff` and checks them against each other. It reads the final databases that `make signoff` leaves and rebuilds nothing (138 s in MS8, views PASS). `make exceptions` writes `doc/exceptions.rst`, the table of every timing exception, from the SDC files. Chip integration works from `doc/integration.rst`.

Other targets are `make bench`, `make model-test`, `make cases`, `make lane-place`, `make lane-trial`, `make top-place`, `make top-timing`, `make top-route-eco`, `make top-clock-eco`, `make top-electrical-eco` and `make top-timing-eco`. What each does, and the top flow's trial knobs, are in `runs/history.rst` beside the runs that used them. `make top-electrical-eco` and `make top-timing-eco` are trials outside the flow, which MS8's layout does not use: the electrical ECO last ran on TR18c's database (eb61ba2), and the resizing ECO's script on MS8's (f3e0937, TE3 in `runs/top_route.rst`: setup -0.757 to -0.567 ns, with two Metal5 shorts and a 17 ps hold miss left by its reroute). `make integration-figures` prints the figures of `doc/integration.rst` from the final databases and abstracts.

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is the sign-off and is configured in `signoff/`. Only `SIGNOFF PASS` is signed off. It also needs Yosys, OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA (`sta`, for the flat timing), the IHP SG13G2 kit (`$PDK_ROOT`), Verilator, Icarus Verilog, Python 3 with NumPy, KLayout (the strict antenna check, `scripts/antenna_strict.py`, which writes its deck from the kit's antenna deck into the build folder) and KLayout's Python module (in `$PYTHON_EXE` for the hand-off check, in `python3` for the antenna check's test layouts).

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
