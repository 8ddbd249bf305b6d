import math
import os
import re
from dataclasses import dataclass, field

PACKAGE = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "demod_pkg.sv")
PACKAGE_NAMES = ("EQ_TAPS", "EQ_CENTRE", "GROUP_STEP", "TIM_LIMIT", "MID_OFFSET",
                 "REG_DEFAULT_REF_AMP", "REG_DEFAULT_TIM_GAIN", "REG_DEFAULT_CAR_GAIN", "REG_DEFAULT_LMS_STEP",
                 "REG_DEFAULT_SYNC_THRESH", "REG_DEFAULT_SYNC_I", "REG_DEFAULT_SYNC_Q", "REG_DEFAULT_SYNC_X")


def package_constants(text):
    """The sizes and register defaults that the model shares with the RTL, from demod_pkg.sv."""
    found = {}
    for name, value in re.findall(r"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*([^;]+);", text):
        value = value.strip()
        sized = re.fullmatch(r"\d+'([dhb])([0-9a-fA-F_]+)", value)
        if sized:
            found[name] = int(sized.group(2).replace("_", ""), {"d": 10, "h": 16, "b": 2}[sized.group(1)])
        elif re.fullmatch(r"\d+", value):
            found[name] = int(value)
    missing = [name for name in PACKAGE_NAMES if name not in found]
    if missing:
        raise ValueError("demod_pkg.sv lacks %s" % ", ".join(missing))
    if not 3 <= found["EQ_TAPS"] <= 5:
        raise ValueError("EQ_TAPS %d is outside 3 to 5" % found["EQ_TAPS"])
    # The windows of lane_symbol put tap 1 on the symbol itself.
    if found["EQ_CENTRE"] != 1:
        raise ValueError("the model's equalizer windows need EQ_CENTRE 1, not %d" % found["EQ_CENTRE"])
    return found


with open(PACKAGE) as handle:
    RTL = package_constants(handle.read())

# FIXED SIZES
EQ_TAPS = RTL["EQ_TAPS"]
GROUP_STEP = RTL["GROUP_STEP"]
TIM_LIMIT = RTL["TIM_LIMIT"]
TIM_CLAMP = TIM_LIMIT // 2
MID_OFFSET = RTL["MID_OFFSET"]
PHASE_MASK = (1 << 24) - 1

# Cycles from a group's L0 to the L0 of the first group that sees its loop error.
TIM_LATENCY = 13
CAR_LATENCY = 11
# In 8PSK with the timing loop on, the carrier integrator moves only while the last block of 16 groups summed
# err_timing to within HOLD_LIMIT, because the decision-directed phase error is biased while timing pulls in.
HOLD_BLOCK = 16
HOLD_LIMIT = 256
# Cycles from the L0 of a gradient block's last group to the L0 of the first group
# that sees tap component 0 of its update; component q follows q cycles later.
LMS_LATENCY = 11
# Samples that reach the staging register in the cycle after their word is written.
STAGING_LAG = 16

QUARTER = [int(math.floor(1023 * math.sin(2 * math.pi * (i + 0.5) / 1024) + 0.5)) for i in range(256)]

POINTS_8PSK = [(256, 0), (181, 181), (0, 256), (-181, 181), (-256, 0), (-181, -181), (0, -256), (181, -181)]


