Datapath and loops
==================

This note gives the arithmetic of every stage, bit for bit, so that the RTL and the reference model in ``model/`` agree exactly. All values are two's complement unless called unsigned. ``>>>`` is an arithmetic right shift, which rounds towards minus infinity. ``sat(x, n)`` clamps ``x`` to the range of an ``n``-bit signed number. Pipeline stages are named by the lane edge at which their result is registered: L0 is the lane input register of a group, L1 the next edge, and so on.

Samples and the window
----------------------

Sample ``j`` of an ADC word sits in ``adc_data[16j+15:16j]``, with I in the low byte and Q in the high byte. Sample 0 is the earliest. ``win_data`` uses the same packing for its 12 samples.

The sample stream is numbered from the first word written after a reset of either domain (sample 0 is bit 0 of that word). The timing NCO holds the position ``P`` of lane 0's on-time point, in samples with 16 fraction bits. After a reset ``P = 1.0``.

For a group at position ``P``:

- the window starts at sample ``W = floor(P) - 1``,
- the spacing of symbols is ``step = (GROUP_STEP - tim_integ) >>> 2``, with ``GROUP_STEP = 576717`` (8.8 samples),
- lane ``k`` has ``offset_k = (P - W*65536) + k*step``, so lane 0 lies between 1.0 and 2.0,
- ``tim_base = offset_k[19:16]`` and ``tim_mu = offset_k[15:6]``.

A group is issued (``win_valid``) when samples ``W`` to ``W+11`` are all held in the staging register. When it is issued, ``P`` advances (see the timing loop below). The loop limits below keep lane 3's midpoint inside the window: its base sample is at most 9.

Interpolator (L1 to L3)
-----------------------

Each lane interpolates I and Q at two points. The on-time point has base ``m = tim_base`` and fraction ``mu = tim_mu``. The midpoint follows it by 1.1 samples: ``{m_mid, mu_mid} = {tim_base, tim_mu} + 1126`` (a 14-bit sum, base in the top four bits).

With the four samples ``xm1 = x[m-1]``, ``x0 = x[m]``, ``x1 = x[m+1]`` and ``x2 = x[m+2]`` of one component (8 bits each), the piecewise-parabolic interpolator with alpha 0.5 is::

    a = xm1 - x0 - x1 + x2                    10 bits
    b = 3*x1 - x0 - xm1 - x2                  11 bits
    t = (a * mu) >>> 10                       mu unsigned, 10 bits
    y = 4*x0 + (((b + t) * mu) >>> 9)         11 bits, two fraction bits

``y`` cannot overflow 11 bits, because the interpolator's gain is below 1.25. The stages are: L1 the sample select with ``a``, ``b`` and ``x0``; L2 the product ``t``; L3 the interpolant ``y``.

Derotator (L3 to L5)
--------------------

The lane loads ``car_phase`` and ``car_phase_mid`` into its phase register at L3, in the same cycle as the group's interpolants. The phase is in turns, 4096 to a turn. L4 holds cosine and sine, L5 the derotated values.

Cosine and sine come from a quarter-wave table of 256 entries::

    quarter(i) = round(1023 * sin(2*pi*(i + 0.5)/1024)),  i = 0..255

With ``q = phase[11:10]`` and ``i = phase[9:2]``, ``s0 = quarter(i)`` and ``c0 = quarter(255 - i)``:

===  ======  ======
q    cos     sin
===  ======  ======
0    c0      s0
1    -s0     c0
2    -c0     -s0
3    s0      -c0
===  ======  ======

The derotated value of an interpolant ``(yI, yQ)`` is::

    dI = sat((yI*cos + yQ*sin + 512) >>> 10, 11)
    dQ = sat((yQ*cos - yI*sin + 512) >>> 10, 11)

The on-time interpolants use ``car_phase`` and the midpoint ones ``car_phase_mid``.

Neighbour link (L5 to L7)
-------------------------

``nbr_out_data`` carries eight 11-bit fields, lowest first: the lane's own derotated on-time I and Q, midpoint I and Q (all from the L5 register), then the same four fields of the previous lane as held in this lane's ``nbr_in`` register (the forwarded part). ``nbr_out_valid[0]`` is the L5 valid and ``nbr_out_valid[1]`` the L6 valid.

