Lane back end
=============

The lane is taken from its placed database (``make lane-place``) through scan stitching, clock tree, global and
detailed routing to GDS and its hand-off views by ``make lane``, one Tcl stage each (``flow/demod_lane/``), on
eight threads. Slack is at the slow corner (1.08 V, 125 C) for setup and the fast corner (1.32 V, -40 C) for hold,
with 5% derates and the functional SDC, and with ``scan_en`` left free so that the shift paths are repaired too.

R7, scan chains
---------------

``stitch.tcl`` finds the scan flops by their SCD and SCE pins, follows each clock pin back through the clock gates
to its port and orders the flops by place. Of 2,263 flops, 2,204 are on ``core_clk`` and 59 on ``ring_clk``. The
core flops are cut into eight upright stripes, and each chain climbs the west half of its stripe and comes back
down the east half, so that it starts and ends near the test pins. The ``ring_clk`` flops form one segment in the
middle of chain 1. Each synchroniser's first stage is followed by its own second stage.

======  =====  ==============
chain   flops  lockup latches
======  =====  ==============
0       282    1
1       283    3
2 to 7  283    1 each
======  =====  ==============

A first trial tied every lockup latch's output straight to its ``scan_out``. In functional mode the end latch
opens at the falling edge, and the port then missed its 4.0 ns output budget::

    Startpoint: scan_lockup_1_3 (negative level-sensitive latch clocked by core_clk)
    Endpoint: scan_out[1] (output port clocked by core_clk)
              -1.448   slack (VIOLATED)

Tying the end latch's RESET_B to ``test_mode`` did not help, because OpenSTA does not carry a constant through a
latch's clear. Each chain now ends in an AND gate with ``test_mode``, so ``scan_out`` stays low in functional mode
as the RTL had it. The stage also gives every switching port a buffer (327 inputs, 160 outputs) and buffers
``scan_en`` and ``test_mode`` (412 buffers in the two trees).

R8, clock tree and the SRAM schedule
------------------------------------

The SRAM read path was checked first on the stitched lane with ideal clocks: ``u_symbuf`` B_CLK to the read
register met setup by 1.143 ns, the write port by 3.03 ns and the read address by 3.56 ns. The SRAM therefore
stays on the normal ``core_clk`` tree with no offset. Its hold is the tight side (0.94 ns required at A_DIN),
and hold repair covers it.

After the tree, with the SDC read again against the registers' mean arrival, the first repair left a lane_id
path failing by 1.45 ns::

    Startpoint: lane_id[1] (input port clocked by core_clk)
    Endpoint: u_regs/u_node.req_header[5]$_DFFE_PP_ (ring_clk)
    Path Group: path delay
              -1.451   slack (VIOLATED)

The ``core_clk`` to ``ring_clk`` bound of one core period also counts the 1.54 ns reference arrival of the port's
input delay. ``lane_id`` is strapped at the top, so its paths into the ring node now take one ``ring_clk`` period.
Hold repair then cost setup (WNS -0.783 ns after legalisation moved cells up to 117 um), so setup is repaired
again after it.

=============================  ==========  ========  =========  ==========
step                           WNS (ns)    TNS (ns)  hold (ns)  area (um2)
=============================  ==========  ========  =========  ==========
placed (R6 flow, ideal)        +0.102      0         \-         554,965
tree built, before repair      -0.063      -0.167    -0.876     582,637
setup, hold, setup repaired    -0.163      -0.377    +0.076     588,760
=============================  ==========  ========  =========  ==========

Clock arrivals at the SRAM against the mean at the ``core_clk`` registers (``cts.log``):

======  ==========  ===========  ===========
corner  register    A_CLK        B_CLK
======  ==========  ===========  ===========
slow    1.474 ns    +0.101 ns    +0.025 ns
fast    0.692 ns    +0.036 ns    +0.007 ns
======  ==========  ===========  ===========

Both lie within 150 ps of an offset of 0. The plan's -1.0 ns for the lane SRAM is not needed and should be revised.

R9, global routing
------------------

With the layer adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5 the router stopped::

    Total           537675        223372           41.54%             4 /  6 / 117
    [ERROR GRT-0116] Global routing finished with congestion.

Every overflowing gcell lay in the south pin field (y below 65 um), at x 230 to 260 um and 700 to 790 um, where
the window, neighbour and soft-symbol pins and their port buffers meet. At 0.55 and 0.4 on Metal2 and Metal3 the
overflow fell to 22 gcells, which is left to the detailed router. Timing at global route, before and after repair:

====================  ========  ========  =========  ==========
step                  WNS (ns)  TNS (ns)  hold (ns)  area (um2)
====================  ========  ========  =========  ==========
first global route    -1.490    -56.19    +0.080     \-
repaired, rerouted    -0.576    -9.71     +0.081     593,686
====================  ========  ========  =========  ==========

The worst paths are in the derotator (``u_derot/u_point_on``). Five rounds of antenna repair on the global routes
ran 20 minutes and stopped on congestion (GRT-0232) without a database, so one round with the overflow allowed now
runs at the start of the route stage, and another after detailed routing if the routed wires need it.

Equivalence and crossings were checked on the globally routed database (``signoff run signoff/demod_lane.toml
-D stage=grt --only ...``). ``equiv`` passed, compared with ``scan_en`` held low and ``scan_out`` left out.
``crossings`` first failed with 60 unlisted crossings and ``structure`` with 48 unread inputs (the forwarded half of
``nbr_in_data`` and the two low carrier phase bits). Both passed once ``signoff/demod_lane.toml`` listed the ring
node's synchronisers, its held data as qualified, the lane-edge resets and ``lane_id`` as a static strap, and the
unread inputs with their reason.

