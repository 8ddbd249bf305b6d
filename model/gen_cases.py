#!/usr/bin/env python3
"""Writes the bench's test cases into tests/cases/ from the channel and the reference model."""
import os
import sys
import time
from dataclasses import dataclass, field, replace

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from channel import Link, adc_samples, symbol_times  # noqa: E402
import demod  # noqa: E402
from demod import Config, TIM_CLAMP, carrier_phases, lane_positions, simulate  # noqa: E402
from measure import check_output, gardner_scurve  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
CORE_HZ = 137.5e6

STRESS_HZ = -6.65e6
STRESS_SYNC = tuple(demod.RTL[name] ^ 0xFFFFFFFF for name in ("REG_DEFAULT_SYNC_I", "REG_DEFAULT_SYNC_Q",
                                                              "REG_DEFAULT_SYNC_X"))

# Cycles from one ADC word to the next in the paced cases, above the longest loop delay.
PACE = 20
# A closed-loop check starts at the first frame this many symbols after the model's lock.
LOCK_MARGIN = 256
# The last symbols of a record lie too close to its end for a window.
END_MARGIN_SAMPLES = 16


@dataclass
class Segment:
    link: Link
    lines: int
    config: dict = field(default_factory=dict)
    rotation: int = None             # lock state the segment must end in
    limit: int = 0                   # +1 or -1: tim_integ must reach that limit
    needs_lms: bool = False          # without LMS the model must make errors after lock
    stress: bool = False             # must clip, saturate z and soft symbols and visit every carrier phase


@dataclass
class Case:
    name: str
    purpose: str
    mode: int
    segments: list
    open_loop: bool = False
    taps: list = None
    pace: int = 0                    # cycles from one ADC word to the next, 0 for every cycle
    locks: bool = True               # the correlator finds the frames, and the case is checked from lock

    @property
    def exact(self):
        return self.open_loop or self.pace > 0

    @property
    def checked_from_lock(self):
        return self.locks and not self.open_loop


def omega_for(hz):
    return int(round(hz / 500e6 * (1 << 24)))


def register_writes(case, config):
    writes = []
    ctrl = (case.mode
            | (2 if config.timing_on else 0)
            | (4 if config.carrier_on else 0)
            | (8 if config.lms_on else 0)
            | (16 if config.correlator_on else 0))
    writes.append((0, 0x01, ctrl))
    defaults = Config()
    if config.soft_scale != defaults.soft_scale:
        writes.append((0, 0x02, config.soft_scale))
    if config.ref_amp != defaults.ref_amp:
        writes.append((0, 0x03, config.ref_amp))
    if config.delay != defaults.delay:
        writes.append((0, 0x04, config.delay))
    if (config.tim_kp, config.tim_ki) != (defaults.tim_kp, defaults.tim_ki):
        writes.append((0, 0x05, config.tim_ki << 4 | config.tim_kp))
    if (config.car_kp, config.car_ki) != (defaults.car_kp, defaults.car_ki):
        writes.append((0, 0x06, config.car_ki << 4 | config.car_kp))
    if config.lms_step != defaults.lms_step:
        writes.append((0, 0x07, config.lms_step))
    if config.car_freq:
        omega = config.car_freq & 0xFFFFFF
        writes.append((0, 0x08, omega & 0xFFFF))
        writes.append((0, 0x09, omega >> 16))
    if config.sync_thresh != defaults.sync_thresh:
        writes.append((0, 0x0A, config.sync_thresh))
    for address, name in ((0x10, "sync_i"), (0x12, "sync_q"), (0x14, "sync_x")):
        word = getattr(config, name)
        if word != getattr(defaults, name):
            writes.append((0, address, word & 0xFFFF))
            writes.append((0, address + 1, word >> 16))
    if case.taps:
        for index, (real, imag) in enumerate(case.taps):
            if real != (1024 if index == 1 else 0):
                writes.append((0, 0x30 + 2 * index, real & 0xFFFF))
            if imag and index != 1:
                writes.append((0, 0x31 + 2 * index, imag & 0xFFFF))
    return writes


def adc_line(samples_i, samples_q, word):
    value = 0
    for j in range(8):
        i = int(samples_i[8 * word + j]) & 0xFF
        q = int(samples_q[8 * word + j]) & 0xFF
        value |= ((q << 8) | i) << (16 * j)
    return "1%032x" % value


def usable_symbols(link, count):
    times = symbol_times(link, count)
    return min(link.symbols, int(np.floor(times[count - 1 - END_MARGIN_SAMPLES])) + 1)


