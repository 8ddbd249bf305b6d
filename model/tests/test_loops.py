import unittest
from multiprocessing import Pool

import numpy as np

from channel import Link, adc_samples
from demod import GROUP_STEP, RTL, TIM_LATENCY, Config, simulate
from measure import check_output, gardner_scurve, limit_tracking


class GardnerSCurve(unittest.TestCase):
    def check_mode(self, mode):
        slope, points = gardner_scurve(mode, offsets=[-0.6, -0.3, -0.1, 0.0, 0.1, 0.3, 0.6])
        self.assertGreater(slope, 30)
        self.assertLess(slope, 60)
        self.assertLess(abs(points[0.0]), 2.0)
        for late in (0.1, 0.3, 0.6):
            self.assertGreater(points[late], 1.0)
            self.assertLess(points[-late], -1.0)

    def test_8psk(self):
        self.check_mode(0)

    def test_oqpsk(self):
        self.check_mode(1)


class OpenLoop(unittest.TestCase):
    def test_positions_and_phases_follow_the_group_count(self):
        omega = 123457
        link = Link(mode=0, symbols=1200, carrier_hz=omega / (1 << 24) * 500e6, timing_offset=1.0, seed=2)
        samples_i, samples_q, data, _, _ = adc_samples(link, 8 * 300)
        config = Config(timing_on=False, carrier_on=False, lms_on=False, car_freq=omega)
        result = simulate(config, samples_i, samples_q)
        for g, record in enumerate(result.groups):
            self.assertEqual(record.position, (1 << 16) + g * GROUP_STEP)
            self.assertEqual(record.phi, (4 * g * omega) & 0xFFFFFF)
        decisions = [d for record in result.groups for d in record.decisions]
        self.assertEqual(decisions[2:1000], list(data[2:1000]))


def corner_start(start):
    mode, hz, ppm, phase, timing_offset = start[:5]
    seed, esn0_db, taps = start[5:] if len(start) > 5 else (12, 22 if mode == 0 else 16, 3)
    link = Link(mode=mode, symbols=6000, ppm=ppm, carrier_hz=hz, phase_deg=phase, esn0_db=esn0_db,
                frame_length=256, first_frame=40, timing_offset=timing_offset, seed=seed)
    samples_i, samples_q, data, starts, _ = adc_samples(link, 8 * 1500)
    result = simulate(Config(mode=mode, eq_taps=taps), samples_i, samples_q, record_z=False)
    data = data[:5300]
    check = check_output(result.output, data, [s for s in starts if s + 32 <= len(data)], mode)
    return check.first_tx, check.lock, result.omega * 500e6 / (1 << 24)


