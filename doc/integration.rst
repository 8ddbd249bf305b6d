Integration notes
=================

``demod_top`` is a hard block of 4,020.96 x 1,341.90 um in IHP SG13G2 with four copies of the hard lane
``demod_lane`` in a row along its north edge and four buffer SRAMs along its south edge. The ADC enters on the
west edge, the soft symbols leave on the east edge, the register ring runs along the north edge, and the core
clock, the ring clock and the test ports sit under the middle of the south edge. The block routes up to TopMetal1
and takes its supply from horizontal TopMetal2 straps, which the chip grid joins at the west and east ends.

What is seen at the ports and registers is specified in ``interface.rst``, and these notes add what the chip
needs around it. Figures name their run (``runs/runs.rst``). The tables below are measured on MS8, the whole ``make
signoff`` of f3e0937. ``make integration-figures`` prints the outline, pin, abstract and strap figures from the
final databases.

Outline and orientation
-----------------------

Both levels are built and signed off in R0, and every edge named here is an edge in R0. The four lanes are placed
in R0 from one abstract, and the lane's feed points (``flow/demod_lane/power_sources.tcl``) are only valid in R0.

.. list-table::
   :header-rows: 1
   :widths: 14 30 36 10

   * - item
     - top (``demod_top``)
     - lane (``demod_lane``)
     - run
   * - outline
     - 4,020.96 x 1,341.90 um, 8,377 sites by 355 rows
     - 934.08 x 937.44 um, 1,946 sites by 248 rows
     - MS8
   * - core
     - (40.32, 41.58) to (3,980.64, 1,300.32)
     - the whole outline
     - MS8
   * - signal routing
     - Metal2 to TopMetal1, Metal1 inside the cells
     - Metal2 to Metal5, Metal1 inside the cells
     - MS8
   * - supply pins
     - VDD and VSS on TopMetal2
     - VDD and VSS on TopMetal1
     - MS8
   * - macros
     - ``u_buffer.u_sbuf0`` to ``u_sbuf3`` in MX at y = 41.58 to 178.55 um, x from 40.32, 753.12, 2,564.64 and
       3,277.44 um; lanes in R0 (next table)
     - ``u_symbuf/u_ram.u_macro`` in R0 at (115.68, 800.47), flush with the north edge
     - MS8

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - instance
     - origin (um)
     - orientation
     - channel to the east (um)
     - run
   * - ``u_lane0``
     - (82.56, 362.88)
     - R0
     - 39.84
     - MS8
   * - ``u_lane1``
     - (1,056.48, 362.88)
     - R0
     - 39.84
     - MS8
   * - ``u_lane2``
     - (2,030.40, 362.88)
     - R0
     - 39.84
     - MS8
   * - ``u_lane3``
     - (3,004.32, 362.88)
     - R0
     - \-
     - MS8

Tracks are the same at both levels: Metal1 to Metal5 on 0.48 um across and 0.42 um up from the origin, TopMetal1
on 2.28 um from 1.46 um, TopMetal2 on 4.0 um from 2.0 um.

Pin map
-------

The top's pins are placed by the pin placer inside a range of each edge for each interface, and the bits of a bus
are in no particular order within that range. Positions are along the edge, from the south-west corner.

.. list-table:: Top pins (MS8 final database)
   :header-rows: 1
   :widths: 8 10 44 8 18 12

   * - edge
     - layer
     - ports
     - pins
     - span (um)
     - pin (um)
   * - west
     - Metal3
     - ``adc_wclk``, ``adc_rst_n``, ``adc_valid``, ``adc_data[127:0]``
     - 131
     - y = 42.42 to 362.46
     - 0.72 x 0.2
   * - east
     - Metal3
     - ``sym_data[63:0]``, ``sym_valid[3:0]``, ``sym_frame_start``
     - 69
     - y = 41.58 to 362.46
     - 0.72 x 0.2
   * - north
     - Metal2
     - ``ring_in_data``, ``ring_in_frame``, ``ring_rst_n``
     - 3
     - x = 237.60 to 239.52
     - 0.2 x 0.72
   * - north
     - Metal2
     - ``ring_out_data``, ``ring_out_frame``
     - 2
     - x = 3,852.96 to 3,854.88
     - 0.2 x 0.72
   * - south
     - Metal2
     - ``core_rst_n``, ``scan_clk``, ``ring_clk``, ``core_clk``, ``scan_en``, ``scan_in[7:0]``, ``test_mode``
     - 14
     - x = 1,811.04 to 1,823.52
     - 0.2 x 0.72
   * - south
     - Metal2
     - ``scan_out[7:0]``
     - 8
     - x = 2,203.68 to 2,210.40
     - 0.2 x 0.72

