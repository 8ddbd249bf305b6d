Top back end
============

The top's back end runs after ``make top-place`` in ORFS's own clock tree, global route, detailed route and finish steps, with our hooks in ``flow/demod_top``:

- ``scan_stitch.tcl`` (before the tree) threads eight chains from ``scan_in[i]`` through the top's ring, ADC and core registers, cut into eight slices along x for each tree and ordered nearest first, then through chain ``i`` of lanes 0 to 3 to ``scan_out[i]``. A lockup latch (``sg13g2_dllrq_1``, ``RESET_B`` tied high) clocked by the launching tree sits at each of the six hops of a chain, 48 in all. A synchroniser's second stage always follows its first.
- ``gate_clones.tcl`` (before the tree, since TR5) splits each clock gate into copies of at most eight nearby registers and buffers the enable nets to them.
- ``cts_repair.tcl`` (after the tree) reports the arrivals, moves the clock gates up the root tree (``gate_taps.tcl``), reads the flow constraints again on the built tree and repairs setup and hold with the slow and fast corners loaded.
- ``lane_diodes.tcl`` (before global route) puts an antenna diode beside every lane input pin and beside every top gate that a lane output drives, because the lane abstract has no antenna areas.
- ``lane_lef.tcl`` makes the run-time copy of the lane abstract that the top is built with (see TR1).

``constraints/demod_top.flow.sdc`` is the back end's constraint set: the functional SDC with ``scan_en`` and ``test_mode`` free, ``scan_clk`` on the root muxes, and the scan paths false on the functional clocks, so that shift paths get hold repair in the same session. Sign-off reads only the two mode SDCs.

All runs below use four threads. TR1 to TR4 use the placed lane abstract (``build/lane_abstract_placed``, ideal clocks inside the lane), and TR5 builds its tree on the abstract of the lane's clock-tree database, so every timing figure is an estimate. Slack is at slow (1.08 V, 125 C) for setup and fast (1.32 V, -40 C) for hold, with 5% derates and the specification's uncertainties. Clock arrivals are the mean of early and late arrival at slow.

TR1, first back end on the old outline
--------------------------------------

The top was placed by ``make lane-checks lane-abstract top-timing`` on the outline of the lanes alone (die 3,940.32 x 1,311.66 um), with the RTL before the retiming work::

    worst slack max -1.739
    tns max -293.765
    placed: 34646 top cells 505423 um2, SRAMs 385067 um2, over 1235441 um2 of top area, utilization 72.1%

Clock tree. The first tree balanced the top's registers against the lane's clock pin with the insertion delay of the placed abstract, 3.19 to 6.22 ns. That abstract is written with ideal clocks: its arcs carry no latency, and the clock tree path arcs give the delay of the lane's unbuffered clock net. The tool added 469 delay buffers and the core_clk registers arrived from 10.36 to 14.56 ns. With the placed views the tree now takes the lane pins as registers (``LANE_CLOCKS = ideal``, ``-no_insertion_delay``), and the buffer distance went from 100 to 200 um:

========  ==========  ====================
clock     registers   arrival at slow (ns)
========  ==========  ====================
core_clk  3,085       2.94 (2.35 to 3.79)
adc_wclk  186         2.88 (2.70 to 3.30)
ring_clk  83          2.58 (2.53 to 2.74)
========  ==========  ====================

Two faults of the flow constraints showed here. Timing the chains on the functional clocks gave -10.1 ns at a ring node ``SCD`` (a lockup latch opens at the falling edge of the 40 ns ring_clk and feeds a 7.27 ns bound), so the scan paths are now false on the functional clocks. And the mean arrival of scan_clk took 410 s once those exceptions were in, so the shift port budgets are set ahead of them.

Setup repair after the tree ran 20 minutes on 10% of the 713 failing endpoints without moving the worst slack (-1.883 ns at ``u_lms.step``, logic depth). It was stopped and the run went on with hold repair alone (``TOP_REPAIR_SETUP=0``): 742 hold buffers, hold +0.050 ns, setup -3.396 ns (TNS -584.3 ns).

Global route. Pin access stopped at once::

    [ERROR DRT-0073] No access point for u_lane0/car_phase[0] (demod_lane).

