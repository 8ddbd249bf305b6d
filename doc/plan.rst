Igloolik-DEMOD plan
===================

Igloolik-DEMOD demodulates OQPSK and 8PSK at 500 Msym/s from the receiver's on-die ADC, which delivers eight matched-filtered complex samples (2.2 samples a symbol) on each 137.5 MHz word clock. The design is one top, ``demod_top``, holding four identical hardened lanes, ``demod_lane`` (``u_lane0`` to ``u_lane3``, west to east), in IHP SG13G2. Every cycle the top can hand the lanes one group of four symbols, and lane ``k`` makes symbol ``4n+k``. A group needs 8.8 samples and a cycle brings eight, so about one cycle in eleven is a bubble. That gives 3.64 symbols a cycle on average (500 Msym/s) and four at peak.

The arithmetic of every stage is in ``datapath.rst``, the ports and registers in ``interface.rst``, and the faults found in this plan and their tests in ``design_review.rst``.

Data flow
---------

- The ADC word is registered at the west edge and written, 32 bits to each, into four 256x32 two-port SRAMs (``u_sbuf0`` to ``u_sbuf3``) on ``adc_wclk``.
- The write pointer crosses to ``core_clk`` in Gray code. Port B reads one 128-bit word a cycle into a read register beside each SRAM. The words then cross to the central block in a cycle of their own, into a staging register of six words that is filled ahead of need.
- The timing NCO gives the group's first sample. When all 12 samples are in staging, a barrel shifter (24 to 12 samples) loads ``win_data`` and the group is valid. The window register is duplicated for the west and east lane pairs.
- Each lane interpolates the on-time point and the midpoint, derotates both, equalizes, slices, computes the Gardner and Costas errors and the LMS gradient, and delays its soft symbol in its own SRAM (``u_symbuf``) until the correlator has resolved the phase ambiguity.
- The top sums the lanes' errors into the timing and carrier loop filters, runs both NCOs with look-ahead phases for every lane, updates the shared taps from the lanes' gradient sums, finds the sync word in the lanes' decisions, and packs the delayed soft symbols for the LDPC decoder.

Pipeline and loop latency
-------------------------

Lane stages, counted from the lane input register (L0):

====  ===========================================================
edge  registered result
====  ===========================================================
L0    ``win_data``, ``win_valid``, ``tim_base``, ``tim_mu``
L1    sample select, Farrow terms
L2    first Farrow product
L3    interpolants; derotator phase (``car_phase``, ``car_phase_mid``)
L4    cosine and sine
L5    derotated values, ``nbr_out``
L6    ``nbr_in`` (previous lane)
L7    ``nbr_in`` forwarded half; Gardner differences
L8    equalizer products; Gardner products and ``err_timing``
L9    equalizer sum ``z``
L10   decision, Costas error ``err_phase``, soft symbol, ``dec_sym``
L11   symbol SRAM write and read
L12   SRAM read register
L13   ``soft_sym``
====  ===========================================================

The top registers ``win_data`` at edge T, the lanes load it at T+1 (L0), and the top registers the group's carrier phases at T+3 so that the lanes load them at L3. The look-ahead registers load in the same cycle as the NCO register.

The carrier loop, from the derotated symbol to the derotator phase it causes (limit 10):

====  ==============================================
edge  stage
====  ==============================================
0     derotated values (L5)
1     ``nbr_in``, previous lane (L6)
2     forwarded half, lane before that (L7)
3     equalizer products (L8)
4     equalizer sum (L9)
5     decision and ``err_phase`` (L10)
6     top input register
7     sum of four lanes, loop filter
8     NCO update, look-ahead ``car_phase``
9     lane phase register (L3)
====  ==============================================

The timing loop, from the interpolant to the new fractional interval (limit 11):

====  ==============================================
edge  stage
====  ==============================================
0     interpolants (L3)
1     cosine and sine stage (L4)
2     derotated values (L5)
3     ``nbr_in`` (L6)
4     Gardner differences (L7)
5     Gardner error ``err_timing`` (L8)
6     top input register
7     sum of four lanes, loop filter
8     NCO update, look-ahead ``tim_*``
9     window select, ``win_data`` and ``tim_*`` aligned
10    lane input register (L0), the new interval
====  ==============================================

