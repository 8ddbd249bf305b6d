Function runs
=============

The self-checking bench ``tb/demod_tb.sv`` runs twelve times at each level (``designs/*.json``): the 8PSK workload, the closed-loop OQPSK phase and offset cases, both lock-state cases with the whole sync word required, the open-loop bit-exact cases, LMS on the multipath channel, the loop limits, registers, two reset runs, peak and latency. ``signoff run signoff/demod_top.toml --only lock,design,bench`` on commit cde27d5 passed in 46 s with these figures::

    bench_msym_per_s=500.05 bench_window_cycles=18334 bench_symbols_per_cycle=3.6372
    bench_peak_symbols_per_cycle=4 bench_tim_integ_lowest=-9830 bench_tim_integ_highest=9825
    bench_carrier_loop_edges_max=9

The delivered rate is counted over 18,334 cycles after lock, with the transmitter's symbol clock 100 ppm high, and every symbol after lock arrived once and in order.

On the bench of e4fd994 and the RTL of 4ce8c6f both levels passed again (``--only lock,design,bench -j 4``, out folders ``build/h7/bench`` and ``build/h7/lane_bench``), with the same figures except ``bench_tim_integ_highest=9822``, which the RTL round had already given. The twelve runs took 17.2 s of simulation at the top and 24.5 s at the lane.

The bench of eae3c72 measures the timing loop in the latency run as well. A constant input turns into a tone at a chosen sample, once with the timing loop open and once closed. The first symbol that the tone changes and the first group that the loop moves, taken at the open run's output cycles, give the loop from the interpolants (L3) to the lane input register (L0) of the moved group. Both levels passed (``--only lock,design,bench -j 4``, out folders ``build/signoff/bench_top`` and ``build/signoff/bench_lane``, 57 s and 55 s on a shared machine) with the figures above and::

    bench_timing_loop_edges_least=10 bench_timing_loop_edges_max=10

The latency run now simulates 49 us instead of 36 us. With one and with two registers added between the lanes' ``err_timing`` and the top's loop filter, in a copy of the RTL outside the repository, the run measured 11 edges and passed, and 12 edges and failed. With its limit lowered to 9 it failed on the committed RTL. The top's mutants on the same bench (``--only mutants -j 4``, 6 minutes) were caught 27 of 30 and 20 of 20 in control logic, with the same three survivors (top 8, 17 and 25) as before.

Mutants
-------

The first run of this work, on commit e5d6e3b, left 6 of 30 mutants alive in the lane and 9 of 30 in the top, as the CI run of commit 667501c had. The survivors were single bits in the Booth and carry-save trees, the Gardner detector, the LMS block counter, saturation constants, the correlator's skewed count, the ring handshake and a sample-buffer pointer. Most of them change only values that the closed-loop cases check against the transmitted symbols, which a loop absorbs. The bench gained these checks:

- Paced cases. ``paced_8psk`` and ``paced_oqpsk`` send one ADC word every 20 cycles, more than the longest loop delay (16 cycles), so every group sees every loop and tap update of the groups before it whatever the bubble pattern. With all loops, LMS and the correlator on they are bit-exact, and any wrong bit in a detector, loop filter, NCO or tap update changes every later symbol. ``paced_oqpsk`` also writes the loop gains, LMS step, DELAY, SOFT_SCALE and REF_AMP, and each case starts one tap component above 512, where its top Booth digit is not zero. They run in the LMS run and in the OQPSK offset run.
- End registers. Every bit-exact case ends with the reads of ``regs_end.hex``: STATUS, TIM_INTEG, GROUPS, the running CAR_FREQ, the taps, and each lane's ERR_TIMING and ERR_PHASE.
- Loop clamps. ``paced_gains`` runs the same way at TIM_GAIN 0x01, CAR_GAIN 0x62 and LMS_STEP 4 with the correlator off, so every symbol leaves and the case is bit-exact without lock. Both clamps of the timing filter then act in both directions, and the integrator sits at its limits for 205 of 363 groups. It runs with ``oqpsk_phases``.
- Lock states that realign. The lock-state cases use frames of 253 and 255 symbols, so the packer realigns at every frame in every lock state.
- Ring node. The register run stops ``core_clk`` 0 to 17 core cycles after each node issues a read, so that one step stops it just after the read data is captured, and it writes each free lane node twice with the clock stopped (the second must be not ready).
- Resets. After the phase C core reset every lane's ERR_TIMING and ERR_PHASE must read zero, although the detectors' output registers keep their last errors.
- Buffer capacity. After an ADC reset ``core_clk`` stops with the reader at the first word, and 256 words must leave STATUS[0] clear and 257 set it. The older overflow test passed for a limit wrong by up to 44 words.
- First word after an ADC reset. The bench drove each ADC word on the falling edge of ``adc_wclk``, 3.64 ns after the rising edge, which is later than the port's input delay of 3.3 ns allows. It now drives each word 3.3 ns after the rising edge. Every bit-exact stream starts from an ADC reset of at least its minimum length, released 0.75 of a period after a rising edge, with valid junk words on the two rising edges of the synchroniser and the first case line in the first cycle after the reset ends. A stream that loses or gains a word at its start differs from ``sym.hex`` from the first symbol on.

Results of ``signoff run ... --only lock,design,bench,mutants -j 2`` (out folders ``build/bench/mut_lane`` and ``build/bench/mut_top``):

=====  ============  ===========  =================  =====================
level  bench commit  RTL as of    all (at least 26)  control (at least 14)
=====  ============  ===========  =================  =====================
lane   e5d6e3b       e5d6e3b      24 of 30           18 of 20
lane   c405c1a       874b8c7 [*]  29 of 30           19 of 20
lane   06193a5       a967eb7      29 of 30           19 of 20
lane   e4fd994       4ce8c6f      29 of 30           19 of 20
top    e5d6e3b       e5d6e3b      21 of 30           19 of 20
top    6661b6a       874b8c7 [*]  26 of 30           20 of 20
top    06193a5       a967eb7      25 of 30           20 of 20
top    0442655       4be37bf      26 of 30           20 of 20
top    0442655       4ce8c6f      25 of 30           20 of 20
top    e4fd994       4ce8c6f      26 of 30           20 of 20
lane   5dc10b2       e9134b7      29 of 30           19 of 20
top    5dc10b2       e9134b7      27 of 30           20 of 20
lane   cb91bd7       a75aa2c      29 of 30           19 of 20
top    cb91bd7       a75aa2c      27 of 30           20 of 20
=====  ============  ===========  =================  =====================

[*] The RTL as it stood in the checkout before those edits were committed at 00:05.

The run on 06193a5 drew a new top mutant in the timing filter's clamp bounds, whose branch no case reached. ``paced_gains`` was added for it and caught it on 0442655. Those runs ended with ``fail pending/*`` because the rows ``demod_lane:mutants`` and ``demod_top:mutants`` in ``signoff/pending`` no longer covered a failure.

The second RTL round (4ce8c6f) moved the top's draw, and the bench of 0442655 then caught 25 of 30 (``signoff run signoff/demod_top.toml --only mutants`` on af320f3). The new survivor was lane 1's LMS overrun pulse without its reset. The ADC reset before every bit-exact stream catches ``adc_wclk`` inverted at the root mux, a survivor since the first run, on e4fd994 (``--only mutants -j 4``, out folder ``build/h7/mutants``). Its synchroniser then releases on a falling edge, half a cycle after the rising edge that the specification implies, so the first case word is taken while the write side is still in reset and is lost. Run alone against that mutant, each of the four runs with a bit-exact case fails (open, LMS and both closed runs with paced cases). The top's row in ``signoff/pending`` was then removed, since nothing failed under it. The lane kept its figures on the same bench (``build/h7/lane_mutants``), with the same two survivors. Two of its mutants, ``valid_l5`` and ``valid_l6`` inverted, now end the latency run by the bench's watchdog instead of a failed check, which the command also counts as caught.

Survivors that stay, each examined in the RTL:

- Lane, L5 clock-gate enable of the derotator stuck on (``lane_derot.sv``). The L5 register then reloads from L4 in bubble cycles, and L4 holds its value, so only ``nbr_out_data`` in cycles without ``nbr_out_valid`` can differ, after scan shifting has left L4 and L5 unequal. Nothing reads those cycles.
- Lane control, ``req_event`` inverted as the load condition of ``reg_addr`` (``ring_node.sv``). ``reg_addr`` then follows the ring side's held header except in the request cycle. The header cannot change for two core cycles before a request, so ``reg_addr`` is the same whenever it is used.
- Top, lane 1's midpoint select for first tap 5 stuck at 0 in one bit (``lane_interp.sv``). Lane 1's on-time point lies at 1.0 + frac(P) + step from the window start, where step is a quarter of the group increment, 2.2 samples within 0.0375 under the integrator clamp. The point is therefore between 3.16 and 4.24 samples, and the midpoint's first tap is 3 or 4, never 5.
- Top, lane 1's one-cycle LMS overrun pulse without its reset (``lane_lms.sv``). The register loads ``block_end && sending && !send_last`` at every edge, and ``sending`` is held in reset, so the pulse is 0 from the first ``core_clk`` edge of any reset. The lane STATUS flag that it sets is held in the same reset, and every reset lasts at least 160 ns with ``core_clk`` running. The pulse is never 1 in operation either (see coverage). The mutant runs start from all ones, and the reset runs read every lane's STATUS after the first reset, which did not catch it.
- Top, ``meta`` of the ring-up synchroniser never reset (``sync_2ff.sv``). Its input is constant 1, so it is 1 after the first core edge, and the ring side is still in reset for two ring cycles when the core half leaves reset one core edge earlier. No request can reach the core half before bit 11 of a packet that starts after the release.
- Top, the lane STATUS clear decoded at address 0x00 (``lane_regs.sv``). The overrun flag that it clears is never set (see coverage).

A later pass over the same survivors (RTL of 4ce8c6f, ``--only bench,mutants -j 4`` at both levels) found each of them still out of reach of the ports within the specification, and the top's STATUS flag without a check of its write-one-to-clear rule. Both reset runs now read the buffer-overflow flag of the top STATUS a second time, and again after a write of 0x0000 and a write of 0x0006, before the clear that was already checked. Three faulty copies of ``top_regs.sv``, clearing the flag on a read, on a write of zero and on any write, each fail both reset runs with the check and passed all twelve runs without it; the committed RTL passes. The mutant verdicts did not change (top 8, 17 and 25, lane 8 and 105 survive; both levels pass), and the benches ran 13.5 s at the top and 11.4 s in the lane. A side-by-side simulation of the RTL and hand-mutated copies under the twelve runs, comparing every top and lane port each cycle, showed no difference for top 8, 17 and 25 and lane 105, and for lane 8 differences only in halves of ``nbr_out_data`` whose valid bit is low. That is simulation evidence, not a proof.

Coverage
--------

``signoff run signoff/demod_lane.toml --only coverage -j 2 --out build/bench/cov_lane`` and the same for the top (``build/bench/cov_top``), with the bench of commit 0442655 and the RTL of 4be37bf, took 106 s and 119 s, so about 2 minutes a level at two threads:

=====  ==================  ================  ===============
level  lines               branches          excluded points
=====  ==================  ================  ===============
lane   99.08% (860/868)    98.13% (473/482)  2
top    99.07% (1599/1614)  98.38% (728/740)  4
=====  ==================  ================  ===============

On the bench of e4fd994 and the RTL of 4ce8c6f (``--only coverage -j 4``, out folders ``build/h7/coverage`` and ``build/h7/lane_coverage``) the figures were 99.10% and 98.16% (lane) and 99.10% and 98.42% (top), in 126 s and 116 s.

After the third RTL round (RTL of e9134b7, bench of 5dc10b2, ``--only lock,design,bench,mutants,coverage -j 6``, out folders ``build/signoff/rtl_lane3`` and ``build/signoff/rtl_top3``) the lane read 99.10% of lines (884/892) and 98.16% of branches (481/490), and the top 99.14% (1727/1742) and 98.45% (761/773), with the same exclusions. The mutants in the table above were drawn in the same runs, and the survivors are those examined above (lane 8 and 105, top 8, 17 and 25).

With the reset mend (RTL of a75aa2c, bench of cb91bd7, CI's run of ``.ci/run`` on a clean clone, out folders ``build/signoff/demod_lane.ci`` and ``build/signoff/demod_top.ci``) the lane read 99.11% of lines and 98.18% of branches, and the top 99.14% and 98.46%. The mutants drawn were the same survivors under new numbers (lane 8 and 106, top 8, 17 and 24). The ring-up synchroniser's ``meta`` without reset (top 17) still cannot matter: its input is constant 1, and the register behind the synchroniser adds a core edge before the flag is used.

Without exclusions, on commit e5d6e3b's bench, the figures were 98.85% and 97.93% (lane) and 98.70% and 97.84% (top). Two branches are excluded, because they cannot be reached in operation:

- the lane's LMS overrun flag, since a send of at most 10 cycles always ends before the next block of 16 groups copies its sums,
- the top's LMS overrun flag, which needs the four lanes' sends to differ in a cycle, while the lanes share one window, whose valid the ADC reset clears only at a ``core_clk`` edge, and one core reset, so they take the same groups.

Still uncovered and reachable only with extreme inputs: the saturation of the derotator output, of the Gardner error and of the OQPSK phase error, the LMS tap saturation, a ring packet longer than 40 bits, and LMS_STEP 0 (which acts as 1) in the top's step register.

Four-state reset simulation
---------------------------

``make reset-x`` (``tb/tb.mk``, ``tb/reset_x.sv``) writes the RTL as plain Verilog through Yosys with only ``proc``, because Icarus cannot elaborate the RTL's variable selects of packed arrays in loops, and simulates it in Icarus with the kit's cell and SRAM models. Every register starts unknown, the three resets are held together for the minimum 160 ns, then one ring read and 240 words of ``workload_8psk`` run. From the release on ``sym_valid``, ``sym_frame_start``, ``ring_out_*`` and ``scan_out`` must be known, ``sym_data`` fields with their valid bit clear must be zero and valid ones known. On commit c63c552 it passed in about 50 s (125 words with ``sym_valid`` set, one frame start), and again on commit cf15276 (RTL of 4be37bf) in 67 s. On a copy of the RTL in ``build/bench`` with the correlator history's reset removed it failed with ``sym_valid`` unknown from 700 ns on.

Reset-domain crossings
----------------------

Zero-delay simulation gives every register the same value, so the bench could not show a reset that one domain asserts at an arbitrary moment and several registers of another domain sample. Up to 5b93f06 the ADC reset cleared ``win_valid`` at once, and the lanes, whose inputs it reaches at different times, could split on one group; every ring node's up flags did the same to the access registers. a75aa2c mends both (``doc/design_review.rst``, A7). Two project checks cover them, each run on both RTLs on 27 December at commit cb91bd7:

- ``make reset-step`` builds a hierarchical netlist of the RTL through Yosys (``read_slang``, ``proc``), gives lane 0 its ``win_valid`` 1.0 ns behind the others (``tb/delay_lane_valid.py``; the bench checks the delay at every one of 1,134 edges), and runs the bench's ``adc_reset_step`` test in Verilator: ``workload_8psk`` with every loop and the LMS on for 3,000 cycles, an ADC reset 0.5 or 2.0 ns before a ``core_clk`` edge in a cycle with ``win_valid`` high, held 200 ns, then 3,000 more cycles. 66 s.
- ``make own-reset-domains`` (``scripts/check_reset_domains.py``) flattens the RTL, finds for every register the resets that clear it at once (through logic or another register's clear, never through a D input), and allows a signal that a reset clears at once to be sampled outside that reset by one register only. 13 s.

=========================  ==================================================  ==================================================
check                      5b93f06                                             a75aa2c
=========================  ==================================================  ==================================================
reset-step, 0.5 ns         FAIL: ``valid_l0`` 1 0 0 0, LMS steps 1,008 before  PASS: ``valid_l0`` 1 1 1 1, 1,008 and 1,014 steps,
                           and 0 after, 1,302 overrun cycles, STATUS[2] 1,     no overrun, STATUS[2] 0, counts equal
                           block counts 15 14 14 14
reset-step, 2.0 ns         PASS: 1,008 and 1,014 steps                         PASS: 1,008 and 1,014 steps
reset domains              FAIL, 72 faults: ``win_valid`` into 21 registers,   PASS: 253 crossings, 21 synchronised, 113 read
                           the ring nodes' up flags into 27 and 21 registers   only inside their reset, 119 under four reasoned
                           in each node, ``rdata_hold`` into the ring side     exceptions in the script
=========================  ==================================================  ==================================================

On 5b93f06 a sweep of the lead failed at 0.1 and 0.9 ns and passed at 1.1, 1.5 and 3.0 ns, so the window of the fault is the lane's extra delay. a75aa2c passed at both leads from five random register starts (seeds 2 to 6). The reset-domain check also failed on three mutants of the mend (the handshake fed from either unregistered up flag, and 5b93f06's ``top_resets.sv`` on the new RTL).

Neither check sees crossings inside the SRAMs or clock-gate cells, glitches, pulse widths, reconvergence of separately synchronised signals, or releases; the netlist of ``reset-step`` has no gate delays and only lane 0's valid is delayed. The mend's own timing, the window reset's clear passing the window registers into the lanes within a cycle, is not in the sign-off command's timing (OpenSTA leaves clear-to-Q arcs out), so the flat timing script times it with those arcs on.

That timing check was run once on a bad input: MS5's sign-off netlists with the top's slow and fast SPEF changed so
that ``net3948``, the buffered window reset at ``u_window.win_valid``'s ``RESET_B``, carries 2,000 times its
extracted capacitance. ``scripts/flat_timing.tcl`` then failed it at -137.246 ns over
the same 22 endpoints (``u_regs.group_count[15]`` worst), where the unchanged SPEF gives +0.040 ns.

Carrier acquisition at the corners (MC1)
----------------------------------------

At CAR_GAIN 0xC5 the carrier loop ran away at some starts at the corners of the acquisition range. While the
timing loop pulled in a 1,000 ppm clock offset, the biased phase error moved ``omega`` 40 to 130 kHz the wrong way,
past the pull-in range. On the link of ``ClosedLoop.lock`` at +250 kHz, +1,000 ppm, phase 0 and a first symbol 1.6
samples in, the model's ``omega`` ended at -916 kHz. The default is now 0xD4 (kp 4, ki 13), chosen from the model
sweeps below, which ran on the link of ``ClosedLoop.lock`` (6,000 symbols, frames of 256, seed 12 unless stated,
Es/N0 22 dB in 8PSK and 16 dB in OQPSK). A start misses when it has no frame start or is not right from tx 3,000 on.

=========================================================  ======  ======  ======  ======  ======  ======  ======
sweep (starts)                                             0xC5    0xD5    0xE5    0xC4    0xD4    0xE4    0xD6
=========================================================  ======  ======  ======  ======  ======  ======  ======
8PSK +-250 kHz, +1,000 ppm, 12 phases, 11 times (264)      16      0       1       0       0       \-      25
both modes, both corners, +-1,000 ppm, 8 phases, 4 times   12      4       \-      \-      0       \-      \-
(256)
the same, 24 phases, 6 times, 0 and +-1,000 ppm, 90% and   162     34      \-      64      5       12      \-
100% of the corners, seeds 12 and 31 (6,912)
=========================================================  ======  ======  ======  ======  ======  ======  ======

The 5 misses at 0xD4 in the widest sweep all end with ``omega`` at the true offset: four 8PSK starts at -225 kHz
(seed 31) with a burst of errors at tx 4,131 to 4,135, and one OQPSK start at -500 kHz and -1,000 ppm whose
last symbol error came at tx 947 and whose last frame-start miss, false start or slip came at tx 4,648. They are noise events after lock at the sweep's Es/N0, not runaways, but they stay a
weakness of the sweep. At 0xD4 the first two sweeps also lock at every start with a carrier loop latency of 12
cycles instead of 11, and with five taps. kp 4 with ki 10 misses 248 of the 256 starts, kp 3 (ki 12 or 13) all of
them. Beyond the corners, 0xD4 misses one of 528 starts at 275 kHz and 3 of 264 at 300 kHz (8PSK), and none of 528
at 550 kHz and 3 of 264 at 600 kHz (OQPSK). Errors after lock over 26,876 symbols (8PSK, 100 kHz, 100 ppm, seeds 1
and 2) were 7 at 0xD4 against 5 at 0xC5 at 17 dB and none at 19 dB, and over 27,900 OQPSK symbols 16 and 11
against 18 and 9 at 11 dB and 0 and 2 against 1 and 1 at 13 dB.

The gain moved other figures of ``doc/datapath.rst``, measured again on the model at 0xD4: ``loop_limits`` at
TIM_GAIN 0xB5 now loses lock at 13 cycles as well (18,963 wrong, peak 16.3), 0xB4 holds it (peak 15.6 at 13 and
14 cycles), the corners lock from tx 296 (timing kp 4) and 552 (kp 5) at 8PSK +250 kHz +1,000 ppm, and
``lms_multipath`` is error-free from its first frame start at step shifts 8 to 10.

``make model-test`` gained ``test_acquisition_corners_over_phase_and_symbol_time``, the 264 starts of the first
sweep and 64 in both modes (23 s on four processes), which fails at 0xC5 with the start at phase 0 and 1.6 samples
among its misses. The cases were written again, with the new ``acquisition_8psk`` (that start). On the RTL at 0xD4
the bench passed with it (``signoff run signoff/demod_top.toml --only lock,design,bench``, 18 of 18 items); on a
copy with the default set back to 0xC5 it failed ``acquisition_8psk`` ("no alignment on the frame starts matches
the decisions (best 28.0% at offset 1576)"), and the bit-exact ``paced_8psk``, whose expected symbols are those of
0xD4.

Carrier integrator held until the timing loop is quiet (MC2)
------------------------------------------------------------

At CAR_GAIN 0xD4 some 8PSK starts at the corners still ran away: of 14,000 random starts of the
``ClosedLoop.lock`` link, five ended with ``omega`` at 0.8 to 0.9 MHz of the wrong sign, and some RTL starts did
the same. On the model's trace of one of them (-250 kHz, -1,000 ppm, seed 77672) ``omega`` read +106 kHz after 100
groups and +504 kHz after 500, while ``tim_integ`` first moved the wrong way. With ``omega`` held at 0 and the timing
locked on a clean signal, the mean of ``e_sum`` keeps the sign that pulls ``omega`` in only up to about 370 kHz of
residual offset in 8PSK (about 520 kHz in OQPSK):

==============================  =====  =====  =====  =====  =====  =====  =====
residual offset (kHz)           200    250    300    350    400    500    600
==============================  =====  =====  =====  =====  =====  =====  =====
mean ``e_sum``, 8PSK            104.1  92.9   36.7   9.3    -21.1  -45.2  -57.8
mean ``e_sum``, OQPSK           69.5   89.2   65.0   47.7   51.8   2.7    22.5
==============================  =====  =====  =====  =====  =====  =====  =====

So the bias of the phase error while the timing loop pulls in carried ``omega`` past that point. In 8PSK the
integrator now steps only after a block of 16 groups whose timing errors sum to at most 256 in magnitude
(``top_carrier.sv``, ``model/demod.py``). A trial version of the rule in a copy of the model, at block limits of
64, 128, 192, 256, 320 and 512 (a mean of 4 to 32 counts a group), left no 8PSK start running away in 1,000 to 6,000
starts each. In OQPSK every limit made starts run away (at 256: 9 of 4,000 at three taps and 5 of 2,000 at five;
at 64: 718 of 1,000), against none of 4,000 without the hold, because the proportional path alone cannot hold
500 kHz. So OQPSK keeps its integrator free.

With the hold in the model, on the link of ``ClosedLoop.lock`` (a miss is no frame start, or a symbol error,
slip or frame-start error from tx 3,000 on):

==================================================================  ======  ======  =============================
sweep                                                               starts  misses  ``omega`` more than 50 kHz off
==================================================================  ======  ======  =============================
the six runaway starts (five at three taps, one at five)            6       0       0
8PSK corners, random phase, first symbol, seed and noise, 3 taps    4,000   0       0
the same at 5 taps                                                  3,000   0       0
OQPSK corners, the same, 3 taps                                     4,000   0       0
the same at 5 taps                                                  3,000   0       0
both modes, both corners, +-1,000 ppm, 8 phases, 4 times, seed 12   256     0       0
8PSK at +-275 kHz, random as above, 3 taps                          1,000   0       1
8PSK at +-300 kHz                                                   1,000   0       1
OQPSK at +-550 kHz                                                  1,000   0       0
OQPSK at +-600 kHz                                                  1,000   7       3
==================================================================  ======  ======  =============================

The slowest corner start locks at tx 1,832 in 8PSK and at tx 2,651 in OQPSK. The 256-start sweep misses 248 starts at kp 3 and 201 at kp 4
with ki 10, and 7 at the old default 0xC5. The figures of ``doc/datapath.rst`` were measured again: ``loop_limits``
is error-free at TIM_GAIN 0xB4 with 13 and 14 cycles of latency at three and five taps, and at 0xB5 makes 5 errors at
13 cycles and three taps and loses lock in the other three settings; the corner of ``ClosedLoop.lock`` locks from
tx 296 at timing kp 4 and from tx 552 at kp 5; ``lms_multipath`` is error-free from its first frame start (tx 1224)
at step shifts 8 to 10, makes one error at 11, and at 12 finds its first frame start at tx 2248.

The hold costs little in noise. Over 12 runs in 8PSK (100 and 250 kHz, +100 ppm, Es/N0 13, 15 and 17 dB, seeds
1 and 2, 9,300 to 11,400 symbols each counted from one frame after the first frame start), the model made 985 symbol
errors with the hold and 952 without it (13 dB: 822 and 791, 15 dB: 151 and 149, 17 dB: 12 and 12), and every run
ended with ``omega`` within 10 kHz of the offset.

``check_output`` had reported some starts that lock at their second frame start as never locking. When the first
frame start is flagged at a wrong rotation, its symbols match a later frame at random, and the checker then ran off
the end of the data and stopped. It now takes lock in output order and picks up the next frame start that matches
well. MC1's five misses in its widest sweep may have been of this kind; they were not run again.

``make model-test`` gained ``test_no_runaway_over_seeds``, the six runaway starts and 192 random corner starts in
both modes at three and five taps, which fails with exactly the six runaway starts when the hold is taken out of
the model. The RTL case ``runaway_8psk`` (-250 kHz, -1,000 ppm, phase 247.6 degrees, first symbol 1.856 samples,
seed 1661) came from 3,000 random corner starts run on the RTL without the hold at ADC phase 0.61, where two ran
away ("no alignment on the frame starts matches the decisions"). Without the hold it fails at ADC phases 0.05,
0.23, 0.42, 0.61 and 0.87, and with it passes at all five. The five model starts of the six do not run away on the
RTL, whose bubble pattern differs from the model's. The top bench passes 18 of 18 items with the case in its closed
run, and mutants pass (2 of 2 items, ``signoff run signoff/demod_top.toml --only lock,design,bench,mutants``).

Late OQPSK locks at the corners (MC3)
-------------------------------------

MC3 ran the model on 20,000 random OQPSK starts at the corners of the acquisition range, each at five and at three
taps, on a link unlike that of ``ClosedLoop.lock``: ``Link(mode=1, symbols=8000, first_frame=1700)`` with a frame
length drawn from 500 to 576 symbols, Es/N0 40 dB, 16,000 ADC samples and ``Config(mode=1, eq_taps=...)``. The
starts came from ``numpy.random.default_rng(4647)`` in this order: carrier +-500 kHz, clock +-1,000 ppm, carrier
phase 0 to 360 degrees (to 0.1), first symbol 0 to 2.2 samples (to 0.001), data seed 1 to 100,000 and frame
length. ``check_output`` compared the output with the whole record of sent symbols, and a start's lock is the tx
index after its last wrong symbol, slip or frame-start error. The script was not committed.

=======================================================  ======  ========================  =============================
taps                                                     starts  locked after tx 3,000     ``omega`` more than 50 kHz off
=======================================================  ======  ========================  =============================
5                                                        20,000  1 (tx 3,741)              0
3                                                        20,000  2 (tx 3,231 and 3,252)    0
=======================================================  ======  ========================  =============================

The start that locks at tx 3,741 at five taps is +500 kHz, +1,000 ppm, phase 303.5 degrees, first symbol 1.62
samples, data seed 90145, frames of 510. Its ``omega`` went to -79 kHz by group 60 and -263 kHz at group 199, read
+35 kHz at group 400 and ended at +501 kHz. It missed the first frame start, found the second (tx 2,210), and made
916 symbol errors and two slips before tx 3,741. The same start locks at tx 3,231 at three taps. The other late
start at three taps (+500 kHz, -1,000 ppm, 42.9 degrees, 0.326 samples, seed 13078, frames of 517) took ``omega``
to -258 kHz at group 243 and locked at tx 3,252; at five taps it locks at its first frame start, tx 1,700. The
next slowest locks were at tx 2,886 (five taps) and 2,774 (three taps). So the loops acquire every MC3 start from
reset, but 3,000 symbols is not a bound: MC2's figure held for its own 14,000 starts only.

A first version of the sweep cut the sent symbols at 7,000 and listed only the frame starts at least 32 symbols
before the cut, as ``corner_start`` in ``model/tests/test_loops.py`` does at 5,300. It reported 227 of 8,968
starts as locking late, nearly all at frame lengths 527 to 529 and 546 to 547, whose last frame start falls in the
last 32 symbols. ``check_output`` matched the flag of that unlisted start to an earlier frame and counted a slip
and the symbols after it as wrong. On one of them (frames of 528, seed 41700) every output symbol was right when
compared directly. That is a weakness of the checker and its callers, which it was not changed for. The model's
tests are clear of it: their frames of 256 from tx 40 put the last listed start at 5,160 and the next at 5,416.

Probes outside the specification
--------------------------------

The specification's minimum reset length counts three cycles of every other clock, so it assumes that every clock runs during a reset. Two probes broke that assumption and are not in the bench:

- A ring reset while ``core_clk`` is stopped leaves every node whose request toggle was set permanently not ready. When the clock runs again, the core half sees the cleared toggle as a new request, repeats the last access and acknowledges it to a ring half that is not waiting, so the node stays busy until the next reset. In the register run, nodes 0 and 2 answered not ready to every access after such a reset.
- An ADC reset while ``core_clk`` is stopped leaves the read side in reset until the clock runs, and after it the RTL's own assertions ``a_nco_stage`` and ``a_position_range`` in ``top_timing.sv`` failed in both reset runs.

Neither case was taken further. If the chip can stop ``core_clk`` during a ring or ADC reset, the specification must say so and the RTL must be checked again.

Not run: gate-level simulation, equivalence, crossings and the layout and timing checks of a whole sign-off run.
