Interface
=========

This note specifies what is seen at the ports and registers of ``demod_top`` and ``demod_lane``, fully enough to verify the design from it. The arithmetic behind the values is in ``datapath.rst``.

Top ports
---------

=====================  ====  ===========  ============================================================
port                   dir   clock        meaning
=====================  ====  ===========  ============================================================
``adc_wclk``           in                 ADC word clock, 137.5 MHz
``adc_rst_n``          in    async        ADC-side reset, active low
``adc_data[127:0]``    in    adc_wclk     eight samples, sample ``j`` in ``[16j+15:16j]``, I in the low byte
``adc_valid``          in    adc_wclk     the word is written to the buffer
``sym_data[63:0]``     out   core_clk     four soft symbols of 16 bits, ``{Q[7:0], I[7:0]}``, first in ``[15:0]``
``sym_valid[3:0]``     out   core_clk     bit ``k`` marks ``sym_data[16k+15:16k]``; set bits are always the lowest ones
``sym_frame_start``    out   core_clk     ``sym_data[15:0]`` is the first symbol of a frame
``ring_clk``           in                 register ring clock, 25 MHz
``ring_rst_n``         in    async        ring reset, active low
``ring_in_data``       in    ring_clk     serial packet bit
``ring_in_frame``      in    ring_clk     high for every bit of a packet
``ring_out_data``      out   ring_clk     the packet after every node
``ring_out_frame``     out   ring_clk
``core_clk``           in                 core clock, 137.5 MHz, same reference as adc_wclk, unknown phase
``core_rst_n``         in    async        core reset, active low
``scan_clk``           in                 scan shift clock, 25 MHz
``scan_en``            in    scan_clk     shift enable
``test_mode``          in    static       selects scan_clk at every clock root and holds off the resets
``scan_in[7:0]``       in    scan_clk     chain inputs
``scan_out[7:0]``      out   scan_clk     chain outputs
=====================  ====  ===========  ============================================================

There is no backpressure on ``sym_*``. Outputs change only on ``core_clk``.

Lane ports
----------

Every lane port is registered on both sides of the boundary, except clocks, resets and test pins.

=======================  ====  ======================================================================
port                     dir   meaning
=======================  ====  ======================================================================
``core_clk``             in    from the top's tree; scan_clk in shift
``ring_clk``             in    from the top's tree; scan_clk in shift
``core_rst_n``           in    synchronised at the top, registered again at the lane edge
``ring_rst_n``           in    likewise
``win_data[191:0]``      in    the group's 12-sample window
``win_valid``            in    a group is present
``tim_base[3:0]``        in    on-time base sample in the window
``tim_mu[9:0]``          in    on-time fraction, 1024 to a sample
``car_phase[11:0]``      in    on-time derotation phase, 4096 to a turn
``car_phase_mid[11:0]``  in    midpoint derotation phase
``eq_wr_data[11:0]``     in    tap component
``eq_wr_index[3:0]``     in    ``{tap[2:0], component}``
``eq_wr_en``             in    write the component
``cfg_mode``             in    0 8PSK, 1 OQPSK
``cfg_soft_scale[5:0]``  in    soft symbol scale
``cfg_ref_amp[9:0]``     in    constellation radius for the LMS error
``cfg_lms_en``           in    send gradient sums
``cfg_delay[7:0]``       in    symbol delay D in groups
``nbr_in_data[87:0]``    in    previous lanes' derotated values
``nbr_out_data[87:0]``   out   own and forwarded derotated values
``nbr_out_valid[1:0]``   out   own half valid, forwarded half valid
``err_timing[11:0]``     out   Gardner error
``err_phase[11:0]``      out   Costas error
``err_valid[1:0]``       out   bit 0 ``err_timing``, bit 1 ``err_phase``
``lms_grad[15:0]``       out   gradient sum of one tap component
``lms_index[3:0]``       out   ``{tap[2:0], component}``
``lms_valid``            out   a sum is sent
``dec_sym[2:0]``         out   hard decision
``dec_valid``            out
``soft_sym[15:0]``       out   delayed soft symbol ``{Q, I}``
``soft_valid``           out
``ring_in_data``,        in    ring, from the previous node
``ring_in_frame``
``ring_out_data``,       out   ring, to the next node
``ring_out_frame``
``lane_id[1:0]``         in    tied at the top
``scan_en``               in    shift enable
``test_mode``             in    test mode
``scan_in[7:0]``          in    chain inputs
``scan_out[7:0]``         out   chain outputs
=======================  ====  ======================================================================