def sat(x, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if x > high else low if x < low else x


def clamp(x, limit):
    return limit if x > limit else -limit if x < -limit else x


def wrap(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


@dataclass
class Config:
    mode: int = 0                    # 0 8PSK, 1 OQPSK
    timing_on: bool = True
    carrier_on: bool = True
    lms_on: bool = True
    correlator_on: bool = True
    soft_scale: int = 32
    ref_amp: int = RTL["REG_DEFAULT_REF_AMP"]
    delay: int = 16
    tim_kp: int = RTL["REG_DEFAULT_TIM_GAIN"] & 15
    tim_ki: int = RTL["REG_DEFAULT_TIM_GAIN"] >> 4
    car_kp: int = RTL["REG_DEFAULT_CAR_GAIN"] & 15
    car_ki: int = RTL["REG_DEFAULT_CAR_GAIN"] >> 4
    lms_step: int = RTL["REG_DEFAULT_LMS_STEP"]
    car_freq: int = 0                # omega preset, turns a symbol with 24 fraction bits
    sync_thresh: int = RTL["REG_DEFAULT_SYNC_THRESH"]
    sync_i: int = RTL["REG_DEFAULT_SYNC_I"]
    sync_q: int = RTL["REG_DEFAULT_SYNC_Q"]
    sync_x: int = RTL["REG_DEFAULT_SYNC_X"]
    eq_taps: int = EQ_TAPS
    taps: list = None                # [(wr, wi)] preset, centre imaginary ignored

    def initial_taps(self):
        taps = [[0, 0] for _ in range(self.eq_taps)]
        taps[1][0] = 1024
        if self.taps is not None:
            for index, (real, imag) in enumerate(self.taps[:self.eq_taps]):
                taps[index] = [sat(real, 12), 0 if index == 1 else sat(imag, 12)]
        return taps

    def sync_symbol(self, j):
        i_bit = (self.sync_i >> j) & 1
        q_bit = (self.sync_q >> j) & 1
        x_bit = (self.sync_x >> j) & 1
        return i_bit, q_bit, x_bit


# LANE ARITHMETIC

def interpolate(xm1, x0, x1, x2, mu):
    a = xm1 - x0 - x1 + x2
    b = 3 * x1 - x0 - xm1 - x2
    t = (a * mu) >> 10
    return 4 * x0 + (((b + t) * mu) >> 9)


def cos_sin(phase):
    q = (phase >> 10) & 3
    i = (phase >> 2) & 255
    s0 = QUARTER[i]
    c0 = QUARTER[255 - i]
    if q == 0:
        return c0, s0
    if q == 1:
        return -s0, c0
    if q == 2:
        return -c0, -s0
    return s0, -c0


def derotate(y_re, y_im, phase):
    c, s = cos_sin(phase)
    d_re = sat((y_re * c + y_im * s + 512) >> 10, 11)
    d_im = sat((y_im * c - y_re * s + 512) >> 10, 11)
    return d_re, d_im


def slice_8psk(z_re, z_im):
    ar = abs(z_re)
    ai = abs(z_im)
    if 256 * ai < 106 * ar:
        return 0 if z_re >= 0 else 4
    if 256 * ar < 106 * ai:
        return 2 if z_im >= 0 else 6
    if z_re >= 0:
        return 1 if z_im >= 0 else 7
    return 3 if z_im >= 0 else 5


@dataclass
class SymbolResult:
    on: tuple
    mid: tuple
    z: tuple
    dec: int
    err_phase: int
    err_timing: int
    soft: tuple                      # (soft_i, soft_q)
    grad: list                       # per tap (G_re, G_im)


def lane_symbol(cfg, taps, own, prev, prev2):
    """Equalizer, slicer, detectors and gradient of one symbol.

    own, prev, prev2 are (on, mid) derotated pairs of symbols n, n-1, n-2.
    """
    on_n, mid_n = own
    on_p, mid_p = prev
    on_pp, mid_pp = prev2
    x = {1: mid_n, 0: on_n, -1: mid_p, -2: on_p, -3: mid_pp, -4: on_pp}
    x_on = [x[1 - i] for i in range(cfg.eq_taps)]
    x_mid = [x[-i] for i in range(cfg.eq_taps)]
    x_a = x_mid if cfg.mode else x_on
    x_b = x_on

    e_re = 0
    e_im = 0
    for i in range(cfg.eq_taps):
        wr, wi = taps[i]
        e_re += x_a[i][0] * wr - x_a[i][1] * wi
        e_im += x_b[i][0] * wi + x_b[i][1] * wr
    z_re = sat((e_re + 512) >> 10, 11)
    z_im = sat((e_im + 512) >> 10, 11)

    if cfg.mode == 0:
        k = slice_8psk(z_re, z_im)
        ck, sk = POINTS_8PSK[k]
        dec = k
        err_phase = sat((z_im * ck - z_re * sk) >> 8, 12)
        d_re = (cfg.ref_amp * ck) >> 8
        d_im = (cfg.ref_amp * sk) >> 8
    else:
        s_i = 1 if z_re >= 0 else -1
        s_q = 1 if z_im >= 0 else -1
        dec = (2 if z_im < 0 else 0) | (1 if z_re < 0 else 0)
        err_phase = sat(z_im * s_i - z_re * s_q, 12)
        amp = (cfg.ref_amp * 181) >> 8
        d_re = s_i * amp
        d_im = s_q * amp

    soft_i = sat((z_re * cfg.soft_scale + 128) >> 8, 8)
    soft_q = sat((z_im * cfg.soft_scale + 128) >> 8, 8)

    if cfg.mode == 0:
        e = (on_n[0] - on_p[0]) * mid_p[0] + (on_n[1] - on_p[1]) * mid_p[1]
    else:
        e = (on_n[1] - on_p[1]) * mid_p[1] + (mid_n[0] - mid_p[0]) * on_n[0]
    err_timing = sat(e >> 10, 12)

    s_re = 1 if z_re - d_re >= 0 else -1
    s_im = 1 if z_im - d_im >= 0 else -1
    grad = []
    for i in range(cfg.eq_taps):
        g_re = s_re * x_a[i][0] + s_im * x_b[i][1]
        g_im = s_im * x_b[i][0] - s_re * x_a[i][1]
        grad.append((g_re, g_im))

    return SymbolResult(on_n, mid_n, (z_re, z_im), dec, err_phase, err_timing, (soft_i, soft_q), grad)


def lane_positions(position, tim_integ):
    """Window start and per-lane (base, mu, base_mid, mu_mid) for a group at P."""
    window = (position >> 16) - 1
    step = (GROUP_STEP - tim_integ) >> 2
    lanes = []
    for k in range(4):
        offset = position - window * 65536 + k * step
        base = (offset >> 16) & 15
        mu = (offset >> 6) & 1023
        mid = ((base << 10) | mu) + MID_OFFSET
        lanes.append((base, mu, (mid >> 10) & 15, mid & 1023))
    return window, lanes


def interpolate_point(samples_i, samples_q, window, base, mu):
    start = window + base
    if start - 1 < window or start + 2 > window + 11:
        raise AssertionError("interpolator tap outside the window")
    y_re = interpolate(samples_i[start - 1], samples_i[start], samples_i[start + 1], samples_i[start + 2], mu)
    y_im = interpolate(samples_q[start - 1], samples_q[start], samples_q[start + 1], samples_q[start + 2], mu)
    return y_re, y_im


def carrier_phases(phi, omega):
    phases = []
    for k in range(4):
        on = ((phi + k * omega) & PHASE_MASK) >> 12
        mid = ((phi + k * omega + (omega >> 1)) & PHASE_MASK) >> 12
        phases.append((on, mid))
    return phases


# CORRELATOR

@dataclass
class FrameEvent:
    group: int                       # dec group that completed the word
    start: int                       # symbol index p of the frame's first symbol
    rho: int
    skew: int


class Correlator:
    def __init__(self, cfg):
        self.cfg = cfg
        self.history = []
        self.sync = [cfg.sync_symbol(j) for j in range(32)]
        self.points = [4 * x + 2 * q + i for i, q, x in self.sync]
        self.diffs = [(self.points[j] - self.points[j - 1]) & 7 for j in range(1, 32)]

    def decision(self, n):
        return self.history[n] if n >= 0 else 0

    def match(self, p):
        cfg = self.cfg
        threshold = cfg.sync_thresh
        d = self.decision
        if cfg.mode == 0:
            m = 0
            for j in range(1, 32):
                if ((d(p + j) - d(p + j - 1)) & 7) == self.diffs[j - 1]:
                    m += 1
            if m >= threshold:
                return (d(p) - self.points[0]) & 7, 0
            return None
        e_i = sum(1 for j in range(32) if (d(p + j) & 1) == self.sync[j][0])
        e_q = sum(1 for j in range(32) if ((d(p + j) >> 1) & 1) == self.sync[j][1])
        f_i = sum(1 for j in range(32) if ((d(p - 1 + j) >> 1) & 1) == self.sync[j][0])
        f_q = sum(1 for j in range(32) if (d(p + j) & 1) == self.sync[j][1])
        if e_i >= threshold and e_q >= threshold:
            return 0, 0
        if f_i >= threshold and 32 - f_q >= threshold:
            return 1, 1
        if 32 - e_i >= threshold and 32 - e_q >= threshold:
            return 2, 0
        if 32 - f_i >= threshold and f_q >= threshold:
            return 3, 1
        return None

    def group(self, g, decisions):
        self.history.extend(decisions)
        for a in range(4):
            p = 4 * g - 31 + a
            found = self.match(p)
            if found is not None:
                return FrameEvent(g, p, found[0], found[1])
        return None


# PACKER

def rotate_soft(cfg, rho, i1, q1):
    def neg(v):
        return sat(-v, 8)

    def c(u):
        return sat((u * 181 + 128) >> 8, 8)

    if cfg.mode == 0:
        if rho & 1:
            i2, q2 = c(i1 + q1), c(q1 - i1)
        else:
            i2, q2 = i1, q1
        r = rho >> 1
    else:
        i2, q2 = i1, q1
        r = rho & 3
    if r == 0:
        return i2, q2
    if r == 1:
        return q2, neg(i2)
    if r == 2:
        return neg(i2), neg(q2)
    return neg(q2), i2


class Packer:
    """Words of sym_* in order: which symbols leave, their values and frame starts."""

    def __init__(self, cfg):
        self.cfg = cfg
        self.pending = None
        self.frames = []              # (first symbol, rho, skew), in order
        self.words = []               # (frame start flag, [(soft_i, soft_q, symbol index)])
        self.alignment = 0 if not cfg.correlator_on else None
        self.previous = None
        self.last_q = 0

    def post(self, event):
        self.pending = event

    def frame_of(self, n):
        for frame in reversed(self.frames):
            if frame[0] <= n:
                return frame
        return None

    def process(self, j, soft):
        cfg = self.cfg
        out = []
        previous_q = self.last_q
        for k in range(4):
            n = 4 * j + k
            frame = self.frame_of(n) if cfg.correlator_on else (None, 0, 0)
            if frame is None:
                out.append(None)
            else:
                _, rho, skew = frame
                q1 = previous_q if skew else soft[k][1]
                i_out, q_out = rotate_soft(cfg, rho, soft[k][0], q1)
                out.append((i_out, q_out, n))
            previous_q = soft[k][1]
        self.last_q = soft[3][1]
        return out

    def send(self, symbols):
        symbols = [s for s in symbols if s is not None]
        if symbols:
            first = symbols[0][2]
            flag = 1 if any(frame[0] == first for frame in self.frames) else 0
            self.words.append((flag, symbols))

    def group(self, j, soft):
        new_alignment = None
        if self.cfg.correlator_on and self.pending is not None and (self.pending.start >> 2) & 255 == j & 255:
            event = self.pending
            self.pending = None
            new_alignment = event.start & 3
            self.frames.append((4 * j + new_alignment, event.rho, event.skew))
        current = self.process(j, soft)
        previous = self.previous
        a = self.alignment
        if previous is None:
            if new_alignment is not None:
                self.alignment = new_alignment
        elif new_alignment is None or a is None:
            if a is not None:
                self.send(previous[a:] + current[:a])
            if new_alignment is not None:
                self.alignment = new_alignment
        elif new_alignment == a:
            self.send(previous[a:] + current[:a])
        elif new_alignment < a:
            self.send(previous[a:] + current[:new_alignment])
            self.alignment = new_alignment
        else:
            self.send(previous[a:] + current[:a])
            self.send(current[a:new_alignment])
            self.alignment = new_alignment
        self.previous = current

    @property
    def output(self):
        return [(flag if index == 0 else 0, i, q, n)
                for flag, symbols in self.words for index, (i, q, n) in enumerate(symbols)]


# SIMULATION

@dataclass
class GroupRecord:
    cycle: int
    position: int
    tim_integ: int
    phi: int
    omega: int
    err_timing: int
    err_phase: int
    decisions: list
    z: list
    lane_timing: list = None         # err_timing of each lane
    lane_phase: list = None          # err_phase of each lane


@dataclass
class Result:
    groups: list = field(default_factory=list)
    events: list = field(default_factory=list)
    output: list = field(default_factory=list)    # (frame start flag, soft_i, soft_q, symbol index)
    words: list = field(default_factory=list)
    frames: list = field(default_factory=list)
    taps: list = None
    tim_integ: int = 0               # loop state once every queued update has landed
    omega: int = 0


def simulate(cfg, samples_i, samples_q, cycles=None, record_z=True, tim_latency=TIM_LATENCY, pace=1):
    """Run the demodulator over a sample stream, one core cycle at a time.

    With pace above 1 a word of eight samples arrives only every pace cycles. Above the longest loop
    delay every group then sees all earlier loop updates, whatever the bubble pattern.
    """
    total = len(samples_i)
    if cycles is None:
        cycles = pace * (total // 8) + 64
    if cfg.correlator_on and max(cfg.delay, 1) < 12:
        raise ValueError("DELAY must be at least 12 with the correlator on")
    samples_i = [int(v) for v in samples_i]
    samples_q = [int(v) for v in samples_q]

    position = 1 << 16
    tim_integ = 0
    phi = 0
    omega = wrap(cfg.car_freq, 24)
    taps = cfg.initial_taps()
    tap_schedule = []                # (cycle, tap, component, value)
    tim_queue = {}
    car_queue = {}
    hold_sum = 0
    hold_count = 0
    timing_quiet = False
    previous = [((0, 0), (0, 0)), ((0, 0), (0, 0))]  # symbols n-2, n-1 before the group
    grad_sum = [[0, 0] for _ in range(cfg.eq_taps)]
    grad_groups = 0

    correlator = Correlator(cfg)
    packer = Packer(cfg)
    soft_groups = []
    result = Result()
    group = 0

    for cycle in range(cycles):
        # LOOP ERRORS DUE THIS CYCLE
        if cycle in tim_queue:
            e_sum = tim_queue.pop(cycle)
            if cfg.timing_on:
                prop = clamp((e_sum * 256) >> cfg.tim_kp, TIM_CLAMP)
                position -= prop
                tim_integ = clamp(tim_integ + ((e_sum * 256) >> cfg.tim_ki), TIM_CLAMP)
        if cycle in car_queue:
            e_sum, block_timing = car_queue.pop(cycle)
            if cfg.carrier_on:
                phi = (phi + ((e_sum * 4096) >> cfg.car_kp)) & PHASE_MASK
                if timing_quiet or cfg.mode != 0 or not cfg.timing_on:
                    omega = wrap(omega + ((e_sum * 4096) >> cfg.car_ki), 24)
            hold_sum += block_timing
            hold_count += 1
            if hold_count == HOLD_BLOCK:
                timing_quiet = abs(hold_sum) <= HOLD_LIMIT
                hold_sum = 0
                hold_count = 0
        while tap_schedule and tap_schedule[0][0] <= cycle:
            _, tap, component, value = tap_schedule.pop(0)
            taps[tap][component] = value

        # WINDOW
        window, lanes = lane_positions(position, tim_integ)
        if window + 11 >= total:
            if pace > 1:
                continue
            break
        if pace > 1:
            available = min(8 * ((cycle - STAGING_LAG // 8) // pace + 1), total) if cycle >= STAGING_LAG // 8 else 0
        else:
            available = min(8 * (cycle + 1) - STAGING_LAG, total)
        if window + 11 >= available:
            continue

        # LANES
        phases = carrier_phases(phi, omega)
        derotated = []
        for k in range(4):
            base, mu, base_mid, mu_mid = lanes[k]
            y_on = interpolate_point(samples_i, samples_q, window, base, mu)
            y_mid = interpolate_point(samples_i, samples_q, window, base_mid, mu_mid)
            on = derotate(y_on[0], y_on[1], phases[k][0])
            mid = derotate(y_mid[0], y_mid[1], phases[k][1])
            derotated.append((on, mid))
        chain = previous + derotated
        symbols = [lane_symbol(cfg, taps, chain[k + 2], chain[k + 1], chain[k]) for k in range(4)]
        previous = derotated[2:]

        tim_sum = sum(s.err_timing for s in symbols)
        car_sum = sum(s.err_phase for s in symbols)
        tim_queue[cycle + tim_latency] = tim_sum
        car_queue[cycle + CAR_LATENCY] = (car_sum, tim_sum)
        result.groups.append(GroupRecord(cycle, position, tim_integ, phi, omega, tim_sum, car_sum,
                                         [s.dec for s in symbols], [s.z for s in symbols] if record_z else None,
                                         [s.err_timing for s in symbols], [s.err_phase for s in symbols]))

        # LMS GRADIENT BLOCKS
        for s in symbols:
            for i in range(cfg.eq_taps):
                grad_sum[i][0] += s.grad[i][0]
                grad_sum[i][1] += s.grad[i][1]
        grad_groups += 1
        if grad_groups == 16:
            if cfg.lms_on:
                shift = max(cfg.lms_step, 1)
                for i in range(cfg.eq_taps):
                    for component in range(2):
                        if i == 1 and component == 1:
                            continue
                        total_grad = grad_sum[i][component]
                        index = 2 * i + component
                        base_value = taps[i][component]
                        for pending in tap_schedule:
                            if pending[1] == i and pending[2] == component:
                                base_value = pending[3]
                        value = sat(base_value - ((total_grad + (1 << (shift - 1))) >> shift), 12)
                        tap_schedule.append((cycle + LMS_LATENCY + index, i, component, value))
                tap_schedule.sort()
            grad_sum = [[0, 0] for _ in range(cfg.eq_taps)]
            grad_groups = 0

        # NCO ADVANCE
        phi = (phi + 4 * omega) & PHASE_MASK
        position += GROUP_STEP - tim_integ

        # CORRELATOR AND PACKER
        event = correlator.group(group, [s.dec for s in symbols]) if cfg.correlator_on else None
        if event is not None:
            result.events.append(event)
            packer.post(event)
        soft_groups.append([s.soft for s in symbols])
        soft_index = group - max(cfg.delay, 1)
        if soft_index >= 0:
            packer.group(soft_index, soft_groups[soft_index])
        group += 1

    result.output = packer.output
    result.words = packer.words
    result.taps = taps
    result.tim_integ = tim_integ
    result.omega = omega
    result.frames = packer.frames
    return result