The clock ports are ``adc_wclk`` at y = 64.26 um on the west edge, ``scan_clk`` at x = 1,812.00 um, ``ring_clk``
at x = 1,812.96 um and ``core_clk`` at x = 1,813.92 um on the south edge. ``ring_clk`` is on the south edge, beside
the other clocks, because its root mux is in the central block (``design_review.rst``, A6). The pin placer sets
every position within its edge range anew in each placement, so the chip takes the pins from the hand-off LEF of
the release run.

The lane's pins are in a fixed order at a pitch of 1.44 um (three tracks), all 0.2 x 0.8 um on Metal4. The top
connects to them, and the chip never does.

.. list-table:: Lane pins (MS8 final database and abstract)
   :header-rows: 1
   :widths: 8 10 62 20

   * - edge
     - layer
     - ports, west to east
     - span (um)
   * - south
     - Metal4
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``nbr_in_data[87:0]``, ``win_data[95:0]``
     - x = 129.60 to 407.52
   * - south
     - Metal4
     - ``win_valid``, ``tim_base[3:0]``, ``tim_mu[9:0]``, ``car_phase[11:0]``, ``car_phase_mid[11:0]``
     - x = 408.96 to 463.68
   * - south
     - Metal4
     - ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``
     - x = 465.12 to 469.44
   * - south
     - Metal4
     - ``eq_wr_data[11:0]``, ``eq_wr_en``, ``eq_wr_index[3:0]``, ``cfg_*``, ``lane_id[1:0]``
     - x = 470.88 to 534.24
   * - south
     - Metal4
     - ``err_*``, ``lms_*``, ``dec_*``, ``soft_sym[15:0]``, ``soft_valid``
     - x = 535.68 to 632.16
   * - south
     - Metal4
     - ``win_data[191:96]``, ``nbr_out_data[87:0]``, ``nbr_out_valid[1:0]``, ``scan_out[7:0]``
     - x = 633.60 to 911.52
   * - north
     - Metal4
     - ``ring_in_data``, ``ring_in_frame`` (west of the SRAM)
     - x = 85.92 to 87.36
   * - north
     - Metal4
     - ``ring_out_data``, ``ring_out_frame`` (east of the SRAM)
     - x = 848.64 to 850.08

Abstracts
---------

The lane's abstract (``build/flow_lane/views/demod_lane.lef``, MS8) is written by ``write_abstract_lef
-bloat_occupied_layers``. It is a ``CLASS BLOCK`` macro of 934.08 by 937.44 um with 548 signal pins on Metal4 and
the supply pins on TopMetal1 (24 VDD and 25 VSS straps, each 2.2 um wide and the full height). Its obstruction is
one rectangle on each layer that holds a shape, Metal1, Metal2, Metal3, Metal4, Metal5 and TopMetal1, each from
(0, -0.63) to (934.08, 938.07). It therefore covers the whole outline and reaches 0.63 um past the south and
north edges, over the lane's own Metal4 pins, and TopMetal2 is left open for the top's straps. With that
obstruction the router finds no access point on the Metal4 pins (DRT-0073), so the top routes against a run-time
copy (``flow/demod_top/lane_lef.tcl``, ``build/flow_top/lane_routed/demod_lane.lef``) that opens a band of 1.6 um
along each pin edge with a window 0.42 um either side of every pin. Sign-off reads that copy.