The static settings change only through register writes. Each stage registers a setting for itself, so a group that is in the lane pipeline when a setting changes can see both values, and every group that reaches L0 after the new value has reached the lane port uses it throughout.

Register ring
-------------

The ring runs ring input, top node (node 0), lanes 0 to 3 (nodes 1 to 4), ring output. A packet is 40 bits, sent first bit first with ``ring_in_frame`` high for all 40 bits. Packets are separated by at least 8 cycles with ``ring_in_frame`` low.

=======  =============================================================
bits     field
=======  =============================================================
0-2      node, first bit lowest
3        1 write, 0 read
4-11     register address, first bit lowest
12-19    gap, sent as 0
20-35    data, first bit lowest: write data, or read data on return
36       done, set by the addressed node
37       not ready, set by the addressed node
38-39    sent as 0
=======  =============================================================

Every node delays the packet by a fixed number of ``ring_clk`` cycles and changes only the packet addressed to it. A node that matches a read starts the register read when bit 11 has passed, and puts the data into bits 20 to 35 with done set. A node that matches a write collects the data and starts the register write when bit 35 has passed, and sets done, which means that the write was accepted. The write lands two core cycles after the synchronised request, and is lost if the core is reset first. The node sets not ready, leaves data and done as sent, and does nothing to the registers when the core behind it is in reset (until three ring edges after its synchronised core reset rises), when its previous access is still open, or when read data has not returned by bit 20. A packet that addresses no node, or a read of an unused address (which returns zero with done set), changes no register.

A register write lands within four ``core_clk`` cycles after the handshake reaches the core. Where it meets an update by the datapath in the same cycle (a tap written by the ring while the LMS updates it, CAR_FREQ while the carrier loop moves ``omega``, a sticky flag cleared while it is set again), the ring write wins and the datapath update of that register in that cycle is lost.

Top registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~

=========  ============  ====  ========  ====================================================================
address    name          rw    reset     fields
=========  ============  ====  ========  ====================================================================
0x00       ID            r     0x4944    fixed
0x01       CTRL          rw    0x001E    [0] mode (0 8PSK, 1 OQPSK), [1] timing loop on, [2] carrier loop on, [3] LMS on, [4] correlator on
0x02       SOFT_SCALE    rw    32        [5:0]
0x03       REF_AMP       rw    288       [9:0] constellation radius
0x04       DELAY         rw    16        [7:0] symbol delay D in groups, 0 acts as 1
0x05       TIM_GAIN      rw    0xB4      [3:0] kp shift, [7:4] ki shift
0x06       CAR_GAIN      rw    0xD4      [3:0] kp shift, [7:4] ki shift; in 8PSK with the timing loop on, the ki step waits for a quiet timing loop (see the datapath note)
0x07       LMS_STEP      rw    10        [3:0] step shift, 0 acts as 1
0x08       CAR_FREQ_LO   rw    0         ``omega[15:0]``, held until CAR_FREQ_HI is written; reads the running value
0x09       CAR_FREQ_HI   rw    0         ``omega[23:16]``; a write loads ``omega`` whole
0x0A       SYNC_THRESH   rw    28        [5:0] matches needed out of 31 (8PSK) or 32 (OQPSK)
0x10-0x11  SYNC_I        rw    14ECC070  I bit of sync symbol ``j`` at bit ``j`` (low register bits 0-15)
0x12-0x13  SYNC_Q        rw    B4CCBEC7  Q bit of sync symbol ``j``
0x14-0x15  SYNC_X        rw    AEB5C680  third bit of sync symbol ``j`` in 8PSK, whose point is ``{X, Q, I}``
0x20       STATUS        w1c   0         [0] buffer overflow, [1] sync found, [2] LMS overrun, each cleared by writing 1; [6:4] rotation and [7] skew, loaded by each sync event and unchanged by writes
0x21       TIM_INTEG     r               ``tim_integ``
0x22       GROUPS        r               issued groups, wrapping
0x30-0x39  TAP           rw    1024/0    tap ``i`` component ``c`` at ``0x30 + 2i + c``, 12 bits sign-extended
=========  ============  ====  ========  ====================================================================

