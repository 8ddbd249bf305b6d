Top RTL timing
==============

R5 left the placed top at -0.918 ns (TNS -48.5 ns) against a limit of -0.36 ns. We worked the worst paths back into the top's RTL (``rtl/top``) without adding a cycle to either loop: the carrier loop stays at 9 edges and the timing loop at 10, and every change is bit-exact with the model. Each change passed ``signoff run signoff/demod_top.toml --only lock,design,bench`` (all 12 runs) before its commit, and ``make model-test`` passed on the final state.

All runs below read the lane abstract frozen in ``build/lane_abstract_placed`` (lane 1,948 sites x 248 rows, smaller than R5's), on four threads, with ``make -o lane-abstract top-timing``. Slack is at the slow corner with ideal clocks and placement wire estimates, so the figures are estimates.

Placement context
-----------------

The outline of 5ba15f1 grows the die until the top starts at 56%. With the RTL of a836e99 (before these changes) the committed flow stopped in detailed placement::

    [INFO DPL-0035]  u_window.g_slot\[1\].word\[33\]$_DFF_P_
    [ERROR DPL-0036] Detailed placement failed.

Global placement leaves a few hundred cells on top of the lanes (360 here, 285 in a run on the earlier outline), and detailed placement moves them out within 500 sites and 100 rows. This flop sat too deep inside ``u_lane2`` for that window. The same flow with ``DETAIL_PLACEMENT_ARGS="-max_displacement {1000 1000}"`` legalised it, but the moved cells left -15.6 ns ahead of repair. The placement flow is not part of this work, so we compared the RTL in two ways:

- on the committed flow and outline, where some later commits placed (among them the final one) and others stopped in the same way,
- on a scratch copy of the tree with the outline of 8c9be58 (the die of the lanes alone, 72% of the top area used), where a836e99 and a967eb7 both place with the stock settings.

Causes and fixes
----------------

- Sample buffer (f5ff8f1). Each synchronised Gray pointer was converted by a chain of eight XOR gates (``read_ptr_seen`` at -2.97 ns), and each pointer incremented through an adder whose carry-in was the full or empty compare (``write_ptr`` at -1.85 ns). The conversion is now a parity tree, and the pointers load a precomputed increment under their enable.
- Carrier filter (16e7dc8). The omega update shifted each of the four errors on its own and summed five operands. The errors now form a carry-save pair first, and each half is shifted (a left shift, which is linear modulo 2^27), so one 3:2 row and the final adder follow the shifters. kp and ki are registered in the unit, because the omega path spent 2.3 ns fanning ``car_gain`` out of the register file.
- LMS step (874b8c7). Three chained adders and the rounding adder became one carry-save sum, and the step shift and rounding term are registered in the unit.
- Timing filter (00adb9e, 5a68020). The gains are registered in the unit, with the values of ``e_sum`` at which prop and the integrator step clamp, so the clamps compare ``e_sum`` beside the shifters instead of after them.
- Correlator (6299e15, 9698848, ad72c27, 4be37bf). The threshold, ``32 - T`` and the mode are registered beside the match logic, because the worst path started at ``ctrl[0]``. Each candidate's start is registered with its counts, so the winner selects it instead of adding to it. The mode then still drove 128 match bits through a 3.7 ns buffer tree, so both first counts are formed and the mode selects one of them.
- Packer (f95ec7e, 61eb56e). ``negate()`` of a 45-degree turn is formed as its own product, without a second carry chain, and held_valid no longer enables the 250 pair registers or gates the frame match in the data path.
- Timing NCO (d2fdbfb). The position register holds P - 1.0, so the shifter selects and the issue rule take the window offset straight from it.

The four settings and the mode bit that are now registered twice take effect one cycle after a write lands (``datapath.rst``). The assertions of five units now start at the first reset that is low at three edges (a836e99), because from a random start they fired before the first reset. A packer that sends ``sym_valid`` 0101 for 0011 still fails ``a_valid_lowest`` after the reset.

Results
-------

=====================================  =========  ========  ==========  =========  ===========
run                                    commit     WNS (ns)  TNS (ns)    top cells  utilization
=====================================  =========  ========  ==========  =========  ===========
R5, for reference                      b18c2be    -0.918    -48.5       34,709     62.3%
committed outline, before              a836e99    stopped in detailed placement (DPL-0036)
committed outline, before, wider DPL   a836e99    -2.969    -1,502.7    35,311     65.8%
committed outline                      61eb56e    -1.330    -129.2      34,373     64.8%
committed outline                      a967eb7    stopped in detailed placement (DPL-0036)
committed outline                      ad72c27    -4.293    -1,165.8    35,006     65.7%
committed outline, after              4be37bf    -1.267    -117.8      34,741     64.1%
outline of 8c9be58, before             a836e99    -3.085    -471.6      34,696     72.1%
outline of 8c9be58                     f95ec7e    -4.131    -296.5      34,665     71.9%
outline of 8c9be58                     a967eb7    -1.928    -230.7      34,880     72.8%
outline of 8c9be58                     ad72c27    stopped in detailed placement (DPL-0036)
outline of 8c9be58, wider DPL          ad72c27    -5.083    -955.9      34,436     72.3%
=====================================  =========  ========  ==========  =========  ===========

The spread between runs is larger than any single change. 61eb56e and ad72c27 differ only in three RTL edits (the position offset and the correlator's mode and starts), yet the second placement spread the top's cells up the channels and end strips beside the lanes, and every unit lost 2 to 3 ns. The totals above therefore show the placement as much as the RTL. The changes are judged better by the paths they remove, which the unit table and the path list follow.

Worst slack and TNS by unit on the outline of 8c9be58 (failing endpoints in brackets):

=============================  ====================  ====================
endpoints                      before (a836e99)      after (a967eb7)
=============================  ====================  ====================
u_buffer                       -3.021, -22.0 (27)    -0.996, -19.4 (51)
u_carrier                      -2.306, -59.6 (74)    -1.889, -33.7 (53)
u_correlator                   -3.085, -103.5 (92)   -1.928, -84.2 (85)
u_lms                          -2.408, -80.8 (72)    -1.568, -37.9 (74)
u_packer                       -1.624, -69.6 (93)    -0.937, -18.0 (48)
u_timing                       -0.727, -12.9 (40)    -0.875, -10.8 (37)
u_window                       -1.203, -14.3 (57)    -1.379, -13.1 (40)
lane pins ``cfg_delay``        -1.441, -16.6 (21)    -1.306, -13.5 (20)
lane pins ``core_rst_n``       -2.314, -5.5 (3)      -0.132, -0.2 (2)
reset recovery in the top      -0.914, -86.8 (226)   none failing
=============================  ====================  ====================

Each cell gives worst slack and TNS in ns. The reset recovery and lane reset figures move with placement rather than with these changes, since no change touched the reset network. A scratch script (not committed) grouped the failing endpoints of each placed database by instance.

The worst paths after the changes, from the same report::

    u_correlator.threshold_inverted[5] -> u_correlator.sync_group[7]   -1.928   ten-bit ripple after the priority logic
    u_carrier.car_omega[4] -> u_carrier.car_phase[46]                   -1.889   five-operand look-ahead sum
    u_lms.grad_held[3] -> u_lms.step[7]                                 -1.568   sum and step shift
    u_timing.position[1] -> u_window.stage_words[2]                     -1.379   NCO, drop rule and staging count
    u_buffer.u_sbuf3.u_macro -> read_data[10]                           -0.996   SRAM read access

The first of these led to ad72c27, and the mode's buffer tree seen at ad72c27 led to 4be37bf. On the outline of 8c9be58 ad72c27 stopped in detailed placement (DPL-0036 on ``u_correlator.threshold[4]``), and with the wider window its moved cells cost more than the RTL gained, so the last two commits are measured on the committed outline. There the final state (4be37bf) reports::

    worst slack max -1.267
    tns max -117.847

    u_carrier.phase[1] -> u_carrier.car_phase[37]                       -1.267   look-ahead sum
    u_regs.cfg_sync_q[0] -> u_correlator.count_first[10]                -1.106   sync word from the register file, match, count
    u_lms.step_index[0] -> u_lms.tap_value[2]                           -0.974   tap select, subtract, saturate
    u_timing.err_in[1] -> u_timing.integ_step[12]                       -0.749   error sum and step
    u_buffer.u_sbuf3.u_macro -> read_data[17]                           -0.745   SRAM read access
    u_packer.pair_sum[18] -> u_packer.current[35]                       -0.566   45-degree turn

with 43 failing endpoints in ``u_carrier``, 37 in ``u_correlator``, 55 in ``u_lms``, 52 in ``u_buffer``, 28 in ``u_timing``, 25 in ``u_packer``, 13 in ``u_window`` and 14 at lane pins.

What is left
------------

- The target of -0.36 ns is not met. The best figure, -1.267 ns (TNS -117.8 ns), is on the committed flow at 4be37bf.
- Detailed placement is fragile on both outlines. With the stock displacement window it failed at a836e99 and a967eb7 on the committed outline, and at ad72c27 on the outline of 8c9be58, each time on one flop that global placement left inside a lane. This needs a fix in the placement flow (a wider window or keeping cells off the lanes), not in the RTL.
- The SRAM read into its read register (``u_buffer``, -1.0 ns) is the SRAM's access time with ideal clocks. The clock schedule's -1.0 ns offset on ``B_CLK`` covers it, and it is not an RTL path.
- Setup repair strings 14 to 18 ``rebuffer`` cells (``sg13g2_buf_1``) along the carrier look-ahead and correlator paths, about 1.5 ns each time. That is flow work as well.
- The carrier look-ahead (``car_omega`` or ``prop`` into ``car_phase`` and ``car_phase_mid``, -1.9 ns) still forms a five-operand 24-bit sum in the NCO cycle, and its registers sit beside the far lanes. Without a new loop edge this needs the omega multiples kept beside omega. With one more edge the carrier loop would take 10 of its 10 cycles, and the model's carrier latency would have to grow by one.
- The LMS step and tap update, the timing NCO with the drop rule, the correlator's sync word from the register file and the lanes' ``cfg_delay`` pins (2.1 ns of setup inside the lane abstract) remain, at -0.7 to -1.6 ns depending on the run.
- The reset network (recovery checks in the top and the lanes' ``core_rst_n``) is built by the resizer from single-drive buffers, and its slack moved between runs by up to 2 ns. No change here touched it.
- From a random start (Verilator with ``+verilator+rand+reset+2``, reset run) the lanes' own assertions still fire before the first reset: ``a_link_own_stage``, ``a_link_forward_stage``, ``a_phase_error_stage``, ``a_timing_error_stage``, ``u_interp.a_taps_in_window`` and ``u_lms.send_done_before_copy``. The lane RTL was not changed here.
- Bit-exactness rests on the bench's 12 runs and on exhaustive checks of the two new identities (the negated turn over all 512 inputs, the timing clamp bounds over every ``e_sum`` and shift). A formal equivalence of the carrier unit before and after ran 35 minutes in Yosys without a result and was stopped, so it is not a proof. Mutants, coverage and gate-level simulation were not run.