def run_segment(case, segment):
    link = segment.link
    count = 8 * segment.lines
    settings = dict(mode=case.mode)
    if case.open_loop:
        settings.update(timing_on=False, carrier_on=False, lms_on=False)
    settings.update(taps=case.taps)
    settings.update(segment.config)
    config = Config(**settings)
    samples_i, samples_q, data, starts, clipped = adc_samples(link, count)
    started = time.time()
    result = simulate(config, samples_i, samples_q, pace=max(case.pace, 1))
    seconds = time.time() - started
    usable = usable_symbols(link, count)
    data = data[:usable]
    starts = [s for s in starts if s + 32 <= usable]
    check = check_output(result.output, data, starts, case.mode)
    return dict(config=config, samples=(samples_i, samples_q), data=data, starts=starts, clipped=clipped,
                result=result, check=check, seconds=seconds, lines=segment.lines)


def lock_index(run):
    check = run["check"]
    if check.first_tx is None:
        raise AssertionError("no frame start found")
    target = check.lock + LOCK_MARGIN
    later = [s for s in run["starts"] if s >= target]
    if not later:
        raise AssertionError("no frame after lock at tx %d" % check.lock)
    return later[0]


def verify(case, segment, run):
    """The model must meet what the case is for, or the case is not written."""
    check = run["check"]
    result = run["result"]
    name = case.name
    config = run["config"]
    if (config.sync_i, config.sync_q, config.sync_x) != (segment.link.sync_i, segment.link.sync_q, segment.link.sync_x):
        raise AssertionError("%s: the frames do not use the sync word the registers get" % name)
    if case.exact and not result.output:
        raise AssertionError("%s: no output symbols" % name)
    if case.open_loop:
        if segment.stress:
            verify_stress(name, run)
        return
    if not case.locks:
        if run["config"].correlator_on:
            raise AssertionError("%s: a case without lock must have the correlator off" % name)
        return
    if case.pace and case.pace <= max(demod.TIM_LATENCY, demod.CAR_LATENCY, demod.LMS_LATENCY + 2 * demod.EQ_TAPS - 1):
        raise AssertionError("%s: a pace of %d cycles does not cover the loop delays" % (name, case.pace))
    lock = lock_index(run)
    late_errors = [t for t in check.errors + check.slips + check.missed_starts + check.false_starts if t >= lock]
    if late_errors:
        raise AssertionError("%s: model errors after lock at %s" % (name, late_errors[:5]))
    if lock > len(run["data"]) - 600:
        raise AssertionError("%s: lock at tx %d leaves too little to check" % (name, lock))
    if segment.rotation is not None:
        last = result.events[-1]
        if last.rho != segment.rotation:
            raise AssertionError("%s: lock state %d, expected %d" % (name, last.rho, segment.rotation))
    if segment.needs_lms:
        config = replace(run["config"], lms_on=False)
        plain = simulate(config, *run["samples"], record_z=False)
        unequalized = check_output(plain.output, run["data"], run["starts"], case.mode)
        late = [t for t in unequalized.errors if t >= lock]
        if len(late) < 10:
            raise AssertionError("%s: the channel does not need the equalizer" % name)
        run["without_lms"] = len(late)
    if segment.limit:
        integ = [g.tim_integ for g in result.groups]
        if segment.limit * TIM_CLAMP not in integ or -segment.limit * TIM_CLAMP not in integ:
            raise AssertionError("%s: the timing integrator did not reach both limits" % name)


def stress_counts(run):
    result = run["result"]
    z = [value for group in result.groups for symbol in group.z for value in symbol]
    soft = [value for _, soft_i, soft_q, _ in result.output for value in (soft_i, soft_q)]
    phases = set()
    for group in result.groups:
        for on, mid in carrier_phases(group.phi, group.omega):
            phases.update((on, mid))
    return dict(z_high=z.count(1023), z_low=z.count(-1024), soft_high=soft.count(127), soft_low=soft.count(-128),
                phases=len(phases))


def verify_stress(name, run):
    counts = stress_counts(run)
    check = run["check"]
    if not run["clipped"]:
        raise AssertionError("%s: the ADC never clips" % name)
    for key in ("z_high", "z_low", "soft_high", "soft_low"):
        if not counts[key]:
            raise AssertionError("%s: no %s saturation" % (name, key))
    if counts["phases"] != 4096:
        raise AssertionError("%s: %d of 4096 carrier phases visited" % (name, counts["phases"]))
    if check.missed_starts or check.false_starts or check.slips:
        raise AssertionError("%s: frames missed or false at %s" % (name, (check.missed_starts + check.false_starts)[:5]))
    run["stress"] = counts


def window_extremes(result):
    bases = [lane_positions(g.position, g.tim_integ)[1] for g in result.groups]
    return min(b[0][0] for b in bases), max(b[3][2] for b in bases)