R10, detailed routing
---------------------

The first detailed route of the R9 database did not converge in the time of this session::

    [INFO DRT-0199]   Number of violations = 12037.     (iteration 0, 17 minutes)
    [INFO DRT-0199]   Number of violations = 801.       (iteration 3)
    [INFO DRT-0199]   Number of violations = 122.       (iteration 12)
    [INFO DRT-0199]   Number of violations = 67.        (iteration 15)
    [INFO DRT-0199]   Number of violations = 25.        (iterations 19 to 25, at 03:14 UTC)

From iteration 5 on, every remaining marker lies in one 50 x 50 um square of the south edge (x 700 to 750 um),
shorts and spacing on Metal2 to Metal5, and the router works it on one thread for 5 to 8 minutes an iteration.
That square holds the 52 ``nbr_out_data`` pins (31 to 82), their 62 port buffers, 22 hold delay cells and derotator
logic, at 87% cell utilization. The port buffers of ``buffer_ports`` are placed at their pins, so the pin field
is the densest part of the lane. The fix for the next run is to spread the port buffers and to cap the density
along the south edge before detailed placement, then route again.

A scratch trial of that fix on the stitch stage padded the 487 port buffers by 3 sites a side before legalisation.
Cell utilization in the square fell from 75.6% to 58.8% at that stage, but the lengthened port paths took the
stitched lane from +0.040 to -0.605 ns (ideal clocks, placement wires), so the padding was not taken into the flow.
A density cap in the south band, or wider pin spacing of ``nbr_out_data``, is still to be tried.

Not reached in this session, and so not measured: the routed database, GDS and hand-off views (``make lane-final``,
``lane-gds`` and ``lane-views`` are written, and ``final.tcl``, ``views.tcl`` and ``mode_sdc.tcl`` ran once on a
copy of the globally routed database to prove the scripts), the extracted timing of both modes, a whole sign-off
run, DRC and LVS, IR drop, the hold buffer share of the cell area and the layout picture of the routed lane.

R11, pins three tracks apart, routed to GDS
-------------------------------------------

Commit afb5080 moved the lane's south pins from 0.96 um to 1.44 um apart, which spreads the port buffers of
``nbr_out_data`` over half as much again of the edge. The lane was rebuilt from synthesis (``make lane-checks
lane-abstract lane-grt``, eight threads). The new synthesis gives 392,262 um2 of cells and an outline of 1,946 by
248 sites (934.08 x 937.44 um), 55.8% to start.

=============================  ==========  ========  =========  ==========  ==========
step                           WNS (ns)    TNS (ns)  hold (ns)  overflow    area (um2)
=============================  ==========  ========  =========  ==========  ==========
placed (ideal clocks)          +0.241      0         \-         \-          \-
tree built, repaired           +0.060      0         +0.080     \-          588,368
first global route             -0.568      -38.37    +0.030     0           588,368
repaired, rerouted             -0.215      -1.556    +0.081     0           591,601
=============================  ==========  ========  =========  ==========  ==========

R9 had 22 overflowing gcells in the pin field and -0.576 ns after repair, so the wider pitch helped timing as well
as routing. The first detailed route of this database ran 16 iterations as R10 had, then stood at four violations
from iteration 14, shorts between signal wires and the grid's via stacks on Metal4 beside the ``nbr_out`` pins::

    [INFO DRT-0199]   Number of violations = 41.     (iterations 12 and 13)
    [INFO DRT-0199]   Number of violations = 4.      (iterations 14 and 15)
    violation type: Short
        srcs: net:VSS net:u_derot/_01015_
        bbox = (764.5400, 30.0950) - (764.7400, 30.3850) on Layer Metal4

Iteration 16 was 20% through after 2 minutes at about 10 minutes an iteration, and was stopped. ``route.tcl`` now
ends detailed routing after iteration 16 (``-droute_end_iter 16``) and reroutes the nets of any violation left,
up to three rounds. The second run removed the last violations at iteration 16 itself, so the repair did not
run. Antenna repair then found 8 violations and placed 10 diodes, and one more detailed route ended clean::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 1 net violations.
    [INFO DPL-0001] Placed 77489 filler instances.
    Design area 592173 um^2 68% utilization.

One net still breaks the router's antenna check after that round (``reports/route_antennas.rpt``); sign-off's
antenna check judges the GDS. The routed lane has 1.56 m of wire (Metal2 441 mm, Metal3 590 mm, Metal4 334 mm,
Metal5 197 mm) and 253,804 vias. ``make lane`` then wrote the final database, the GDS (KLayout, with the kit's
cell and SRAM layouts) and the views: the netlist, one SPEF, Liberty at slow, typical and fast, each in a
session of its own, and the SDC of each mode. The routed lane is in ``runs/demod_lane_routed.png``.

The first detailed route reached iteration 16 in about 80 minutes on eight threads. The second took 113 minutes
to the filled database, while the CI checks ran on the other cores.

R11, the whole sign-off run
---------------------------

``signoff run signoff/demod_lane.toml -j 12 --record`` on the final database, GDS and netlist of R11 (commit
ad6120e), both modes, every check, 33 minutes (DRC alone 31). The figures are in ``runs/signoff.csv``::

    SIGNOFF FAIL demod_lane (not signed off): 25 passed; failed: antenna, slack, electrical

Passed: bench, gatesim (24 of 24 on the synthesized and the final netlist), coverage, mutants, equiv, crossings,
structure, rtl, size, placement, grid, routing, parasitics, corners, clocks, sdc, constrained, exceptions, power,
ir, drc, lvs and macros. IR drop is 5.05 mV (0.42%) with the lane fed where the top's TopMetal2 straps cross its
TopMetal1 straps. Power in the workload is 49.5 mW.