``make handoff`` writes the top's abstract into ``build/handoff/lef/demod_top.lef``. Its obstruction is one
rectangle on each layer from Metal1 to TopMetal2, each exactly the outline, and its pins are 27 on Metal2, 200 on
Metal3 and the TopMetal2 straps (MS8, ``make integration-figures``). Like the lane's, the obstruction covers every
pin on its layer. Unlike the lane's, it stops at the outline, where each pin touches the die edge. The lane's
obstruction stopped the top's router on the lane's pins (DRT-0073) until ``lane_lef.tcl`` opened a band along its
pin edges, so the chip must try its router on this abstract, or open the same band, before it relies on it. We
have not tried that here.

Power
-----

Every level has its own grid. The lane's grid is Metal1 rails, Metal5 straps (1.0 um, 60.48 um pitch) and upright
TopMetal1 straps (2.2 um, 37.8 um pitch, VDD and VSS 18.9 um apart), which are the lane's supply pins. The top
adds TopMetal1 pairs (2.2 um wide, 16 um apart, 81.16 um pitch, twelve to a lane pitch) in the band and the
channels, a Metal5 grid over the four buffer SRAMs, whose supply pins are Metal4 columns, and TopMetal2 across
the whole die, which drops vias onto the lanes' TopMetal1 pins.

The chip grid joins the block on TopMetal2 only. The straps (``flow/demod_top/pdn.tcl``: ``tm2_width``,
``tm2_pitch``, ``tm2_offset``) run from x = 0 to 4,020.96 um, the full width of the die, and each strap is a pin of
its net.

.. list-table:: TopMetal2 straps (MS8 final database)
   :header-rows: 1
   :widths: 30 50 20

   * - item
     - value
     - run
   * - count
     - 17 VDD and 17 VSS, horizontal
     - MS8
   * - width
     - 14.0 um
     - MS8
   * - pitch
     - 75.6 um for each net, VDD and VSS alternating 37.8 um apart
     - MS8
   * - centre lines
     - VSS from y = 51.58 to 1,261.18 um, VDD from y = 89.38 to 1,298.98 um
     - MS8

The IR drop figures assume that the chip grid feeds each VDD and VSS strap at both ends, 3 um inside the die,
which is at x = 3.00 and 4,017.96 um on every strap centre line (34 points a net). The points stand in the
``[power]`` table of ``signoff/demod_top.toml``, written by ``flow/demod_top/power_sources.tcl``. The lane is fed
where a TopMetal2 strap crosses a TopMetal1 strap of the same net (312 VDD and 300 VSS points in
``signoff/demod_lane.toml``, from ``flow/demod_lane/power_sources.tcl``). ``make own-power-sources`` prints the
points of the top's final database and fails unless both tables hold exactly those points, and on MS8's final
databases both tables match.

The workload's power is measured by the sign-off on its sustained 8PSK run (``test=workload``, ``adc_wclk`` 0.23
of a period behind ``core_clk``) at the typical corner (1.20 V, 25 C), without glitch power. The top's figure
counts each lane at the power of the lane's own run.

.. list-table:: Workload power (MS8)
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - whole block (``demod_top``, four lanes included)
     - 311.2 mW
   * - of it, the top's clock, sequential and combinational power
     - 28.1, 30.3, 26.6 mW
   * - of it, the macros (four lanes and four buffer SRAMs)
     - 226.2 mW
   * - one lane (``demod_lane``)
     - 50.00 mW
   * - supply current of the block at 1.20 V
     - 259 mA

The specification allows a static drop of 3% on each rail. The drops of the two levels add, so the budget is
shared equally, 1.5% for each level, and each level's sign-off holds its own drop to 1.5%
(``ir_drop_pct`` in ``signoff/demod_top.limits.toml`` and ``signoff/demod_lane.limits.toml``). The top's drop is
measured from its TopMetal2 feed points, and the lane's from its TopMetal1 feed points, so the worst drop at a
lane's register is at most the sum of the two.

