import math
from dataclasses import dataclass, field


def decide(mode, soft_i, soft_q):
    """Hard decision on an output soft symbol, in the transmitter's numbering."""
    if mode == 0:
        return int(math.floor(math.atan2(soft_q, soft_i) / (math.pi / 4) + 0.5)) & 7
    return (2 if soft_q < 0 else 0) | (1 if soft_i < 0 else 0)


@dataclass
class Check:
    first_tx: int = None             # tx index of the first output symbol
    symbols: int = 0                 # output symbols compared with tx
    errors: list = field(default_factory=list)      # tx indices decided wrongly
    slips: list = field(default_factory=list)       # tx frame starts reached with a wrong symbol count
    missed_starts: list = field(default_factory=list)
    false_starts: list = field(default_factory=list)
    last_bad: int = None             # tx index of the output symbol after the last wrong one, in output order

    @property
    def lock(self):
        """tx index from which every output symbol was right."""
        return self.first_tx if self.last_bad is None else self.last_bad


def match_start(decisions, j, data, starts, probe):
    best = None
    for start in starts:
        span = min(probe, len(data) - start, len(decisions) - j)
        wrong = sum(1 for k in range(span) if decisions[j + k] != data[start + k])
        if best is None or wrong < best[0]:
            best = (wrong, start)
    return best[1]


def check_output(output, data, starts, mode, probe=64):
    """Compare the packer's symbol stream with the transmitted symbols.

    Every flagged output symbol is matched to the transmitted frame whose
    first probe symbols agree best, and the symbols after it must follow in
    transmitter order. A frame start reached with a different symbol count
    is a slip.
    """
    check = Check()
    if not output:
        return check
    decisions = [decide(mode, i, q) for _, i, q, _ in output]
    start_set = set(starts)
    t = None
    # A first frame flagged at a wrong rotation matches a later frame at random, so lock is taken in output
    # order: the symbol after the last wrong one, wherever its frame was matched.
    bad_before = False
    for j, (flag, _, _, _) in enumerate(output):
        bad = False
        if flag:
            matched = match_start(decisions, j, data, starts, probe)
            span = min(probe, len(data) - matched, len(decisions) - j)
            if t is not None and t >= len(data) and sum(decisions[j + k] == data[matched + k] for k in range(span)) < span * 7 // 8:
                continue
            if t is not None and t in starts and matched != t:
                span = min(probe, len(data) - t, len(decisions) - j)
                if all(decisions[j + k] == data[t + k] for k in range(span)):
                    matched = t
            if t is None:
                check.first_tx = matched
            elif matched != t:
                check.slips.append(matched)
                bad = True
            t = matched
        # Past the end of the data the output waits for the next flag that matches well, which is then a slip.
        if t is None or t >= len(data):
            continue
        if bad_before:
            check.last_bad = t
        check.symbols += 1
        if decisions[j] != data[t]:
            check.errors.append(t)
            bad = True
        if flag and t not in start_set:
            check.false_starts.append(t)
            bad = True
        if not flag and t in start_set:
            check.missed_starts.append(t)
            bad = True
        bad_before = bad
        t += 1
    if bad_before:
        check.last_bad = t
    return check


def gardner_scurve(mode, offsets=None, lines=400, seed=5):
    """Mean err_timing of one lane against the timing error, open loop on a clean signal.

    Returns the slope near zero (counts a sample) and {error in samples: mean}.
    The error is positive when the interpolants are late.
    """
    from channel import Link, adc_samples
    from demod import Config, simulate

    if offsets is None:
        offsets = [round(0.1 * k, 1) for k in range(-10, 11)]
    # In OQPSK the on-time point belongs on the Q rail, half a symbol after the I rail.
    centre = 1.0 if mode == 0 else -0.1
    points = {}
    for late in offsets:
        link = Link(mode=mode, symbols=int(8 * lines / 2.2) + 64, timing_offset=centre - late, seed=seed)
        samples_i, samples_q, _, _, _ = adc_samples(link, 8 * lines)
        config = Config(mode=mode, timing_on=False, carrier_on=False, lms_on=False, correlator_on=False)
        result = simulate(config, samples_i, samples_q, record_z=False)
        errors = [g.err_timing / 4 for g in result.groups[20:-20]]
        points[late] = sum(errors) / len(errors)
    near = [t for t in points if abs(t) <= 0.21]
    mean_t = sum(near) / len(near)
    mean_e = sum(points[t] for t in near) / len(near)
    slope = sum((t - mean_t) * (points[t] - mean_e) for t in near) / sum((t - mean_t) ** 2 for t in near)
    return slope, points


def limit_tracking(tim_gain, tim_latency, seed=None):
    """The loop_limits case at a TIM_GAIN and timing loop latency.

    Returns the wrong, slipped or missed symbols after the first frame start and
    the peak of the 64-group mean of err_timing, in counts a lane.
    """
    from dataclasses import replace
    import numpy as np
    import gen_cases
    from channel import adc_samples
    from demod import Config, simulate

    case = [c for c in gen_cases.case_list() if c.name == "loop_limits"][0]
    segment = case.segments[0]
    link = replace(segment.link, symbols=int(8 * segment.lines / 2.2 * 1.05) + 64)
    if seed is not None:
        link = replace(link, seed=seed)
    samples_i, samples_q, data, starts, _ = adc_samples(link, 8 * segment.lines)
    config = Config(mode=case.mode, tim_kp=tim_gain & 15, tim_ki=tim_gain >> 4)
    result = simulate(config, samples_i, samples_q, record_z=False, tim_latency=tim_latency)
    usable = gen_cases.usable_symbols(link, 8 * segment.lines)
    check = check_output(result.output, data[:usable], [s for s in starts if s + 32 <= usable], case.mode)
    bad = check.errors + check.slips + check.missed_starts + check.false_starts
    errors = np.array([g.err_timing for g in result.groups]) / 4
    lag = np.abs(np.convolve(errors, np.ones(64) / 64, "valid")).max()
    return len(bad), float(lag)