========================  ======================================================================================
check                     miss
========================  ======================================================================================
slack, setup func slow    -0.531 ns, 55 endpoints, ``u_interp/win_data_l0`` into the on-time Farrow magnitude
slack, output setup       -0.225 ns, 2 endpoints, ``u_neighbour/nbr_in_q[37]`` to ``nbr_out_data[81]``
slack, hold shift         -0.508 ns at slow, -0.254 ns at fast, 11 endpoints, ring node toggles into synchronisers
electrical                ``u_neighbour/nbr_in_q[21]`` drives 334.4 fF against 300; eight ``scan_out`` ports unbuffered
antenna                   ``scan_en_buffered4886``, ratio 355 on Metal3 against 200
========================  ======================================================================================

Setup at slow is -0.215 ns at global route and -0.531 ns extracted, so the lane loses about 0.3 ns from global to
extracted wires. Functional hold is +0.070 ns at fast. The shift-mode hold miss is new: in shift one
``scan_clk`` reaches both clock ports, and the ring tree (0.27 ns to ``req_toggle``) is 0.46 ns shorter than the
core tree (0.73 ns to the synchroniser), so the toggles' functional inputs into the synchronisers are timed for
hold. The flow repairs hold only with the functional SDC, in which those paths are crossings.

An ECO on the routed database was tried and is not in the flow. A scratch script read the shift SDC and
extracted wires, buffered the ``scan_out`` ports, ran ``repair_design`` and hold repair (22 hold buffers for the 11
endpoints) and rerouted incrementally. Detailed routing then stopped twice while reading the existing wires::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(545.76, 0.42) end=(546.24, 0.84), layer Metal4 on net err_phase[7]
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(709.09, 800.6) end=(711.36, 800.1), layer Metal2 on net net2257

first on jogs at three port pins, and, with the port nets taken up, on jogs beside the SRAM's pins. The routed
database keeps short diagonal segments that the router wrote and cannot read back, so an ECO has to take up
every net with such a segment, or start from the globally routed database. That is the next step. Own checks on the final database: hold buffers 354
cells, 1.17% of cell area (``scripts/hold_buffers.tcl``), utilization 55.79% at the start and 67.63% final
(``scripts/utilization.tcl``).

R12, shift hold and port repairs before routing
-----------------------------------------------

R12 takes the repairs that the ECO attempt could not make on the routed database into the flow, from the chains
on. Placement is that of R11.

- ``stitch.tcl`` puts a ``sg13g2_buf_2`` beside each ``scan_out`` port. ``buffer_ports`` had skipped them, since
  their test_mode gates are constant under the case analysis it saw. ``scripts/check_chains.tcl`` passes on the
  stitched database (eight chains of 282 to 283 flops, each leaving through its lockup latch).
- ``shift_hold.tcl`` is a second session of the clock-tree stage. It reads the shift SDC alone on the built tree
  and repairs hold at both corners. With a margin of 0.15 ns it found 416 endpoints, put 394 buffers on port and
  chain paths that met hold, among them the ``tim_mu`` inputs, and setup at global route fell to -0.774 ns
  (``tim_mu[2]`` through a 0.87 ns delay cell). At 0.05 ns it found the 11 synchroniser endpoints and added 22
  buffers::

      0 | 0 | 0 | 0 | +0.0% | -0.448 | -3.734 | u_regs/u_node.u_req_sync.meta$_DFF_PN0_/D
      final | 0 | 22 | 0 | +0.1% | 0.073 | 0.000 | u_interp/win_data_l0[92]$_DFF_P_/SCD

- ``repair_design`` keeps 20% below each capacitance limit at the tree and at global route, for the register
  that drove 334 fF against 300 fF in R11.
- Setup at global route is repaired with a margin of 0.3 ns, for the 0.3 ns that R11 lost to extraction.
- After detailed routing, antenna repair and rerouting repeat up to three rounds.

===========================  ====================  ========================
placement estimates (R12)    R11                   R12
===========================  ====================  ========================
tree, setup / hold           +0.060 / +0.080       +0.060 / +0.080
shift hold after the tree    not repaired          +0.073 (-0.448 before)
global route, overflow       0                     0
global route, setup          -0.215, TNS -1.556    -0.161, TNS -1.118
global route, hold           +0.081                +0.082
cell area                    591,601 um2           595,450 um2
===========================  ====================  ========================

The worst path at global route is now logic depth in the slicer (``u_equalizer/z_re[1]`` to ``u_slicer``, 24
cells), 12 endpoints.

Detailed routing reached 0 violations. The first antenna check found 12 nets, the first repair round left 3, and
the second left none (``Found 0 net violations``). ``make lane`` wrote the final database (596,179 um2 of cells),
the GDS and the views. Sign-off was run on it with ``--only slack,electrical,antenna`` only::

    OPEN  electrical   17 of 19 items passed
          fail slew/func/slow_1p08V_125C: 4 pins over; worst u_interp/_17177_/A 2.52 ns (at most 2.507)
    OPEN  slack        34 of 36 items passed
          fail setup/func/slow_1p08V_125C: -0.61165 ns, u_interp/on_select_l0[2]$_DFF_P_/Q to
               u_interp/u_farrow_on_q.a_magnitude_l1[3]$_SDFF_PP0_/D; 40 of 4584 endpoints miss
          fail output_setup/func/slow_1p08V_125C: -0.41656 ns, u_neighbour/nbr_in_q[36]$_DFF_P_/Q to nbr_out_data[80]
    figures: period_ns=7.2727 setup_slack_ns=-0.61165 hold_slack_ns=0.066804

