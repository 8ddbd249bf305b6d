Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. Each looked for one kind of fault (ordinary operation; limits, errors and mode changes; budgets) and reported only faults shown by a failing case. A second reading of the plan and the requirements added cases S1 to S3, with nothing run. The plan was fixed as each row says. The reviews found the area and utilization, the SRAM orientations, fast-corner hold under the early SRAM clocks, and the port budgets and pin counts sound. IR drop, hold-buffer area against the skew, and clock insertion at each level were not checked in review and stand open until the first full pass measures them.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - OQPSK with I and Q split ahead of the derotator: at 90 degrees both rails are sampled at their zero crossings, and no later rotation repairs it.
     - The derotator works on both interpolants, the midpoint at its own phase, and the OQPSK rails are formed after it.
     - bench runs ``oqpsk_*`` at 0, 45, 90 and 135 degrees with a frequency offset, symbols checked against the transmitter
   * - R2
     - serious
     - OQPSK Gardner on raw interpolants adds an I and a Q term of opposite sign, so the loop has no gain and slips about every 2,500 groups at 100 ppm.
     - The Gardner detector works on derotated values, and in OQPSK it takes its I term half a symbol after its Q term.
     - OQPSK runs with a timing offset, no slip; the model's S-curve test
   * - R3
     - serious
     - OQPSK lock at 90 degrees pairs I of one symbol with Q of the next, and whole-symbol correlation misses sync in two of four lock states.
     - The correlator matches the I and Q bit sequences separately and sign-free, straight and skewed, and the packer applies the skew.
     - bench ``lock_states_oqpsk`` and ``lock_states_8psk``: sync in all four and all eight lock states
   * - R4
     - serious
     - At five taps the LMS port needs 10 cycles for sums that are ready every 8 groups, and five T/2 taps need a sample that the link did not carry.
     - Sums cover 16 groups, and the neighbour link forwards the lane before the previous one.
     - trial synthesis at 3, 4 and 5 taps; lane assertion that no sum is overwritten; bench ``lms_multipath``
   * - R5
     - moderate
     - With the transmitter 100 ppm high the rate figure stays above 500 while losing up to 36 symbols in 100,000 cycles.
     - The workload checks that every symbol after lock arrives once and in order, and reports the rate over a stated window.
     - bench ``workload``
   * - R6
     - serious
     - With separate pointer resets, ``adc_rst_n`` alone leaves a false fill that never drains, and port B can read the address that port A is writing.
     - Either reset clears the whole buffer, writes stop in core reset, the reader restarts from the synchronised write pointer, and a Gray read pointer returns for an overflow flag.
     - bench reset runs: each reset alone in mid-traffic, together, first access after release
   * - R7
     - serious
     - The ring handshake resets one half at a time, so a ring reset after a write writes zero into a running register and a core reset replays the last write.
     - Both halves are held in reset while either reset is asserted, core-register accesses in core reset return not ready, and every reset lasts at least four ring cycles.
     - bench reset runs: each reset during a ring write and a ring read, and an access in the first cycle after each reset
   * - R8
     - moderate
     - In shift all trees run on scan_clk with different insertion delays, so hops between trees or levels miss hold by about 2.7 ns.
     - Each chain segment stays on one tree, with a lockup latch at every hop between trees and between levels.
     - shift-mode sign-off at both levels; scan shift simulation through every chain
   * - R9
     - moderate
     - A correction of +0.35 sample a group makes lane 3's midpoint need a 13th sample.
     - The proportional and integral terms each saturate at 0.15 sample, 0.3 in total, and the integrator saturates rather than wrapping.
     - bench ``loop_limits``; lane assertion that every interpolator tap lies in the window
   * - R10
     - serious
     - The carrier loop closed at 10 of 10 with a register on both sides of the neighbour link, so a split multiplier broke the limit.
     - ``nbr_out`` comes from the derotator register and ``nbr_in`` is the only register on the link. With the forwarded half the carrier loop is 9 of 10, and with a two-stage Gardner detector the timing loop is 10 of 11.
     - lane and top assertions of the stage counts; bench ``latency``, which measures both loops from the ports; the netlist's register count on each loop path
   * - R11
     - moderate
     - An 880 x 890 um lane is 1,833.3 sites by 235.4 rows, so one abstract cannot sit on the top's rows.
     - Every outline is derived in whole sites and rows.
     - the floorplan check in CI
   * - R12
     - serious
     - The strip between the buffer SRAMs and the lanes has about 490 horizontal tracks against about 600 signals crossing each side of the central block.
     - The packer sits in the central block, and buses that pass an SRAM row run over it on Metal5 between the macro-grid straps, which gives about 700 tracks.
     - the top's first global route: overflow and congestion at each cut
   * - R13
     - serious
     - The buffer SRAMs' supplies are Metal4 columns, which a TopMetal1 and TopMetal2 grid cannot reach.
     - A Metal5 macro grid crosses the four buffer SRAMs.
     - the top's macros and grid checks
   * - R14
     - serious
     - The buffer read at slow with B_CLK 1.0 ns early arrives at 11.07 ns against 11.35 ns required, and a staging register 0.35 ns early makes the slack -0.05 ns.
     - B_DOUT is registered beside each SRAM and crosses to the central block in a cycle of its own, and staging runs ahead of need.
     - the top's placed and routed timing at the slow corner
   * - R15
     - moderate
     - With a bubble between two groups, a free-running wrap register hands lane 0 the bubble's values.
     - The wrap register loads only on valid groups.
     - open-loop bit-exact runs, which compare lane 0's output in every group, with a bubble about every 11 cycles
   * - S1
     - serious
     - In OQPSK the rails are aligned before the equalizer, which then cannot cancel I/Q crosstalk such as r = s + 0.3j s(t - T/2).
     - The equalizer sees the unaligned derotated samples. Its real part uses the window half a symbol earlier than its imaginary part, with the same taps and multipliers.
     - bench ``open_oqpsk`` with the crosstalk channel; the model's equalizer test on that channel
   * - S2
     - serious
     - One frame-start bit does not say which of the four symbols starts the frame, so three of four alignments fail at the decoder.
     - ``sym_frame_start`` marks ``sym_data[15:0]``. The packer realigns across groups, sends a short group when needed, and uses the bubbles for the extra word.
     - bench ``lock_states_*`` and ``workload`` check the frame's first symbol in ``sym_data[15:0]``
   * - S3
     - serious
     - The midpoint was derotated half a symbol early, a whole omega wrong, which splits the OQPSK rails by 7.2 degrees at a 10 MHz offset.
     - The midpoint follows on-time by half a symbol and gets ``car_phase + omega/2``.
     - bench ``oqpsk_offset_pos`` and ``oqpsk_offset_neg`` at the largest specified offset
   * - A1
     - serious
     - With the die taken from the lanes alone, the top started at 58.4% and, once the lane shrank, at 72%, and its global route did not converge (TR1). Growing the die gave room, but placement then spread the top's logic into the channels and beside the lanes, and the wire grew from 3.8 to 6.0 m (TR2).
     - The outline grows a strip at each end of the lane row until the top starts at 56%, and placement is blocked in the channels and in the strips beside the lanes.
     - ``scripts/utilization.tcl`` (55.98% in TP); the global route of TR4 (9,782 overflow, still open)
   * - A2
     - moderate
     - R14's early B_CLK moves the miss from the read side of each buffer SRAM to its address and enable side, since both miss after the tree (TR1, TR2). The lane's SRAM read met by 1.14 ns without an offset (R8).
     - Every SRAM stays on the common tree. The buffer read misses are wire from read registers placed far from their SRAM, and are left to placement.
     - ``make own-schedule`` and the top's routed timing at slow (open)
   * - A3
     - minor
     - The gains, LMS step, sync threshold and correlator mode are registered again beside their logic, so they take effect one cycle after the write lands.
     - Stated in the datapath document. The four-cycle rule for writes still covers it.
     - bench ``registers`` and ``paced_gains``
   * - A4
     - moderate
     - A ring or ADC reset with ``core_clk`` stopped leaves ring nodes answering not ready until the next reset, and fires the timing NCO's assertions.
     - None in the RTL. The interface document requires every clock to run through a reset.
     - the two probes in the function runs' record; no bench run, since the case lies outside the specification
   * - A5
     - serious
     - Each of the top's clock gates drives registers spread over up to 2.7 mm, so its own tree took 2.0 to 2.4 ns at slow and its registers arrived 1.5 ns after the ungated ones, more than the skew limit of 0.7 ns (TR2).
     - Every gate is split into copies of at most eight nearby registers before the tree is built, and the enable nets are buffered to the copies. The copies' clock pins then move up the root tree.
     - the top's clock-tree report of TR5 (gated registers 3.71 to 4.19 ns against an ungated mean of 4.15 ns); ``make own-flat`` on routed netlists (open)
   * - A6
     - serious
     - The tree builder buffered the long wire from the ``ring_clk`` pin in the north-west corner to its root mux on a straight line, inside lane 1, and detailed placement failed there (TR5).
     - ``ring_clk`` enters at the south edge beside ``core_clk``.
     - the clock tree of TR5
   * - A7
     - serious
     - An ADC reset that falls within about 1 ns of a ``core_clk`` edge cleared ``win_valid`` at once, so the lanes, whose inputs it reaches at different times, could disagree on taking a group. Their LMS block counters then stayed a group apart and every LMS update was skipped as an overrun until a core reset. In every ring node the other domain's up flag, cleared at once by that domain's reset, gated the access registers, so a reset near an edge could land a write with mixed address and data.
     - The ADC reset clears the read side, the staging register and the window at a ``core_clk`` edge through a two-stage synchroniser for both edges. Each ring node registers the other domain's up flag once more before it holds the handshake, and its read data register has no reset.
     - ``make reset-step`` (the bench on a netlist in which lane 0 takes ``win_valid`` 1.0 ns late, ADC reset 0.5 and 2.0 ns before an edge) and ``make own-reset-domains`` (no register of one reset domain samples a signal that another reset clears at once in more than one register), both in CI; flat timing of the window reset through the clear arcs