.. list-table:: Static IR drop (MS8)
   :header-rows: 1
   :widths: 16 12 36 36

   * - level
     - budget
     - VDD
     - VSS
   * - top
     - 1.5%
     - 0.98% (11.8 mV) at ``wire3409`` (2,118.20, 324.63)
     - 0.91% (10.9 mV) at ``wire5279`` (1,867.64, 351.84)
   * - lane
     - 1.5%
     - 0.08% (1.02 mV) at ``hold5666`` (334.28, 26.14)
     - 0.44% (5.24 mV) at ``u_derot/u_point_mid.phase_l3[1]`` (632.58, 0.30)
   * - both
     - 3%
     - 1.07%
     - 1.34%

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 32 32

   * - clock
     - period
     - port edge
     - source
     - root
   * - ``adc_wclk``
     - 7.2727 ns (137.5 MHz)
     - west
     - the ADC (sample clock / 8)
     - ``u_clocks.u_mux_adc.u_cell``
   * - ``core_clk``
     - 7.2727 ns (137.5 MHz)
     - south
     - the chip's tree
     - ``u_clocks.u_mux_core.u_cell``
   * - ``ring_clk``
     - 40 ns (25 MHz)
     - south
     - the chip's tree
     - ``u_clocks.u_mux_ring.u_cell``
   * - ``scan_clk``
     - 40 ns (25 MHz), shift only
     - south
     - the tester
     - input A1 of all three muxes

Each root mux is an ``sg13g2_mux2_2`` with the functional clock on A0, ``scan_clk`` on A1 and ``test_mode`` on S.
``test_mode`` low gives the three functional trees, and ``test_mode`` high puts every register of the top and the
lanes on ``scan_clk``. The lanes have no muxes of their own and take ``core_clk`` and ``ring_clk`` from the top's
trees. The mux is not a glitch-free switch, so ``test_mode`` is a static setting of the mode and is changed only
while the clocks are stopped or ahead of a reset or a full scan load.

``adc_wclk`` and ``core_clk`` come from the same reference with an unknown phase, and the design and its
constraints treat them as asynchronous. Every path between them goes through the sample buffer's Gray-coded
pointers, its drop count or its reset, each into a two-stage synchroniser, and ``constraints/demod_top.func.sdc``
bounds those paths to one period (``set_max_delay -ignore_clock_latency 7.2727``) with no hold check. The chip
therefore owes no phase relation between them. The buffer does rely on their having the same frequency: a write
that would overtake the reader is dropped and sets the overflow flag (``STATUS[0]``). The testbench runs
``adc_wclk`` behind ``core_clk`` by 0.05 to 0.87 of a period (``designs/demod_top.json``). ``ring_clk`` is
asynchronous to both and crosses to ``core_clk`` only through the ring node's toggle handshake.

The SDCs create every clock at its port and set no source latency, so the block assumes none and every figure
below counts from the port. Each port budget counts from the mean arrival at that clock's registers
(``at_mean_arrival``), so the chip's tree must see each clock port as a sink whose insertion delay is that mean
arrival. It then delivers the edge at the port that much earlier than at its own registers on the other side of
the interface, and its own latency up to the port drops out of every budget. The sign-off measures these means
over the top's own registers.

.. list-table:: Mean clock arrival at the top's registers, from the port (MS8 sign-off)
   :header-rows: 1
   :widths: 25 25 25 25

   * - clock
     - slow
     - typical
     - fast
   * - ``adc_wclk``
     - 3.085 ns
     - 2.021 ns
     - 1.409 ns
   * - ``core_clk``
     - 3.189 ns
     - 2.061 ns
     - 1.426 ns
   * - ``ring_clk``
     - 2.512 ns
     - 1.562 ns
     - 1.025 ns
   * - ``scan_clk`` (shift)
     - 3.373 ns
     - 2.164 ns
     - 1.490 ns

The specification's tree targets count over every ``core_clk`` register of the top and all four lanes, which only
flat timing sees (``scripts/flat_timing.tcl``, ``make own-flat``; ``make own-schedule`` also writes the achieved
offsets into ``clock_schedule.rst``). It links the sign-off netlists of both levels with their own parasitics and
takes the late arrival at the slow corner. The unscheduled skew is the spread of the arrivals less each sink's
planned offset (``clock_schedule.rst``), which is 0 everywhere but at the lanes' ``u_derot/u_point_on.d_q``
registers (0.45 ns of useful skew).