The lane abstract covers each of Metal1 to TopMetal1 with one obstruction from -0.63 um to 0.63 um past the outline, over its own Metal4 pins. ``lane_lef.tcl`` now writes a copy whose Metal4 obstruction leaves a band of 1.6 um open along each pin edge, with a window around every pin, and the flow and sign-off read that copy. After the fix (the lanes' master swapped in the database by hand for this run only) global routing did not converge: 62 extra iterations in 57 minutes, and non-default rules dropped on 11 clock nets. It was stopped there, and no congestion report was written. At 72% of the top area this outline is too full to route.

TR2, retimed RTL on the grown outline
-------------------------------------

RTL of commit ad72c27 (the retiming work in progress), outline of 5ba15f1, which widens a strip at each end of the lane row until the top starts at 56% (die 3,995.04 x 1,330.56 um)::

    worst slack max -4.293
    tns max -1165.826

The worst endpoints are the correlator's ``count_first`` (-4.29 ns), the buffer's read and write pointers (-4.04 and -3.40 ns) and the timing filter's ``prop``. The placement's own repair left buffer_1 fanout chains of 1 ns a stage on the reset and enable nets.

Clock gates. The tree builder hangs every clock gate on a leaf of the root tree and builds the gate's own tree after it, so the 1,280 registers behind the 13 gates arrived up to 3.7 ns after the rest, and hold repair stopped with ``RSZ-0064`` at -0.87 ns, most of it on chain hops from root registers into gated ones. ``gate_taps.tcl`` moves each gate's clock pin up the root tree to the branch whose arrival plus the gate's own delay comes nearest the mean of the ungated registers (a branch takes one more load only below eight):

==========================  =======================  =======================
core_clk at slow            before                   after
==========================  =======================  =======================
mean arrival                3.42 ns                  2.84 ns
earliest to latest          2.31 to 6.01 ns          2.53 to 4.11 ns
hold after repair (fast)    -0.874 ns, RSZ-0064      +0.031 ns, 1,039 buffers
==========================  =======================  =======================

TR3 built the same tree again with each clock gate first moved to the centre of its registers: the arrivals did
not change at all (2.53 to 4.11 ns), because each gate's registers are spread over the whole die. The 128
registers of ``u_window.g_slot[0]`` lie from x 48 to 3,902 um and y 45 to 1,278 um, up in the channels and end
strips beside the lanes. The trial was not kept. Six gates reached ``core_root_clk`` itself, so their registers are still 1.5 ns late: each gate and its tree take 2.0 to 2.4 ns at slow. Moving a gate earlier tightens its enable by the same amount, and the worst setup endpoint is now the gating check of ``u_window.g_slot[4]`` (-6.682 ns). Setup was not repaired in this run.

TR4, no cells beside the lanes
------------------------------

``macros.tcl`` now blocks placement in the three channels and in the end strips beside the lanes, from the lanes'
south edge up to the core's top, and leaves the top ten rows of the end strips to the ring ports' buffers (a
first trial that blocked them whole stopped in detailed placement with ``DPL-0036`` on four port buffers). RTL of
commit 4be37bf, outline of 4b8e3d7 (die 4,009.44 x 1,338.12 um, 55.7% at the start)::

    legalized HPWL        3337487.1 u
    1700* | ... | -0.663 | -156.6 | -92.3 | 779 | u_carrier.car_phase_mid\[42\]$_DFFE_PN0P_/D

The wire is back below TR1's 3.82 m, and the setup repair after placement starts from -0.663 ns where TR2's
started from -9.96 ns. It ends at -0.660 ns (TNS -142.9 ns, 272 endpoints). A global route of this placed
database alone, with three extra iterations and congestion allowed as for TR2's, gives::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          179195         59564           33.24%             0 /  1 / 129
    Metal3          307527        179906           58.50%             4 /  0 / 2530
    Metal4          311507         76526           24.57%             1 /  3 / 459
    Metal5          436344        234121           53.66%             7 /  1 / 6369
    TopMetal1        65914         13186           20.00%             0 /  2 / 295
    Total          1300487        563303           43.31%            12 /  7 / 9782
    [INFO GRT-0018] Total wirelength: 4809844 um

against 164,362 and 8.15 m for TR2's placed database. The clock tree, the back end's global route and detailed
routing have not been run on TR4.

Sample buffer clock schedule
----------------------------

The plan puts the buffer SRAMs' ``B_CLK`` 1.0 ns early for the read access. At the tree of each run both sides of the SRAM miss, so an offset that gains on the read side loses the same on the address and enable side. ``B_CLK`` stays on the normal tree (offset 0), and the schedule's row needs revising with this reason. Slack at slow after the tree, before setup repair, in ns:

======  ========================  ==============================  ========================  ==============================
SRAM    TR1, B_CLK to read reg.   TR1, into ``B_MEN``/``B_ADDR``  TR2, B_CLK to read reg.   TR2, into ``B_MEN``/``B_ADDR``
======  ========================  ==============================  ========================  ==============================
sbuf0   +0.968                    +0.553                          -1.064                    -2.006
sbuf1   +1.165                    -0.180                          +0.083                    -1.678
sbuf2   +0.009                    -0.747                          -0.613                    -0.936
sbuf3   -0.537                    -0.586                          -1.464                    -0.766
======  ========================  ==============================  ========================  ==============================

``B_CLK`` arrived 0.2 to 0.5 ns before the mean of the core_clk registers in TR1 without any offset. The read misses come from wire, not access time: in TR1 the read register of ``u_sbuf3`` sat about 2 mm from its SRAM (eight repeaters, 2.1 ns), because placement pulls the read registers towards the central block. The fix is a placement region for each read register beside its SRAM.

Global route. With the lane fix in, pin access took 379 s and global routing did not converge either. The flow's
run (30 extra iterations, then non-default rules dropped on clock nets and 30 more) was stopped after 41
iterations. A second run from the same tree took the non-default rules off all 96 clock nets first and allowed
congestion after three iterations, to see where it lies::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          173057        143760           83.07%             3 /  9 / 36704
    Metal3          297269        344748          115.97%            13 /  2 / 113748
    Metal4          300958        202259           67.21%             2 /  9 / 26721
    Metal5          423267        337676           79.78%            14 /  1 / 49685
    TopMetal1        64406         38472           59.73%             1 /  5 / 5404
    Total          1258957       1066915           84.75%            33 / 26 / 232262
    [INFO GRT-0018] Total wirelength: 8999344 um

Of the overflowing gcells in its congestion report, 4,300 lie in the band of top logic (including the rows of the
buffer SRAMs) with demand over capacity, mostly horizontal on Metal3, and 15,200 lie over the lanes, where every
layer is blocked: those are detours that the router takes only because the band is full. A global route of the
placed database alone, before scan, clock tree, hold buffers and diodes, already overflows by 164,362 with 8.15 m
of wire, so the placement sets it. Its legalised HPWL is 5.95 m against 3.82 m in TR1, on a die that grew by
only 1.4%: the retimed RTL and the outline with end strips spread the top's nets, and Metal3 over the band cannot
carry them. The back end's 1,917 diodes, 1,039 hold buffers and 1,400 clock nets add another 41%.

Half-perimeter wire of the two placed databases by group of nets, in metres:

============================  =====  =====
nets                          TR1    TR2
============================  =====  =====
to and from the lanes         1.36   1.36
``u_window``                  0.10   0.42
``u_buffer``                  0.15   0.26
``u_packer``                  0.03   0.13
unnamed (gates, repeaters)    2.06   3.58
all                           3.82   5.95
============================  =====  =====

The lane buses are unchanged, so the growth is inside the top's own logic, which the TR2 placement spreads along
the whole band and into the end strips.

Detailed routing was not started, because a global route with this overflow cannot converge. The cause was in
placement, and TR4 mends it.

Sign-off run on the TR2 tree
----------------------------

``signoff run signoff/demod_top.toml -D dir=build/flow_top/r2 -D stage=cts -j 4`` ran every check on the
database after the clock tree, since no routed database exists. Verdict ``SIGNOFF FAIL``, 13 passed:

============  ======  =========================================================================================
check         result  figure or cause
============  ======  =========================================================================================
lock, design  pass
bench         pass    18 of 18 runs, 500.05 Msym/s, 4 symbols at peak
coverage      pass    5 of 5
mutants       pass    2 of 2
size          pass    34,963 synthesised cells
structure     pass    48 listed latches (the lockup latches)
crossings     pass    9 of 9; the lanes' scan outputs are listed as static
equiv         pass    6 of 6, with ``scan_en`` and the lanes' scan inputs held low
rtl           pass    7 of 7
placement     pass    3 of 3
macros        pass    11 of 11, against the run-time lane LEF
goals         pass    1 of 1
gatesim       fail    0 of 24: ``demod_lane.sv:363`` ``a_phase_error_stage`` fires in ``u_u_lane1`` at 4 ns from every
                      random start, on the synthesised netlist as well; TR1's older netlist fails the same way
grid          fail    6,114 supply pins of hold buffers on no net: the repair after the tree ran no
                      ``global_connect``. Mended; on the TR3 tree (the same flow with the fix) grid passes 7 of 7
routing       fail    38,833 of 38,943 signal nets open: the database is not routed
antenna       error   no routed net; the lane's inputs are not checked for want of ANTENNAGATEAREA
drc, lvs      error   no GDS
timing        error   corners, parasitics, slack, clocks, electrical, sdc, constrained and exceptions: extraction
                      found no routed net
power, ir     error   the workload fails on the final netlist with the same lane assertion as gatesim
record        error   ``runs/signoff.csv`` has no row for demod_top
others        n/a     frozen, rebuilt, levels and faults: nothing listed, and no lane GDS or lane run to compare
============  ======  =========================================================================================

Before this run, ``--only structure,crossings`` on TR1's tree failed on a lockup latch's tie cell and tie net of
the same name (Yosys refused the final netlist), and ``--only equiv`` failed on the 32 lane scan inputs that the
chains rewire (``macros: 32 of 2760 macro inputs differ``). The nets now have names of their own, and the lane
scan inputs are compared held low, as the RTL ties them.

TP, the landing state placed
----------------------------

``make -o lane-abstract top-timing`` on commit af320f3 (RTL of both RTL rounds, the blocked channels and end
strips of TR4, outline of 4b8e3d7), four threads, placed lane abstract::

    outline: die 8365 sites x 354 rows, DIE_AREA 0.000 0.000 4015.200 1338.120
    worst slack max -1.865
    tns max -225.196
    placed: 34197 top cells 517645 um2, SRAMs 385067 um2, over 1431540 um2 of top area, utilization 63.1%

``scripts/utilization.tcl`` reads 55.98% at the start on its floorplan database. The worst path runs from
``u_carrier.car_omega[3]`` into ``car_phase_mid[42]`` through 17 single-load ``rebuffer*`` cells in series
(1.9 ns) that setup repair strung on the wire to the far look-ahead register. A scratch session on this placed
database removed every chain of three or more such cells (17 cells, only this one chain) and repaired again
without buffering: -1.69 ns, TNS -188.4 ns, so the chain is not the whole cost. The same RTL placed at -1.227 ns
in RT2 and TR4's RTL at -0.660 ns, so placement still decides a run by about 1 ns, as
``top_rtl_timing.rst`` found.

TR5, the lane with pins three tracks apart and a clock tree of its own
----------------------------------------------------------------------

Commit 9ef6b24, RTL of 4ce8c6f, four threads. The top was placed on the placed abstract of R11's lane (south pins
1.44 um apart), and the tree was built on the abstract of R11's clock-tree database (``make lane-abstract-cts``),
whose ``core_clk`` tree path at slow is 1.515 ns. That abstract has the routed lane's outline and pins, so the
top's tree is balanced against a real lane latency (``LANE_CLOCKS = propagated``) for the first time.

