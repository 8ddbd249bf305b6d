# Igloolik-DEMOD

Igloolik-DEMOD is the parallel OQPSK/8PSK demodulator of an Earth-observation ground-receiver chip, in IHP SG13G2 at 137.5 MHz. It takes eight matched-filtered complex samples a cycle from the on-die 1.1 GS/s ADC and delivers 500 Msym/s of soft symbols to the LDPC decoder, four symbols a cycle at peak. The design is one top, `demod_top` (sample buffer of four two-port SRAMs, timing and carrier loops with look-ahead NCOs, shared sign-error LMS, sync-word correlator, output packer, register ring), around four identical hardened lanes, `demod_lane` (Farrow interpolator, derotator, T/2 equalizer, Gardner and Costas detectors, slicer, symbol SRAM).

![routed top](runs/demod_top_routed.png)

The routed top of run TR11 (commit f3bd167, with the lane of R15): four lanes in a row along the north edge with 39.84 um channels, the buffer SRAMs along the south edge, and the band between them carrying the top's logic and wiring, Metal5 (red) most of it; supply straps hidden. The routed lane of R15 is in `runs/demod_lane_routed.png`, the placed top of TR5 in `runs/demod_top_placed.png`.

**Status: the lane is signed off; the top is not.** The full-size RTL of both levels passes its testbench, coverage and mutant bars. The lane R15, built from a clean build folder, passes its whole sign-off run, `SIGNOFF PASS` with 28 checks (setup +0.055 ns at slow, hold +0.064 ns at fast, shift output hold +0.147 ns, DRC, LVS, IR drop 0.40%), recorded in `runs/signoff.csv`. The top was routed to GDS for the first time (TR11): holding the window and the two loops, which serve every lane, in one region over the middle of the band (`TOP_REGIONS=central`, now the default) cut the overflow of a trial global route of the placed database from 13,150 gcells to 1,284, and removing the chains of buffers that setup repair strings in series took the placed WNS from -2.402 ns to -1.094 ns. Its global route still overflows (2,274 gcells, taken on with the overflow allowed), detailed routing left 250 violations after its bounded twenty iterations, and its whole sign-off run fails on setup (-4.382 ns extracted: the top's stages estimated wires with the platform's values, which give Metal5 half its capacitance), slew and capacitance (no repair at global route), routing and LVS (wires forced over lane 1's edge), IR drop (1.93% with the feed only at the strap ends), shift-mode output hold, clock slew and scan-clock port skew, and two constraint faults (`runs/top_route.rst`). The next run, TR13, estimates wires with the fitted model from the tree on and repairs at global route (-1.922 ns there, against -4.382 ns extracted for TR11), but its detailed routing settled at 65 to 120 violations and was stopped before a routed database; the flow now bounds it at 30 iterations. Every miss stands in `signoff/pending`. The RTL is not frozen.

## Targets and results

Figures name their run (`runs/runs.rst`) and commit. Slack is at the slow corner with 5% OCV and 220 ps setup uncertainty; hold is at the fast corner.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| lane sign-off (`signoff run signoff/demod_lane.toml`, every check, both modes) | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | R15, whole run recorded in `runs/signoff.csv`, c2ddcaf | met |
| top sign-off (`signoff run signoff/demod_top.toml`) | SIGNOFF PASS | SIGNOFF FAIL: electrical, slack, clocks, constrained, sdc, routing, lvs and ir fail; bench, coverage, mutants, gatesim (24 of 24), equiv, macros, power and 11 more pass | TR11, `runs/top_route.rst`, f3bd167 | open |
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
| top placed WNS | no worse than -0.36 ns | best -0.660 ns, TNS -142.9 ns (TR4, RTL of 4be37bf); with the window and loops in a central region and the repair's buffer chains removed -1.094 ns, TNS -4.96 ns (TR11, on `u_correlator.threshold` to `sync_align`, 2.5 ns of it wire) | TR4, TR11, `top_route.rst`, f3bd167 | open |
| lane after clock tree and global route | no negative slack | WNS -0.258 ns, TNS -2.127 ns (slicer logic depth, 15 endpoints), hold +0.080 ns, shift hold +0.070 ns after the shift-mode session repeated at global route, no overflow, on the wire model fitted to sign-off extraction | R15, `lane_route.rst`, 52d4ed9 | open on estimates, met extracted |
| top global route | no overflow | 2,274 gcells after 10 iterations, 2,030 of them in the band, 1,461 above `u_sbuf1` at the central region's west edge (TR11); a trial route of the placed database 1,284 with the central region against 13,150 placed free (TR9, TR10) | TR11, `top_route.rst`, f3bd167 | open |
| scan chains | 8 a lane, 8 at the top through every lane, shift passes | lane 8 of 282 to 283 flops; top 8 chains of 1,590 to 1,591 clocks through all four lanes; shift passes on the routed netlists | `make own-scan` on TR11 and R15; CI `lane-chains` | met |
| core_clk insertion delay, flat | 4.6 ns | 4.467 ns at `u_buffer.u_sbuf2` B_CLK | `make own-flat` on the routed netlists of TR11 and R15 with sign-off SPEF | met |
| unscheduled skew, flat | 0.7 ns | 1.031 ns (`u_lane1` registers to `u_sbuf2` B_CLK) | the same | open |
| clock schedule offsets | within 150 ps of plan | lane SRAM clocks -0.091 to +0.054 ns (met); top SRAM B_CLK +0.305 to +0.653 ns and A_CLK +0.131 to +0.287 ns against 0; loop boundary registers -0.316 to +0.455 ns against 0 | the same | open |
| hold buffers | under 8% of cell area | lane 1.25% on the final database (R15); top 1.74% on the final database (TR11) | `scripts/hold_buffers.tcl` | met |
| lane setup and hold, extracted, both modes | no negative slack | setup +0.055 ns at slow, hold +0.064 ns at fast, output hold in shift +0.147 ns at fast; slew, capacitance and antennas met | R15, whole sign-off run (`runs/signoff.csv`), c2ddcaf | met |
| static IR drop | 1.5% a level | lane 0.40% (4.82 mV, R15); top 1.93% on VDD (23.1 mV near the middle of the die, fed at the ends of its TopMetal2 straps, TR11) | whole sign-off runs | lane met, top open |
| top setup, hold and electrical, extracted | no negative slack | setup -4.382 ns at slow (877 endpoints), hold -0.024 ns at fast (9), recovery -0.196 ns, shift output hold -0.350 ns on `ring_out_data`; slew over at 608 pins, capacitance at 332; antennas met | TR11, whole sign-off run, f3bd167 | open |
| lane detailed routing | no violations | 0 violations, 0 antenna nets; DRC and LVS pass (862 KLayout rules; 114,007 instances and 39,381 nets compared) | R15, whole sign-off run, c2ddcaf | met |
| top detailed routing, DRC, LVS | no violations | 250 router violations after 20 iterations (37 shorts, wires over lane 1's west edge); LVS: 11 shorts and 224 wires touching the lane's inner Metal2; KLayout DRC: see `runs/top_route.rst` | TR11, whole sign-off run, f3bd167 | open |

## Using it

The test command, which CI runs:

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the four-state reset simulation (`make reset-x`), the lane through global placement with its floorplan, scan and log checks, the lane's scan stitching with a trace of every chain (`scripts/check_chains.tcl`), and `signoff run --early` on the placed lane and the synthesized top. CI runs `.ci/run`, which installs what it needs and calls `make ci`.

`make signoff` builds both levels from a clean checkout to GDS and views (`make lane`, `make top-routed`), runs the sign-off command on each and then the project's own checks (`make own-checks`: utilization, channels, hold-buffer area, flat timing with insertion delay, skew and the clock schedule, scan shift through every chain). It takes hours; start it in the background. Other targets: `make bench`, `make model-test`, `make cases` (rewrites `tests/cases/` from the model), `make lane-place`, `make lane-trial` (synthesis at 3, 4 and 5 taps), `make top-place` (`TOP_REGIONS=central`, the default, holds the window and the loops in one region over the middle of the band; `1` holds every unit in a region, `0` places free), `make top-timing`. `scripts/fit_rc.py ROUTED.def EXTRACTED.spef` refits the wire model of `flow/rc.tcl` to a sign-off extraction.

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