.. list-table:: Flat clock figures at slow (1.08 V, 125 C), MS8
   :header-rows: 1
   :widths: 40 14 46

   * - figure
     - target
     - MS8
   * - ``core_clk`` insertion delay
     - 4.6 ns
     - 3.673 ns, ``u_lane1/u_derot/u_point_on.d_q[6]``
   * - ``core_clk`` unscheduled skew
     - 0.7 ns
     - 0.516 ns, from ``u_lane3/u_equalizer/z_window_re[14]`` to ``u_buffer.g_read_register[1].read_data[24]``
   * - mean ``core_clk`` arrival, 12,402 registers
     - \-
     - 3.267 ns
   * - mean ``adc_wclk`` arrival, 178 registers
     - \-
     - 3.235 ns
   * - ``core_clk`` at the lanes' clock pins (sign-off extraction, lane clock balance)
     - \-
     - 1.650 (lane 3) to 1.712 ns (lane 1), no balance buffer
   * - mean ``core_clk`` arrival inside the lane, from its pin (lane sign-off)
     - \-
     - 1.595 ns

Resets
------

Each reset is active low, asserted asynchronously and released through a two-stage synchroniser at the top. The
synchronised core and ring resets are registered again at each lane's edge, so the top and the lanes leave reset
in the same cycle. The ADC reset clears the read side of the sample buffer, the staging register and the window
only at a ``core_clk`` edge, through a two-stage synchroniser for both edges, because the lanes and loops sample
those registers and keep their state through it. ``test_mode`` high holds every reset off. In functional mode the SDC bounds each reset port to
its synchronisers by one fast period (7.2727 ns for ``adc_rst_n`` and ``core_rst_n``) or one ring period (40 ns
for ``ring_rst_n``), with no hold check.

Every reset must be held low for at least 160 ns (four ``ring_clk`` cycles), and all four clocks must run
throughout every reset. A ring or ADC reset with ``core_clk`` stopped is outside the specification.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - reset
     - minimum low
     - what it does alone
   * - ``adc_rst_n``
     - 160 ns
     - Clears the write side at once and, two or three ``core_clk`` edges later, the read side, the staging
       register and the window. The timing NCO restarts on the first word after release. Loops, taps, registers
       and lanes keep their state and see bubbles meanwhile.
   * - ``core_rst_n``
     - 160 ns
     - Clears every ``core_clk`` register of the top and the lanes, registers and taps included, and empties the
       buffer. Ring accesses answer not ready until release. No ``sym_valid`` is set during it or in the first
       cycle after it.
   * - ``ring_rst_n``
     - 160 ns
     - Clears every ring node and both halves of every handshake. Register contents are kept.

The behaviour after release, the ring's handling of packets under way and the case of all resets together are in
``interface.rst`` (Resets).

Scan
----

The top has eight chains, each from ``scan_in[i]`` through the top's ``ring_clk``, ``adc_wclk`` and ``core_clk``
registers in that order, then through chain ``i`` of lanes 0 to 3, to ``scan_out[i]``
(``flow/demod_top/scan_stitch.tcl``). Each lane has eight chains of its own (``flow/demod_lane/stitch.tcl``), and
the lane's ``ring_clk`` registers form one segment in the middle of lane chain 1. A synchroniser's second stage
always follows its first stage in a chain.

Shift runs at ``scan_clk`` of 40 ns (25 MHz) with ``test_mode`` and ``scan_en`` both high
(``constraints/demod_top.shift.sdc``, ``constraints/demod_lane.shift.sdc``). A pattern shifted into
``scan_in[i]`` shows at ``scan_out[i]`` after exactly the chain's length in clocks (``scripts/scan_shift.py``,
``make own-scan``).