The ``nbr_in`` register loads ``nbr_in_data`` every cycle. At L6 its low half holds the previous lane's values of the same group. At L7 its high half holds the values of the lane before that, forwarded by the previous lane. The lane keeps L6 copies of its own and the previous lane's values, so that at L7 it has, for its symbol ``n``, the T/2 samples::

    x[2n+1] = mid(n)     own
    x[2n]   = on(n)      own
    x[2n-1] = mid(n-1)   previous lane
    x[2n-2] = on(n-1)    previous lane
    x[2n-3] = mid(n-2)   lane before that
    x[2n-4] = on(n-2)    lane before that

With three taps the equalizer reads ``x[2n+1]`` to ``x[2n-2]`` only, so the values of the lane before the previous one are needed from four taps on.

Lane 0's neighbours are lanes 3 and 2 of the previous group. At the top, the wrap register loads its low half from lane 3's ``nbr_out_data`` low half when ``nbr_out_valid[0]`` is set, and its high half from the high half when ``nbr_out_valid[1]`` is set, so that it holds the last valid group through bubbles. Lane 0's ``nbr_in_data`` is the wrap register.

Equalizer (L7 to L9)
--------------------

The equalizer has ``EQ_TAPS = 3`` complex taps, the shortest length the requirements accept. Trial synthesis of ``demod_lane`` gave 36,672 cells at three taps, 40,622 at four and 45,213 at five, against an estimate of 18,000, so three comes nearest. Three T/2 taps correct echoes up to half a symbol before or after the main path, which is what the ``lms_multipath`` case holds.

Taps ``w[i] = (wr[i], wi[i])``, ``i = 0..EQ_TAPS-1``, are 12-bit components with 1024 as unity. Tap 1 is the centre tap and is held real: writes to its imaginary part are ignored and it reads as zero. After reset the centre tap is 1024 and every other component is 0.

Two windows are formed::

    on window:   xB[i] = x[2n + 1 - i]     (tap 1 on on(n))
    mid window:  xM[i] = x[2n - i]         (tap 1 on mid(n-1))

In 8PSK both parts of the output use the on window (``xA = xB``). In OQPSK the real part uses the mid window (``xA = xM``), since Q is carried half a symbol after I. The multipliers are the same in both modes::

    E_re = sum over i of ( xA_re[i]*wr[i] - xA_im[i]*wi[i] )
    E_im = sum over i of ( xB_re[i]*wi[i] + xB_im[i]*wr[i] )
    z_re = sat((E_re + 512) >>> 10, 11)
    z_im = sat((E_im + 512) >>> 10, 11)

L8 holds the products and L9 the equalized symbol ``z``. In OQPSK ``z_re`` (from ``mid(n-1)``) and ``z_im`` (from ``on(n)``) are the I and Q of one sent symbol at a residual rotation of 0 or 180 degrees. In the other two lock states the packer pairs the rails (see Packer).

Slicer and error detectors (L10)
--------------------------------

8PSK. The points lie at angles ``k*45`` degrees. With ``ar = |z_re|`` and ``ai = |z_im|``:

- if ``256*ai < 106*ar`` the point is on the real axis: ``k = 0`` for ``z_re >= 0``, else 4,
- else if ``256*ar < 106*ai`` it is on the imaginary axis: ``k = 2`` for ``z_im >= 0``, else 6,
- else it is a diagonal: ``k = 1, 3, 5, 7`` for the signs ``(+,+), (-,+), (-,-), (+,-)``, zero counting as positive.

``dec_sym = k``. With ``(ck, sk)`` from ``(256,0) (181,181) (0,256) (-181,181) (-256,0) (-181,-181) (0,-256) (181,-181)``::

    err_phase = sat((z_im*ck - z_re*sk) >>> 8, 12)
    d_re = (cfg_ref_amp*ck) >>> 8,   d_im = (cfg_ref_amp*sk) >>> 8