def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def write_case(case, runs):
    directory = os.path.join(CASES, case.name)
    os.makedirs(directory, exist_ok=True)
    for stale in ("sym.hex", "segments.hex", "regs_end.hex"):
        if os.path.exists(os.path.join(directory, stale)):
            os.remove(os.path.join(directory, stale))

    adc = []
    tx = []
    frames = []
    segments = []
    for segment, run in zip(case.segments, runs):
        samples_i, samples_q = run["samples"]
        segments.append((len(adc), len(tx), len(tx) + (lock_index(run) if case.checked_from_lock else 0)))
        frames.extend(len(tx) + s for s in run["starts"])
        adc.extend(adc_line(samples_i, samples_q, w) for w in range(segment.lines))
        tx.extend("%x" % int(v) for v in run["data"])

    write_lines(os.path.join(directory, "adc.hex"), adc)
    write_lines(os.path.join(directory, "tx.hex"), tx)
    write_lines(os.path.join(directory, "frames.hex"), ["%08x" % f for f in frames])
    writes = register_writes(case, runs[0]["config"])
    write_lines(os.path.join(directory, "regs.hex"), ["%x%02x%04x" % w for w in writes])

    sym = []
    if case.exact:
        for flag, soft_i, soft_q, _ in runs[0]["result"].output:
            sym.append("%x%02x%02x" % (flag, soft_q & 0xFF, soft_i & 0xFF))
        write_lines(os.path.join(directory, "sym.hex"), sym)
        write_lines(os.path.join(directory, "regs_end.hex"),
                    ["%x%02x%04x%04x" % check for check in end_registers(runs[0]["result"])])
    if len(case.segments) > 1:
        write_lines(os.path.join(directory, "segments.hex"),
                    ["%08x" % value for entry in segments for value in entry])

    lock = segments[0][2] if case.checked_from_lock else 0
    carrier = int(round(case.segments[0].link.carrier_hz))
    params = [len(adc), len(tx), len(frames), len(sym), case.mode, lock, carrier & 0xFFFFFFFF, case.pace]
    write_lines(os.path.join(directory, "params.hex"), ["%08x" % p for p in params])
    return dict(lines=len(adc), symbols=len(tx), frames=len(frames), sym=len(sym), lock=lock, segments=segments)


