import os
import re
import unittest
from dataclasses import replace

import gen_cases


class CommittedCases(unittest.TestCase):
    """The bit-exact cases in tests/cases must be what the model makes of them now."""

    def test_exact_cases(self):
        for case in gen_cases.case_list():
            if not case.exact:
                continue
            segment = case.segments[0]
            segment.link = replace(segment.link, symbols=int(8 * segment.lines / 2.2 * 1.05) + 64)
            run = gen_cases.run_segment(case, segment)
            directory = os.path.join(gen_cases.CASES, case.name)
            with open(os.path.join(directory, "sym.hex")) as handle:
                committed = handle.read().split()
            expected = ["%x%02x%02x" % (flag, q & 0xFF, i & 0xFF) for flag, i, q, _ in run["result"].output]
            self.assertEqual(committed, expected, case.name)
            with open(os.path.join(directory, "regs_end.hex")) as handle:
                committed = handle.read().split()
            expected = ["%x%02x%04x%04x" % check for check in gen_cases.end_registers(run["result"])]
            self.assertEqual(committed, expected, case.name)
            with open(os.path.join(directory, "adc.hex")) as handle:
                lines = handle.read().split()
            samples_i, samples_q = run["samples"]
            self.assertEqual(lines[:50], [gen_cases.adc_line(samples_i, samples_q, w) for w in range(50)], case.name)

    def test_written_with_the_current_settings(self):
        with open(os.path.join(gen_cases.CASES, "README.rst")) as handle:
            text = handle.read()
        written = dict(re.findall(r"^(\w+) +(0x[0-9A-F]+|\d+)$", text, re.M))
        for name, value in gen_cases.case_settings():
            self.assertIn(name, written)
            self.assertEqual(int(written[name], 0), int(value, 0), name)


if __name__ == "__main__":
    unittest.main()