Placement. The first placement of this run reached the tree and stopped there::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  wire7394
    [ERROR DPL-0036] Detailed placement failed.

``wire7394`` is the repeater that the tree builder put on the ``ring_clk`` wire from its pin in the north-west
corner to the root mux in the central block, halfway along the straight line and so inside lane 1. ``ring_clk``
now enters at the south edge beside ``core_clk``. The top was placed again:

=====================================  ==========  ===========
placement                              WNS (ns)    TNS (ns)
=====================================  ==========  ===========
``ring_clk`` in the north-west corner  -1.997      -297.6
``ring_clk`` at the south edge         -2.294      -691.8
=====================================  ==========  ===========

Both runs converged in global placement (overflow 0.0985 at iteration 455) without the divergence seen before.
The worst path in both is the window's barrel shifter, from ``u_window.head`` through a 4.4 ns select tree to
``win_data_east``, ahead of the carrier look-ahead (``car_omega`` to ``car_phase_mid``, -1.88 ns).

Clock gates. ``gate_clones.tcl`` splits each of the twelve ``core_clk`` gates into copies that drive at most eight
nearby registers, 164 copies in all, placed at the centre of their registers, before the tree is built.
``gate_taps.tcl`` then moves each copy's clock pin up the root tree as before:

==========================  =======================  =======================
core_clk at slow            TR2, after the taps      TR5, after the taps
==========================  =======================  =======================
registers                   3,216                    3,449
mean arrival                2.84 ns                  4.10 ns
earliest to latest          2.53 to 4.11 ns          3.71 to 4.69 ns
gated registers, by gate    up to 1.5 ns late        3.71 to 4.19 ns
lane clock pins             ideal                    2.34 to 2.43 ns
==========================  =======================  =======================