==========================  =================  ========================
extracted, sign-off         R11                R12
==========================  =================  ========================
setup, func, slow           -0.531 (55)        -0.612 (40)
output setup                -0.225             -0.417 (6 endpoints)
hold, shift, slow           -0.508 (11)        met (worst hold +0.067)
capacitance                 334 fF over 300    met
scan_out port buffers       none               met
slew                        met                2.52 ns over 2.507 (4 pins)
antenna                     one net at 355     met
==========================  =================  ========================

The shift hold, capacitance, port-buffer and antenna misses are closed. Setup is worse: R12 loses about 0.45 ns
from global route to extracted wires, on interpolator paths whose drivers are sized for the estimates, and the
0.3 ns margin at global route did not cover it. DRC, LVS, IR drop and the other checks were not run on R12.


R13, a wire model fitted to the sign-off extraction
---------------------------------------------------

R12's worst path read +0.69 ns on global-route estimates with propagated clocks and -0.612 ns at sign-off. Stage
by stage, the routed nets carried more than the estimates gave them: the ``sg13g2_nor4_1`` driving the
interpolator's select net (``u_interp/_07934_``, 460 um, 274 um of it on Metal5) saw 65 fF estimated and 97 fF
extracted, and took 2.10 ns instead of 1.49 ns. Three causes were read from the files:

- the platform's wire file gives Metal5 0.086 fF/um, against about 0.18 fF/um extracted;
- it gives each via 2 ohm, against the 20 ohm of the kit's technology LEF that the sign-off extraction applies;
- the sign-off scales extracted capacitance by its interconnect spread, 1.12 at slow (``*C_UNIT 1.12 PF``).

``scripts/fit_rc.py`` fits each layer's capacitance and resistance by least squares to R12's routed DEF and its
typical SPEF from sign-off (12,971 nets with 20 um of wire or more, median capacitance error 11%)::

    layer    C (pF/um)    R (kOhm/um)
    Metal2   1.4986e-04   4.4162e-04
    Metal3   1.6822e-04   4.4186e-04
    Metal4   1.4732e-04   4.3497e-04
    Metal5   1.7904e-04   4.4066e-04
    via      1.1557e-04 pF  2.0076e-02 kOhm each
    average  1.7039e-04   2.6300e-03

``flow/rc.tcl`` takes these values, with the via capacitance spread over the layers and the spread of 1.12 and
0.88 at slow and fast, and replaces the platform file in every stage that estimates wires. On R12's globally
routed database the new values put the worst eight interpolator endpoints within 0.22 ns of their sign-off slack,
where the platform values were 0.4 to 1.3 ns optimistic; the median over 668 endpoints is 0.09 ns pessimistic.
R13 also keeps 10% below each slew limit in the tree and global-route repairs, and ``final.tcl`` extracts with the
kit's via resistances and writes one SPEF a corner for the views.

R13 ran from placement (same floorplan, scan and grid as R12)::

    STAGE cts            worst slack max -0.001   worst slack min 0.080
    STAGE shift_after    worst slack min 0.071
    STAGE grt            worst slack max -0.258   tns max -2.127   setup endpoints failing: 15

