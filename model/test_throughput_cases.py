import filecmp
import os
import tempfile
import unittest

import make_throughput_cases
import spmv_model as model
from test_cases import read_case, read_hex

CASES = make_throughput_cases.DEFAULT_OUTPUT


class ThroughputCases(unittest.TestCase):
    def test_cases_match_generator(self):
        with tempfile.TemporaryDirectory() as scratch:
            make_throughput_cases.write_cases(scratch)
            self.assertEqual(sorted(os.listdir(CASES)), sorted(os.listdir(scratch)))
            for entry in os.listdir(scratch):
                generated = os.path.join(scratch, entry)
                committed = os.path.join(CASES, entry)
                if os.path.isdir(generated):
                    names = sorted(os.listdir(generated))
                    _, mismatch, errors = filecmp.cmpfiles(generated, committed, names, shallow=False)
                    self.assertEqual(mismatch + errors, [], entry)
                else:
                    self.assertTrue(filecmp.cmp(generated, committed, shallow=False), entry)

    def test_mixes_follow_the_loader(self):
        registers, slots, entries, status = read_case(os.path.join(CASES, "x_block"))
        loaded = model.run_job(registers, slots, entries)
        self.assertEqual(registers["x_load_beats"], 256)
        self.assertEqual(read_hex(os.path.join(CASES, "x_block", "y.hex")), loaded["y"])
        for name, _, _, _ in make_throughput_cases.MIXES:
            with self.subTest(case=name):
                registers, slots, entries, status = read_case(os.path.join(CASES, name))
                self.assertEqual(registers["x_load_beats"], 0)
                self.assertEqual(registers["tile_count"], 8)
                result = model.run_job(registers, slots, entries, loaded["x_block"])
                self.assertEqual(read_hex(os.path.join(CASES, name, "y.hex")), result["y"])
                self.assertEqual(status, model.STATUS_DONE)
                slots = slots[:registers["record_count"]]
                for index, slot in enumerate(slots):
                    self.assertEqual(model.slot_fields(slot)["column"] % 8, index % 8)
                lengths = [last - first + 1 for first, last in model.split_rows(slots)]
                self.assertGreaterEqual(min(lengths), 4)
                if name in make_throughput_cases.FIXED_ROWS:
                    self.assertEqual(registers["row_count"], make_throughput_cases.ROWS)
                else:
                    self.assertGreaterEqual(sum(lengths), make_throughput_cases.NONZEROS)
                    self.assertLess(sum(lengths) - lengths[-1], make_throughput_cases.NONZEROS)
                expected = {
                    "mix_a": set(range(4, 10)),
                    "mix_b": set(range(4, 10)) | {48, 49},
                    "mix_c": {4, 48, 49},
                    "mix_d": {4, 48, 49},
                    "mix_e": {4, 16, 17},
                    "mix_f": set(range(6, 10)) | {48, 49},
                    "mix_g": set(range(4, 10)) | {48, 49},
                }
                if name in expected:
                    self.assertEqual(set(lengths), expected[name])


if __name__ == "__main__":
    unittest.main()