The lane adds 1.515 ns inside, so its registers arrive at about 3.9 ns. The mean has risen by the lane's latency,
and 195 delay buffers balance the top's registers against it. The latest top register, 4.69 ns, is over the
4.6 ns insertion limit. Flat timing on routed netlists is still to measure it.

The copies at first missed their enable by 4.44 ns at slow, since ``repair_design`` was never run on the enable
nets after the split and one ``nor3_1`` drove 16 copies over 1.6 mm (7.0 ns). ``gate_clones.tcl`` now ends with
``repair_design``, which buffered them, but only with ``buf_1`` chains (-4.03 ns, ``u_timing.position`` to a copy
of ``u_gate_east``). Setup repair after the tree (``TOP_REPAIR_SETUP=1``, 15 minutes) took it to:

========================================  ==========  ===========  =========  ==============
after the tree                            WNS (ns)    TNS (ns)     hold (ns)  buffers
========================================  ==========  ===========  =========  ==============
hold repair only                          -4.031      -1,201.4     +0.050     716 hold
setup and hold repair (TR5b)              -2.660      -743.7       +0.050     718 hold, 252
========================================  ==========  ===========  =========  ==============

Global route. The hold-only database went into global routing with ``SKIP_INCREMENTAL_REPAIR=1``. Pin access
took 407 s, and the router was still in its extra iterations after 60 minutes, when it was stopped. Its
congestion report after 20 iterations (``congestion-20.rpt``) gives 12,158 gcells of overflow, 11,456 of them
horizontal, almost all in the west half:

=======================  ===================  ==================
region                   band (y < 359 um)    lane row
=======================  ===================  ==================
under lane 0             2,453                646
channel 0 to 1           708                  54
under lane 1             4,911                3,228
under lane 2             117                  \-
under lane 3             7                    \-
=======================  ===================  ==================

The overflow in the lane row is wire forced over lane 1, which has no capacity. The nets most often named in
the west half are ``win_data_west`` (12,049 gcell entries), unnamed repair nets, ``nbr_out_data``, ``adc_data``
and the buffer's read data. Under lanes 0 and 1 the two west buffer SRAMs fill the lower half of the band, so
only Metal5 runs over them, and every ``win_data_west`` bit spans from lane 0's pin to lane 1's, about 1 mm.
The east half, with the same SRAMs and the east copy of the window, has almost no overflow, so the cause lies
in what the placement put under lanes 0 and 1 rather than in the band's size alone. It was not found in this
run. Detailed routing was not started.

Runs
----

====  =======  ============================  =========  ==========  ========  =====================  ===  ================
run   RTL      stage reached                 WNS (ns)   TNS (ns)    hold      overflow               DRC  cells, util.
====  =======  ============================  =========  ==========  ========  =====================  ===  ================
TR1   e5d6e3b  global route, not converged   -3.396     -584.3      +0.050    62 iterations          \-   34,646 placed, 72.1%
TR2   ad72c27  global route, not converged   -6.682     -1,846.6    +0.031    232,262 (3 iter.)      \-   56.0% at start
TR4   4be37bf  placement, trial route        -0.660     -142.9      \-        9,782 (placed, 3 it.)  \-   55.7% at start
TR5   4ce8c6f  tree, setup and hold repair   -2.660     -743.7      +0.050    12,158 (20 iter.)      \-   34,236 placed, 63.1%
====  =======  ============================  =========  ==========  ========  =====================  ===  ================

Not done
--------

- TR4's placement has not been taken through the clock tree and routing; that is the next run, on the routed
  lane views once they exist.
- No run reached detailed routing, so there is no routed or final database, no fill, no GDS and no
  ``runs/demod_top_routed.png``. DRC, LVS, antennas, extracted timing, power and IR drop were not measured.
- The routed lane views did not exist before this record: the lane was still in detailed routing. Every figure
  here rests on the placed lane abstract, with ideal clocks inside the lane, so the balancing of the top's tree
  against the lane's insertion delay (``LANE_CLOCKS = propagated``, the default) has not been run.
- Setup was not repaired after the tree in either run (``TOP_REPAIR_SETUP=0``), and the incremental repair at
  global route was skipped (``SKIP_INCREMENTAL_REPAIR=1``), to reach routing sooner.
- The IR drop feed points on TopMetal2 (both ends of every strap, ``flow/demod_top/power_sources.tcl``) are in
  the sign-off configuration for the TR2 outline, but the drop has not been computed.