Global routing had 0 overflow; the 15 endpoints are slicer logic depth (``u_equalizer/z_re[1]`` to
``u_slicer/err_phase``, 35 cells). Detailed routing ended at 0 violations, antenna repair found 0 nets, and
``make lane`` wrote the final database, the GDS and the views. Sign-off with ``--only slack,electrical,antenna``
(``build/signoff/demod_lane_r13``)::

    PASS  antenna      1 of 1 items passed
    OPEN  electrical   17 of 19 items passed
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_neighbour/nbr_in_q[33]$_DFF_P_/Q 300.1 fF (at most 300)
    FAIL  slack        36 of 37 items passed
          fail pending/*: nothing fails under the pending row demod_lane:slack: remove the row
    figures: period_ns=7.2727 setup_slack_ns=0.12565 hold_slack_ns=0.069315

=====================  ====================  =============================
extracted, sign-off    R12                   R13
=====================  ====================  =============================
setup, func, slow      -0.612 (40)           +0.126
output setup           -0.417 (6)            met
hold, worst            +0.067                +0.069
slew                   2.52 ns over 2.507    met
capacitance            met                   300.1 fF over 300 (one pin)
antenna                met                   met
cell area, final       596,179 um2           600,938 um2
=====================  ====================  =============================

The slicer paths that were 0.26 ns short on the fitted estimates meet at sign-off, since the estimates are
pessimistic on short nets. The one capacitance miss is a neighbour register whose net was repaired to 240 fF at
global route, then loaded again by timing repair and rerouting to 253 fF before detailed routing.

The whole sign-off run on R13 (``build/signoff/demod_lane_r13_whole``, without ``--record``) ended::

    SIGNOFF FAIL demod_lane (not signed off): 26 passed; failed: slack, record; open: electrical

Slack fails only because its pending row no longer has a miss to cover, and record because setup and hold moved
from R11's recorded -0.531 and -0.508 ns. DRC (862 KLayout rules), LVS (114,112 instances, 39,365 nets), routing,
antennas, parasitics, corners, bench, coverage, gate-level simulation and the rest pass. Static IR drop is 0.40%
(4.85 mV) at the worst point, 50.14 mW at typical on the workload.

R14, a last electrical repair at global route
---------------------------------------------

R14 is R13 with one more ``repair_design`` at the end of the global-route stage (25% kept below each capacitance
limit, 10% below each slew limit), after timing repair and its rerouting, for the neighbour register that had been
loaded back to 253 fF there. Placement, chains and tree are R13's (stages up to date). At the end of the stage the
register reads 35 fF (buffered) and the heaviest neighbour register 214.5 fF; slack is unchanged (-0.258 ns,
TNS -2.127 ns, 15 slicer endpoints; hold +0.080 ns). Detailed routing reached 0 violations after 10 iterations;
antenna repair went from 7 nets to 1 to 0 in two rounds. Final cell area 601,252 um2 (``Design area``, routed).

A first sign-off read with ``--only slack,electrical`` (``build/signoff/demod_lane_r14_quick``)::

    FAIL  electrical   19 of 20 items passed
          fail pending/*: nothing fails under the pending row demod_lane:electrical: remove the row
    OPEN  slack        33 of 36 items passed
          fail output_hold/shift/slow_1p08V_125C: -0.11404 ns (at least 0), u_regs/u_node.ring_out_data$_DFF_PN0_/Q
               to ring_out_data; 2 of 168 endpoints miss
    figures: period_ns=7.2727 setup_slack_ns=0.14058 hold_slack_ns=-0.11404

The new miss is output hold in shift mode on ``ring_out_data`` and ``ring_out_frame`` (-0.114 ns at slow, -0.088
at typical, -0.083 at fast). The path runs from the ring_clk tree (0.68 ns) through the register and
``wire6317`` (``sg13g2_buf_8``, 182 fF), which the last repair put on the port wire, against the port's reference
on the core_clk tree (1.56 ns); in R13 the same port met hold by +0.073 ns at fast. The shift-mode hold repair
runs at the tree stage, before this repair, so it never saw the faster wire. The next run repeats the shift-mode
hold session after global route. Figures of the whole run are below.

The whole sign-off run on R14, with ``--record`` (``build/signoff/demod_lane``, figures in ``runs/signoff.csv``)::

    FAIL  electrical   19 of 20 items passed
          fail pending/*: nothing fails under the pending row demod_lane:electrical: remove the row
    OPEN  slack        33 of 36 items passed
    PASS  drc          3 of 3 items passed      (862 KLayout rules)
    PASS  lvs          10 of 10 items passed    (114,032 instances, 39,379 nets and 550 ports compared)
    PASS  ir           2 of 2 items passed      (0.398% and 0.084% for the two supplies, 4.77 mV at worst)
    SIGNOFF FAIL demod_lane (not signed off): 26 passed; failed: electrical; open: slack

The electrical row is removed from ``signoff/pending``, since nothing fails under it; the slack row now names the
output-hold miss. ``scripts/hold_buffers.tcl`` on the final database: 385 hold buffers, 6,260 of 504,986 um2,
1.24% of cell area. ``runs/demod_lane_routed.png`` is R14's routed layout.

A trial of that step, outside the flow: ``shift_hold.tcl`` run on R14's globally routed database with global-route
estimates in place of placement estimates found the two ring ports at -0.091 ns and put two buffers on them
(worst shift hold +0.073 ns afterwards). It was not routed or signed off.

R15, the shift-mode hold session after global route
---------------------------------------------------

R15 is R14 with the shift-mode hold session (``shift_hold.tcl``) run a second time at the end of the global-route
stage, on global-route estimates (``SHIFT_EST=global_routing``), after the last electrical repair; the routing
layers and their capacities are in ``grt_layers.tcl``, shared by both sessions. It was built from a clean build
folder on the machine of this record, flow of c2ddcaf, eight threads (``make lane``, 2,641 s from synthesis to
views; detailed routing 1,964 s).

At the end of global route, functional mode reads as in R14: setup -0.258 ns (TNS -2.127 ns), hold +0.080 ns.
The shift session then found::

    worst slack min -0.085
    hold endpoints failing: 2
    [INFO RSZ-0032] Inserted 2 hold buffers.
    worst slack min 0.070

Detailed routing reached 0 violations after 11 iterations; antenna repair went from 16 nets to 1 to 0 in two
rounds. Final cell area 601,497 um2 (``Design area``, routed).

The whole sign-off run on R15, with ``--record`` (``build/signoff/demod_lane``, figures in ``runs/signoff.csv``;
the ``demod_lane:slack`` pending row was removed first, since a run with it in failed on 'nothing fails under the
pending row')::

    PASS  slack        36 of 36 items passed
    PASS  electrical   19 of 19 items passed
    PASS  lvs          10 of 10 items passed    (114,007 instances, 39,381 nets and 550 ports compared)
    PASS  ir           2 of 2 items passed      (VSS 0.401%, 4.82 mV; VDD 0.084%, 1.01 mV)
    PASS  drc          3 of 3 items passed      (862 KLayout rules)
    figures: ... period_ns=7.2727 setup_slack_ns=0.055207 hold_slack_ns=0.064209 ...
    SIGNOFF PASS demod_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Setup at slow is +0.055 ns (``tim_mu[5]`` to ``u_interp/mid_select_l0[1]``), against R14's +0.141 ns, since the
buffers on the ring ports and the new routing moved that path; hold at fast +0.064 ns (``eq_wr_data[1]`` to
``u_taps/wr_data_q[1]``). Output hold in shift, R14's miss, is +0.404 ns at slow and +0.147 ns at fast on
``ring_out_data``. ``scripts/hold_buffers.tcl`` on the final database: 387 hold buffers, 6,292 of 505,231 um2,
1.25% of cell area. ``runs/demod_lane_routed.png`` is R15's routed layout.

Views with scan_out arcs
------------------------

The lane's Liberty views were written from the functional SDC, which holds test_mode low, so each chain's end gate
made ``scan_out`` constant and the views gave it no arc: the top's lockup latches behind the lanes were
unconstrained in both modes (TR11). ``views.tcl`` now holds only the test_mode pin of the end gates high in the view
session (``set_case_analysis 1 [get_pins scan_out_gate_*/B]``), and the views of R15's final database were written
again one corner a session: each ``scan_out`` bit gains a falling-edge arc from ``core_clk`` (2.1 to 4.1 ns at slow
over the load range). Two trial sessions on the same database, with and without that case analysis, wrote views
that differ only in those arcs. The lane's database and its sign-off are unchanged. The top's
functional SDC holds the lanes' ``scan_out`` pins at 0, as the gate does there.