def end_registers(result):
    """Register reads once the stream has drained: (node, address, value, mask)."""
    checks = []
    last = result.groups[-1]
    status = 0
    if result.events:
        event = result.events[-1]
        status = 0x02 | (event.rho << 4) | (event.skew << 7)
    checks.append((0, 0x20, status, 0x00F7))
    checks.append((0, 0x21, result.tim_integ & 0xFFFF, 0xFFFF))
    checks.append((0, 0x22, len(result.groups) & 0xFFFF, 0xFFFF))
    checks.append((0, 0x08, result.omega & 0xFFFF, 0xFFFF))
    checks.append((0, 0x09, (result.omega >> 16) & 0xFF, 0x00FF))
    for index in range(2 * demod.EQ_TAPS):
        value = result.taps[index // 2][index % 2] & 0xFFFF
        checks.append((0, 0x30 + index, value, 0xFFFF))
    for lane in range(4):
        checks.append((lane + 1, 0x02, last.lane_timing[lane] & 0xFFFF, 0xFFFF))
        checks.append((lane + 1, 0x03, last.lane_phase[lane] & 0xFFFF, 0xFFFF))
    return checks


# CASE LIST

def case_list():
    cases = []

    cases.append(Case(
        "workload_8psk", "8PSK workload, transmitter +100 ppm, 150 kHz, all loops and LMS on", 0,
        [Segment(Link(mode=0, ppm=100, carrier_hz=150e3, phase_deg=71, esn0_db=22, frame_length=2048,
                      first_frame=300, timing_offset=0.62, seed=101), 19000)]))

    cases.append(Case(
        "oqpsk_phases", "OQPSK at carrier phases 0, 45, 90 and 135 degrees with +200 kHz, one segment each", 1,
        [Segment(Link(mode=1, ppm=100, carrier_hz=200e3, phase_deg=phase, esn0_db=16, frame_length=512,
                      first_frame=100, timing_offset=0.3 + 0.4 * k, seed=201 + k), 2000)
         for k, phase in enumerate((0, 45, 90, 135))]))

    for sign, name in ((1, "oqpsk_offset_pos"), (-1, "oqpsk_offset_neg")):
        cases.append(Case(
            name, "OQPSK at the largest specified carrier offset, %s500 kHz, +100 ppm" % ("+" if sign > 0 else "-"), 1,
            [Segment(Link(mode=1, ppm=100, carrier_hz=sign * 500e3, phase_deg=23, esn0_db=16, frame_length=512,
                          first_frame=100, timing_offset=0.45, seed=300 + sign), 3500)]))

    # At this start the carrier loop of CAR_GAIN 0xC5 ran away to about -0.9 MHz while the timing loop pulled in
    # the clock offset.
    cases.append(Case(
        "acquisition_8psk", "8PSK at the corner of the acquisition range, +250 kHz and +1,000 ppm, carrier phase 0, "
        "first symbol 1.6 samples in, frames of 256 symbols", 0,
        [Segment(Link(mode=0, ppm=1000, carrier_hz=250e3, phase_deg=0, esn0_db=22, frame_length=256,
                      first_frame=40, timing_offset=1.6, seed=12), 1500)]))

    # At this start the RTL's carrier integrator ran away while the timing loop pulled in the clock offset, at every
    # ADC phase tried, before it waited for a quiet timing loop.
    cases.append(Case(
        "runaway_8psk", "8PSK at the corner of the acquisition range, -250 kHz and -1,000 ppm, carrier phase 247.6 "
        "degrees, first symbol 1.856 samples in, frames of 256 symbols", 0,
        [Segment(Link(mode=0, ppm=-1000, carrier_hz=-250e3, phase_deg=247.6, esn0_db=22, frame_length=256,
                      first_frame=40, timing_offset=1.856, seed=1661), 1500)]))

    # Frames of 253 and 255 symbols move the frame alignment at every frame, one way in 8PSK and the
    # other in OQPSK, so that the packer realigns in every lock state.
    cases.append(Case(
        "lock_states_8psk", "8PSK in each of its eight lock states, one segment each, frames of 253 symbols", 0,
        [Segment(Link(mode=0, ppm=100, carrier_hz=0, phase_deg=45 * k + 8, esn0_db=22, frame_length=253,
                      first_frame=60, timing_offset=0.1 + 0.25 * k, seed=401 + k), 1000, rotation=k)
         for k in range(8)]))

    cases.append(Case(
        "lock_states_oqpsk", "OQPSK in each of its four lock states (two of them skewed), one segment each, "
        "frames of 255 symbols", 1,
        [Segment(Link(mode=1, ppm=100, carrier_hz=0, phase_deg=90 * k + 8, esn0_db=16, frame_length=255,
                      first_frame=60, timing_offset=0.2 + 0.5 * k, seed=501 + k), 1200, rotation=k)
         for k in range(4)]))

    cases.append(Case(
        "open_8psk", "8PSK open loop, 3 MHz preset in CAR_FREQ, lock state 3, frames of 1022 symbols", 0,
        [Segment(Link(mode=0, ppm=0, carrier_hz=3e6, phase_deg=140, esn0_db=20, frame_length=1022,
                      first_frame=90, timing_offset=1.0, seed=601), 2000,
                 config=dict(car_freq=omega_for(3e6)))],
        open_loop=True))

    cases.append(Case(
        "open_oqpsk", "OQPSK open loop through the crosstalk channel s + 0.3j s(t - T/2), fixed taps, "
        "skewed lock state 1, frames of 510 symbols", 1,
        [Segment(Link(mode=1, ppm=0, carrier_hz=-2e6, phase_deg=95, esn0_db=20, frame_length=510,
                      first_frame=70, timing_offset=1.0, paths=[(0.5, 0.3j)], seed=701), 2000,
                 config=dict(car_freq=omega_for(-2e6)))],
        open_loop=True, taps=[(0, 0), (1024, 0), (0, -307)]))

    # Every bit of the written sync word differs from its default. The threshold of 31 then makes a
    # single wrong register bit lose every frame.
    sync = dict(sync_i=STRESS_SYNC[0], sync_q=STRESS_SYNC[1], sync_x=STRESS_SYNC[2])
    cases.append(Case(
        "open_stress", "8PSK open loop at an ADC radius of 103 steps (about 1 in 100 ADC values clipped), Es/N0 20 dB, "
        "timing 0.2 sample late, %.2f MHz preset in CAR_FREQ, fixed taps on every component, SOFT_SCALE 63, "
        "REF_AMP 800, the sync word inverted in every bit with SYNC_THRESH 31, frames of 509 symbols"
        % (STRESS_HZ / 1e6), 0,
        [Segment(Link(mode=0, ppm=0, carrier_hz=STRESS_HZ, phase_deg=140, esn0_db=20, radius=103, frame_length=509,
                      first_frame=75, timing_offset=0.8, seed=1001, **sync), 3000,
                 config=dict(car_freq=omega_for(STRESS_HZ), soft_scale=63, ref_amp=800, sync_thresh=31, **sync),
                 stress=True)],
        open_loop=True, taps=[(130, -110), (-2047, 0), (-95, 140)]))

    cases.append(Case(
        "lms_multipath", "8PSK through echoes half a symbol after and before the main path, within the span of "
        "three T/2 taps, which need the equalizer, LMS on, +100 ppm", 0,
        [Segment(Link(mode=0, ppm=100, carrier_hz=100e3, phase_deg=33, esn0_db=24, frame_length=1024,
                      first_frame=200, timing_offset=0.8, seed=801,
                      paths=[(0.5, 0.45 * np.exp(1j * 1.0)), (-0.5, 0.25 * np.exp(-2j))]), 5000, needs_lms=True)]))

    # One ADC word every PACE cycles puts every loop update ahead of the next group, so that the
    # closed loops and LMS are bit-exact whatever the RTL's bubble pattern. One tap component starts
    # above 512, where its top Booth digit is not zero, and LMS brings it down.
    cases.append(Case(
        "paced_8psk", "8PSK through two echoes, one word every %d cycles, all loops, LMS and the correlator on, "
        "tap 0 imaginary preset to 560, bit-exact, frames of 509 symbols" % PACE, 0,
        [Segment(Link(mode=0, ppm=100, carrier_hz=120e3, phase_deg=123, esn0_db=24, frame_length=509,
                      first_frame=80, timing_offset=0.35, seed=1101,
                      paths=[(0.5, 0.35 * np.exp(0.7j)), (-0.5, 0.2 * np.exp(-1.9j))]), 1600)],
        taps=[(0, 560), (1024, 0), (0, 0)], pace=PACE))

    cases.append(Case(
        "paced_oqpsk", "OQPSK through the crosstalk channel s + 0.2j s(t - T/2), one word every %d cycles, "
        "all loops, LMS and the correlator on, written gains, step, delay, scale and radius, tap 2 imaginary "
        "preset to -650, bit-exact, frames of 511 symbols" % PACE, 1,
        [Segment(Link(mode=1, ppm=-150, carrier_hz=-250e3, phase_deg=100, esn0_db=16, frame_length=511,
                      first_frame=70, timing_offset=0.7, paths=[(0.5, 0.2j)], seed=1201), 1400,
                 config=dict(tim_kp=3, tim_ki=10, car_kp=4, car_ki=11, lms_step=9, delay=13, soft_scale=40,
                             ref_amp=300))],
        taps=[(0, 0), (1024, 0), (0, -650)], pace=PACE))

    # Gains far above the defaults drive both timing filter clamps and the integrator limit. Lock is
    # not needed: with the correlator off every symbol leaves, so the case is bit-exact all the same.
    cases.append(Case(
        "paced_gains", "8PSK, one word every %d cycles, timing, carrier and LMS on with TIM_GAIN 0x01, CAR_GAIN "
        "0x62 and LMS_STEP 4, correlator off, bit-exact" % PACE, 0,
        [Segment(Link(mode=0, ppm=300, carrier_hz=200e3, phase_deg=40, esn0_db=14, frame_length=1024,
                      first_frame=100, timing_offset=0.9, seed=1301), 400,
                 config=dict(correlator_on=False, tim_kp=1, tim_ki=0, car_kp=2, car_ki=6, lms_step=4))],
        pace=PACE, locks=False))

    ramp = [(0, 0), (8 * 500, 0), (8 * 2500, 17500), (8 * 3000, 17500), (8 * 7000, -17500), (8 * 7500, -17500)]
    cases.append(Case(
        "loop_limits", "8PSK with the transmitter clock ramped to +17,500 ppm and -17,500 ppm, "
        "which holds the timing integrator at both limits", 0,
        [Segment(Link(mode=0, ppm=ramp, carrier_hz=0, phase_deg=12, esn0_db=26, frame_length=1024,
                      first_frame=40, timing_offset=0.5, seed=901), 7500, limit=1)]))
    return cases


# README

def case_settings():
    rows = []
    for name in demod.PACKAGE_NAMES:
        value = demod.RTL[name]
        hexadecimal = name.endswith("_GAIN") or name in ("REG_DEFAULT_SYNC_I", "REG_DEFAULT_SYNC_Q", "REG_DEFAULT_SYNC_X")
        rows.append((name, "0x%X" % value if hexadecimal else "%d" % value))
    for name in ("TIM_LATENCY", "CAR_LATENCY", "LMS_LATENCY"):
        rows.append((name, "%d" % getattr(demod, name)))
    return rows


def scurve_table():
    rows = []
    for mode in (0, 1):
        slope, points = gardner_scurve(mode)
        rows.append((mode, slope, points))
    return rows


def readme(records, scurves, total_seconds):
    out = []
    out.append("Test cases")
    out.append("==========")
    out.append("")
    out.append("These cases are written by ``model/gen_cases.py`` from its channel model and the reference model in "
               "``model/``, and must not be edited by hand. Run ``make cases`` (or ``python3 model/gen_cases.py``) "
               "to rewrite them, which took %.0f s here. The generator refuses to write a case in which the model "
               "itself misses what the case is for (lock, lock state, symbols after lock, the timing limits)." % total_seconds)
    out.append("")
    out.append("Channel")
    out.append("-------")
    out.append("")
    out.append("Symbols are sent in frames of a 32-symbol sync word (the SYNC_I, SYNC_Q and SYNC_X defaults, except "
               "in ``open_stress``, which writes its own word) and random payload. The pulse is root-raised-cosine with roll-off 0.35 at the transmitter and in the "
               "matched filter, so the ADC sees raised-cosine pulses, sampled at 1.1 GS/s against 500 Msym/s times "
               "the transmitter's clock offset. Echoes, carrier offset and phase are applied to the matched-filter "
               "output, which is exact for the echoes and close for offsets far below the signal bandwidth. Noise is "
               "white, shaped by the same root-raised-cosine filter, with the stated Es/N0 at the matched-filter "
               "output. An AGC over the whole record sets the power to that of a clean signal with a symbol radius "
               "of 72 ADC steps (103 in ``open_stress``), and samples are rounded and clipped to 8 bits. In OQPSK the Q rail is sent half a "
               "symbol after the I rail.")
    out.append("")
    out.append("The model's closed loops run cycle by cycle with a staging lag that gives one bubble in about eleven "
               "cycles. Its loop delays are the RTL's cycle counts, each from the L0 of a group to the L0 of the first "
               "group that sees the result: %d cycles for a timing error, %d for a phase error, and %d to %d for "
               "the tap components of an LMS update, counted from the last group of its gradient block. The RTL's "
               "bubble pattern is not the model's, so closed-loop cases are checked against the transmitted symbols "
               "only. Open-loop cases depend on neither and are bit-exact. So are the paced cases, in which one ADC "
               "word arrives every %d cycles: that is more than the longest loop delay, so every group sees every "
               "update of the groups before it, whatever the bubble pattern."
               % (demod.TIM_LATENCY, demod.CAR_LATENCY, demod.LMS_LATENCY,
                  demod.LMS_LATENCY + 2 * demod.EQ_TAPS - 1, PACE))
    out.append("")
    out.append("Settings")
    out.append("--------")
    out.append("")
    out.append("The cases were written with the values below, from ``rtl/demod_pkg.sv`` and the model's loop delays. "
               "``make model-test`` fails when one of them has changed since, and the cases must then be written "
               "again.")
    out.append("")
    out.append("=========================  ============")
    out.append("setting                    value")
    out.append("=========================  ============")
    for name, value in case_settings():
        out.append("%-25s  %s" % (name, value))
    out.append("=========================  ============")
    out.append("")
    out.append("Files")
    out.append("-----")
    out.append("")
    out.append("Every case holds ``adc.hex``, ``regs.hex``, ``tx.hex``, ``frames.hex`` and ``params.hex`` in the "
               "formats the bench reads. In addition:")
    out.append("")
    out.append("- ``regs.hex`` always writes CTRL first. Registers it does not write keep their defaults.")
    out.append("- ``tx.hex`` stops at the last symbol whose centre lies at least %d samples before the end of the "
               "record, so the symbols it lists can all be demodulated." % END_MARGIN_SAMPLES)
    out.append("- ``params.hex`` ends with the pace, the number of cycles from one ADC word to the next (0 for a word "
               "every cycle). The bench follows every line of ``adc.hex`` with that many words less one with "
               "``adc_valid`` low.")
    out.append("- ``sym.hex`` (open-loop and paced cases) lists exactly the symbols that leave ``sym_*`` once the "
               "stream has ended and the pipeline has drained. The last soft groups stay in the lane SRAMs, and the "
               "symbols of the newest soft group from the frame alignment on stay in the packer.")
    out.append("- ``regs_end.hex`` (the same cases) lists register reads once the pipeline has drained, one a line "
               "as node, address, value and mask (1, 2, 4 and 4 hex digits): STATUS, TIM_INTEG, GROUPS, CAR_FREQ, "
               "the taps, and ERR_TIMING and ERR_PHASE of every lane, which hold the errors of the last group.")
    out.append("- ``segments.hex`` (cases of several segments) holds three 8-digit values a segment, one a line: the "
               "``adc.hex`` line at which the segment starts, the ``tx.hex`` index of its first symbol, and the "
               "``tx.hex`` index from which every symbol of the segment must be right. ``frames.hex`` and "
               "``params.hex`` count over the whole case, and ``params.hex`` gives the first segment's lock index.")
    out.append("")
    out.append("Each segment starts from a core reset. Before the first line of a segment the bench holds "
               "``core_rst_n`` low for at least the minimum reset length, releases it, writes ``regs.hex`` again "
               "and only then streams the segment's lines, because the first word written after the reset is "
               "sample 0 of the segment. Symbols of one segment are checked against that segment's part of "
               "``tx.hex`` only, and each segment must show at least one frame start.")
    out.append("")
    out.append("Cases")
    out.append("-----")
    out.append("")
    out.append(".. list-table::")
    out.append("   :header-rows: 1")
    out.append("   :widths: 16 34 8 8 7 8 19")
    out.append("")
    out.append("   * - case")
    out.append("     - purpose")
    out.append("     - adc lines")
    out.append("     - tx symbols")
    out.append("     - frames")
    out.append("     - check from tx")
    out.append("     - model result")
    for record in records:
        out.append("   * - ``%s``" % record["name"])
        out.append("     - %s" % record["purpose"])
        out.append("     - %d" % record["lines"])
        out.append("     - %d" % record["symbols"])
        out.append("     - %d" % record["frames"])
        out.append("     - %s" % record["check_from"])
        out.append("     - %s" % record["result"])
    out.append("")
    out.append("All cases together are %d ADC lines." % sum(r["lines"] for r in records))
    out.append("")
    out.append("Model figures")
    out.append("-------------")
    out.append("")
    for record in records:
        for line in record["figures"]:
            out.append("- %s" % line)
    out.append("")
    out.append("Gardner S-curve, from ``measure.gardner_scurve`` (mean ``err_timing`` of one lane against the "
               "timing error in samples, positive when the interpolants are late, clean signal at radius 72):")
    out.append("")
    out.append("=====  ==========  ===================================================")
    out.append("mode   slope       mean error at -0.4, -0.2, 0, +0.2, +0.4 samples")
    out.append("=====  ==========  ===================================================")
    for mode, slope, points in scurves:
        chosen = [points[t] for t in (-0.4, -0.2, 0.0, 0.2, 0.4)]
        out.append("%-5s  %-10s  %s" % ("8PSK" if mode == 0 else "OQPSK", "%.0f/sample" % slope,
                                        ", ".join("%.1f" % v for v in chosen)))
    out.append("=====  ==========  ===================================================")
    out.append("")
    out.append("The model's own tests are ``model/run_tests.py`` (``make model-test``), about 40 s with four processes: the arithmetic "
               "of the lane stages, the correlator in every lock state and alignment, the packer's realignment and "
               "skew, the S-curves above, the three loop delays against the RTL's cycle counts, lock at the "
               "specified offsets and at the corners of the acquisition range (over carrier phase, first-symbol time, data seed "
               "and noise), ``loop_limits`` at the default "
               "TIM_GAIN with the RTL's timing loop delay and with one cycle more, LMS on echoes within three taps, "
               "the model's defaults against ``rtl/demod_pkg.sv`` and ``doc/interface.rst``, and that the cases "
               "here were written with the current settings and the bit-exact ones are what the model makes of "
               "them now. Each test was seen to fail on a deliberately broken copy of the model (Gardner sign, "
               "skew pairing, correlator polarity, packer rotation, the earlier loop delays of 12 and 9 cycles, "
               "the LMS error sign, a package parser that accepts a missing constant, a TIM_GAIN default not taken from the package, "
               "the carrier integrator without its hold in 8PSK), of the package (TIM_GAIN 0xB5, CAR_GAIN 0xC7, no EQ_TAPS), of ``doc/interface.rst`` (an "
               "edited default) or of a case (one edited ``sym.hex`` line, one edited ``regs_end.hex`` line, one edited settings row "
               "above).")
    out.append("")
    out.append("Not covered by these cases: low signal-to-noise operation (every case runs at an Es/N0 where the "
               "model makes no symbol error after lock, except ``paced_gains``, which needs no lock), a change of DELAY while running, and frames closer than "
               "the packer's minimum distance. In the open-loop cases REF_AMP and the timing and phase detectors "
               "reach no output, so ``sym.hex`` does not depend on them, but ``regs_end.hex`` holds the detectors' "
               "last errors. The paced cases carry them to the output.")
    out.append("")
    return "\n".join(out)


def describe(case, runs, record):
    figures = []
    results = []
    for index, (segment, run) in enumerate(zip(case.segments, runs)):
        result = run["result"]
        check = run["check"]
        label = case.name if len(case.segments) == 1 else "%s segment %d" % (case.name, index)
        groups = len(result.groups)
        rate = 4 * groups / result.groups[-1].cycle * CORE_HZ / 1e6
        if not case.locks:
            integ = [g.tim_integ for g in result.groups]
            results.append("%d symbols, correlator off" % len(result.output))
            figures.append("%s: %d groups, %d output symbols, tim_integ at +%d for %d groups and at -%d for %d, "
                           "final taps %s." % (label, groups, len(result.output), TIM_CLAMP, integ.count(TIM_CLAMP),
                                               TIM_CLAMP, integ.count(-TIM_CLAMP), result.taps))
            continue
        if not case.checked_from_lock:
            events = sorted({(e.rho, e.skew) for e in result.events})
            results.append("%d symbols, lock state %s" % (len(result.output), ", ".join("%d%s" % (r, " skewed" if s else "") for r, s in events)))
            figures.append("%s: %d groups, %d output symbols in %d words, %d frame starts, lock state %s, "
                           "%d ADC samples clipped." % (label, groups, len(result.output), len(result.words),
                                                        len(result.frames), ", ".join(str(r) for r, _ in events),
                                                        run["clipped"]))
            if segment.stress:
                counts = run["stress"]
                figures[-1] = figures[-1][:-1] + (
                    ", z at +1023 %d and at -1024 %d times, soft symbols at +127 %d and at -128 %d times, "
                    "%d carrier phases visited, %d of %d frames found with the written word, %d wrong decisions."
                    % (counts["z_high"], counts["z_low"], counts["soft_high"], counts["soft_low"], counts["phases"],
                       len(result.frames), len(run["starts"]), len(check.errors)))
            continue
        lock = lock_index(run)
        cycle_at_lock = result.groups[min(check.lock // 4, groups - 1)].cycle
        last = result.events[-1] if result.events else None
        text = "lock at tx %d (about cycle %d), rho %s%s, %d errors before" % (
            check.lock, cycle_at_lock, last.rho if last else "-", " skewed" if last and last.skew else "",
            len([e for e in check.errors if e < lock]))
        results.append(text)
        line = "%s: first frame start at tx %d, model lock at tx %d, no error from tx %d to the end (%d symbols), " \
               "%d groups in %d cycles (issue rate %.1f Msym/s), final omega %.0f Hz, final tim_integ %d" % (
                   label, check.first_tx, check.lock, lock, len(run["data"]) - lock, groups, result.groups[-1].cycle,
                   rate, result.groups[-1].omega * 500e6 / (1 << 24), result.groups[-1].tim_integ)
        if segment.limit:
            integ = [g.tim_integ for g in result.groups]
            low, high = window_extremes(result)
            line += ", tim_integ held at +%d for %d groups and at -%d for %d groups, lane 0 base at least %d, " \
                    "lane 3 midpoint base at most %d" % (TIM_CLAMP, integ.count(TIM_CLAMP), TIM_CLAMP,
                                                        integ.count(-TIM_CLAMP), low, high)
        if case.name == "workload_8psk":
            cycles_after = result.groups[-1].cycle - cycle_at_lock
            line += ", about %d cycles after lock" % cycles_after
        if case.name == "lms_multipath":
            line += ", final taps %s, and %d wrong symbols after lock with LMS off" % (result.taps, run["without_lms"])
        if case.pace:
            line += ", final taps %s, %d output symbols, %d frame starts" % (result.taps, len(result.output),
                                                                        len(result.frames))
        figures.append(line + ".")
    record["result"] = "; ".join(results)
    record["figures"] = figures
    record["check_from"] = "sym.hex" if case.exact else \
        ", ".join(str(s[2]) for s in record["segments"]) if len(case.segments) > 1 else str(record["lock"])


def main():
    started = time.time()
    records = []
    for case in case_list():
        runs = []
        for segment in case.segments:
            count = 8 * segment.lines
            link = replace(segment.link, symbols=int(count / 2.2 * 1.05) + 64)
            segment.link = link
            run = run_segment(case, segment)
            verify(case, segment, run)
            runs.append(run)
        record = write_case(case, runs)
        record.update(name=case.name, purpose=case.purpose)
        describe(case, runs, record)
        records.append(record)
        print("%-18s %6d lines %6d symbols  %s" % (case.name, record["lines"], record["symbols"], record["result"]),
              flush=True)
    scurves = scurve_table()
    with open(os.path.join(CASES, "README.rst"), "w") as handle:
        handle.write(readme(records, scurves, time.time() - started))


if __name__ == "__main__":
    main()