OQPSK. ``sI = +1`` for ``z_re >= 0`` else -1, and ``sQ`` likewise from ``z_im``::

    dec_sym   = {1'b0, z_im < 0, z_re < 0}
    err_phase = sat(z_im*sI - z_re*sQ, 12)
    d_re = sI * ((cfg_ref_amp*181) >>> 8),   d_im = sQ * ((cfg_ref_amp*181) >>> 8)

Soft symbols, in both modes::

    soft_i = sat((z_re*cfg_soft_scale + 128) >>> 8, 8)
    soft_q = sat((z_im*cfg_soft_scale + 128) >>> 8, 8)
    soft   = {soft_q, soft_i}

Gardner detector (L7 to L8)
---------------------------

The timing error uses the derotated values of the own lane (``on(n)``, ``mid(n)``) and the previous lane (``on(n-1)``, ``mid(n-1)``), held at L6. The differences are registered at L7, and the error, after the products, the shift and the limit, at L8::

    8PSK:   e = (on_re(n) - on_re(n-1)) * mid_re(n-1) + (on_im(n) - on_im(n-1)) * mid_im(n-1)
    OQPSK:  e = (on_im(n) - on_im(n-1)) * mid_im(n-1) + (mid_re(n) - mid_re(n-1)) * on_re(n)
    err_timing = sat(e >>> 10, 12)

A positive error means that the interpolants are late. ``err_valid[0]`` marks ``err_timing`` (L8) and ``err_valid[1]`` marks ``err_phase`` (L10).

Symbol delay
------------

At L11 the soft symbol of every valid group is written to ``u_symbuf`` at address ``wr_addr``, which then increments. In the same cycle port B reads address ``wr_addr - D``, with ``D = max(cfg_delay, 1)``, so the two ports never meet on one address. The read data is registered beside the SRAM, and ``soft_sym`` with ``soft_valid`` follows at L13. A fill count holds the number of groups written since core reset and stops at 255. A group gets ``soft_valid`` when the count has reached ``D`` as it is written, so the first ``D`` groups after reset give none. At the edge at which the lane loads a changed ``cfg_delay`` into its register the count restarts from zero, and a group written at that edge is not counted. A write of the value already held changes nothing, and a change between 0 and 1 restarts the count too. The SRAM word is ``{16'b0, soft}``.

LMS gradient sums
-----------------

With the sign of the error ``e = z - d`` (``s_re = +1`` for ``z_re - d_re >= 0``, else -1, and ``s_im`` likewise), each tap's gradient is::

    G_re[i] = s_re*xA_re[i] + s_im*xB_im[i]
    G_im[i] = s_im*xB_re[i] - s_re*xA_im[i]

The lane adds them over blocks of 16 valid groups into 16-bit sums, which cannot overflow because a group adds at most 2,046 to each. The sums cover every valid group from core reset, whether or not LMS is enabled, so blocks always end on the 16th, 32nd and so on valid group. The sums are registered at L11, where the total of a block's last group goes to a send register instead.

A send starts only if ``cfg_lms_en`` (as registered at the lane edge) is set when the sums are copied, and a send once started completes even if ``cfg_lms_en`` falls. The lane then sends one component a cycle from L12 on, with ``lms_valid`` set: ``lms_index = {tap, component}`` (component 0 real, 1 imaginary), tap 0 first, ``2*EQ_TAPS`` cycles in all. The centre tap's imaginary sum is sent too, and the top ignores it. A send that is still under way when the next sums are copied is an overrun, which the lane flags in its status register. It cannot happen at 3 to 5 taps, because a block takes at least 16 cycles and a send at most 10.

Timing loop (top)
-----------------

The top registers the four lanes' ``err_timing`` and sums them (``e_sum``, 14 bits). With the shifts ``kp`` and ``ki`` from the TIM_GAIN register::

    prop      = clamp((e_sum * 256) >>> kp, 9830)
    tim_integ = clamp(tim_integ + ((e_sum * 256) >>> ki), 9830)     integrator saturates, never wraps

``clamp(x, L)`` limits ``x`` to ``-L..L``. The bound 9830 is ``TIM_LIMIT/2`` rounded down, with ``TIM_LIMIT`` = 19661 (0.3 sample), so the correction is at most 0.3 sample a group. In every cycle::

    P = P + (issued ? GROUP_STEP - tim_integ : 0) - (new error ? prop : 0)

With the timing loop disabled ``prop`` is 0 and ``tim_integ`` holds. Both clamps compare ``e_sum`` with the bounds at which the shifted term leaves ``-L..L``, taken from the carry-save rows of the error sum, so they are decided beside the sum's adder.

A group's error first reaches the group whose L0 comes 13 cycles after its own (the timing loop table in the plan). That group's ``P`` includes ``prop``, and its lane spacing and its own advance of ``P`` already use the new ``tim_integ``.

Carrier loop (top)
------------------

The top registers the four lanes' ``err_phase`` and sums them (``e_sum``, 14 bits). The phase ``PHI`` and the frequency ``omega`` (phase a symbol) are in turns with 24 fraction bits. With the shifts ``kp`` and ``ki`` from CAR_GAIN::

    prop  = (e_sum * 4096) >>> kp
    omega = omega + ((e_sum * 4096) >>> ki)
    PHI   = PHI + (group at derotator ? 4*omega : 0) + (new error ? prop : 0)

A write to CAR_FREQ loads ``omega``. With the carrier loop disabled ``prop`` is 0 and ``omega`` holds. In the cycle in which a group's phase is registered at the top, lane ``k`` gets::

    car_phase     = (PHI + k*omega)[23:12]
    car_phase_mid = (PHI + k*omega + (omega >>> 1))[23:12]

The midpoint follows the on-time point by half a symbol, so its phase is half a symbol's rotation later.

The phase register holds ``PHI`` with the proportional step of the same edge already added, so the step is summed in the filter cycle and the look-ahead sums have at most four operands (``PHI + prop``, ``omega``, ``2*omega`` and ``omega >>> 1``). The step enters that sum as a carry-save pair with three fraction bits, which keeps its floor exact.

An error's proportional and integrator steps take effect together. The first group whose phases include the proportional step also uses the new ``omega`` in ``k*omega`` and ``omega >>> 1`` and in its own ``4*omega`` advance of ``PHI``.

In 8PSK with the timing loop on (CTRL bits 0 and 1 as 0 and 1), ``omega`` takes the integrator step only while the timing loop is quiet. The top also sums the four lanes' ``err_timing`` of each group and adds these sums over blocks of 16 groups, counted from core reset whether or not a loop is enabled. A block is quiet when its total lies within plus or minus 256, which is a mean of 4 counts a group or about 0.02 sample a lane. The verdict of a block takes effect from the integrator step of the group after its last group, and it holds until the next block ends. After core reset no block has ended, so ``omega`` holds for at least the first 16 groups. The proportional step is never held, and in OQPSK, or with the timing loop off, the integrator always steps. The reason is given with the acquisition range below.

LMS tap update (top)
--------------------

The four lanes send their sums in the same cycles. The top registers them, adds them (18 bits) into the rounded step, and updates its master copy of the tap::

    w = sat(w - ((G_total + 2^(s-1)) >>> s), 12)        s = LMS_STEP, 1 to 15

The centre tap's imaginary part is never updated. The master copy of the component is read at the step edge, together with the step, and includes a ring write that lands at that edge. An LMS update of the same component cannot land there, because a send moves to the next component every cycle. The update cycle holds only the subtraction and the saturation, and the subtractor is 14 bits wide, because a step of 4096 or more in magnitude saturates the result whatever the tap. Every updated component is written to all lanes through the tap write port at the next edge, unless a ring tap write delays it (see Requests that meet on one resource in the interface specification), and the lane registers the port before it loads its tap. Counted from the L0 of a block's last group:

====  ===================================================
edge  stage
====  ===================================================
10    error signs of the last group (L10)
11    sums copied to the send register
12    ``lms_grad`` of component 0 leaves the lane
13    top input register
14    step
15    master tap
16    tap write port
17    lane port register
18    lane tap register
19    equalizer products (L8) of the first group that uses it
====  ===================================================

So the first group that sees component 0 of an update has its L0 11 cycles after the block's last group, and component ``q`` reaches the group ``q`` cycles later.

Settings and operating range
----------------------------

The defaults below were settled with the reference model (``model/``) on the channel described in ``tests/cases/README.rst``. The ADC input is assumed to be held by the receiver's AGC at the power of a clean signal whose symbols have a radius of 72 ADC steps at the matched-filter output. The interpolants carry two fraction bits, so the symbol radius in ``z`` units is 288, and REF_AMP is set to it. At that level an 8PSK or OQPSK signal with roll-off 0.35 clips on fewer than 1 in 10^4 samples.

============  =======  ==============================================================
register      default  reason
============  =======  ==============================================================
REF_AMP       288      symbol radius in ``z`` units at the AGC level above
TIM_GAIN      0xB4     kp 4, ki 11: proportional gain about 0.043 a group
CAR_GAIN      0xD4     kp 4, ki 13: proportional gain about 0.11 rad/rad a group
LMS_STEP      10       largest step shift at which the multipath case is error-free from its first frame start
SYNC_THRESH   28       see the correlator; one 8PSK symbol error or four bits a rail
============  =======  ==============================================================

TIM_GAIN, CAR_GAIN, LMS_STEP, SYNC_THRESH, the sync word (SYNC_I, SYNC_Q and SYNC_X) and, for the correlator, the mode bit of CTRL are registered a second time beside the logic that uses them (the shift amounts, the LMS rounding term, ``32 - T``, the sync word's rails and differential steps and the timing filter's clamp bounds), so that they do not fan out across the central block from the register file. A write to one of them therefore takes effect there one ``core_clk`` cycle after it lands. They are static settings, and no loop stage count changes. DELAY is held in four copies, one for each lane, which are written in the same cycle, so that each can be placed beside its lane's pins.

The gains follow from the detector slopes, measured on a clean signal with the loops open (``model/measure.py``, figures in ``tests/cases/README.rst``). The Gardner detector gives about 44 counts of ``err_timing`` per sample of timing error and lane in both modes, so the four-lane sum moves ``P`` by about ``0.69/2^kp`` samples per sample of error. The Costas detector gives about 295 counts per radian and lane in 8PSK and 254 in OQPSK, so the phase moves by about ``1.8/2^kp`` rad per radian in 8PSK and ``1.6/2^kp`` in OQPSK. The carrier loop closes in 11 cycles and the timing loop in 13, each counted from the L0 of a group to the L0 of the first group that sees its error, which is about 10 and 12 groups. The timing loop's proportional gain is therefore kept well below 0.1 a group. The carrier loop's, 0.11 rad/rad a group in 8PSK and 0.10 in OQPSK at kp 4, is the largest that holds lock. At kp 3, and at kp 4 with ki 10, the model misses lock at 248 and 201 of the 256 starts of the corner sweep below (model run MC2). The integrator shift of 13 is set by the acquisition range below.

The timing gain was set again when the Gardner detector took a second stage and the timing loop grew from 12 to 13 cycles. At kp 5 the loop then lags too far behind the clock ramps of ``loop_limits``, and the steady error beyond the integrator limit is twice that at kp 4. Figures from ``measure.limit_tracking`` on that case, with the peak of the 64-group mean of ``err_timing`` in counts a lane:

==========  ========  ==========================  ====================================
TIM_GAIN    latency   peak error, 3 and 5 taps    wrong after first frame start, 3 and 5 taps
==========  ========  ==========================  ====================================
0xB5        13        18.6, 16.3                  5, 14,311 (lock lost)
0xB5        14        17.7, 15.4                  13,557 (lock lost), 19,965 (lock lost)
0xB4        13        15.5, 15.5                  0, 0
0xB4        14        15.6, 15.7                  0, 0
==========  ========  ==========================  ====================================

Acquisition is faster at kp 4 as well. At the eight corners of the acquisition range below, as ``make model-test`` runs them, every symbol is right from tx 296 on at kp 4, and only from tx 552 on at kp 5 (8PSK, +250 kHz, +1,000 ppm, model run MC2). At kp 4 the product of the proportional gain and the latency is about 0.5, so the loop is still well damped. ``make model-test`` runs ``loop_limits`` at the default gain with 13 and 14 cycles of latency, the eight corners and the acquisition sweep below.

LMS_STEP was checked again at three taps on ``lms_multipath``. At step shifts 8, 9 and 10 the case is error-free from its first frame start (tx 1224, about 306 groups), at 11 it makes one symbol error after it, and at 12 the first frame start is found only at tx 2248, because the taps have not yet converged (model run MC1).

The same latency bounds the acquisition range. When the frequency error is so large that the residual phase turns through one decision sector in fewer than about twice the loop latency, the averaged error changes sign and the integrator runs away from the true frequency. With ``omega`` held and the timing locked on a clean signal, the mean of ``e_sum`` changes sign at a residual offset of about 370 kHz in 8PSK and 520 kHz in OQPSK (model run MC2). While the timing loop pulls in a clock offset, the decision-directed phase error is biased as well. In 8PSK that bias carried ``omega`` past the sign change at some starts, from where it ran away to 0.8 to 0.95 MHz of the wrong sign, so in 8PSK the integrator waits for a quiet timing loop (see Carrier loop above). In OQPSK ``omega`` drifts too while timing pulls in, but the integrator must move from the start, because the proportional path alone cannot hold 500 kHz. The same hold in OQPSK made 9 of 4,000 corner starts run away in the model, against none without it. The integrator step is kept small (ki 13) and the proportional step large (kp 4). The largest specified offsets, which the loops acquire from reset with ``omega = 0`` at any carrier phase and first-symbol time, are therefore:

- carrier frequency offset: plus or minus 250 kHz in 8PSK, plus or minus 500 kHz in OQPSK,
- transmitter symbol clock offset: plus or minus 1,000 ppm.

In model run MC2 every start at these corners locked within 3,000 symbols and ended with ``omega`` within 50 kHz of the offset. MC2 covers 14,000 random starts over carrier phase, first-symbol time (0 to 2.2 samples), data seed and noise (none or Es/N0 22 dB), 7,000 in each mode at three and five taps, and 256 starts over both modes, both signs of both offsets, eight carrier phases and four first-symbol times. Its slowest start locked at tx 2,651 (OQPSK, three taps). 3,000 symbols is not a bound for every start, though. In OQPSK ``omega`` can first move the wrong way, to about -260 kHz against an offset of +500 kHz, before it turns, and such a start locks late. Model run MC3 took 20,000 random OQPSK corner starts on a link with a preamble of 1,700 symbols and ran each at five and at three taps. At five taps one start locked only at tx 3,741, and at three taps two did, at tx 3,231 and 3,252 (``runs/function.rst``). Every MC3 start locked and ended with ``omega`` within 50 kHz of the offset. The requirements set no acquisition time. The margin beyond the corners is small. Of 1,000 random 8PSK starts at 275 kHz and at 300 kHz, one each ends with ``omega`` more than 50 kHz off, and in OQPSK none of 1,000 at 550 kHz misses lock, but 7 of 1,000 at 600 kHz do, 3 of them with ``omega`` more than 50 kHz off. ``make model-test`` runs 526 starts at the corners, each of which must lock within 3,000 symbols, and 198 of them must also end with ``omega`` within 50 kHz of the offset.

A larger carrier offset must be preset through CAR_FREQ (``omega = round(f / 500 MHz * 2^24)``) to within those bounds, for example from the predicted Doppler. Once locked, the timing loop tracks a slowly changing clock offset up to its integrator limit of 0.15 sample a group (about 17,000 ppm). Beyond it symbols can slip. ``loop_limits`` runs 455 ppm beyond it and is error-free in the model at three and five taps (model run MC2). The clamps would allow 0.3 sample a group in total, which the detector's range never reaches.

The shift ``>>> ki`` in the timing integrator rounds down, so the integrator settles where the mean of ``e_sum`` is about 3.5 and the proportional path makes up the rest of the clock offset. At 100 ppm and kp 4 TIM_INTEG then reads only a few counts instead of 58 (``workload_8psk`` ends at 3), and the timing point sits about 0.02 sample late (mean ``err_timing`` of that case after lock). This costs nothing measurable, and we keep the arithmetic as it is.

Frames and sync word
--------------------

A frame is a 32-symbol sync word followed by its payload. Sync symbol ``j`` (``j = 0..31``) has the bits ``I_j``, ``Q_j`` and ``X_j`` at bit ``j`` of SYNC_I, SYNC_Q and SYNC_X. In 8PSK its point index is ``S_j = 4*X_j + 2*Q_j + I_j`` (angle ``S_j*45`` degrees). In OQPSK it is the pair ``(I_j, Q_j)``, a set bit meaning a negative rail, and ``X_j`` is unused.

The correlator searches continuously and does not flywheel. Every sync word that it finds starts a new frame, so the hardware assumes no frame length. We plan for frames whose length is a multiple of 4 symbols, which keeps the frame start on one lane, but any length works (see the packer). Two sync words must be at least ``4*D + 64`` symbols apart, where ``D`` is the symbol delay of the lane SRAM, or the later one can replace the earlier one's frame start before it is used.

The default word was chosen by a search over random words for the lowest partial-overlap and cross-hypothesis matches in both modes:

=========  ==============
register   default
=========  ==============
SYNC_I     ``0x14ECC070``
SYNC_Q     ``0xB4CCBEC7``
SYNC_X     ``0xAEB5C680``
=========  ==============

Correlator (top)
----------------

The correlator takes ``dec_sym`` of the four lanes in every cycle with ``dec_valid`` (L10). Lane ``k`` of group ``g`` holds symbol ``n = 4g + k``, where ``g`` counts valid groups since core reset. Write ``d[n]`` for the decision, ``r_re[n] = d[n][0]`` and ``r_im[n] = d[n][1]`` for its sign bits. The history holds the decisions of the last 36 symbols and clears to zero at reset, and it moves only on valid groups, so bubbles change nothing.

In group ``g`` the correlator tests the four candidate starts ``p = 4g - 31 + a``, ``a = 0..3``, which are the four words whose last symbol lies in group ``g``. With ``T = SYNC_THRESH``:

8PSK. The decisions are compared differentially, so that the test is blind to rotation::

    m(p) = number of j in 1..31 with (d[p+j] - d[p+j-1]) mod 8 == (S_j - S_(j-1)) mod 8

The start matches when ``m(p) >= T``, with the rotation ``rho = (d[p] - S_0) mod 8`` in steps of 45 degrees.

OQPSK. The rails are matched bit by bit and separately, for the straight and the skewed pairing::

    eI(p) = number of j in 0..31 with r_re[p+j]   == I_j      straight
    eQ(p) = number of j in 0..31 with r_im[p+j]   == Q_j
    fI(p) = number of j in 0..31 with r_im[p-1+j] == I_j      skewed
    fQ(p) = number of j in 0..31 with r_re[p+j]   == Q_j

A rail is accepted with either sign, but only the four sign patterns that a carrier rotation can make count. The rotation ``rho`` is in steps of 90 degrees:

=====  ========  ======================================
rho    pairing   condition
=====  ========  ======================================
0      straight  ``eI >= T`` and ``eQ >= T``
1      skewed    ``fI >= T`` and ``32 - fQ >= T``
2      straight  ``32 - eI >= T`` and ``32 - eQ >= T``
3      skewed    ``32 - fI >= T`` and ``fQ >= T``
=====  ========  ======================================

When several starts or rotations match in one group, the lowest ``a`` wins, then the lowest ``rho``. Each group gives at most one match, which the correlator reports to the packer as a frame-start event: the group ``h = p[9:2]`` (8 bits, the group number modulo 256) and alignment ``A = p[1:0]`` of the frame's first symbol, ``rho`` and, in OQPSK, the skew ``rho[0]``. The event also sets STATUS[1] and loads STATUS[6:4] with ``rho`` and STATUS[7] with the skew.

``T`` must be at least 17 in OQPSK, so that a rail cannot match with both signs. A value above 31 (8PSK) or 32 (OQPSK) never matches.

The default ``T = 28`` accepts a sync word with one wrong 8PSK symbol (two wrong differences) or four wrong bits on each OQPSK rail. On random payload the 8PSK test practically never fires falsely (below 10^-20 a group). The OQPSK test is weaker, because each rail carries one bit a symbol and its sign is free: with ``T = 28`` a false start comes about once in 7 x 10^8 groups (about 5 s at full rate), with ``T = 30`` about once in 4 x 10^12 groups. A system that runs OQPSK at good signal-to-noise ratio should raise SYNC_THRESH to 30. At ``T = 26`` the model found a false start within 3,600 groups of one run, so lower values are not recommended.

Why the skewed pairing has this form. The lane forms ``z_re`` from ``mid(n-1)`` and ``z_im`` from ``on(n)``, and the Gardner detector places the imaginary rail's symbol centres on the on-time points. At a residual rotation of 0 or 180 degrees the imaginary rail carries the sent Q rail, so ``z`` of symbol ``n`` holds ``I`` and ``Q`` of one sent symbol. At 90 or 270 degrees the imaginary rail carries the sent I rail, and the timing loop settles half a symbol away, with ``on(n)`` on the I centre of sent symbol ``m``. Then ``z_re`` of symbol ``n`` holds ``Q_(m-1)`` and ``z_im`` of symbol ``n-1`` holds ``I_(m-1)``. The skewed pair is therefore ``(z_re(n), z_im(n-1))`` in both of these states, and it never takes the other direction.

Each test uses an XOR of 32 (31) bit pairs and a population count per rail. The correlator forms 20 counts of 32 bits: 16 for the OQPSK rail tests (4 starts, 4 tests) and 4 for the 8PSK test. The mode only selects between the 8PSK count and the straight I count of each start, so it drives a few selects instead of every match bit. The differences ``d[n] - d[n-1]`` of the 8PSK test are registered with the history and move with it, so the match starts at a register. We estimate 2,500 to 3,000 cells.

Packer (top)
------------

The packer takes the lanes' ``soft_sym`` in every cycle with ``soft_valid`` (L13). Soft group ``j`` is the ``j``-th group with ``soft_valid`` since core reset. With ``DELAY`` unchanged since reset it holds the soft symbols of group ``j``, the same numbering as the correlator's, so the packer compares ``j[7:0]`` with a pending event's ``h``. The event for group ``h`` is made a few cycles after group ``h + 8`` reaches L10, and the soft symbols of group ``h`` arrive ``D`` groups after group ``h`` reached L11. ``DELAY`` must therefore be at least 12 while the correlator is on, which leaves the correlator four cycles. A change of ``DELAY`` while the correlator is on is not supported until the next core reset.

The packer holds one pending event. A new event replaces it, and it clears when soft group ``h`` arrives, at which point its rotation, skew and alignment take effect from the frame's first symbol ``F = 4h + A`` on. Symbols before ``F`` keep the previous frame's settings.

Skew. In OQPSK with the skew set, output symbol ``n`` pairs the soft I of symbol ``n`` with the soft Q of symbol ``n-1`` (lane 3 of the previous soft group for lane 0)::

    (i1, q1) = (soft_i(n), soft_q(n-1))     skewed
    (i1, q1) = (soft_i(n), soft_q(n))       otherwise

Rotation. The packer turns every symbol back by ``rho``. With ``neg(x) = sat(-x, 8)`` and ``c(u) = sat((u*181 + 128) >>> 8, 8)`` on the 9-bit sum ``u``, an odd ``rho`` in 8PSK first turns by -45 degrees::

    (i2, q2) = (c(i1 + q1), c(q1 - i1))     8PSK, rho odd
    (i2, q2) = (i1, q1)                     otherwise

and then by ``-90*r`` degrees, with ``r = rho >> 1`` in 8PSK and ``r = rho`` in OQPSK:

===  ==================
r    ``{Q, I}`` out
===  ==================
0    ``(q2, i2)``
1    ``(neg(i2), q2)``
2    ``(neg(q2), neg(i2))``
3    ``(i2, neg(q2))``
===  ==================

The table gives ``{Q, I}``, so for ``r = 1`` the output I is ``q2`` and the output Q is ``neg(i2)``.

Realignment. Words leave with frame alignment ``A``: a full word holds the symbols ``4j + A - 4`` to ``4j + A - 1``, lanes ``A`` to 3 of the previous soft group and lanes 0 to ``A - 1`` of group ``j``, first in ``sym_data[15:0]``. When an event at soft group ``h`` brings a new alignment ``A'``:

- ``A' = A``: nothing changes, and the word that begins with ``F`` carries ``sym_frame_start``.
- ``A' < A``: at group ``h`` the packer sends a short word of the ``A' - A + 4`` symbols before ``F``, and continues with full words from ``F``.
- ``A' > A``: at group ``h`` the packer sends the full word and then a short word of the ``A' - A`` symbols before ``F``. This is one word more than the groups bring, so the packer holds one word in an output register until the next cycle without a soft group, which sends it. Bubbles come about once in eleven cycles, and at least once in 18 at the timing loop's limits.

The symbols of the newest soft group from lane ``A`` on wait in the packer for the next soft group, so the last few symbols of a stream are not sent when the stream stops.

A short word has its lowest ``sym_valid`` bits set, one per symbol. ``sym_data`` fields whose valid bit is clear are zero. ``sym_frame_start`` is set only with a word whose ``sym_data[15:0]`` is a frame's first symbol, and that word is full unless the next frame starts within it, which the minimum frame distance rules out.

Before the first event after core reset ``sym_valid`` stays 0 and soft symbols are dropped, because their rotation is unknown. The first word sent is the first frame's start. From then on every soft symbol leaves exactly once and in order, through bubbles and realignment.

With the correlator off (CTRL[4] = 0) the packer works with alignment 0, rotation 0 and no skew, so the word sent at soft group ``j`` holds group ``j - 1``, and it never sets ``sym_frame_start``. While it is off the correlator makes no events and sets no STATUS bit, and its history still moves. A pending event is dropped in every cycle with the correlator off. The first soft group that the packer takes with the correlator off realigns the words to alignment 0 like an event with ``A' = 0``, without a frame start, and ends the current frame, so after the correlator is turned on again the packer drops soft symbols until the next event, as after core reset. If the correlator is turned off and on again with no soft group in between, only the pending event is lost.