- The lane abstract's obstruction over its own pins is mended in a run-time copy at the top; the lane's views
  should leave the pin edges open themselves.
- Core_clk skew after the gate taps is still 1.6 ns at slow against 0.7 ns: six gates sit on the root net itself.
  Placing each gate at its registers' centre, or cloning it per cluster, is the next step.
- The synchroniser stages of ``u_buffer.g_read_ptr_sync[2]`` were placed far enough apart to get a repeater
  between them, which costs MTBF: they need a placement group.

Band crossings and TR6, a region for the central block
------------------------------------------------------

To see whether the band can carry TR5's placement at all, a scratch script counted the signal nets whose pins lie
on both sides of a vertical cut, every 100 um along the placed TR5 database. That is a lower bound on the
horizontal wires through each cut:

============  ==========  =============================================================
cut x (um)    nets        band there
============  ==========  =============================================================
550           663         above ``u_sbuf0``
1,150         1,044       above ``u_sbuf1``
1,450         942         west edge of the central block
2,150         1,084       central block
2,750         703         above ``u_sbuf2``
3,350         577         above ``u_sbuf3``
============  ==========  =============================================================

Above an SRAM the band is 173 um high, which gives 412 tracks on each of Metal3 and Metal5. With the global-route
adjustments of 0.3 and 0.15 and Metal5 over the SRAM between its straps, that is about 830 horizontal tracks, so
the cut at 1,150 um already asks for more than there is before any local wiring. The plan counted about 600 nets
for each side of the central block. Of the nets at 1,150 um, 189 are the west window copy and 333 are unnamed
nets of the window and loop logic, which placement pulled west under lanes 0 and 1.

Synthesis is flat, so only registers keep their unit's name. The script labelled each logic cell with the unit of
the registers it feeds, searching backwards from every register input one level at a time. Cell area by unit on
TR5's floorplan (469,521 um2 in all): window 128,600 (its two output copies about 14,000), correlator 91,600,
packer 82,100, carrier 38,700, timing 31,600, register ring 31,500, LMS 26,400, sample buffer 26,100 um2. The
central block between the SRAM pairs is 1,100 x 310 um (341,000 um2), so it holds the window and the loops at
about 58%, but not the correlator and packer as well, which the plan put there.

TR6 put the window (without its output copies), timing and carrier cells, 12,127 cells and 171,780 um2, in an
inclusive region over the central block, made in ``macros.tcl`` before placement. Global placement stopped at
once in both trials, first with the region reaching 106 um over each inner SRAM, then with the central block
alone::

    [INFO GPL-0015] Region area:                340971.498 um^2
    [INFO GPL-0017] Fixed instances area:       240632.986 um^2
    [INFO GPL-0018] Movable instances area:     194382.858 um^2
    [ERROR GPL-0301] Utilization 193.727 % exceeds 100%.