R15 again from a clean clone
----------------------------

``make lane`` on a fresh clone of commit 1eb15c8 with an empty build folder (eight threads on seven cores that
it shared with the top's trials, ``taskset -c 8-14``) took 2,786 s from synthesis to the views. Its final
database, the three Liberty views, the LEF abstract, the netlist and the SDC files of both modes are byte for byte
those of R15's build folder; the three SPEF views differ only in their ``*DATE`` line, and the GDS in 1,896
bytes, which a record-by-record comparison of the two streams (4,647,422 records each) finds only in the dates of
the library header and of 236 structure headers (BGNLIB and BGNSTR). The top was not rebuilt from a clean clone
(its detailed route alone takes over three hours).

The lane's whole sign-off on R15's database was run again this session: without ``--record`` it ended ``SIGNOFF
FAIL`` on record alone (the bench's ``bench_timing_loop_edges_least`` and ``_max``, added with the timing-loop
measurement of eae3c72, were not in ``runs/signoff.csv``), and with ``--record`` ``SIGNOFF PASS`` with 28 checks
(setup +0.055 ns, hold +0.064 ns, DRC 993 s), the same figures as R15's first record.

The lane on the mended reset RTL (MS5, L1, L2)
----------------------------------------------

MS5 is ``make signoff`` on a fresh clone of a75aa2c, the RTL with the reset mend (``runs/top_route.rst``). Its lane
synthesized to 34,488 cells (R15 34,221). The outline formula of ``floorplan.tcl`` (56% of cells and SRAM, square,
each side rounded up) then gave 1,949 sites instead of 1,946, and the lane's sign-off ended ``SIGNOFF FAIL`` with 26
checks passing:

- goals: die area 876,994 um2 against the locked 876,000 (935.52 x 937.44 um);
- slack: setup -0.305 ns at slow, 11 endpoints, all ``u_derot/u_point_on.d_q``, the end of about 30 levels of the
  derotator's digit logic (hold +0.059 ns at fast);
- electrical: slew 2.636 ns against 2.507 at four pins of one ``u_interp`` net, driven by an ``sg13g2_nor4_1``.

At global route the repair had reached -0.033 ns in its own table, and legalising its 587 buffers and 1,082 resized
cells took that to -0.307 ns, which sign-off then read too. IR drop read 0.503% (6.0 mV), since the wider outline
moves the lane's straps off the feed points written for 1,946 sites.

L1 (a worktree of a75aa2c with the flow changes below, ``make lane`` and the lane's sign-off, CPUs 8 to 14) holds
the outline at the plan's 1,946 sites by 248 rows, which the cells and SRAM fill to 55.95%, keeps 20% below each
slew limit at global route instead of 10%, and repairs setup once more after the last reroute at global route:

===========================  ==================  ==================
                             MS5                 L1
===========================  ==================  ==================
outline (sites x rows)       1,949 x 248         1,946 x 248
global route, setup          -0.307 ns (21)      -0.213 ns (20)
sign-off setup at slow       -0.305 ns (11)      -0.533 ns (10)
sign-off hold at fast        +0.059 ns           +0.059 ns
slew                         4 pins over         met
die area goal                876,994 um2, fails  875,644 um2, met
IR drop                      0.503%              0.457%
verdict                      FAIL, 26 pass       FAIL, 27 pass (slack, and record against R15's setup)
===========================  ==================  ==================

L1's detailed route took 4,882 s beside other work and left one violation that the router's repair rounds did not
remove (sign-off's routing check passed). Its worst paths are the same ten ``d_q`` registers, and every path that
they launch (to the ``nbr_out_data`` ports) met by 1.9 ns or more.

A setup and slew ECO on the routed database (``flow/demod_lane/timing_eco.tcl``, after an extraction in a session of
its own that reads MS5's setup exactly, -0.305 ns) was tried on MS5's routed lane, each variant measured on a new
extraction after its reroute (OCV as sign-off):

- upsizing in place, in the free sites beside each cell: -0.179 ns after ten passes, most resizes undone for want
  of room; the slew driver did not fit;
- upsizing, then legalising with every other cell locked: +0.084 ns in the repair's view, -0.212 ns after the
  reroute;
- legalising with the neighbours free: -0.756 ns (an ``nbr_out_data`` port path that had met failed);
- legalising with the cells on paths within 0.3 ns of failing held: -0.180 ns, the slew met.

The last is the flow's ``lane-timing-eco`` stage since. L2 adds useful skew: a chain of three ``sg13g2_buf_4``
behind the leaf of the ``d_q`` clock pins (11 pins on 4 leaf nets), after the tree and ahead of repair
(``cts.tcl``), on L1's placement with the ECO stage.

L2 ran ``make lane`` from the tree stage on (1,946 sites; the tree stage's useful skew put 12 buffers on 4 leaf
nets for 11 ``d_q`` clock pins) and the lane's whole sign-off, out folder ``build/signoff/lane_l2`` in the
worktree. Its detailed route took 2,477 s and ended clean; the ECO stage found setup at +0.078 ns on its extraction,
resized four cells against its 0.1 ns margin and routed ten nets again (203 s)::

    SIGNOFF PASS demod_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Setup +0.120 ns at slow, hold +0.006 ns at fast (MS5 +0.059 ns), shift setup and hold met, slew and capacitance met,
die area 875,644 um2, IR drop 0.437% (5.2 mV), routing, DRC and LVS clean, clock skew 1.269 ns and port registers
within their window. The lock is not compared in a worktree without it beside the checkout; MS5's lane passed it.
The hold margin is thin, and flat timing at the top has read hold inside a block 4 to 6 ps worse than the block
alone, so the next whole run must show it at the top. b246114 commits L2's flow as it ran; the next ``make
signoff`` has not been run.

The outline's bound in ``floorplan.tcl`` was seen to fail: a copy of the script with the bound at 50%, on L1's
synthesized lane, stopped with "cells 393669 um2 and SRAM 96267 um2 exceed 50% of the 934.08 x 937.44 um outline".
The ECO stage's own failure (more routing violations than the route stage left) was run on a bad input: L2's
routed database with a Metal2 routing obstruction over the derotator cells that the stage resizes (685 to 710 um
by 52 to 65 um), and the route stage's report of 0 violations. The stage resized the same four cells and routed
its ten nets again, and the router still held 223 violations after nine iterations, the later ones taking 17
minutes each. The run had not reached the stage's comparison of the two counts when this record was written, so
the failure branch has still not been seen to fire.

The lane in MS6
---------------

MS6 is ``make signoff`` on a fresh clone of 4222765 (the flow of b246114, ``runs/top_route.rst``). Its lane is
L2's layout again: the same 34,488 cells on 1,946 by 248 sites, the tree stage's 12 useful-skew buffers, a
detailed route with no violations (2,155 s beside the top's placement and trials on other CPUs), and an ECO stage
(177 s) that read +0.078 ns on its extraction, held 175 cells, resized four and routed ten nets again::

    SIGNOFF PASS demod_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock is compared here and passes. Setup is +0.120 ns at slow (``u_derot/u_point_on.i_negative_l4[0]`` to
``d_q[2]``), functional hold +0.071 ns at fast, and the thinnest hold is shift-mode output hold at fast, +0.006 ns
at ``ring_out_frame``, against the port's minimum delay of 0. Die area 875,644 um2, IR drop 0.437% (5.2 mV) on
VSS and 0.085% on VDD, clock slew 98.5 ps, port skew 0.383 ns on ``core_clk`` and 0.862 ns on ``scan_clk``,
routing, antennas, DRC and LVS clean, workload power 50.07 mW.

The lane in MS7
---------------

MS7 is ``make signoff`` on a fresh clone of 857e097 (``runs/top_route.rst``), which adds the reset-tree step
(``flow/reset_trees.tcl``) to the tree and global-route stages. The step found no recovery check below its 0.5 ns
margin (worst 1.528 ns after the tree, 1.520 ns after global routing) and resized nothing, and the tree and
global-route databases are MS6's byte for byte. The detailed route took 3,024 s on a machine about 1.4 times slower,
and the ECO stage again held 175 cells and resized four. The lane's sign-off ended ``SIGNOFF PASS`` with 29 checks,
the lock among them, with MS6's setup (+0.120 ns), hold (shift-mode output +0.006 ns) and area figures. Its
workload power read 50.014 mW (MS6 50.071 mW), since the bench's workload runs with the top's new carrier default.
The lane in MS8
---------------

MS8 is ``make signoff`` on a fresh clone of f3e0937 (``runs/top_route.rst``), whose only RTL change is in the top's
carrier loop. The lane's stages ran as in MS7: the reset-tree step found 1.528 ns and 1.520 ns of recovery slack
and resized nothing, global routing took 671 s and detailed routing 2,075 s. The lane's sign-off ended
``SIGNOFF PASS`` with 29 checks, the lock among them, with setup +0.120 ns, shift-mode output hold +0.006 ns and
34,488 synthesized cells as in MS6 and MS7, and workload power 50.002 mW.

The lane in MS9
---------------

MS9 is ``make signoff`` in the working tree on 4c0e39f (``runs/top_route.rst``), which puts an antenna diode under
each of the lane's 380 input pins before global placement and joins it to the port's net after port buffering
(the two clock ports' diodes after the clock tree, since the tree builder's latency balancing crashed with a
diode on ``core_clk``; signal 11 after ODB-0047, on a trial). The global-route stage added 10 diodes beside gates
over 100 um from their pin and 38 beside SRAM inputs; legalising them moved cells by up to 68.8 um, and the stage
ended at setup -1.280 ns on its estimates (54 endpoints). Detailed routing took 3,539 s and ended clean after two
antenna rounds.

- The ECO's extraction of the routed database read setup +0.067 ns, no slew miss and 4 capacitance misses
  (``u_neighbour.nbr_in_q[6]``, ``[38]``, ``[5]`` and ``[28]``, 310 to 340 fF against 300).
- The ECO resized 3 cells for setup, legalising moved 127 cells, and it routed 245 nets again. Two of them came out
  at 1,999 um (``u_interp.win_data_l0[32]``, 293 um before) and 1,527 um (``u_interp._05956_``, 137 um before).
- The lane's sign-off on that database ended ``SIGNOFF FAIL``, 27 passed: setup -4.804 ns (57 endpoints, from
  ``u_interp.win_data_l0[32]``), slew over at 15 pins and capacitance at 7.
- The strict antenna check of that lane's GDS found no fault (13 minutes at four threads).

So ``lane-timing-eco`` now extracts the ECO's result and keeps it only if it meets setup, slew and capacitance or
is no worse on any (af0f379, ``flow/demod_lane/eco_check.tcl``). On the failed result the check reads exactly the
sign-off's figures (setup -4.8037 ns, 15 slew and 7 capacitance pins) and drops it. MS9's stage rerun with the guard
dropped the ECO (before: setup +0.0667 ns, slew 0, capacitance 4), and the lane was finished from the routed
database. Its sign-off ended ``SIGNOFF FAIL``, 28 passed, failed: electrical, with capacitance over at 4 pins at
slow (worst ``u_neighbour.nbr_in_q[6]`` Q, 340.6 fF against 300) and 1 at typical in both modes; setup +0.067 ns,
hold +0.086 ns, workload power 49.916 mW, routing, LVS, DRC and antenna pass. The strict antenna check of this
lane's GDS found no fault either. These figures were not written to ``runs/signoff.csv``, which keeps MS8's. The ECO's capacitance step found no driver in that rerun (a variable in ``with_output_to_variable``'s
body read nothing); b3b332a mends it, and on MS9's routed lane it upsizes the four registers to
``sg13g2_sdfrbpq_2``, but no run has used it yet.

The lane in MS10
----------------

MS10 (``runs/top_route.rst``) ran the lane as MS9 did, with the same figures up to the routed database: 380 pin
diodes, 10 gate diodes and 38 SRAM diodes, global route in 525 s and detailed routing in 1,578 s to 0 violations.
The ECO stage (661 s) read setup +0.0667 ns, slew 0 and capacitance 4 pins on the routed database and -3.7084 ns,
11 and 3 on its own, so the check kept the routed database. Sign-off: ``SIGNOFF OPEN``, 28 pass; setup +0.066692
ns, hold +0.086368 ns, power 49.916 mW; capacitance over at 4 pins at slow (worst ``u_neighbour/nbr_in_q[6]`` Q
340.6 fF, ``nbr_in_q[38]`` 319 fF, against 300) and 1 at typical. The strict antenna check finds no net over the
limit in the lane's GDS.

These registers sit near the lane's west edge and drive output buffers at its east edge: ``nbr_in_q[14]`` at
x = 178 um drives ``output4955`` at x = 895 um, a ``max_cap`` buffer and the next scan flop's SCD. The global-route
stage already ends with them over 300 fF on its own estimates (``reports/grt_electrical.rpt``: six registers, 0.31
to 0.38 pF). Four lane-only trials ran the global-route stage from MS10's clock-tree database:

====  ================================================================  ==============================================
run   change in ``flow/demod_lane/grt.tcl``                             result
====  ================================================================  ==============================================
LT1   ``repair_design -cap_margin 25 -slew_margin 20`` after the last   the repair found 6 capacitance misses and added
      setup repair, each side with an incremental route                 7 buffers; the shift-hold session then stopped
                                                                        with GRT-0232 in its incremental route
LT2   the same repair without the extra incremental routes              stage ends with 4 registers at 0.31 to 0.40 pF
LT3   LT2 with ``-max_wire_length 400``                                 510 buffers in 335 nets; capacitance met on the
                                                                        estimates, but setup -1.954 ns against MS10's
                                                                        -1.280 ns there, and slew 3.06 ns at
                                                                        ``u_interp/_15502_``
LT4   the repair after the diodes' incremental route                    ``repair_design`` stopped with EST-0104
                                                                        (inconsistent parasitics state)
====  ================================================================  ==============================================

None of LT1 to LT4 was routed or signed off.

LT5 ran the global-route stage of 726bd18 from a new clock-tree database of the same flow (built again from
synthesis, with the same figures: the stage ends at setup -1.280 ns with the same six registers over 300 fF) and
read the largest loads of single-strength registers on the stage's own estimates after each of its steps:

================================================  ===================================  ======================
after                                             registers over 240 fF, worst         worst register
================================================  ===================================  ======================
the first global route                            4, 302.2 fF                          ``nbr_in_q[3]``
``repair_design -cap_margin 20`` and its reroute  0, 239.4 fF                          ``soft_sym[1]``
the setup and hold repair and its reroute         8 or more, 373.4 fF                  ``nbr_in_q[13]``
``repair_design -cap_margin 25`` and its reroute  1, 323.8 fF                          ``nbr_in_q[5]``
the diodes and their reroute                      6, 311.8 to 382.7 fF                 ``nbr_in_q[28]``
================================================  ===================================  ======================

Each repair brings the registers under its margin, and each reroute after it puts some of the long
``nbr_in_q`` to ``nbr_out_data`` nets on another detour. Which registers are over changes from one reroute to the
next, so no repair can stand last: a reroute must follow every change. The stage (``load_sizing.tcl``, 06797fe)
now gives each register whose load the diodes' reroute took over 80% of its limit the next size of its cell
(``sg13g2_sdfrbpq_2``, 600 fF), before the last legalising and route. On the same database it sized the six
registers (312 to 383 fF), and the stage ends with no capacitance violation, the same setup estimate
(-1.280 ns, 54 endpoints) and no capacitance violation after the shift-hold session either. The routed result
is MS11.

The lane in MS11
----------------

MS11 (``runs/top_route.rst``) ran the lane with the load sizing of 06797fe. The global-route stage (848 s) sized
the same six ``nbr_in_q`` registers as LT5 and ended with no capacitance violation. Detailed routing took 2,435 s
to 0 violations; the ECO read setup +0.159 ns, slew 0 and capacitance 0 before and after, and its check kept its
database. Sign-off: ``SIGNOFF PASS``, 29 checks, setup +0.159 ns, hold +0.082 ns, power 49.96 mW (the first
sign-off of the run ended ``SIGNOFF FAIL`` only on the pending row of the capacitance miss, under which nothing
failed; the row was taken out and the sign-off run again on the same build). The strict antenna check finds no net
over the limit in the lane's GDS.