.. list-table:: Chains (MS8)
   :header-rows: 1
   :widths: 10 24 14 16 12 12

   * - chain
     - top registers (ring among them)
     - lane chain
     - length (clocks)
     - latches at the top
     - latches in each lane
   * - 0
     - 481 (10)
     - 283
     - 1,613
     - 6
     - 1
   * - 1
     - 479 (9)
     - 283
     - 1,611
     - 6
     - 3
   * - 2
     - 481 (11)
     - 283
     - 1,613
     - 6
     - 1
   * - 3
     - 477 (8)
     - 283
     - 1,609
     - 6
     - 1
   * - 4
     - 481 (10)
     - 283
     - 1,613
     - 6
     - 1
   * - 5
     - 479 (9)
     - 283
     - 1,611
     - 6
     - 1
   * - 6
     - 480 (10)
     - 283
     - 1,612
     - 6
     - 1
   * - 7
     - 478 (9)
     - 284
     - 1,614
     - 6
     - 1

Each lockup latch is an ``sg13g2_dllrq_1`` with ``RESET_B`` tied high, clocked by the tree that launches into it,
so the bit moves on at the falling edge. At the top one sits at each of the six hops of a chain (ring to adc, adc
to core, and into each of the four lanes), 48 in all. In each lane one ends every chain and two more surround the
``ring_clk`` segment of chain 1, ten a lane. Each lane gates its chain ends onto ``scan_out`` with its
``test_mode``, so the top's ``scan_out[7:0]`` stay low in functional mode.

.. list-table:: Test controls
   :header-rows: 1
   :widths: 14 43 43

   * - control
     - low (functional mode)
     - high (shift)
   * - ``test_mode``
     - The root muxes pass the functional clocks, the resets are live, the lanes hold ``scan_out`` low.
     - Every register is on ``scan_clk``, every reset is held off, the lanes pass their chain ends to
       ``scan_out``.
   * - ``scan_en``
     - Every scan flop takes its functional D, and every clock gate follows its enable.
     - Every scan flop takes its chain input, and every clock gate (``sg13g2_slgcp_1``) is held open.

Capture (``test_mode`` high, ``scan_en`` low) is no signed-off mode, and no sign-off SDC times it. The SRAMs' BIST pins are
tied inactive, so no memory test is reached from the ports.

Port budgets
------------

Every input is modelled as driven by ``sg13g2_buf_4`` and every output loaded with 20 fF. Each budget counts from
the mean arrival at the clock's registers, and every minimum delay is 0 ns. The sign-off configurations state the
same budgets (``[[timing.port]]`` in ``signoff/demod_top.limits.toml`` and ``signoff/demod_top.toml``), and its
``sdc`` check holds the SDC to them.

.. list-table:: Top
   :header-rows: 1
   :widths: 34 10 12 22 22

   * - ports
     - mode
     - clock
     - budget outside the block
     - stated in
   * - ``adc_data[127:0]``, ``adc_valid``
     - func
     - ``adc_wclk``
     - input 3.3 ns
     - ``demod_top.func.sdc``, ``demod_top.limits.toml``
   * - ``sym_data[63:0]``, ``sym_valid[3:0]``, ``sym_frame_start``
     - func
     - ``core_clk``
     - output 3.6 ns
     - ``demod_top.func.sdc``, ``demod_top.limits.toml``
   * - ``ring_in_data``, ``ring_in_frame``
     - func
     - ``ring_clk``
     - input 16 ns
     - ``demod_top.func.sdc``, ``demod_top.limits.toml``
   * - ``ring_out_data``, ``ring_out_frame``
     - func
     - ``ring_clk``
     - output 16 ns
     - ``demod_top.func.sdc``, ``demod_top.limits.toml``
   * - ``scan_in[7:0]``
     - func
     - ``ring_clk``
     - input 16 ns (each chain starts in ring registers)
     - ``demod_top.func.sdc``, ``demod_top.toml``
   * - ``scan_out[7:0]``
     - func
     - ``core_clk``
     - output 3.6 ns (held low)
     - ``demod_top.func.sdc``, ``demod_top.toml``
   * - ``adc_rst_n``, ``core_rst_n``
     - func
     - none
     - bounded inside to 7.2727 ns, no hold
     - ``demod_top.func.sdc``
   * - ``ring_rst_n``
     - func
     - none
     - bounded inside to 40 ns, no hold
     - ``demod_top.func.sdc``
   * - ``test_mode``, ``scan_en``
     - both
     - none
     - static, held by case analysis
     - both SDCs
   * - every other input (the three functional clock ports and the resets among them) and every output
     - shift
     - ``scan_clk``
     - input and output 10 ns
     - ``demod_top.shift.sdc``, ``demod_top.limits.toml``