The carrier loop takes 9 of its 10 edges and the timing loop 10 of 11. The carrier loop spent one more edge than a first count because five taps, and four taps in the OQPSK mid window, need the lane before the previous one, whose values come one edge later over the forwarded half. At the chosen three taps nothing reads the forwarded half, and the top's wrap register leaves that half out, but the stage stays so that the loop latency is the same at every accepted length. The Gardner detector spends two edges, because its subtraction, multiply and limit did not fit one cycle at the slow corner (about -2 ns in the first placed lane).

Top units
---------

Sample buffer. Writes stop while the core is in reset. Either reset clears the whole buffer: each is synchronised into the other domain, and the ADC reset reaches the read side only at a ``core_clk`` edge. On release the reader starts from the synchronised write pointer and the timing NCO restarts at ``P = 1.0``. A Gray read pointer returns to ``adc_wclk`` for a sticky overflow flag, which is set when a write would overtake the reader.

Window. The staging register holds six words: three feed the barrel shifter and three cover the reads in flight, because the read pipeline cannot stall. With three, reads were held back and the buffer overflowed in a cycle-level simulation of the issue rule. The oldest word is dropped when the window start is two samples past it, and a new word is read whenever staging has room for it, counting reads in flight. The margin of two samples is needed because the proportional term can move the position back by up to 0.15 sample for each group still in the loop (1.8 samples for 12), and without it the window deadlocks.

Loops and LMS. As ``datapath.rst`` gives them. The timing loop filter output saturates at 0.3 sample a group in total and its integrator saturates rather than wrapping, so lane 3's midpoint always has its four samples in the window.

Correlator. The sync word is 32 symbols. In 8PSK the correlator compares the differences of successive decisions (modulo 8) with those of the sync word, for all four alignments of a group, and reports the rotation from the first symbol. In OQPSK it matches the word's I and Q bit sequences separately and without sign, for the straight and the skewed pairing, which gives the rotation and the skew. The exact rule, threshold and outputs are settled with the reference model and written here before the correlator is built.

Packer. It takes the lanes' delayed soft symbols, applies the rotation and, in OQPSK, the pairing skew, and realigns symbols across groups so that ``sym_frame_start`` always marks ``sym_data[15:0]`` as the first symbol of the frame. A short group is sent through ``sym_valid`` where the realignment needs it, and the bubble cycles absorb the extra output word. Its output registers sit near the east edge.

Neighbour wrap. Lane 3's ``nbr_out`` reaches lane 0's ``nbr_in`` through one top register in mid-span, which loads only on valid groups, so that its delay counts groups rather than cycles.

Register ring. It runs ring input, top node, lanes 0 to 3, ring output, on ``ring_clk``. Settings live in ``core_clk`` registers, reached through a toggle handshake with two-stage synchronisers in both directions.

Resets and test clocks. Each reset is asserted asynchronously and released through a two-stage synchroniser at the top. The synchronised core and ring resets are registered again at the lane edge. Where one reset domain samples registers that another reset clears, the other reset arrives synchronised into the sampling clock: the ADC reset reaches the window through a two-stage synchroniser for both edges, and each ring node registers the other domain's up flag once more before it gates the handshake. A clock mux at the root of each functional clock selects ``scan_clk`` when ``test_mode`` is high, and ``test_mode`` holds off the asynchronous resets.

Size
----

The first estimate was 18,000 cells a lane and 13,000 at the top, which at the 19 um2 a cell of the floorplan's first estimate comes to about 342,000 and 247,000 um2 of cells. The sizes locked for sign-off are 36,000 cells a lane and 26,000 at the top (``cells`` in ``signoff/demod_lane.limits.toml`` and ``signoff/demod_top.limits.toml``). Sign-off's size check holds the synthesized cells to 1.5 times that setting (54,000 and 39,000), and both levels pass it. The top's synthesized count is above its locked setting but inside the check. The corrected planned size of each level is what its final database holds:

=====  ==============  ======  ================  ===========  ===================  =====
level  first estimate  locked  synthesized, MS2  final cells  final cell area um2  run
=====  ==============  ======  ================  ===========  ===================  =====
lane   18,000          36,000  34,202            39,085       505,231              R15
top    13,000          26,000  35,771            40,500       642,544              TR20
=====  ==============  ======  ================  ===========  ===================  =====

The cell area by unit below is the output of ``scripts/unit_area.tcl`` on the final databases of R15 and TR20::

    LEVEL=demod_lane FINAL_ODB=build/flow_lane/final.odb openroad -no_init -exit scripts/unit_area.tcl
    LEVEL=demod_top FINAL_ODB=build/flow_top/final.odb openroad -no_init -exit scripts/unit_area.tcl

A unit is the first name of an instance's hierarchy. Cells that a flow step inserts are grouped by the names that the step gives them, antenna diodes by their master and tie cells by what they drive. The scan column is the area that each scan flop adds over the plain flop of the same drive, and the unit rows include it. The top is synthesized flat, so only its registers and a few named cells keep their unit's name. Every other logic cell of the top is given the unit of the registers that it feeds, as the placement regions do, and logic that feeds two units counts in one of them. Fill cells, the SRAMs and the lanes are no part of the cell area. Fill takes 74,921 cells (255,573 um2) in the lane and 54,076 (180,076 um2) at the top. No decap cells are placed, and the kit has no tap cell. Lane, R15:

==================================  ======  =====  =========  ========  =====
unit or group                        cells  flops   area um2  scan um2  share
==================================  ======  =====  =========  ========  =====
u_interp                              9640    604     125537      8767  24.8%
u_equalizer                           7366    391      93253      5675  18.5%
u_derot                               6935    222      76290      3222  15.1%
u_lms                                 1964    313      36081      4543   7.1%
u_slicer                              2455     71      27510      1031   5.4%
u_gardner                             2027     99      23872      1437   4.7%
u_neighbour                            446    245      17398      3556   3.4%
u_regs                                 622    125      12438      1814   2.5%
u_taps                                 181    132       8938      1916   1.8%
u_symbuf                               199     59       5064       856   1.0%
demod_lane (own cells)                   7      2        181        29   0.0%
repair buffers                        3134      0      29805         0   5.9%
clock tree buffers                     765      0      20040         0   4.0%
tie cells, flop resets                1996      0      14486         0   2.9%
hold buffers                           387      0       6292         0   1.2%
port buffers                           497      0       4703         0   0.9%
tie cells, SRAM pins                   270      0       1960         0   0.4%
antenna diodes, router repair          150      0        816         0   0.2%
scan chain cells                        28      0        450         0   0.1%
tie cells, other                        16      0        116         0   0.0%
cell area                            39085   2263     505231     32848  100.0%
==================================  ======  =====  =========  ========  =====

Top, TR20:

==================================  ======  =====  =========  ========  =====
unit or group                        cells  flops   area um2  scan um2  share
==================================  ======  =====  =========  ========  =====
u_window                              5609   1188     119551     17244  18.6%
u_correlator                          6913    542      99890      7867  15.5%
u_packer                              6286    556      86616      8070  13.5%
u_carrier                             3103    201      39911      2918   6.2%
u_timing                              2298    280      35736      4064   5.6%
u_regs                                1522    336      31275      4877   4.9%
u_lms                                 1426    232      25830      3368   4.0%
u_buffer                               487    358      24708      5196   3.8%
u_wrap                                  88     44       3672       639   0.6%
u_resets                                12      8        546       116   0.1%
u_clocks                                 3      0         60         0   0.0%
clock tree buffers                    1559      0      64224         0  10.0%
repair buffers                        5240      0      62094         0   9.7%
hold buffers                           873      0      14285         0   2.2%
tie cells, flop resets                1561      0      11329         0   1.8%
antenna diodes, lane edge             1921      0      10456         0   1.6%
tie cells, SRAM pins                  1016      0       7374         0   1.1%
scan chain cells                        96      0       1742         0   0.3%
port buffers                           222      0       1687         0   0.3%
antenna diodes, router repair          202      0       1100         0   0.2%
tie cells, other                        63      0        457         0   0.1%
cell area                            40500   3745     642544     54359  100.0%
==================================  ======  =====  =========  ========  =====

