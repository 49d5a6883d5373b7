import argparse
import os
import random

import make_cases
import spmv_model as model
from make_cases import Case, Stream, lane_column, random_x

DEFAULT_OUTPUT = os.path.join(make_cases.DEFAULT_OUTPUT, "throughput")

ROWS = 12000


# mixes

def short_rows(rng):
    return rng.randint(4, 9)


def short_rows_with_long(rng):
    if rng.random() < 1 / 20:
        return rng.randint(48, 49)
    return rng.randint(4, 9)


def workload_rows(rng):
    if rng.random() < 0.03:
        return rng.randint(13, 40)
    return rng.randint(4, 12)


MIXES = [
    ("mix_a", short_rows, 11001, "rows of 4 to 9"),
    ("mix_b", short_rows_with_long, 11002, "rows of 4 to 9, one in twenty of 48 or 49"),
    ("mix_workload", workload_rows, 11003, "rows of 4 to 12, 3% of 13 to 40, as the workload case"),
]


def all_cases(draw=0):
    # one job loads the x block, and every mix then runs on it without an x load
    rng = random.Random(11000)
    stream = Stream(rng, column=lane_column)
    for _ in range(64):
        stream.row(rng.randint(4, 9))
    cases = [Case("x_block", "x_block", "x load of 256 beats and 64 short rows", stream.slots, random_x(rng))]

    # a further draw of each mix has its seed 1000 higher per draw, on the same x block
    for name, lengths, seed, purpose in MIXES:
        rng = random.Random(seed + 1000 * draw)
        stream = Stream(rng, column=lane_column)
        for _ in range(ROWS):
            stream.row(lengths(rng))
        cases.append(Case(name, name, purpose, stream.slots, [], x_load_beats=0))

    for index, case in enumerate(cases):
        registers = case.registers
        registers["matrix_base"] = 0x4000_0000 + index * 0x0020_0000
        registers["x_base"] = 0x5000_0000
        registers["y_base"] = 0x6000_0000 + index * 0x0010_0000
    return cases


def expected_results(cases):
    loader = cases[0]
    results = {}
    first = model.run_job(loader.registers, loader.slots, loader.x_entries, model.new_x_block())
    results[loader.name] = first
    for case in cases[1:]:
        results[case.name] = model.run_job(case.registers, case.slots, case.x_entries, first["x_block"])
    return results


README = """\
Throughput cases
================

Each mix runs as the second job after ``x_block``, which loads the x block, so the mix itself
has X_LOAD_BEATS = 0. Every record in slot j of its beat has a column congruent to j modulo 8,
so no two tiles share a bank and the gather never replays. The mixes hold 12,000 rows each.

The files follow the format of the cases one folder up and are written by
``model/make_throughput_cases.py`` from fixed seeds, with y from the reference model. The
throughput bench in ``tests/throughput`` runs them.
"""


def case_table(cases, results):
    header = ["case", "purpose", "rows", "nonzeros", "x beats", "MATRIX_BASE", "Y_BASE"]
    table = [[case.name, case.purpose, str(case.registers["row_count"]), str(results[case.name]["nonzero_count"]),
              str(case.registers["x_load_beats"]), f"0x{case.registers['matrix_base']:010x}",
              f"0x{case.registers['y_base']:010x}"] for case in cases]
    widths = [max(len(row[column]) for row in table + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def write_cases(output, draw=0):
    cases = all_cases(draw)
    results = expected_results(cases)
    os.makedirs(output, exist_ok=True)
    for case in cases:
        make_cases.write_case(os.path.join(output, case.name), case, results[case.name])
    with open(os.path.join(output, "README.rst"), "w") as handle:
        handle.write(README + "\n" + case_table(cases, results))
    return cases, results


def main():
    parser = argparse.ArgumentParser(description="write the throughput cases")
    parser.add_argument("--output", default=DEFAULT_OUTPUT)
    parser.add_argument("--draw", type=int, default=0, help="further draw of the mixes, 0 for the committed one")
    arguments = parser.parse_args()
    if arguments.draw != 0 and os.path.abspath(arguments.output) == os.path.abspath(DEFAULT_OUTPUT):
        parser.error("a further draw goes to a folder of its own (--output)")
    cases, results = write_cases(arguments.output, arguments.draw)
    for case in cases:
        print(f"{case.name}: {case.registers['row_count']} rows, {results[case.name]['nonzero_count']} nonzeros")


if __name__ == "__main__":
    main()
