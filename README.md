# Igloolik-DEMOD

Igloolik-DEMOD is the parallel OQPSK/8PSK demodulator of an Earth-observation ground-receiver chip, in IHP SG13G2 at 137.5 MHz. It takes eight matched-filtered complex samples a cycle from the on-die 1.1 GS/s ADC and delivers 500 Msym/s of soft symbols to the LDPC decoder, four symbols a cycle at peak. The design is one top, `demod_top` (sample buffer of four two-port SRAMs, timing and carrier loops with look-ahead NCOs, shared sign-error LMS, sync-word correlator, output packer, register ring), around four identical hardened lanes, `demod_lane` (Farrow interpolator, derotator, T/2 equalizer, Gardner and Costas detectors, slicer, symbol SRAM).

![placed top](runs/demod_top_placed.png)

The placed top of run TR5 (commit 9ef6b24, placed lane abstract): four lanes in a row along the north edge with 39.84 um channels and a strip of top logic at each end, the buffer SRAMs along the south edge either side of the central block. The routed lane of R14 is in `runs/demod_lane_routed.png`.

**Status: not signed off.** The full-size RTL of both levels passes its testbench, coverage and mutant bars at both levels. The lane is routed clean to GDS and hand-off views (R14), and its whole sign-off run (recorded in `runs/signoff.csv`) passes 26 checks, DRC, LVS, IR drop, antennas, electrical and gate-level simulation among them, and is open only on slack. R14 is the first run whose flow estimates wires with values fitted to the sign-off extraction (`flow/rc.tcl`, fitted by `scripts/fit_rc.py`): the platform's own values gave Metal5 half its capacitance and each via a tenth of its resistance, and R12 lost 0.45 ns of setup from global route to sign-off. Setup now passes at +0.141 ns (R12: -0.612 ns); the one lane miss is output hold in shift mode on two ring ports (-0.114 ns), from a buffer that the last capacitance repair put on that wire after the shift-mode hold repair (`runs/lane_route.rst`). The top has scan chains through every lane, split clock gates and a clock tree balanced against the lane's clock-tree abstract (TR5), but its global routing overflows in the band above the west SRAMs (`runs/top_route.rst`), so it has no routed database, GDS or timing on extracted wires. Holding the top's units in placement regions (TR7, `TOP_REGIONS=1`) made that overflow worse and is off by default. Every miss stands in `signoff/pending`. The RTL is not frozen.

## Targets and results

