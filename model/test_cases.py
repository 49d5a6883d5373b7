import filecmp
import os
import re
import tempfile
import unittest

import make_cases
import spmv_model as model

CASES = make_cases.DEFAULT_OUTPUT


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def read_runs(index_path):
    # first table of index.rst: case name and the runs that use it, in execution order
    runs = {}
    with open(index_path) as handle:
        lines = handle.read().splitlines()
    rules = [number for number, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
    spans = [match.span() for match in re.finditer("=+", lines[rules[0]])]
    for line in lines[rules[1] + 1:rules[2]]:
        name = line[slice(*spans[0])].strip()
        for run in line[slice(*spans[1])].replace(",", " ").split():
            runs.setdefault(run, []).append(name)
    return runs


def read_case(folder):
    job = read_hex(os.path.join(folder, "job.hex"))
    registers = {
        "matrix_base": job[0] | (job[1] << 32),
        "x_base": job[2] | (job[3] << 32),
        "y_base": job[4] | (job[5] << 32),
        "record_count": job[6],
        "row_count": job[7],
        "column_base": job[8],
        "x_load_beats": job[9],
        "tile_count": job[10],
    }
    slots = []
    for beat in read_hex(os.path.join(folder, "matrix.hex")):
        slots.extend((beat >> (64 * j)) & ((1 << 64) - 1) for j in range(8))
    entries = []
    for beat in read_hex(os.path.join(folder, "x.hex")):
        entries.extend((beat >> (32 * i)) & 0xFFFFFFFF for i in range(16))
    return registers, slots, entries, job[11]


class CommittedCases(unittest.TestCase):
    def test_cases_match_generator(self):
        self.assertTrue(os.path.isdir(CASES), f"{CASES} is missing")
        with tempfile.TemporaryDirectory() as scratch:
            make_cases.write_cases(scratch)
            expected = sorted(os.listdir(scratch))
            jobs = sorted(entry for entry in os.listdir(CASES)
                          if os.path.isfile(os.path.join(CASES, entry, "job.hex")))
            self.assertEqual(jobs, [entry for entry in expected if not entry.endswith(".rst")])
            for entry in expected:
                generated = os.path.join(scratch, entry)
                committed = os.path.join(CASES, entry)
                if os.path.isdir(generated):
                    names = sorted(os.listdir(generated))
                    self.assertEqual(sorted(os.listdir(committed)), names, entry)
                    _, mismatch, errors = filecmp.cmpfiles(generated, committed, names, shallow=False)
                    self.assertEqual(mismatch + errors, [], entry)
                else:
                    self.assertTrue(filecmp.cmp(generated, committed, shallow=False), entry)

    def test_committed_results_hold(self):
        runs = read_runs(os.path.join(CASES, "index.rst"))
        self.assertIn("workload", runs)
        checked = 0
        for run, names in runs.items():
            x_block = model.new_x_block()
            for name in names:
                with self.subTest(run=run, case=name):
                    folder = os.path.join(CASES, name)
                    registers, slots, entries, status = read_case(folder)
                    self.assertEqual(len(slots), 8 * -(-registers["record_count"] // 8))
                    self.assertTrue(all(slot == 0 for slot in slots[registers["record_count"]:]))
                    self.assertEqual(len(entries), 16 * min(registers["x_load_beats"], 256))
                    result = model.run_job(registers, slots, entries, x_block)
                    x_block = result["x_block"]
                    self.assertEqual(read_hex(os.path.join(folder, "y.hex")), result["y"])
                    self.assertEqual(read_hex(os.path.join(folder, "rows.hex")), result["row_nonzeros"])
                    self.assertEqual(status, result["status"])
                    checked += 1
        self.assertGreaterEqual(checked, 20)

    def test_workload_shape(self):
        registers, slots, _, _ = read_case(os.path.join(CASES, "workload"))
        slots = slots[:registers["record_count"]]
        self.assertGreaterEqual(sum(model.slot_fields(slot)["valid"] for slot in slots), 64000)
        self.assertEqual(registers["tile_count"], 8)
        self.assertEqual(registers["x_load_beats"], 256)
        for index, slot in enumerate(slots):
            self.assertEqual(model.slot_fields(slot)["column"] % 8, index % 8)
        lengths = [last - first + 1 for first, last in model.split_rows(slots)]
        self.assertGreaterEqual(min(lengths), 4)


if __name__ == "__main__":
    unittest.main()