class ClosedLoop(unittest.TestCase):
    def lock(self, mode, phase, hz, ppm=100):
        link = Link(mode=mode, symbols=6000, ppm=ppm, carrier_hz=hz, phase_deg=phase, esn0_db=22 if mode == 0 else 16,
                    frame_length=256, first_frame=40, timing_offset=0.4, seed=12)
        samples_i, samples_q, data, starts, _ = adc_samples(link, 8 * 1500)
        result = simulate(Config(mode=mode), samples_i, samples_q, record_z=False)
        data = data[:5300]
        check = check_output(result.output, data, [s for s in starts if s + 32 <= len(data)], mode)
        return result, check

    def test_8psk_offsets(self):
        for hz in (250e3, -250e3):
            result, check = self.lock(0, 30, hz)
            self.assertIsNotNone(check.first_tx)
            self.assertLess(check.lock, 3000, hz)
            self.assertLess(abs(result.groups[-1].omega * 500e6 / (1 << 24) - hz), 20e3)

    def test_oqpsk_skewed_state(self):
        result, check = self.lock(1, 98, 0)
        self.assertEqual((result.events[-1].rho, result.events[-1].skew), (1, 1))
        self.assertLess(check.lock, 3000)

    def test_corners_of_the_acquisition_range(self):
        for mode, hz in ((0, 250e3), (0, -250e3), (1, 500e3), (1, -500e3)):
            for ppm in (1000, -1000):
                _, check = self.lock(mode, 30, hz, ppm)
                self.assertIsNotNone(check.first_tx, (mode, hz, ppm))
                self.assertLess(check.lock, 3000, (mode, hz, ppm))

    def test_acquisition_corners_over_phase_and_symbol_time(self):
        # Every start at the corners must lock, whatever the carrier phase and the sample time of the first
        # symbol, while the timing loop pulls in the clock offset at the same time.
        starts = [(0, hz, 1000, phase, 0.2 * k) for hz in (250e3, -250e3) for phase in range(0, 360, 30)
                  for k in range(11)]
        starts += [(mode, hz, ppm, phase, 0.55 * k) for mode, corner in ((0, 250e3), (1, 500e3))
                   for hz in (corner, -corner) for ppm in (1000, -1000) for phase in range(15, 360, 90)
                   for k in range(4)]
        with Pool(4) as pool:
            outcome = pool.map(corner_start, starts)
        missed = [start for start, (first_tx, lock, _) in zip(starts, outcome) if first_tx is None or lock >= 3000]
        self.assertEqual(missed, [])

    def test_no_runaway_over_seeds(self):
        # Starts at the corners over carrier phase, first-symbol time, data seed and noise. The first six ran away
        # in 8PSK, with omega at 0.8 to 0.9 MHz of the wrong sign, before the integrator waited for the timing
        # loop. Each must end with omega within 50 kHz of the offset and lock within 3,000 symbols.
        starts = [(0, -250e3, -1000, 64.9, 0.023, 77672, None, 3), (0, 250e3, -1000, 213.5, 1.912, 92177, 22, 3),
                  (0, 250e3, 1000, 345.1, 2.103, 12347, None, 3), (0, 250e3, 1000, 336.2, 1.14, 94073, None, 3),
                  (0, -250e3, 1000, 338.2, 2.102, 26748, 22, 3), (0, 250e3, 1000, 336.2, 1.14, 94073, None, 5)]
        rng = np.random.default_rng(2027)
        for k in range(192):
            mode = k % 2
            corner = 250e3 if mode == 0 else 500e3
            starts.append((mode, float(rng.choice([corner, -corner])), int(rng.choice([1000, -1000])),
                           float(rng.uniform(0, 360)), float(rng.uniform(0, 2.2)), int(rng.integers(1, 100001)),
                           None if rng.random() < 0.5 else 22, 3 + 2 * int(rng.random() < 0.5)))
        with Pool(4) as pool:
            outcome = pool.map(corner_start, starts)
        missed = [start for start, (first_tx, lock, omega) in zip(starts, outcome)
                  if first_tx is None or lock >= 3000 or abs(omega - start[1]) > 50e3]
        self.assertEqual(missed, [])

    def test_timing_limits_with_a_cycle_to_spare(self):
        # The default gain must hold loop_limits at the RTL's latency and at one cycle more.
        for latency in (TIM_LATENCY, TIM_LATENCY + 1):
            bad, _ = limit_tracking(RTL["REG_DEFAULT_TIM_GAIN"], latency)
            self.assertEqual(bad, 0, latency)


class Equalizer(unittest.TestCase):
    def test_echoes_within_three_taps_need_lms(self):
        link = Link(mode=0, symbols=11000, ppm=100, carrier_hz=100e3, phase_deg=33, esn0_db=24, frame_length=1024,
                    first_frame=200, timing_offset=0.8, seed=13,
                    paths=[(0.5, 0.45 * np.exp(1j * 1.0)), (-0.5, 0.25 * np.exp(-2j))])
        samples_i, samples_q, data, starts, _ = adc_samples(link, 8 * 3000)
        data = data[:10700]
        starts = [s for s in starts if s + 32 <= len(data)]
        outcome = {}
        for lms_on in (False, True):
            result = simulate(Config(lms_on=lms_on), samples_i, samples_q, record_z=False)
            outcome[lms_on] = check_output(result.output, data, starts, 0)
        # With LMS every symbol is right from the second frame start on. Without it, symbols after
        # that are wrong or never leave, because the correlator misses sync words.
        with_lms = outcome[True]
        self.assertIsNotNone(with_lms.first_tx)
        self.assertLess(with_lms.first_tx, 3000)
        self.assertLessEqual(with_lms.lock, with_lms.first_tx + 1024)
        without = outcome[False]
        right = without.symbols - len(without.errors)
        self.assertLess(right, len(data) - with_lms.lock - 100)

if __name__ == "__main__":
    unittest.main()