Figures name their run (`runs/runs.rst`) and commit. Slack is at the slow corner with 5% OCV and 220 ps setup uncertainty; hold is at the fast corner.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| lane sign-off (`signoff run signoff/demod_lane.toml`, every check, both modes) | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | R15, whole run recorded in `runs/signoff.csv`, c2ddcaf | met |
| throughput, 8PSK workload, transmitter +100 ppm | at least 500 Msym/s | 500.05 Msym/s, every symbol after lock once and in order | bench `workload`, 4a6f9fb | met |
| peak symbols a cycle | 4 | 4 (10 cycles in a row), 3.6372 on average | bench `peak`, 4a6f9fb | met |
| carrier loop latency | at most 10 cycles | 9 (asserted, measured from the ports) | bench `latency`, 4a6f9fb | met |
| timing loop latency | at most 11 cycles | 10 (stage count, asserted) | RTL assertions | met by count |
| mutants caught, all / control | 26 of 30 / 14 of 20 | lane 29 / 19 and top 26 / 20 on the RTL of 4ce8c6f | `function.rst`, bench e4fd994 | met |
| coverage, lines / branches | 90% / 90% | lane 99.10% / 98.16%, top 99.10% / 98.42% | `function.rst`, bench e4fd994 | met |
| gate-level simulation, 12 runs from random starts | pass | top: 24 of 24 on the synthesized and the clock-tree netlist of TR5b (the bench now holds `scan_en` low before a reset) | whole top sign-off run on TR5b, 8ba1136 | met before routing |
| no control output unknown after reset (Icarus, four-state) | none | none | `make reset-x`, cf15276 | met |
| cells a lane (estimate 18,000; locked 36,000) | | 34,221 at 3 taps | R6 | about twice the estimate |
| cells at the top (estimate 13,000; locked 26,000) | | about 27,100 logic cells, 29,813 with split tie cells | `top_rtl_timing.rst`, 4be37bf | about twice the estimate |
| starting utilization, lane | 56% | 55.79% (1,946 x 248 sites, 934.08 x 937.44 um) | R11, `scripts/utilization.tcl`, afb5080 | met |
| starting utilization, top | 56% | 55.98% (die 4,015.20 x 1,338.12 um, 3.0006:1) | TP, `scripts/utilization.tcl`, af320f3 | met |
| channels between lanes | at most 40 um | 39.84 um | `make own-channels` on the top's placed database | met |
| lane placed WNS | no worse than -0.36 ns | +0.241 ns | R11, `make lane-place`, afb5080 | met |
| top placed WNS | no worse than -0.36 ns | best -0.660 ns, TNS -142.9 ns (TR4, RTL of 4be37bf); the landing state -1.865 ns, TNS -225.2 ns (TP, af320f3); placement moves a run by about 1 ns; with the units held in regions -1.413 ns (TR7d) | TR4, TP, TR7d | open |
| lane after clock tree and global route | no negative slack | WNS -0.258 ns, TNS -2.127 ns (slicer logic depth, 15 endpoints), hold +0.080 ns, shift hold +0.070 ns after the shift-mode session repeated at global route, no overflow, on the wire model fitted to sign-off extraction | R15, `lane_route.rst`, 52d4ed9 | open on estimates, met extracted |
| top global route | no overflow | 12,158 gcells after 20 iterations, under lanes 0 and 1 (TR5); 9,782 on the placed database of TR4; 1,044 nets cross the band above `u_sbuf1` against about 830 tracks, and a central-block region (TR6) stopped global placement (GPL-0301), traced in TR7 to the placer counting every placement blockage inside each region; with the units held in regions the placed database overflows a trial global route 87,636 times (TR7d) | TR5, TR6, TR7, `top_route.rst` | open |
| scan chains | 8 a lane, 8 at the top through every lane, shift passes | lane 8 of 282 to 283 flops; top 8 of 1,543 to 1,546 flops through all four lanes; shift passes on the clock-tree netlists | `make own-scan` on clock-tree netlists; CI `lane-chains` | met before routing |
| core_clk insertion delay, flat | 4.6 ns | 4.357 ns | `make own-flat` on clock-tree netlists, placement parasitics | estimate |
| unscheduled skew, flat | 0.7 ns | 2.877 ns | the same | open |
| clock schedule offsets | within 150 ps of plan | top B_CLK -1.32 to -0.99 ns against a plan revised to 0 after that run; loop boundary registers -1.30 to +0.44 ns against 0 | the same | open |
| hold buffers | under 8% of cell area | lane 1.25% on the final database (R15); top 2.14% after the clock tree (TR2) | `scripts/hold_buffers.tcl` | lane met, top before routing |
| lane setup and hold, extracted, both modes | no negative slack | setup +0.055 ns at slow, hold +0.064 ns at fast, output hold in shift +0.147 ns at fast; slew, capacitance and antennas met | R15, whole sign-off run (`runs/signoff.csv`), c2ddcaf | met |
| static IR drop | 1.5% a level | lane 0.40% (4.82 mV at the worst point); top not run | R15, whole sign-off run | lane met, top open |
| top setup, hold, antennas, DRC, LVS, IR drop | as locked | not run: the top has no routed database | TR5 | open |
| lane detailed routing | no violations | 0 violations, 0 antenna nets; DRC and LVS pass (862 KLayout rules; 114,007 instances and 39,381 nets compared) | R15, whole sign-off run, c2ddcaf | met |

## Using it

The test command, which CI runs:

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the four-state reset simulation (`make reset-x`), the lane through global placement with its floorplan, scan and log checks, the lane's scan stitching with a trace of every chain (`scripts/check_chains.tcl`), and `signoff run --early` on the placed lane and the synthesized top. CI runs `.ci/run`, which installs what it needs and calls `make ci`.

`make signoff` builds both levels from a clean checkout to GDS and views (`make lane`, `make top-routed`), runs the sign-off command on each and then the project's own checks (`make own-checks`: utilization, channels, hold-buffer area, flat timing with insertion delay, skew and the clock schedule, scan shift through every chain). It takes hours; start it in the background. Other targets: `make bench`, `make model-test`, `make cases` (rewrites `tests/cases/` from the model), `make lane-place`, `make lane-trial` (synthesis at 3, 4 and 5 taps), `make top-place` (`TOP_REGIONS=1` holds the units in placement regions), `make top-timing`. `scripts/fit_rc.py ROUTED.def EXTRACTED.spef` refits the wire model of `flow/rc.tcl` to a sign-off extraction.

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