The lane's budgets are for the top, which drives and loads every lane pin, and are given for completeness. They
are derived in ``constraints/demod_lane.func.sdc``.

.. list-table:: Lane
   :header-rows: 1
   :widths: 44 10 12 34

   * - ports
     - mode
     - clock
     - budget outside the lane
   * - ``core_rst_n``, ``win_*``, ``tim_*``, ``car_*``, ``eq_wr_*``, ``cfg_*``, ``nbr_in_*``, ``lane_id*``,
       ``scan_in*``
     - func
     - ``core_clk``
     - input 4.3 ns
   * - ``nbr_out_*``, ``err_*``, ``lms_*``, ``dec_*``, ``soft_*``, ``scan_out*``
     - func
     - ``core_clk``
     - output 4.0 ns
   * - ``ring_rst_n``, ``ring_in_*``
     - func
     - ``ring_clk``
     - input 16 ns
   * - ``ring_out_*``
     - func
     - ``ring_clk``
     - output 16 ns
   * - every port
     - shift
     - ``scan_clk`` on both clock pins
     - input and output 10 ns

Open items
----------

The lane is signed off in MS8. The top is not, and each miss below stands under its row in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 20 58 22

   * - pending row
     - figure
     - run
   * - ``demod_top:slack``
     - setup -0.757 ns at slow, 151 of 9,376 endpoints, TNS -24.57 ns, worst ``u_buffer.read_ptr[0]`` to
       ``u_buffer.read_ptr[8]``; recovery +1.051 ns and hold +0.061 ns at fast (met)
     - MS8 sign-off
   * - ``demod_top:electrical``
     - slew over at 5 pins (worst ``lane_diode_1480/A`` 2.865 ns against 2.507), capacitance over at 2 (642 fF
       against 600), fanout 21 against 8 at one buffer
     - MS8 sign-off
   * - ``demod_top:clocks``
     - clock slew 430.2 ps at typical against 150 at 26 of 3,884 clock pins on the ``adc_wclk`` tree, in both
       modes; port skew met at every port
     - MS8 sign-off
   * - ``flat_shift_hold``
     - shift-mode hold -0.659 ns at slow (47 endpoints) and -0.269 ns at fast (32); ``core_clk`` insertion 3.673 ns
       and unscheduled skew 0.516 ns meet their limits
     - MS8, flat
   * - ``flat_setup``
     - setup -0.757 ns at slow, 151 endpoints; functional hold +0.061 ns at fast (met)
     - MS8, flat
   * - ``clock_schedule``
     - top ``u_sbuf*`` B_CLK up to +0.158 ns and loop boundary registers -0.196 to +0.212 ns, each against 0 and
       over 0.15 ns off; top A_CLK, the lanes' useful skew and the lane SRAM clocks meet it
     - MS8, flat
   * - ``top_route``
     - global route overflows 1,303 gcells, taken on with ``-allow_congestion``; the route ECO ends with 0 router
       violations
     - MS8
   * - ``lock_cells``
     - the locked sizes are twice the requirements' estimates; synthesized cells 34,488 a lane and 36,330 at the
       top pass the size check
     - MS8

Also open for integration, with no row of their own:

- The lane's thinnest hold is its shift-mode output hold at ``ring_out_frame``, +0.006 ns at fast against an output
  minimum delay of 0. The top's flat timing reads the lane in place, and its own shift-mode misses are elsewhere.
- The chip's router has not been tried on the top's abstract (Abstracts).