"model" marks a default that the reference model settles by simulation. Taps that ``EQ_TAPS`` does not have read as zero and ignore writes. A tap written by the ring is sent to every lane in the next cycle.

Lane registers (nodes 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ============  ====  ========  ============================================
address    name          rw    reset     fields
=========  ============  ====  ========  ============================================
0x00       LANE_ID       r               ``lane_id``
0x01       STATUS        w1c   0         [0] LMS overrun
0x02       ERR_TIMING    r     0         last ``err_timing``, sign-extended
0x03       ERR_PHASE     r     0         last ``err_phase``, sign-extended
0x10-0x19  TAP           r     1024/0    the lane's copy of each tap component
=========  ============  ====  ========  ============================================

Requests that meet on one resource
----------------------------------

- Sample buffer SRAMs. Port A writes the word at the write pointer, port B reads below the synchronised write pointer, so they never meet on one address. A write that would overtake the reader is dropped and sets the overflow flag.
- Symbol SRAM. The read address is always ``D`` (at least 1) below the write address.
- Taps. A ring write and an LMS update of one component in one cycle: the ring write wins. A ring write and an LMS update of different components in one cycle both land in the master copy. The ring-written component is sent to the lanes first, and the LMS component and the rest of its send reach the lanes one cycle later than without the ring write.
- Registers. A ring access and a datapath update of one register in one cycle: the ring write wins. Reads return the value before the cycle's update.

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchroniser in its own domain. Where another domain samples the registers that a reset clears, it sees that reset synchronised into its own clock for both edges: the ADC reset clears the read side of the sample buffer, the staging register and the window at a ``core_clk`` edge, and each ring node registers the other domain's up flag once more before that flag holds its half of the handshake. Every reset must be held low for at least 160 ns (four ``ring_clk`` cycles), which covers three cycles of every other clock and the synchronisers it must pass. All four clocks must run throughout every reset. A ring or ADC reset with ``core_clk`` stopped is outside this specification: in a probe the ring nodes then answered not ready until the next reset, and the timing NCO's assertions fired (runs/function.rst). No port accepts a transfer while the logic behind it is in reset.

=================  ==============================================================================================
reset              what it does
=================  ==============================================================================================
``adc_rst_n``      Clears the write side and, synchronised into ``core_clk``, the whole sample buffer, the staging register and the window. The timing NCO restarts at ``P = 1.0`` on the first word written after release. Loops, taps, registers and lanes keep their state, and see bubbles meanwhile. ``adc_data`` is ignored while the reset or its synchronised copy is asserted.
``core_rst_n``     Clears every ``core_clk`` register of the top and the lanes, registers and taps to their reset values. Synchronised into ``adc_wclk``, it stops writes and clears the write pointer, so the buffer restarts empty. Ring accesses to any node return not ready until it is released. No ``sym_valid`` is set during it or in the first cycle after it.
``ring_rst_n``     Clears every ring node and the ring side of every handshake. The core side of every handshake is held in reset too, so no half-finished access completes. Register contents are kept.
all together       As each alone. After the last release, the design behaves as from power-up.
=================  ==============================================================================================

Both halves of every handshake are held in reset while either the ring or the core reset is asserted. A node decides on a packet when its bit 11 (read) or bit 35 (write) passes, so a packet whose first bit follows the release of ``core_rst_n`` is handled normally. The ring side leaves reset two ``ring_clk`` cycles after ``ring_rst_n`` rises. A packet already under way when a node leaves reset is dropped whole by that node, so that the next node cannot take its tail for a new packet. A packet whose first bit reaches a node in its first active cycle is handled normally.
