Runs
====

One row for each run that decided something. Slack is at the slow corner (1.08 V, 125 C) with 5% derates and 220 ps setup uncertainty, ideal clocks, placement wire estimates. Hold, overflow and DRC are not measured before the clock tree and routing, and show as a dash.

.. list-table::
   :header-rows: 1
   :widths: 6 14 12 26 8 8 6 6 6 14

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells, area
   * - R1
     - 12d3b52
     - lane
     - trial synthesis at 3, 4, 5 taps
     - \-
     - \-
     - \-
     - \-
     - \-
     - 36,672 / 40,622 / 45,213 cells
   * - R2
     - 12d3b52
     - lane, 4 taps
     - global placement, electrical repair only
     - -2.481
     - -216.1
     - \-
     - \-
     - \-
     - 40,622 cells, 586,248 um2
   * - R3
     - 2fd9f92
     - lane, 4 taps
     - R2 plus setup repair (trial)
     - -1.43
     - -12.01
     - \-
     - \-
     - \-
     - 42,687 cells placed
   * - R4
     - 8018570
     - lane, 3 taps
     - placement with setup repair, after the RTL fixes
     - +0.008
     - 0
     - \-
     - \-
     - \-
     - 34,221 cells
   * - R5
     - b18c2be
     - top
     - placement with setup repair, lane abstract of R2's flow
     - -0.918
     - -48.5
     - \-
     - 45 gcells (scratch global route)
     - \-
     - 34,709 cells, 502,719 um2, 62.3%
   * - R6
     - 9f112d7
     - lane, 3 taps
     - CI run of ``make lane-place``, setup margin 0.3 ns
     - +0.246
     - 0
     - \-
     - \-
     - \-
     - 34,221 cells, 554,687 um2 placed, 63%
   * - R7
     - e5d6e3b
     - lane, rebuilt
     - placement (``make lane-place``) and eight scan chains stitched
     - +0.102
     - 0
     - \-
     - \-
     - \-
     - 554,965 um2 placed, 1,948 x 248 sites
   * - R8
     - 3a5daa1
     - lane
     - clock tree, setup and hold repair
     - -0.163
     - -0.377
     - +0.076
     - \-
     - \-
     - 588,760 um2
   * - R9
     - 4a6f9fb
     - lane
     - global route with repair
     - -0.576
     - -9.71
     - +0.081
     - 22 gcells
     - \-
     - 593,686 um2
   * - R10
     - 4a6f9fb
     - lane
     - detailed route of R9, stopped unconverged after 25 iterations
     - \-
     - \-
     - \-
     - \-
     - 25 markers
     - \-
   * - R11
     - afb5080
     - lane
     - south pins 1.44 um apart: placement, tree, global route
     - +0.241 placed, -0.215 routed globally
     - -1.556
     - +0.081
     - 0
     - \-
     - 591,601 um2 after global route
   * - RT
     - 4be37bf
     - top
     - placement after the RTL retiming (``top_rtl_timing.rst``)
     - -1.267
     - -117.8
     - \-
     - \-
     - \-
     - 34,741 cells
   * - RT2
     - e217b53
     - top
     - placement after the second RTL round (``top_rtl_timing.rst``)
     - -1.227
     - -56.2
     - \-
     - \-
     - \-
     - \-
   * - TR1
     - 08f9ad9
     - top, old outline and RTL
     - clock tree, hold repair only; global route stopped
     - -3.396
     - -584.3
     - +0.050
     - did not converge
     - \-
     - 742 hold buffers
   * - TR2
     - 545cc6f
     - top, RTL of ad72c27
     - clock tree with gates moved up the root tree; global route overflows
     - \-
     - \-
     - +0.031
     - 232,262
     - \-
     - 1,039 hold buffers, 9.0 m of wire
   * - TR4
     - 7005cc3
     - top, RTL of 4be37bf
     - placement with the channels and end strips blocked, trial global route
     - -0.660
     - -142.9
     - \-
     - 9,782
     - \-
     - 4.81 m of wire, 55.7% at start
   * - TP
     - af320f3
     - top, both RTL rounds, blocked channels
     - placement (``make top-timing``)
     - -1.865
     - -225.2
     - \-
     - \-
     - \-
     - 34,197 cells, 55.98% at start, 63.1% placed
   * - TR5
     - 9ef6b24
     - top, RTL of 4ce8c6f
     - placement, tree on the lane's clock-tree abstract with split gates, setup and hold repair; global route stopped
     - -2.660
     - -743.7
     - +0.050
     - 12,158 after 20 iterations
     - \-
     - 34,236 cells placed, 63.1%
   * - R12
     - 4853384
     - lane
     - R11's placement; scan_out buffers, shift-mode hold repair, margins; routed to GDS and views
     - -0.161 routed globally, -0.612 extracted (sign-off)
     - -1.118 at global route
     - +0.067 extracted, both modes
     - 0
     - 0, antennas 0
     - 596,179 um2 final
   * - TR6
     - 4853384 and the region in ``top_route.rst``
     - top
     - central block region; global placement stopped (GPL-0301)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 12,127 cells in the region
   * - R13
     - cd098bc, before its last repair at global route
     - lane
     - R12's placement inputs with the fitted wire model (``flow/rc.tcl``); routed to GDS and views; whole sign-off run
     - -0.258 routed globally, +0.126 extracted (sign-off)
     - -2.127 at global route
     - +0.069 extracted
     - 0
     - 0, antennas 0; DRC and LVS pass
     - 600,938 um2 final; one pin 300.1 fF over 300
   * - R14
     - cd098bc
     - lane
     - R13 with a last electrical repair at global route; routed to GDS and views; whole sign-off run, recorded
     - -0.258 routed globally, +0.141 extracted (sign-off)
     - -2.127 at global route
     - +0.080 at global route; output hold in shift -0.114 extracted
     - 0
     - 0, antennas 0; DRC and LVS pass
     - 601,252 um2 routed
   * - R15
     - 52d4ed9 (flow), c2ddcaf (build)
     - lane
     - R14 with the shift-mode hold session repeated after global route; clean build to GDS and views; whole sign-off run, recorded
     - -0.258 routed globally, +0.055 extracted (sign-off)
     - -2.127 at global route
     - +0.080 at global route; +0.064 extracted at fast; output hold in shift +0.147 at fast
     - 0
     - 0, antennas 0; DRC and LVS pass; SIGNOFF PASS
     - 601,497 um2 routed
   * - TR7d
     - regions of ``flow/demod_top/regions.tcl`` (``TOP_REGIONS=1``)
     - top
     - units held in regions for global placement; placement and trial global route
     - -1.413 (placed report); -0.294 by the repair's own figure
     - -12.0
     - \-
     - 87,636 (placed, 3 it.)
     - \-
     - 34,510 cells, 63.5%
   * - TR8
     - 05735a1
     - top
     - free placement, tree on R14's views, global route with overflow allowed; machine shut down in global route
     - -2.333 placed; -2.674 after the tree
     - \-
     - +0.050 after the tree
     - 13,150 (placed, 3 it.)
     - \-
     - \-
   * - TR9
     - working copy of ``regions.tcl`` (``central``)
     - top
     - window and loops held in a central region; placement and trial global route
     - -2.402 (placed report)
     - -11.9
     - \-
     - 1,284 (placed, 3 it.)
     - \-
     - 34,036 cells, 62.9%
   * - TR10
     - c2ddcaf (``TOP_REGIONS=0``)
     - top
     - free placement, as TR8; tree; stopped in global route
     - -2.309 placed; -2.529 after the tree
     - -693.4 placed; -423.8 after the tree
     - +0.048 after the tree
     - 13,150 (placed, 3 it.)
     - \-
     - 34,213 cells, 63.1%
   * - TR11
     - f3bd167
     - top
     - central region, buffer chains removed; tree on the lane's clock-tree abstract; routed to GDS; whole sign-off run, recorded
     - -1.094 placed; -1.488 after the tree; -4.382 extracted (sign-off)
     - -4.96 placed; -11.2 after the tree; -617.2 extracted
     - +0.050 after the tree; -0.024 extracted at fast
     - 2,274 (10 it., allowed)
     - 250 after 20 iterations; KLayout 118; LVS 11 shorts
     - 38,455 cells, 606,293 um2, 69.25% final
   * - TR13
     - f24d325
     - top
     - TR11 with the fitted wire model from the tree on and the repair at global route; detailed routing stopped on a plateau
     - -2.031 after the tree; -1.922 at global route
     - -19.1 after the tree; -152.4 at global route
     - +0.050 at global route
     - 2,253 (10 it., allowed)
     - 65 to 120 from iteration 13 to 18, stopped
     - \-
   * - TR14
     - 452599a
     - top
     - TR13's flow with wide TopMetal2 straps, split clock leaves, shift-mode tree balance and scan_out arcs in the lane views; routed, ECO, GDS, whole sign-off
     - -1.094 placed; -2.125 after the tree; -1.829 at global route
     - -4.96 placed; -43.5 after the tree; -51.7 at global route
     - +0.080 at global route
     - 2,129 (10 it., allowed)
     - 22 after 60 iterations, 19 after the ECO
     - 39,463 cells, 70.63% final
   * - TR15
     - e3e48f3
     - top
     - TR14 with the correlator's decision stage held in a box; detailed routing to 22 violations after two rounds of 30 iterations, not finished or signed off
     - -0.055 placed; -1.619 after the tree; -1.721 at global route
     - -0.50 placed; -36.0 after the tree; -47.7 at global route
     - -0.009 at global route (one SRAM pin)
     - 2,539 (10 it., allowed)
     - \-
     - 33,947 placed, 62.7%
   * - TR16
     - 4c0ed0b
     - top
     - TR15 with the window's one-hot head, the new scan port budgets and a 0.6 ns slew target; stopped at global route
     - -0.039 placed; -1.468 after the tree
     - -0.14 placed; -14.6 after the tree
     - \-
     - 26,287 (first global route)
     - \-
     - 36,219 placed, 66.7%
   * - TR17
     - f050223
     - top
     - TR16 without the slew target; routed, ECO, GDS, whole sign-off
     - -0.261 placed; -1.477 after the tree; -1.789 at global route (-0.787 on the functional SDC alone)
     - -0.90 placed; -8.4 after the tree; -28.3 at global route (endpoints)
     - +0.066 at global route
     - 2,759 (10 it., allowed)
     - 86 after 60 iterations, 26 after the ECO
     - 38,618 cells, 70.02% final
   * - TR18
     - 8a1da1a
     - top
     - TR17's placement; flow SDC without the lanes' scan inputs on the functional clocks, repair at global route with capacitance and slew margins, shift balance with buffers; routed, ECO, GDS; timed on an extraction like sign-off's, no whole sign-off run
     - -0.394 after the tree; -0.697 at global route; -0.928 extracted
     - -1.4 after the tree; -5.9 at global route (endpoints); -95.3 extracted
     - +0.075 after the tree, +0.080 at global route, +0.033 extracted
     - 2,764 (10 it., allowed)
     - 55 after 29 iterations and three antenna rounds, 32 after the ECO
     - 38,757 cells, 70.26% final
   * - TR18b
     - 345c487
     - top
     - TR18's routing ECO database through the lane clock balance into the final stage; whole sign-off (SIGNOFF OPEN, 25 checks pass)
     - -0.928 at sign-off
     - -95.9 at sign-off
     - +0.039 at sign-off
     - as TR18
     - 8 after the lane clock balance; sign-off routing and LVS shorts on one net in lane 1
     - TR18's 38,757 cells and two clock buffers
   * - TR18c
     - eb61ba2
     - top
     - TR18's detailed route through the routing ECO in boxes (1b836a4), the lane clock balance and the final stage; whole sign-off (SIGNOFF OPEN, 27 checks pass)
     - -0.928 at sign-off
     - -96.2 at sign-off
     - +0.039 at sign-off
     - as TR18
     - 5 after the routing ECO, 0 after the lane clock balance; sign-off routing, LVS and DRC pass
     - 38,758 cells, 70.26% final
   * - TR19
     - 2b505a7
     - top
     - window select and head copies, LMS sum registered; synthesis to global route (the first placement stopped on a port buffer inside lane 1, DPL-0036, before off_blocks.tcl)
     - -0.045 placed; -0.490 after the tree; -1.003 at global route
     - -0.51 placed; -6.6 after the tree; -34.3 at global route (endpoints)
     - +0.078 after the tree, +0.070 at global route
     - 3,107 (10 it., allowed)
     - \-
     - 33,433 cells synthesized; 62.5% placed
   * - TR19b
     - e9134b7 without its packer and LMS changes
     - top
     - NCO carry select and carry-save match count; to global route twice, with the window box (bc744bf) and without it
     - with the box -0.055 placed, -0.545 after the tree, -0.198 at global route; without -0.064, -0.410, -0.159
     - with the box -0.61, -6.1, -2.9 (endpoints); without -0.34, -2.8, -1.1
     - with the box +0.080 at global route; without +0.041
     - with the box 2,390; without 3,111 (10 it., allowed)
     - \-
     - 34,026 and 34,092 top cells placed, 62.6%
   * - TR19c
     - bc744bf
     - top
     - the RTL of e9134b7 with the window box; synthesis to global route, the database the next detailed route starts from
     - -0.297 placed; -0.650 after the tree; -0.535 at global route
     - -1.51 placed; -10.6 after the tree; -3.6 at global route (endpoints)
     - +0.079 after the tree, +0.080 at global route
     - 1,734 (10 it., allowed)
     - \-
     - 34,354 top cells placed, 62.1%; start 55.57%
   * - TR19e
     - e9e1113
     - top
     - TR19c's placement with the early-leaf balance after the tree (leaf_balance.tcl); to global route
     - -0.650 after the tree; -0.544 at global route
     - -10.9 after the tree; -2.6 at global route (endpoints)
     - +0.071 after the tree, +0.080 at global route
     - 1,718 (10 it., allowed)
     - \-
     - TR19c's cells and 143 clock buffers
   * - TR20
     - 1eb15c8 (flow), RTL e9134b7
     - top
     - the frozen RTL from synthesis to GDS (make top-routed, eight threads, TR19e's placement and tree); whole sign-off run, recorded
     - -0.544 at global route; -1.627 extracted (sign-off), 414 endpoints
     - -2.6 at global route (endpoints); -188.5 extracted
     - +0.080 at global route; +0.012 extracted at fast
     - 1,718 (10 it., allowed)
     - 1 router short after the ECO, not found by sign-off; routing, DRC and LVS pass at sign-off
     - 40,500 top cells, 642,544 um2 final, 70.52%
   * - TR20p
     - 1eb15c8 + a scratch RTL change
     - top
     - a register stage after the packer's 45-degree turn (not committed); bench 18 of 18; placed, then stopped in global route
     - -1.606 at the end of the placement stage (``u_correlator.sync_align[1]``)
     - -13.8 there (endpoints)
     - \-
     - \-
     - \-
     - 81 registers more
   * - TR20a
     - 1eb15c8 + scratch flow
     - top
     - rows out under the placement blockages, regions kept to the end (window box 1,650 to 2,360 um), no second global placement; placed
     - -1.588 placed
     - -81.1 placed
     - \-
     - \-
     - \-
     - \-
   * - TR20b
     - 1eb15c8 + scratch flow
     - top
     - as TR20a with only the window (1,690 to 2,320 um) and decision boxes, PLACE_DENSITY 0.66; placed, stopped after the tree
     - -0.620 placed; -1.207 after the tree
     - -37.0 placed
     - \-
     - \-
     - \-
     - \-
   * - TR20t
     - 1eb15c8, ``GPL_TIMING_DRIVEN=1``
     - top
     - timing-driven global placement; to global route
     - -0.178 placed; -0.546 after the tree; -0.553 at global route
     - -0.40 placed; -20.0 at global route (endpoints)
     - +0.080 after the tree, +0.081 at global route
     - 5,376 (10 it., allowed)
     - \-
     - 35,109 top cells placed, 524,982 um2
   * - TR20l
     - a9b60c1, ``TOP_LANE_CLOCK_FIRST=0.25``
     - top
     - the lane clock balance again on TR20's routed database with a 0.25 ns first threshold (two threads), final stage, the sign-off command's timing groups and flat timing
     - -1.627 extracted (sign-off), as TR20; flat -1.637
     - -188.5 extracted
     - +0.012 at fast; flat shift-mode +0.024 at slow, -0.068 at fast (5 endpoints)
     - \-
     - 0 router violations on the new buffer's nets
     - one ``sg13g2_buf_4`` ahead of lane 3 (+0.288 ns)
   * - TR20e
     - a9b60c1 (``make top-timing-eco``)
     - top
     - the resizing ECO on a copy of TR20's lane clock balance database (two threads), final stage and the sign-off command's timing groups; outside the final stage
     - -1.383 on the extraction before routing; -1.389 extracted after routing, 265 endpoints
     - -86.7 before routing; -83.7 extracted
     - +0.006 at fast
     - \-
     - 24 router violations left on the ECO's 293 nets
     - 125 cells resized in place
   * - TR21w
     - a9b60c1's ``top_rc.tcl``, set through the environment
     - top
     - TR20's placement; the tree and global route on the top's own wire model (five threads)
     - -0.890 after the tree; -0.465 at global route
     - -24.8 after the tree; -6.6 at global route (endpoints)
     - +0.076 after the tree, +0.039 at global route
     - 1,762 (10 it., allowed)
     - \-
     - 924 buffers in the repair after global routing (TR20 765)
   * - TR21x
     - as TR21w, with a scratch copy of the flow doing what ``TOP_CLOCK_SPLIT=all`` and ``TOP_GRT_MAX_WIRE=2000`` do
     - top
     - TR20's placement; the tree and global route (five threads)
     - -0.890 after the tree; -0.992 at global route
     - -25.2 after the tree; -15.0 at global route (endpoints)
     - +0.076 after the tree, +0.080 at global route
     - 1,787 (10 it., allowed)
     - \-
     - 94 clock buffers split off (TR20 40); 1,027 repair buffers
   * - TR21y
     - a9b60c1, ``TOP_RC=flow/demod_top/top_rc.tcl TOP_CLOCK_SPLIT=all``
     - top
     - TR20's placement; the tree and global route (three threads)
     - -0.890 after the tree; -0.771 at global route
     - -25.2 after the tree; -10.3 at global route (endpoints)
     - +0.076 after the tree, +0.012 at global route
     - 1,787 (10 it., allowed)
     - \-
     - 94 clock buffers split off
   * - TR21z
     - a9b60c1, ``TOP_RC=flow/demod_top/top_rc.tcl TOP_GRT_MAX_WIRE=2000``
     - top
     - TR21w's tree; global route (two threads)
     - -0.720 at global route
     - -8.0 at global route (endpoints)
     - +0.081 at global route
     - 1,762 (10 it., allowed)
     - \-
     - 1,038 repair buffers
   * - MS1
     - bc15799
     - both
     - ``make signoff`` on a fresh clone, empty build folder: the lane to views and its sign-off, the top to detailed route, stopped in its sixteenth iteration
     - lane +0.055 (sign-off); top -0.650 after the tree, -0.544 at global route, as TR20
     - \-
     - lane +0.064 (sign-off)
     - top 1,718 (10 it., allowed)
     - top route: 97 violations after 15 iterations (TR20: 88, then 1 after its first pass)
     - lane byte for byte R15; top placement byte for byte TR20's, tree numbered differently
   * - CT1
     - fc0eb69
     - top
     - TR20's placement; the tree stage again under ``taskset -c 0-7`` (eight threads)
     - \-
     - \-
     - \-
     - \-
     - \-
     - tree byte for byte TR20's
   * - CT2
     - fc0eb69
     - top
     - TR20's placement; the tree stage again on fifteen CPUs with ``OMP_NUM_THREADS=8`` (eight threads)
     - \-
     - \-
     - \-
     - \-
     - \-
     - tree byte for byte MS1's
   * - MS2
     - fc0eb69 (top pinned by hand to CPUs 0 to 7 from its tree on)
     - both
     - ``make signoff`` on a fresh clone, in one piece: 14,876 s, exit status 1; the top's detailed route bounded at iteration 14
     - lane +0.055 (sign-off); top -1.634 (sign-off), -1.644 flat
     - top -188.2 (416 endpoints)
     - lane +0.064; top +0.010 flat at fast; shift -0.085 flat at fast
     - top 1,718 (10 it., allowed)
     - top 178 router violations; sign-off routing (7 shorts) and LVS (5 shorts) fail
     - lane byte for byte R15; top tree byte for byte TR20's; top ``SIGNOFF FAIL``, 25 checks pass
   * - TR21
     - fc0eb69, ``TOP_RC=flow/demod_top/top_rc.tcl``
     - top
     - TR21w's tree and global route; detailed route bounded at 14 (CPUs 8 to 14), stopped in the antenna repair
     - \-
     - \-
     - \-
     - 1,762 (10 it., allowed)
     - 342 after iteration 14, 545 after two reroutes
     - \-
   * - MS3
     - c548231
     - both
     - ``make signoff`` on a fresh clone, beside the trials; lane to sign-off, top through detailed route (still in its routing ECO when recorded)
     - lane +0.055 (sign-off); top -0.544 at global route, as TR20
     - \-
     - lane +0.064
     - top 1,718 (10 it., allowed)
     - top 1 router violation reported, routed database byte for byte TR20's
     - lane ``SIGNOFF PASS`` (29 checks), IR drop 0.401% on the new feed points; top placement, tree and route byte for byte TR20's
   * - T1
     - c548231 with a first clock_trunk.tcl (not committed), ``TOP_CLOCK_TRUNK=1``
     - top
     - TR20's placement; the tree stage and global route with the core_clk trunk and cluster roots (CPUs 8 to 14, seven threads)
     - -0.593 after the tree; -0.486 at global route
     - -10.0 after the tree; -10.4 at global route
     - +0.074 after the tree (259 hold buffers)
     - 1,250 (10 it., allowed)
     - \-
     - top core_clk registers 2.81 to 3.61 ns at slow; SRAM A_CLK 0.8 ns early
   * - T2
     - T1 with the SRAM write clock balance and the inner-node leaves
     - top
     - TR20's placement; the tree stage, stopped in its repair once its A_CLK buffers, placed at the SRAM's origin, overshot by 0.5 to 0.6 ns
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - T3
     - 47f0e3e, ``TOP_CLOCK_TRUNK=1``
     - top
     - TR20's placement; the tree stage with gate roots, three balance passes and buffers at the pins, then the whole back end to GDS (CPUs 8 to 14, seven threads); the sign-off command's timing groups and flat timing on the final database
     - -0.498 after the tree; -0.505 at global route; -0.408 extracted (sign-off), 80 endpoints
     - -5.75 after the tree; -11.45 extracted
     - -0.014 at fast (2 endpoints); shift -0.836 flat at slow
     - 1,209 (10 it., allowed)
     - 3 router violations in the final database (checker)
     - flat insertion 3.610 ns and skew 0.498 ns (both met); clock slew 439.8 ps at 989 pins
   * - T4
     - cc0b8cc
     - top
     - T3 with the gate leaves and the ring balance, TR20's placement through detailed route (CPUs 8 to 14); the sign-off command's timing groups and flat timing on the routed database; the routing ECO not finished when recorded
     - -0.498 after the tree; -0.211 at global route; -0.504 extracted, 79 endpoints
     - -7.17 after the tree; -11.16 extracted
     - +0.028 at fast; shift -0.456 flat at slow
     - 1,218 (10 it., allowed)
     - 2 after detailed routing
     - flat insertion 3.470 ns and skew 0.408 ns (met); clock slew 405.2 ps at 27 pins
   * - TW1
     - 6bfe5a8 with ``TOP_WINDOW_HOLD=1``, ``TOP_CLOCK_TRUNK=1``
     - top
     - placement with the window's cells held through the second global placement and the select copies in the box (CPUs 8 to 14); the second placement diverged (GPL-0305)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 6,658 cells in the window box
   * - TW2
     - TW1 with ``TOP_WINDOW_BOX="1650 42 2360 350"``
     - top
     - placement; both global placements diverged (GPL-0999, then GPL-0305)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - TW3
     - TW1 with every cell legalised before the window is held
     - top
     - placement; detailed placement with the regions in force stopped (DPL-0017)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - MS5
     - a75aa2c
     - both
     - ``make signoff`` on a fresh clone of the reset mend, beside L1 and L2; both levels to sign-off, own checks and hand-off (14,539 s)
     - lane -0.305, top -0.732 (sign-off)
     - lane -2.43, top -26.8
     - lane +0.059, top +0.052; flat shift -0.494
     - top 1,375 (allowed)
     - lane 0; top 0 in the final database
     - lane 34,488 synthesized cells, ``SIGNOFF FAIL`` (slack, slew, die-area goal); top 35,796, ``SIGNOFF FAIL`` (levels; open slack, clocks, electrical); flat insertion 3.444 ns and skew 0.394 ns met
   * - L1
     - a75aa2c with the lane's outline at 1,946 sites and the global-route changes of b246114
     - lane
     - ``make lane`` and sign-off in a worktree (CPUs 8 to 14)
     - -0.213 at global route; -0.533 (sign-off)
     - -4.86
     - +0.059
     - \-
     - 0 at sign-off (1 in the router's last report)
     - ``SIGNOFF FAIL``, 27 pass (slack, record); die-area goal and slew met, IR drop 0.457%
   * - L2
     - b246114 (L1 with useful skew at ``u_derot/u_point_on.d_q`` and the lane ECO stage)
     - lane
     - ``make lane`` from the tree stage on L1's placement, and sign-off
     - +0.078 before the ECO; +0.120 (sign-off)
     - 0
     - +0.006
     - \-
     - 0
     - ``SIGNOFF PASS``, 29 checks (lock not compared in the worktree); IR drop 0.437%
   * - MS6
     - 4222765
     - both
     - ``make signoff`` on a fresh clone (the RTL of a75aa2c, the lane flow of b246114), beside TE1 and TS1; both levels to sign-off, own checks and hand-off
     - lane +0.120, top -0.744 (sign-off); top recovery -0.141
     - lane 0, top -17.3
     - lane +0.071 (shift-mode output +0.006), top +0.065; flat shift -0.340
     - top 1,551 (allowed)
     - lane 0; top 0 in the final database
     - lane 34,488 synthesized cells, ``SIGNOFF PASS`` (29, the lock among them); top 35,796, ``SIGNOFF OPEN`` (27 pass, levels among them; open slack, clocks, electrical); flat insertion 3.673 ns and skew 0.689 ns (0.457 ns with the ``d_q`` row of 1e4a465) met
   * - TE1
     - a75aa2c (``flow/demod_top/timing_eco.sh`` outside make)
     - top
     - the resizing ECO on a copy of MS5's lane clock balance database (four threads, CPUs 8 to 11); stopped after five detailed-route iterations
     - -0.732 before; -0.541 on the extraction before routing
     - -26.8 before; -4.75
     - \-
     - \-
     - 18 router violations left on the ECO's 176 nets when stopped
     - 66 cells resized in place
   * - TS1
     - 8cb0256's ``clock_leaves.tcl`` with ``TOP_CLOCK_SPLIT=sinks``
     - top
     - the tree stage on MS5's placement (four threads, CPUs 8 to 11)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 24 ``adc_wclk`` nets split with 37 buffers; clock pins over 150 ps at typical 36 to 10; ``adc_in_data`` arrival spread 0.325 to 0.531 ns
   * - TE2
     - 4222765 (``flow/demod_top/timing_eco.sh`` outside make)
     - top
     - the resizing ECO on a copy of MS6's lane clock balance database (four threads, CPUs 8 to 11); stopped before its reroute
     - -0.744 before; -0.683 on the extraction before routing
     - -18.5 before (setup and recovery); -4.6
     - \-
     - \-
     - \-
     - 68 cells resized in place
   * - RR1
     - ec035c7's ``flow/reset_trees.tcl`` outside make
     - top
     - ``repair_reset_trees 0.5`` on MS6's tree and global-route databases, an STA session at slow without OCV (one thread, CPUs 8 and 9)
     - recovery -0.822 to +1.435 (tree estimates), -0.310 to +1.385 (global-route estimates)
     - \-
     - \-
     - \-
     - \-
     - 100 and 35 cells upsized, most ``sg13g2_buf_1`` to ``sg13g2_buf_2``
   * - MS7
     - 857e097
     - both
     - ``make signoff`` on a fresh clone (CAR_GAIN 0xD4 and the reset-tree step), from 07:22; the lane signed off, the top stopped in detailed routing by the session's end
     - lane +0.120 (sign-off); top -0.871 after the repair at global route (MS6 -0.261); top recovery +1.265 at global route
     - \-
     - lane +0.006 (shift-mode output)
     - top 1,440 (allowed)
     - \-
     - lane ``SIGNOFF PASS`` (29, the lock among them) on a lane with MS6's tree and global-route databases byte for byte; top 35,815 synthesized, 39,404 after global route
   * - MS7b
     - d3a0eb9
     - both
     - ``make signoff`` from a clean checkout, finished in 15,152 s, exit status 1
     - top -1.362 (sign-off), recovery +1.118
     - top -34.84
     - \-
     - top 1,440 (allowed)
     - top 2 router violations, two Metal5 shorts (routing and LVS fail)
     - lane ``SIGNOFF PASS`` (29); top slew over at 7 pins, clock slew at 27
   * - MS8
     - f3e0937
     - both
     - ``make signoff`` on a fresh clone (the carrier integrator hold), finished in 12,137 s, exit status 1
     - lane +0.120; top -0.757 (sign-off), -0.407 after the repair at global route; top recovery +1.051
     - top -24.57
     - lane +0.006 (shift-mode output); top +0.061 at fast
     - top 1,303 (allowed)
     - top 2 after detailed routing, 0 after the route ECO; routing, LVS and DRC pass at both levels
     - lane ``SIGNOFF PASS`` (29); top ``SIGNOFF OPEN`` (27 pass; slack, clocks, electrical open); top 36,330 synthesized, 40,171 in the final database
   * - TE3
     - f3e0937, ``make top-timing-eco`` outside the flow
     - top
     - resizing ECO on MS8's ``clock_eco.odb`` (60 cells), reroute of 133 nets; a trial
     - -0.567 (sign-off check on the result; MS8 -0.757)
     - -6.35
     - -0.017 at fast (one endpoint)
     - \-
     - 2 Metal5 shorts
     - not in the flow
   * - MS9
     - 4c0e39f (lane ECO stage rerun on af0f379)
     - both
     - ``make signoff`` in the working tree (antenna diodes under the lane's input pins and at the SRAM inputs); the lane finished, the top stopped in detailed routing
     - lane +0.067 on the routed database at the ECO's extraction; -4.804 at sign-off after the ECO's reroute, which the ECO check then dropped
     - \-
     - \-
     - top 1,259 (allowed)
     - lane 0 after detailed routing; top 15 when stopped
     - lane with the ECO ``SIGNOFF FAIL`` (slack, electrical); without it ``SIGNOFF FAIL`` (electrical: capacitance at 4 pins), setup +0.067; strict antenna check of both lane GDS: 0 faults; top not measured
   * - MS10
     - 726bd18
     - both
     - ``make signoff`` on a fresh clone (the antenna diodes of MS9, the lane ECO's capacitance step and its check), finished in 16,194 s, exit status 1
     - lane +0.067 (the ECO dropped: -3.708 after it); top -0.725 (sign-off)
     - top -14.64
     - lane +0.086; top met
     - top 1,267 (allowed)
     - top 1 after detailed routing, 0 in the final database; routing, LVS and DRC pass at both levels
     - lane ``SIGNOFF OPEN`` (28 pass; electrical: capacitance at 4 pins); top ``SIGNOFF OPEN`` (26 pass; slack, clocks, electrical, levels open); strict antenna check: lane 0 nets, top 2 (219 and 200, on Metal3)
   * - LT5
     - 726bd18 (lane global-route stage with load probes)
     - lane
     - the global-route stage from a new clock-tree database, loads of single-strength registers read after each step
     - -1.280 (stage estimate)
     - \-
     - \-
     - \-
     - \-
     - not routed; six ``nbr_in_q`` registers at 312 to 383 fF after the diodes' reroute, each repair undone by the next reroute
   * - MS11
     - 06797fe (pending row of the lane's capacitance taken out in 0283ba7 before the lane's second sign-off)
     - both
     - ``make signoff`` on a fresh clone (the lane's load sizing at global route)
     - lane +0.159; top -0.496 (sign-off)
     - top -15.38
     - lane +0.082; top met
     - top 1,252 (allowed)
     - lane 0; top 1 after detailed routing, 0 in the final database; routing, LVS and DRC pass at both levels
     - lane ``SIGNOFF PASS`` (29); top ``SIGNOFF OPEN`` (27 pass; slack, clocks, electrical open); ADC1, a placement trial beside it

Records: ``lane_timing.rst`` (R1 to R4 and R6), ``top_placement.rst`` (R5), ``lane_route.rst`` (R7 to R15, L1, L2, the lanes of MS6, MS7, MS8, MS9, MS10 and MS11, LT1 to LT5), ``top_rtl_timing.rst`` (RT, RT2, and the third RTL round with TR19 to TR19c) and ``top_route.rst`` (TR1, TR2, TR4, TP, TR5 to TR11, TR13 to TR21z, MS1, CT1, CT2, MS2, MS3, T1 to T4, TW1 to TW3, MS5, TE1, TS1, MS6, TE2, RR1, MS7, MS7b, MS8, TE3, MS9, MS10, MS11, ADC1). Function runs, with the model's carrier sweeps MC1, MC2 and MC3, are in ``function.rst``.