The region holds no fixed instance, yet the placer counts 240,633 um2 of fixed area in it, the same figure for
both outlines. The cause was not found in this session, and the region is not in the flow. Next steps are to
find where that figure comes from (the lanes' blockages and keep-outs are the first suspects), or to hold the
group in place by a soft blockage outside the central block instead of a region.


TR7, units held in regions for global placement
-----------------------------------------------

TR6's fixed-area figure is the placement blockages. Global placement turns each blockage into dummy instances and
counts all of them as fixed area inside every region, wherever they lie: a test region of 1,000 x 140 um away
from every blockage read the same 240,632.986 um2 with the blockages in, and 0 with them deleted (``Dummy
instances: 1234`` against 0). Making the blockages soft changed nothing. The blockages of the channels, the end
strips and the keep-out strips add up to about that area.

``flow/demod_top/regions.tcl`` (run before the first global placement) therefore sets the blockages aside, keeps
their boxes in a block property, labels every cell by unit as in TR6 and makes the regions;
``restore_blockages.tcl`` (after global placement) puts the blockages back and removes the regions. Four trials,
RTL of f2191e3, lane abstract of R13's placement, four threads:

- TR7: central block (window, loops, LMS) and one band region of two boxes for the other units, others free. The
  placer spread the band region over its bounding box, the whole band, and detailed placement could not bring
  cells from the central block back into the band boxes (``DPL-0017``).
- TR7b: one region a band. The three regions converged (iterations 356 to 412), then the top level's 1,984 free
  cells diverged (``GPL-0305``, overflow 0.75 to 0.9 for 500 iterations).
- TR7c: every cell in a region (a cell feeding no register takes the unit of its driver, the rest go to the
  central block): 210,467 um2 central, 131,359 west, 127,696 east. Detailed placement kept the repair buffers,
  which belong to no group, out of every region and could not place 4,411 of them (``DPL-0034``).
- TR7d: as TR7c, with the regions removed before resizing and detailed placement. Placed (``TOP_REGIONS=1``)::

      final |  144 |  434 |  348 |  0 |  175 | +0.1% | -0.294 | -35.9 | -6.8 | 58 | u_buffer.g_read_register\[3\].read_data\[30\]$_DFF_P_/D
      placed: 34510 top cells 524106 um2, SRAMs 385067 um2, over 1431525 um2 of top area, utilization 63.5%
      worst slack max -1.413     tns max -12.033

  The repair's own figure is -0.294 ns; the placed report, on the platform's wire values with its own slew
  repair view, reads -1.413 ns on ``u_regs.ctrl[4]`` to ``u_packer.pending`` through a chain of 48 ``buf_1``
  rebuffers, and four long-wire buffers at 12 ns of slew. A global route of the placed database alone with three
  extra iterations, as for TR4, gives::

      Metal3          311485        247009           79.30%            14 /  2 / 47694
      Metal5          440122        297151           67.52%            17 /  1 / 29371
      Total          1310714        744525           56.80%            34 / 24 / 87636
      [INFO GRT-0018] Total wirelength: 6358068 um

  against 9,782 and 4.81 m for TR4. Signal nets across the cut at 1,150 um rose from 1,044 (TR5) to 1,326, and
  to 1,502 at 1,450 um: with the correlator and sample buffer west and the packer and register ring east, the
  lanes' traffic to the shared units crosses the whole band in both directions.
- TR7e: one band region of two boxes again, regions removed before detailed placement. Detailed placement could
  not place one port buffer (``input2814``, ``DPL-0036``).

Holding units in regions works as a mechanism, but this assignment of units makes the band's crossing traffic
worse, not better. The regions stay in the flow behind ``TOP_REGIONS=1`` and are off by default, so the top flow
places as in TR5. What the band needs is fewer nets along it: an assignment that keeps each unit next to the lanes
it serves, or a floorplan with more horizontal capacity than the 830 tracks above an SRAM.


TR8, the default placement taken into global routing with its overflow allowed
------------------------------------------------------------------------------

RTL of 4ce8c6f, flow of 05735a1 (``TOP_REGIONS=0``), views of the routed lane R14, six threads. The point was to
reach a routed database at any overflow, so ``flow/demod_top/config.mk`` now ends global routing after ten
iterations with ``-allow_congestion``, skips the incremental repair and bounds detailed routing at ten iterations.

- Placement: setup repair ended at -2.333 ns, on ``u_window.win_data_east`` through the window's barrel shifter.
  A trial global route of the placed database (three extra iterations, as for TR4) gave 13,150 gcells of overflow
  (Metal3 4,421, Metal5 7,464) and 4.85 m of wire. By position, 6,229 of them lie between x = 1,000 and 1,500 um
  and 2,181 between 500 and 1,000 um, all horizontal, and about 2,400 in the lane row over lanes 0 and 1 (wires
  detoured over the lanes). The nets most often named are unnamed repair nets (30,676 gcell entries),
  ``win_data_west`` (10,673) and ``nbr_out_data`` (3,384). Placement put the window's slot logic at a median x of
  1,265 um (10th percentile 156 um), the carrier loop at 668 um, the timing loop at 2,507 um, the correlator at
  2,273 um and the packer at 3,551 um.
- Clock tree and repair: 2,872 s, of which setup repair spent about 45 minutes at -2.595 ns without moving. After
  the tree: setup -2.674 ns, hold +0.050 ns, 721 hold buffers.
- Global route: the ten iterations, the non-default rules dropped on the clock nets and ten more were run; the
  machine was shut down during that second round, so no figure of the routed database was kept and detailed
  routing was not reached.

TR9, a region for the units that serve every lane
-------------------------------------------------

The band is crossed because the window, which feeds every lane, was placed west. TR9 held only the window (without
its output copies), the timing loop and the carrier loop, 12,127 cells and 171,780 um2, in one region from the
middle of ``u_sbuf1`` to the middle of ``u_sbuf2`` and from the core's bottom to the band's top, and left the
other 17,593 cells free, in a working copy of ``regions.tcl`` (a ``central`` mode) and ``restore_blockages.tcl``.
On RTL 4ce8c6f with the lane views of R14:

- With the placer's stock step coefficient (1.05), global placement diverged at an overflow of 0.26
  (``GPL-0307``).
- With ``MAX_PLACE_STEP_COEF = 1.02`` it converged, but detailed placement left 2,312 free cells that had been
  placed in the channels and end strips, where the restored blockages then stood (``DPL-0036``).
- A second, incremental global placement after the blockages were restored did nothing, since every cell counted
  as placed, and failed the same way.
- A second global placement with ``-skip_initial_place`` and a low density penalty was running when the machine
  was shut down; its result was lost.

TR8 and TR9 left no database, and their figures above were read from their logs during the runs.

TR9 again, and TR10, the free placement on the new machine
----------------------------------------------------------

The fourth TR9 trial was run again (RTL of 4ce8c6f, flow of c2ddcaf with the working copy of ``regions.tcl`` and
``restore_blockages.tcl``, placed lane abstract of this flow's lane, six threads), beside TR10, the same flow with
``TOP_REGIONS=0``. The second global placement after the blockages are back (``restore_blockages.tcl``) finished
at iteration 306, with one warning that the target density of 0.62 is too low for the free area left
(``GPL-0302``); detailed placement then placed every cell. A trial global route of each placed database, three
extra iterations, one thread (a scratch script outside the flow)::

    TR10, free placement                           TR9, central region
    Metal2       448                               Metal2         1
    Metal3     4,421                               Metal3       262
    Metal4       506                               Metal4        52
    Metal5     7,464                               Metal5       907
    TopMetal1    311                               TopMetal1     62
    Total     13,150   wire 4,850,776 um           Total      1,284   wire 4,302,482 um

TR10's route is TR8's to the gcell, so the flow repeats at a fixed thread count. The placed reports:

==========================  ==============  ==============
placed, slow corner         TR10 (free)     TR9 (central)
==========================  ==============  ==============
WNS                         -2.309 ns       -2.402 ns
TNS                         -693.4 ns       -11.9 ns
top cells                   34,213          34,036
top area, utilization       63.1%           62.9%
==========================  ==============  ==============

TR9's worst path is still the window's barrel shifter, but only a few endpoints fail. Holding the three units
over the middle keeps the window, which reads every SRAM and feeds every lane, central, and the band's crossing
traffic falls with it. ``TOP_REGIONS=central`` is now the flow's default (c2916a5). TR10 was taken through the
clock tree (558 s: setup -2.529 ns, TNS -423.8 ns, hold +0.048 ns, 730 hold buffers) and stopped in global
routing once TR9's figures were in.

TR11, the central region with the repair chains removed, to a routed database
-----------------------------------------------------------------------------

RTL of 4ce8c6f, flow of f3bd167 (``TOP_REGIONS=central``, the default), six threads. Placement and detailed
placement read the placed lane abstract of this flow's lane (R15); the tree, the repairs after it and the global
route read the lane's clock-tree abstract (``make lane-abstract-cts``, ``LANE_ROUTED_VIEWS`` pointed at it), as
TR5 did, so that the top could start before the lane was routed. Its LEF is R15's routed LEF byte for byte; its
timing is that of the lane before routing.

Placement. The second setup repair, after the first repair's chains were removed, built a new chain of 44
``buf_1`` on the same correlator path (-1.890 ns in the placed report of the first try), so the chains are now
removed after it as well (``unchain.tcl``, 70 and 46 buffers)::

    final |  10 |  39 |  65 |  0 |  23 | +0.0% | -1.031 | -58.0 | -4.3 | 7 | u_correlator.sync_align\[1\]$_DFFE_PN0P_/D
    remove_chained_buffers: 46 chained repair buffers removed
    worst slack max -1.094
    tns max -4.956
    placed: 34021 top cells 514736 um2, SRAMs 385067 um2, over 1431525 um2 of top area, utilization 62.9%

The worst path, ``u_correlator.threshold`` to ``sync_align`` and ``sync_skew``, has about 1.1 ns of logic and
2.5 ns of wire: the correlator was placed free, west of the central region, and its decision logic is spread.

Clock tree and repair: 221 s (the repair 193 s). 645 hold buffers, 84 and 35 chained buffers removed::

    worst slack max -1.488
    worst slack min 0.050
    tns max -11.172

against TR10's -2.529 ns and TNS -423.8 ns.

Global route. Three faults of the flow showed here, each mended in the flow and the stage run again:

- After ten iterations with overflow left, the router's congestion recovery took the non-default rule off one
  clock net and ran all ten iterations again (``GRT-0273``), 2.4 minutes a round; 12 rounds had run after 30
  minutes, and the tree had put the rule on 435 nets. ``clock_ndr.tcl`` now takes every rule off before global
  routing, so the clock nets route at default width and spacing.
- The step's incremental route around power recovery ended without ``-allow_congestion`` and stopped on the
  overflow (``GRT-0116``). ``allow_congestion.tcl`` adds the flag to every ``-end_incremental``.
- Antenna repair then rerouted the nets it changed over the congested gcells for more than 15 minutes without
  ending (a stack trace showed ``repairAntennas`` in ``mazeRouteMSMD``); it now gets ``-allow_congestion`` too.

The route (320 s)::

    Metal2          180027         75530           41.95%             1 /  1 / 22
    Metal3          311485        188847           60.63%             3 /  0 / 715
    Metal4          313037         87110           27.83%             1 /  5 / 48
    Metal5          440122        229048           52.04%             5 /  0 / 1476
    TopMetal1          66043          6030            9.13%             1 /  1 / 13
    Total          1310714        586565           44.75%            11 /  7 / 2274
    [INFO GRT-0018] Total wirelength: 5193144 um

Of the 2,274 gcells of overflow, 2,196 are horizontal and 2,030 lie in the band: 1,461 between x = 1,000 and
1,500 um (the west edge of the central region, above ``u_sbuf1``), 547 between 500 and 1,000 um and 235 between
2,500 and 3,000 um. The west side still carries more than the east: the correlator, placed free, sits west.
Antenna repair at global route put in 139, 14 and 4 diodes and ended with no violation.

Detailed routing, bounded at ten iterations: 28,659 violations at the first, then 9,692, 8,708, 1,632, 1,093, 807,
727, 613, 531, 322 and 154 at the tenth; antenna repair put in 32 diodes, after which ten more iterations took
2,310 violations down to 250, with no antenna violation left. Fill, final database and GDS followed
(``runs/demod_top_routed.png``). ``make own-utilization``: 38,455 cells, 606,293 um2, 69.25% of the top area at
the end (55.98% at the start). ``make own-channels``: 39.84 um. ``make own-hold``: 645 hold buffers, 10,533 um2,
1.74% of cell area.

The whole sign-off run on TR11 (``signoff run signoff/demod_top.toml --record``, ``build/signoff/demod_top``; the
lane's routed views of R15), the first on a routed top::

    FAIL  electrical   7 of 19 items passed
          fail slew/func/slow_1p08V_125C: 608 pins over; worst lane_diode_1391/A 5.446 ns (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 332 pins over; worst fanout3809/X 1160 fF (at most 600)
    FAIL  slack        27 of 36 items passed
          fail setup/func/slow_1p08V_125C: -4.3822 ns (at least 0), u_correlator.threshold_inverted[1]$_DFF_PN0_/Q
               to u_correlator.sync_align[1]$_DFFE_PN0P_/D; 877 of 9043 endpoints miss, by 617.2 ns in all
          fail recovery/func/slow_1p08V_125C: -0.19567 ns, u_resets.u_sync_core.held to u_lms.step_index[2]
          fail hold/func/fast_1p32V_m40C: -0.023667 ns, u_buffer.g_read_register[2].read_data[4] to
               u_window.g_slot[5].word[113] SCD; 9 of 9003 endpoints miss
          fail output_hold/shift/slow_1p08V_125C: -0.3495 ns, u_lane3/ring_out_data to ring_out_data
    FAIL  clocks       13 of 16 items passed
          fail slew/func/typ_1p20V_25C: 364.14 ps (at most 150), u_buffer.adc_in_data[65]$_DFF_P_/CLK
          fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.824 ns (at most 1.2)
    FAIL  constrained  17 of 19 items passed
          fail endpoints/func: 32 endpoints are unconstrained: scan_lockup_0_u_lane1/D, ...
    FAIL  sdc          22 of 23 items passed
          fail output_delay/func: scan_out[0], ...: no [[timing.port]] gives output_ns
    FAIL  routing      4 of 12 items passed    (37 shorts; Metal2 to Metal5 wires over u_lane1's edge)
    FAIL  lvs          9 of 11 items passed    (224 wires touching the lane's inner Metal2; 11 shorts)
    FAIL  ir           0 of 2 items passed     (VDD 1.926%, 23.1 mV, VSS 1.771%, 21.2 mV, near x = 2,122 um)
    FAIL  drc          3 of 8 items passed     (M2.b 105, M3.b 4, M4.b 2, M5.b 6, TV1.b 1; 2,989 s)
    SIGNOFF FAIL demod_top (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack, clocks,
          electrical, sdc, constrained
    PASS  lock, design, size, placement, antenna, structure, crossings, grid, parasitics, equiv, corners, bench,
          exceptions, coverage, macros, power, gatesim, rtl, mutants

Diagnosis, each item against its cause:

- Setup -4.382 ns against -1.488 ns after the tree: the top's stages estimate wires with the platform's values,
  which give Metal5 less than half its extracted capacitance (the lane's finding in R12), and the band's long
  wires are on Metal5. The incremental repair at global route was skipped. The next run estimates with the
  fitted model from the tree on (``flow/demod_top/layer_rc.tcl``) and repairs at global route.
- Slew and capacitance: no repair after the tree; the same two changes.
- Routing, DRC and LVS: the KLayout markers lie where the router's do, at x = 1,160 to 1,231 um along lane 1's
  west edge and at (931, 156) above ``u_sbuf0``: the 250 violations that the bounded detailed route left, most of them wires forced over the
  west edge of ``u_lane1`` from the overflowing band, and their shorts. The next run lets the router go on.
- Output hold in shift on ``ring_out_data`` (-0.350 ns): the lane's port is fast and the top has no shift-mode
  hold session; not addressed in this run.
- IR drop 1.93%: the top is fed only at the two ends of its TopMetal2 straps (``[power]`` in
  ``signoff/demod_top.toml``), and the worst point is in the middle of the die, 2 mm from either end.
- Unconstrained lockup latches: the latches at each hop into a lane take D from the lane's ``scan_out``, which the
  lane's Liberty views, written from its functional SDC alone, give no arc; not addressed in this run.
- The scan-out budget: ``signoff/demod_top.toml`` gave no ``[[timing.port]]`` budget for the chain ends, which the
  functional SDC times at 3.6 ns. It does now, and ``--only sdc`` on TR11 passes (23 of 23).

Own checks on the routed netlists of TR11 and R15 with the sign-off SPEF (``make own-flat``, ``make own-scan``):
setup -4.382 ns at slow; hold +0.056 ns at slow and -0.024 ns at fast (9 endpoints); shift hold -0.347 ns at slow
(46 endpoints); core_clk insertion delay 4.467 ns at ``u_buffer.u_sbuf2`` B_CLK (at most 4.6); unscheduled skew
1.031 ns (at most 0.7); buffer SRAM clocks 0.131 to 0.653 ns late against the schedule's 0, loop boundary
registers -0.316 to +0.455 ns; every scan chain shifts (lane 282 to 283 flops, top 1,590 to 1,591 clocks).

TR13, fitted wire model and repair at global route
--------------------------------------------------

(TR12, TR11's flow with the routed lane views and detailed routing unbounded but still without the repair at
global route, was stopped in its eighth detailed-routing iteration, at 818 violations, once TR11's sign-off had
shown the repair to be needed.)

Flow of f24d325 (worktree copy before it landed; the same files), RTL of 4ce8c6f, eight threads, the routed views
of R15 for the tree and everything after it. Placement repeats TR11's (placed repair figures identical). With the
fitted wire model from the tree on (``layer_rc.tcl``), the tree's repair read -2.031 ns (TNS -19.1 ns) where TR11
read -1.488 ns on the platform's values. Global route: 2,253 gcells of overflow after ten iterations; the
incremental repair, now run with the overflow allowed, added 250 buffers for slew and capacitance and ended at::

    final |  29 |  575 |  491 |  0 |  342 | +0.1% | -1.922 | -152.4 | -23.3 | 54 | u_lane0/scan_in[4]
    final |   0 |   58 |    0 | +0.0% |  0.050 |  0.000 | u_window.g_slot[5].word[86]$_DFF_P_/SCD

Antenna repair put in 172, 16 and 4 diodes. Detailed routing, unbounded::

    32176 10818 9951 2414 1644 1444 1327 1011 775 566 336 160 86 66 66 65 65 120

It was stopped in its nineteenth iteration on that plateau, before the antenna round, so TR13 has no routed
database and was not signed off. The flow now bounds detailed routing at 30 iterations. What TR13 shows: the
estimates after the tree and at global route are now on the sign-off model, and the worst setup endpoint after
the global-route repair is a lane's scan input, not the correlator.
