import argparse
import os
import random

import make_cases
import spmv_model as model
from make_cases import Case, Stream, lane_column, random_x

DEFAULT_OUTPUT = os.path.join(make_cases.DEFAULT_OUTPUT, "throughput")

ROWS = 12000
NONZEROS = 78000


# mixes

def short_rows(rng):
    return rng.randint(4, 9)


def short_rows_with_long(rng):
    if rng.random() < 1 / 20:
        return rng.randint(48, 49)
    return rng.randint(4, 9)


def mixed_rows(short, long, share):
    def lengths(rng):
        if rng.random() < share:
            return rng.randint(*long)
        return rng.randint(*short)
    return lengths


def workload_rows(rng):
    if rng.random() < 0.03:
        return rng.randint(13, 40)
    return rng.randint(4, 12)


# the first three mixes hold ROWS rows, the others rows up to NONZEROS nonzeros
MIXES = [
    ("mix_a", short_rows, 11001, "rows of 4 to 9"),
    ("mix_b", short_rows_with_long, 11002, "rows of 4 to 9, one in twenty of 48 or 49"),
    ("mix_workload", workload_rows, 11003, "rows of 4 to 12, 3% of 13 to 40, as the workload case"),
    ("mix_c", mixed_rows((4, 4), (48, 49), 1 / 50), 11004, "rows of 4, one in fifty of 48 or 49"),
    ("mix_d", mixed_rows((4, 4), (48, 49), 1 / 20), 11005, "rows of 4, one in twenty of 48 or 49"),
    ("mix_e", mixed_rows((4, 4), (16, 17), 1 / 20), 11006, "rows of 4, one in twenty of 16 or 17"),
    ("mix_f", mixed_rows((6, 9), (48, 49), 1 / 50), 11007, "rows of 6 to 9, one in fifty of 48 or 49"),
    ("mix_g", mixed_rows((4, 9), (48, 49), 1 / 50), 11008, "rows of 4 to 9, one in fifty of 48 or 49"),
]
FIXED_ROWS = {"mix_a", "mix_b", "mix_workload"}

# further mixes, written only with --further: single lengths, and one or two tiles
FURTHER = [
    ("rows_4", mixed_rows((4, 4), (4, 4), 0), 11101, "rows of 4", NONZEROS, 8),
    ("rows_8", mixed_rows((8, 8), (8, 8), 0), 11102, "rows of 8", NONZEROS, 8),
    ("rows_13_40", mixed_rows((13, 40), (13, 40), 0), 11103, "rows of 13 to 40", NONZEROS, 8),
    ("one_tile", short_rows, 11104, "rows of 4 to 9 on one tile", 24000, 1),
    ("two_tiles", short_rows, 11105, "rows of 4 to 9 on two tiles", 24000, 2),
]


def all_cases(draw=0, further=False):
    # one job loads the x block, and every mix then runs on it without an x load
    rng = random.Random(11000)
    stream = Stream(rng, column=lane_column)
    for _ in range(64):
        stream.row(rng.randint(4, 9))
    cases = [Case("x_block", "x_block", "x load of 256 beats and 64 short rows", stream.slots, random_x(rng))]

    # a further draw of each mix has its seed 1000 higher per draw, on the same x block
    mixes = [(name, lengths, seed, purpose, None if name in FIXED_ROWS else NONZEROS, 8)
             for name, lengths, seed, purpose in MIXES]
    if further:
        mixes = FURTHER
    for name, lengths, seed, purpose, total, tile_count in mixes:
        rng = random.Random(seed + 1000 * draw)
        stream = Stream(rng, column=lane_column)
        if total is None:
            for _ in range(ROWS):
                stream.row(lengths(rng))
        else:
            nonzeros = 0
            while nonzeros < total:
                length = lengths(rng)
                stream.row(length)
                nonzeros += length
        cases.append(Case(name, name, purpose, stream.slots, [], x_load_beats=0, tile_count=tile_count))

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
so no two tiles share a bank and the gather never replays. Mixes A and B and the workload's
mix hold 12,000 rows each, and mixes C to G hold rows up to 78,000 nonzeros.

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


def write_cases(output, draw=0, further=False):
    cases = all_cases(draw, further)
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
    parser.add_argument("--further", action="store_true", help="the further mixes in place of the committed ones")
    arguments = parser.parse_args()
    if (arguments.draw != 0 or arguments.further) and os.path.abspath(arguments.output) == os.path.abspath(DEFAULT_OUTPUT):
        parser.error("a further draw or mix goes to a folder of its own (--output)")
    cases, results = write_cases(arguments.output, arguments.draw, arguments.further)
    for case in cases:
        print(f"{case.name}: {case.registers['row_count']} rows, {results[case.name]['nonzero_count']} nonzeros")


if __name__ == "__main__":
    main()
