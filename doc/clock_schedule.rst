Clock schedule
==============

Every clock sink of the top and the four lanes, the SRAM clock pins among them, is planned at the mean arrival of
its clock, except the derotator's digit registers in each lane, which are planned late. Each row of the table
below gives its plan and the reason. We measure the achieved offsets on the flat design, with the
top and all four lanes linked from their final netlists and read with their own parasitics.

Schedule
--------

An offset is the late arrival of the clock's rising edge at the sink, less the mean late arrival at the
edge-triggered registers of the same clock, over the top and all lanes, at the slow corner (1.08 V, 125 C) with
5% OCV. Every achieved offset must lie within 150 ps of its plan.

.. list-table::
   :header-rows: 1
   :widths: 30 10 40 20

   * - sinks
     - plan (ns)
     - reason
     - achieved at slow (ns)
   * - lane ``u_symbuf`` A_CLK and B_CLK
     - 0
     - The lane's read path met by 1.14 ns on ideal clocks (run R8), so it needs no early clock. Both clock pins
       are on one net of the lane's netlist.
     - -0.01 to 0.06
   * - top ``u_sbuf*`` B_CLK
     - 0
     - After the clock tree both sides of each SRAM missed: the read path by up to 1.46 ns and ``B_MEN`` and
       ``B_ADDR`` by up to 2.0 ns (runs TR1 and TR2). An early clock only moves the miss from one side to the
       other. The read misses are wire, from read registers placed far from their SRAM, and are for placement.
     - -0.02 to 0.16
   * - top ``u_sbuf*`` A_CLK
     - 0
     - Port A is on ``adc_wclk`` and only writes, so it has no read data to rescue. Its offset is taken against
       the ``adc_wclk`` registers.
     - -0.05 to 0.01
   * - lane ``u_derot/u_point_on.d_q`` registers
     - 0.45
     - Useful skew. They end about 30 levels of the derotator's digit logic, which missed setup by 0.305 ns in MS5,
       and every path that they launch, to the ``nbr_out_data`` ports, met by 1.9 ns or more (L1). Three
       ``sg13g2_buf_4`` of their own behind their leaf (``flow/demod_lane/cts.tcl``) give the offset.
     - 0.32 to 0.41
   * - loop boundary registers
     - 0
     - Each lane crossing of the carrier and timing loops has a whole cycle, so no offset is spent on it. These
       are the first registers on either side of every lane's ``win_*``, ``tim_*``, ``car_*`` and ``err_*``
       ports, found by tracing the linked netlist.
     - -0.20 to 0.21

Achieved offsets: flat timing of MS8's sign-off netlists at commit f3e0937, build/signoff/demod_top/layout/final.v and build/signoff/demod_lane/layout/final.v, with their slow-corner parasitics.

Distribution
------------

The top distributes ``core_clk`` through a trunk of its own (``flow/demod_top/clock_trunk.tcl``, on by default
with ``TOP_CLOCK_TRUNK = 1``) instead of the stock tree:

- A buffer beside the root mux drives an H of ``sg13g2_buf_16`` placed along the band, 90 um below the lanes, with a
  repeater at least every 500 um. Its four taps sit under the lanes' clock pins.
- Each tap drives its lane's ``core_clk`` pin through one buffer, the top's registers of its quarter through a
  cluster root, the clock gate copies of its quarter through a gate root, and the nearest SRAM's B_CLK through a
  buffer beside the pin. The tree builder grows trees only below the cluster and gate roots.
- Once the trees are built, buffers ahead of each branch bring every branch to the latest. A lane's registers are
  counted at its pin plus the mean of the min and max clock tree path of its slow view, so the lanes are balanced
  against their own latency. Each SRAM's A_CLK is brought to the mean of the ``adc_wclk`` registers in the same way.
- No inner node of a tree drives registers: an inner net that drives registers beside its child buffers hands them
  to a leaf buffer of their own.

Each row's plan of 0 is what this balance aims at. The balance is judged on placement estimates in the tree
stage, and the routed wires move the SRAM clocks and the loop boundary registers by up to 0.21 ns from it, so
two rows miss their 150 ps in MS8 (``signoff/pending``, ``clock_schedule``).

Targets on the whole tree
-------------------------

Over every ``core_clk`` flop and SRAM clock pin of the top and all four lanes, at the slow corner:

- The insertion delay, the latest arrival at any sink, is at most 4.6 ns.
- The unscheduled skew is at most 0.7 ns. It is the spread of each sink's arrival less its planned offset, so a
  planned offset does not count against it.

Lockup latches and clock gates are not sinks of the tree and are left out. The sign-off command times each level
on its own and counts only a level's own registers, so these figures come from our flat timing script,
``scripts/flat_timing.tcl`` (``make own-flat``). ``make own-schedule`` runs it and also writes the achieved
column and the line under the table.

Hazards
-------

An early SRAM clock launches the read data a nanosecond sooner, which takes that nanosecond from the hold margin of
every path from the SRAM's outputs, and it takes the same from the setup margin of the address, data and enable
paths into the macro. Hold is tightest at the fast corner (1.32 V, -40 C), so the same flat run checks hold at
fast in both modes.