What makes up the difference in the lane:

- Function. The units hold 31,842 cells, 1.77 times the estimate, and three quarters of them are in the interpolator, equalizer and derotator. The interpolator and derotator hold 16 multipliers of 10 to 12 bits between them, and the equalizer forms the products of its three complex T/2 taps. At the first trial synthesis (R1, three taps, ``runs/lane_timing.rst``) the six datapath units already held 35,381 of the lane's 36,672 cells.
- Kit, adders. The kit has no full adder or half adder cell, so every adder and product bit is built from XOR, XNOR and AND-OR-invert cells. The lane holds 5,605 XOR and XNOR cells, 14% of its cells. These cells are small, so the units' logic averages 12.4 um2 a cell without the scan overhead (about 393,700 um2, close to the 392,262 um2 that R11 synthesized). In area the units come to 1.15 times the estimate, against 1.77 times in cells.
- Kit, tie cells. The kit has no flop without a reset pin, and each of the 1,996 flops that have no reset in the RTL gets a tie cell of its own on ``RESET_B``. Each SRAM pin that the design ties (the BIST inputs, the read port's data and mask inputs, the write mask and the unused data bits) gets one too. The 2,282 tie cells are 5.8% of the lane's cells and 3.3% of its cell area.
- Kit, scan. The scan flop (63.5 um2) is 14.5 um2 larger than the plain flop (49.0 um2), which adds 32,848 um2 over 2,263 flops, 6.5% of the cell area.
- Flow. The flow inserts 4,961 cells (62,106 um2): repair buffers, the clock tree, hold buffers (1.25% of cell area against the specification's 8%), port buffers, the router's antenna diodes and the scan chains' 10 lockup latches with their tie cells and 8 output gates.

What makes up the difference at the top:

- Function. The units hold 27,747 cells, 2.13 times the estimate. The window (5,609 cells, 1,188 flops) holds the six-word staging register, the barrel shifter and the two copies of the 192-bit window. The correlator (6,913 cells) forms 20 population counts of 32 bits, and the packer (6,286 cells) realigns the symbols across groups. Without the scan overhead the units' logic is about 413,400 um2, 14.9 um2 a cell and 1.67 times the estimate in area.
- Kit. There are 2,640 tie cells (19,160 um2): one for each of the 1,561 flops without a reset, 1,016 on the pins of the four buffer SRAMs and 63 others. The scan flops add 54,359 um2 over 3,745 flops, 8.5% of the cell area.
- Flow. The flow inserts 10,113 cells (155,588 um2, 24% of the cell area). The clock tree takes 1,559 cells (64,224 um2) over a band 4 mm wide, 492 of them on the nets of the clock-gate copies that each drive at most eight registers. Repair buffers take 5,240 cells (62,094 um2) and hold buffers 873 (2.22% of cell area). The lane's abstract carries no antenna areas, so a diode goes beside every lane input pin and beside every top gate on a net that a lane drives (1,921 cells, 10,456 um2). The router's own antenna repair adds 202 diodes, and the scan chains 48 lockup latches with their tie cells.

The difference comes from the function as specified, from the kit and from the flow. The design is neither padded nor cut to meet an estimate.

Floorplan
---------

The first estimate, redone after the first synthesis: with about 19 um2 a cell, a lane needs (18,000 x 19 + 96,270) / 0.56 = 0.78 mm2. On the site grid (0.48 x 3.78 um) the lane is 1,834 sites by 235 rows, 880.32 x 888.30 um. Four lanes in a row with 40 um channels and 40 um margins make the die about 3,721 um wide, so a 3:1 die is about 3,721 x 1,240 um. The lanes sit along the north edge on the top's rows, and the south band (about 82 rows) holds the top.

After the first synthesis the lane is 34,221 cells at three taps. The flow derives its outline from the synthesized area in whole sites and rows, at 56%: 1,948 sites by 248 rows, 935.04 x 937.44 um, 55.8% to start (392,845 um2 of cells and the SRAM's 96,267). The synthesis of run R11 gave 392,262 um2 and 1,946 sites by 248 rows (934.08 x 937.44 um), also 55.8%. The top follows from the lanes and from its own area. Four lanes in a row with 83-site (39.84 um) channels sit in the middle of the core, with 84-site (40.32 um) margins and a strip of top logic at each end of the row. The outline widens the end strips, and the die with them at 3:1, until the top's cells and the four buffer SRAMs fill 56% of the core less the lanes. With the top's netlist of commit 4be37bf that gives 67-site end strips and a die of 8,343 sites by 353 rows, 4,004.64 x 1,334.34 um (3.001:1), at 55.98% to start. The top's own logic is about 27,100 cells (29,813 with the split tie cells) against its estimate of 13,000.

Starting utilization counts the synthesized netlist after the synthesis buffers are removed, with each tie load on a tie cell of its own, and before scan replacement, at both levels. Scan flops take 63.5 um2 against 49.0 for the plain flop, so scan replacement then adds about four points (the top's floorplan database reads 59.4%).

- Lane. The SRAM lies along the north edge with its pins facing south into the logic. Window and loop pins are grouped at the middle of the south edge, ``nbr_in`` to the west and ``nbr_out`` to the east, clock pins at the centre, ring pins on the north edge beside the SRAM. The south pins stand 1.44 um (three tracks) apart, because at 0.96 um their port buffers packed the ``nbr_out`` corner to 87% and detailed routing did not converge there (R10).
- Top. The four buffer SRAMs lie along the south edge, flipped so that their pins face north, two west and two east of a central block, which holds the window, loops, LMS, correlator and packer. The ADC write logic is at the west end and the packer's output registers at the east end. ``ring_clk`` enters at the south edge beside ``core_clk``, because its root mux is in the central block, and the ring's data pins are at the west and east ends of the north edge.
- Routing. Lanes use Metal1 to Metal5, with their grid on Metal5 and TopMetal1. The top routes up to TopMetal1, and TopMetal2 carries chip power.

Clocks
------

``adc_wclk`` and ``core_clk`` are 7.2727 ns (137.5 MHz), ``ring_clk`` and ``scan_clk`` 40 ns. All four are mutually asynchronous. ``core_clk`` enters at the south edge and a trunk along the band reaches each lane's clock pin and the top's sinks. The top balances its sinks against the lane's internal latency. Each of the top's clock gates is split into copies that drive at most eight nearby registers, so that a gate's registers arrive with the rest rather than after a tree of their own. Targets at the slow corner: insertion delay at most 4.6 ns and unscheduled skew at most 0.7 ns over every ``core_clk`` register of the top and all lanes.

The clock schedule, revised after the lane's clock tree (run R8). The lane's read path met by 1.14 ns on ideal clocks, and an early clock would only cost setup on the paths into the SRAM and hold on its read data, so the lane's SRAM stays on the common tree. After the top's clock tree both the read side and the address and enable side of each buffer SRAM missed (runs TR1 and TR2), so an early read clock would only move the miss, and the buffer SRAMs stay on the common tree too. Their read misses come from wire and are left to placement.

============================================  ======  ===========================================
sinks                                         offset  reason
============================================  ======  ===========================================
lane ``u_symbuf`` A_CLK and B_CLK             0       read path meets by 1.14 ns on ideal clocks
top ``u_sbuf*`` B_CLK (``core_clk``)          0       both sides of the SRAM miss after the tree
top ``u_sbuf*`` A_CLK (``adc_wclk``)          0       no read data is used on port A
loop boundary registers                       0       each crossing has a whole cycle
============================================  ======  ===========================================

Offsets are in ns against the mean arrival at that clock's registers, and each must land within 150 ps of plan.

Test
----

Every level has full scan and clock gates with a test enable (``sg13g2_slgcp_1``). Each lane has eight chains. Each of the top's eight chains runs through top registers and one chain of every lane. A chain segment stays on one clock tree, and a lockup latch (``sg13g2_dllrq_1``) sits at every hop between trees and between levels. SRAM BIST pins are tied inactive.
