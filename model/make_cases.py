import argparse
import os
import random

import spmv_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUTPUT = os.path.join(REPOSITORY, "tests", "cases")

ONE = 0x3F800000


# value generators

def random_value(rng, low, high):
    exponent = rng.randint(low, high)
    return (rng.getrandbits(1) << 31) | ((exponent + 127) << 23) | rng.getrandbits(23)


def random_x(rng, count=model.X_ENTRIES, low=-3, high=3):
    return [random_value(rng, low, high) for _ in range(count)]


def any_column(rng, slot):
    return rng.randrange(model.X_ENTRIES)


def lane_column(rng, slot):
    # slot j of a beat reads bank j, so no two tiles of a wave share a bank
    return 8 * rng.randrange(512) + slot % 8


class Stream:
    def __init__(self, rng, column=any_column, low=-4, high=4):
        self.rng = rng
        self.column = column
        self.low = low
        self.high = high
        self.slots = []
        self.valid = 0

    def row(self, length, column=None, values=None):
        if length == 0:
            self.slots.append(model.empty_row_slot())
            return
        for k in range(length):
            slot = len(self.slots)
            if column is None:
                offset = self.column(self.rng, slot)
            elif callable(column):
                offset = column(self.rng, slot)
            else:
                offset = column
            if values is None:
                value = random_value(self.rng, self.low, self.high)
            else:
                value = values[k]
            self.slots.append(model.make_slot(value, offset, k == length - 1))
            self.valid += 1

    def rows(self, lengths, **options):
        for length in lengths:
            self.row(length, **options)

    def nonzeros(self):
        return self.valid


class Case:
    def __init__(self, name, run, purpose, stream_slots, x_entries, x_load_beats=256,
                 tile_count=8, column_base=0, matrix_base=None, x_base=None, y_base=None):
        self.name = name
        self.run = run
        self.purpose = purpose
        self.slots = stream_slots
        self.x_entries = x_entries
        self.registers = {
            "matrix_base": matrix_base,
            "x_base": x_base,
            "y_base": y_base,
            "record_count": len(stream_slots),
            "row_count": sum(model.slot_fields(slot)["row_end"] for slot in stream_slots),
            "column_base": column_base,
            "x_load_beats": x_load_beats,
            "tile_count": tile_count,
        }


# case definitions

def workload_cases():
    rng = random.Random(1001)
    stream = Stream(rng, column=lane_column)
    while stream.nonzeros() < 64000:
        if rng.random() < 0.03:
            stream.row(rng.randint(13, 40))
        else:
            stream.row(rng.randint(4, 12))
    yield Case("workload", "workload", "sustained rate and full-load activity",
               stream.slots, random_x(rng))

    rng = random.Random(1002)
    stream = Stream(rng, column=lane_column)
    while stream.nonzeros() < 8000:
        if rng.random() < 0.03:
            stream.row(rng.randint(13, 40))
        else:
            stream.row(rng.randint(4, 12))
    yield Case("partial", "partial", "two tiles streaming, partial-load activity",
               stream.slots, random_x(rng), tile_count=2, column_base=0x40)


def rows_cases():
    # wide exponents and mixed signs make every association give a different sum
    low, high = -24, 24

    rng = random.Random(2001)
    stream = Stream(rng, low=low, high=high)
    stream.rows([4] * 96)
    yield Case("rows_aligned4", "rows", "rows of 4 at slots 0 and 4", stream.slots, random_x(rng))

    rng = random.Random(2002)
    stream = Stream(rng, low=low, high=high)
    for shift in range(1, 8):
        for _ in range(12):
            stream.row(shift if shift < 4 else 4)
            stream.row(4)
    stream.rows([4, 3, 4, 2, 4, 1, 4, 4, 4, 1, 4])
    yield Case("rows_misaligned4", "rows", "rows of 4 at every start lane, some spanning a wave",
               stream.slots, random_x(rng))

    rng = random.Random(2003)
    stream = Stream(rng, low=low, high=high)
    stream.rows([5] * 96)
    yield Case("rows_5", "rows", "rows of 5, every start lane", stream.slots, random_x(rng))

    rng = random.Random(2004)
    stream = Stream(rng, low=low, high=high)
    stream.rows([8] * 32)
    for shift in range(1, 8):
        stream.row(shift)
        stream.rows([8] * 8)
        stream.row(8 - shift)
    yield Case("rows_8", "rows", "rows of 8 at slot 0 and misaligned", stream.slots, random_x(rng))

    rng = random.Random(2005)
    stream = Stream(rng, low=low, high=high)
    stream.rows([16] * 16)
    for shift in range(1, 8):
        stream.row(shift)
        stream.rows([16] * 4)
        stream.rows([9, 10, 11, 12, 13, 14, 15])
        stream.row(8 - shift)
    yield Case("rows_16", "rows", "rows of 16 and of 9 to 15, aligned and misaligned",
               stream.slots, random_x(rng))

    rng = random.Random(2006)
    stream = Stream(rng, low=low, high=high)
    stream.rows([100, 3, 128, 131, 5, 200, 257, 1, 103, 4, 60, 61, 2, 300])
    yield Case("rows_long", "rows", "rows of 60 to 300 over many waves", stream.slots, random_x(rng))

    rng = random.Random(2007)
    stream = Stream(rng, low=low, high=high)
    stream.rows([0, 4, 0, 0, 5, 0, 8, 0, 0, 0, 16, 0, 4, 4, 0, 7, 0, 0, 0, 0, 0, 0, 0, 0, 0, 12, 0, 1, 0])
    for _ in range(120):
        stream.row(rng.choice([0, 0, 1, 4, 5, 6, 9, 17]))
    stream.row(0)
    yield Case("rows_empty", "rows", "empty-row records between rows and in runs of eight",
               stream.slots, random_x(rng))

    rng = random.Random(2008)
    stream = Stream(rng, low=low, high=high)
    stream.rows([4, 1, 0, 7, 13, 2, 0, 0, 6])
    for _ in range(40):
        stream.row(rng.choice([0, 1, 2, 4, 5, 8, 12, 19]))
    yield Case("rows_tile1", "rows", "one tile, rows of every kind", stream.slots, random_x(rng),
               tile_count=1)

    rng = random.Random(2009)
    stream = Stream(rng, low=low, high=high)
    stream.rows([4, 1, 0, 3, 3, 5, 2, 7, 0, 0, 6, 9, 1])
    for _ in range(80):
        stream.row(rng.choice([0, 1, 2, 3, 4, 5, 8, 11, 16]))
    yield Case("rows_tile2", "rows", "two tiles, rows ending on either lane", stream.slots,
               random_x(rng), tile_count=2)


def conflict_cases():
    rng = random.Random(3001)
    stream = Stream(rng, column=lambda rng, slot: 8 * rng.randrange(512) + 3)
    while stream.nonzeros() < 1000:
        stream.row(rng.randint(4, 12))
    yield Case("conflicts_one_bank", "conflicts", "every request on bank 3, words random",
               stream.slots, random_x(rng))

    rng = random.Random(3002)
    stream = Stream(rng, column=lambda rng, slot: rng.choice([0x235, 0x23D]))
    while stream.nonzeros() < 600:
        stream.row(rng.randint(4, 12))
    stream.rows([8] * 16, column=0x7F2)
    yield Case("conflicts_same_word", "conflicts", "every request on one word of one bank, both halves",
               stream.slots, random_x(rng))

    rng = random.Random(3003)
    patterns = []
    hot = [rng.randrange(model.X_ENTRIES) for _ in range(4)]

    def mixed(rng, slot):
        wave = slot // 8
        while len(patterns) <= wave:
            patterns.append(rng.choice(["free", "bank", "word", "hot", "random"]))
        kind = patterns[wave]
        if kind == "free":
            return lane_column(rng, slot)
        if kind == "bank":
            return 8 * rng.randrange(512) + wave % 8
        if kind == "word":
            return (wave % 256) * 16 + 5 + 8 * rng.getrandbits(1)
        if kind == "hot":
            return rng.choice(hot)
        return rng.randrange(model.X_ENTRIES)

    stream = Stream(rng, column=mixed)
    while stream.nonzeros() < 2000:
        stream.row(rng.randint(4, 12))
    yield Case("conflicts_mixed", "conflicts", "waves without conflict, on one bank, on one word and random",
               stream.slots, random_x(rng))


def special_cases():
    rng = random.Random(4001)

    def error_column(rng, slot):
        if rng.random() < 0.02:
            return rng.choice([0x1000, 0x1001, 0x1FFF, 0x8000, 0xFFFF])
        return rng.randrange(model.X_ENTRIES)

    stream = Stream(rng, column=error_column)
    for _ in range(60):
        stream.row(rng.randint(1, 12))
    stream.row(1, column=0xFFFF)
    yield Case("special_column_error", "special", "column offsets of 4096 and more",
               stream.slots, random_x(rng))

    rng = random.Random(4002)
    x_entries = random_x(rng)
    specials = [
        0x3F800000, 0x00000000, 0x00000001, 0x807FFFFF,
        0x7F800000, 0xFF800000, 0x7FC00001, 0xFFFFFFFF,
        0x00800000, 0x7F7FFFFF, 0xBF800000, 0x40000000,
        0x3F000000, 0x80000000, 0x3F7FFFFF, 0x3F800001,
    ]
    x_entries[:18] = specials + [0x3F7FFFFE, 0x00800001]
    stream = Stream(rng)
    rows = [
        [(0x7FC00000, 0)],
        [(0x7F800001, 0)],
        [(0xFFC00000, 0), (ONE, 0)],
        [(0x7F800000, 0), (ONE, 0), (ONE, 0)],
        [(0x7F800000, 1)],
        [(0x7F800000, 2)],
        [(0x00000001, 4)],
        [(0x7F800000, 0), (0xFF800000, 0)],
        [(0x7F800000, 0)] + [(ONE, 0)] * 7 + [(0xFF800000, 0)],
        [(0x7F800000, 0)] + [(ONE, 0)] * 5 + [(0xFF800000, 0)],
        [(0x00000001, 0)],
        [(0x807FFFFF, 0)],
        [(0x80000000, 0)] * 4,
        [(0x80000000, 0), (0x00000000, 0)],
        [(0x3FC00000, 0), (0xBFC00000, 0)],
        [(0x00800000, 0)],
        [(0x00800000, 14)],
        [(0x80800000, 14)],
        [(0x3F7FFFFF, 8)],
        [(0x3F800000, 8)],
        [(0x00800001, 16)],
        [(0x3F7FFFFF, 17)],
        [(0x01000000, 0), (0x80800001, 0)],
        [(0x01000000, 0), (0x80800000, 0)],
        [(0x7F7FFFFF, 11)],
        [(0xFF7FFFFF, 11)],
        [(0x7F7FFFFF, 0), (0x7F7FFFFF, 0)],
        [(0x7F7FFFFF, 0), (0x3F800000, 0)],
        [(0x7F7FFFFF, 15)],
        [(ONE, 6)],
        [(ONE, 7)],
        [(0x40A00000, 2)],
        [(0x40A00000, 3)],
        [(ONE, 5), (ONE, 0)],
        [(ONE, 13)],
        [(0x4B800000, 0), (ONE, 0)],
        [(0x4B800001, 0), (ONE, 0)],
        [(0x4B800000, 0), (0x3F800000, 15)],
        [(0x3F800000, 0), (0x33800000, 0)],
        [(0x3F800000, 0), (0x33800001, 0)],
        [(0x40A00000, 0), (0x00000000, 0)],
        [(0xC0400000, 0), (0x80000000, 0)],
        [(0x3FC00000, 0), (0x00000000, 0), (0x3F800000, 0)],
    ]
    for entries in rows:
        stream.row(len(entries), column=None, values=[value for value, _ in entries])
        for k, (_, column) in enumerate(entries):
            index = len(stream.slots) - len(entries) + k
            stream.slots[index] = (stream.slots[index] & ~(0xFFFF << 32)) | (column << 32)
        stream.row(0)
    stream.row(4)
    yield Case("special_values", "special", "NaN, infinity, subnormal, signed zero, flush limit and overflow",
               stream.slots, x_entries)


def sizes_cases():
    rng = random.Random(5001)
    x_entries = random_x(rng, 16)
    stream = Stream(rng, column=lambda rng, slot: rng.randrange(16))
    stream.row(1)
    yield Case("sizes_one_record", "sizes", "one record, one x beat", stream.slots, x_entries,
               x_load_beats=1)

    rng = random.Random(5002)
    stream = Stream(rng, low=-20, high=20)
    stream.row(37)
    yield Case("sizes_one_row", "sizes", "one row of 37 records, two runs", stream.slots, random_x(rng))

    rng = random.Random(5003)
    stream = Stream(rng)
    for _ in range(513):
        stream.row(rng.choice([0, 1, 2, 4, 4, 5, 6, 8]))
    yield Case("sizes_513_rows", "sizes", "513 rows, a lone last row in the second y window",
               stream.slots, random_x(rng), column_base=0x100)

    rng = random.Random(5004)
    stream = Stream(rng)
    for _ in range(1001):
        stream.row(rng.choice([1, 2, 4, 4, 5, 6, 8]))
    yield Case("sizes_1001_rows", "sizes", "1,001 rows over two y windows and a partial one",
               stream.slots, random_x(rng), column_base=0xFF0)

    rng = random.Random(5005)
    stream = Stream(rng)
    for _ in range(70):
        stream.row(rng.randint(4, 9))
    yield Case("sizes_x_reuse", "sizes", "no x load, x banks of sizes_1001_rows",
               stream.slots, [], x_load_beats=0)

    rng = random.Random(5006)
    yield Case("sizes_empty_job", "sizes", "no records and no rows, x load of 8 beats only",
               [], random_x(rng, 8 * 16), x_load_beats=8)

    rng = random.Random(5007)
    stream = Stream(rng)
    while len(stream.slots) < 203:
        stream.row(rng.randint(4, 8))
    x_entries = random_x(rng, 40 * 16)
    yield Case("sizes_4k_boundary", "sizes",
               "matrix, x and y bursts cross 4 KB, 40 x beats over older entries",
               stream.slots, x_entries, x_load_beats=40, column_base=0x30,
               matrix_base=0x0000_5000 - 3 * 64, x_base=0x0000_7000 - 7 * 64 - 4 * 0x30,
               y_base=0x0000_9000 - 2 * 32)

    rng = random.Random(5008)
    stream = Stream(rng)
    while len(stream.slots) < 301:
        stream.row(rng.randint(1, 10))
    yield Case("sizes_x_clamp", "sizes",
               "X_LOAD_BEATS of 511 loads 256 beats, TILE_COUNT 0 selects eight tiles, 40-bit bases",
               stream.slots, random_x(rng), x_load_beats=0x1FF, tile_count=0,
               matrix_base=0xA5_1234_0000, x_base=0x5A_0000_0FC0, y_base=0xFF_FFFF_0FE0)


def small_cases():
    rng = random.Random(6001)
    stream = Stream(rng)
    while stream.nonzeros() < 1500:
        stream.row(rng.choice([0, 1, 4, 4, 5, 6, 8, 9, 16, 23]))
    yield Case("backpressure_rows", "backpressure", "rows of every kind under NoC and result back-pressure",
               stream.slots, random_x(rng))

    rng = random.Random(6002)
    stream = Stream(rng)
    while stream.nonzeros() < 400:
        stream.row(rng.choice([1, 2, 4, 5, 7, 12]))
    yield Case("backpressure_tile2", "backpressure", "two tiles under back-pressure",
               stream.slots, random_x(rng), tile_count=2)

    rng = random.Random(6003)
    stream = Stream(rng)
    while stream.nonzeros() < 2000:
        stream.row(rng.randint(4, 12))
    yield Case("reset_job", "core_reset cfg_reset both_reset",
               "job interrupted by a reset, complete only when the core is not reset",
               stream.slots, random_x(rng))

    rng = random.Random(6004)
    stream = Stream(rng)
    while stream.nonzeros() < 200:
        stream.row(rng.choice([0, 1, 4, 5, 8, 13]))
    yield Case("reset_recovery", "core_reset cfg_reset both_reset",
               "first job after a reset, full x load", stream.slots, random_x(rng))


def stall_cases():
    # Rows of three in lanes 1 to 3 pair with rows of five from lane 4 into the next wave, so
    # every wave needs a join and every y word waits for its joined row. Lanes 6 and 7 share
    # bank 7, which holds back the heads while the tails and the first rows run ahead.
    rng = random.Random(6005)

    def late_heads(rng, slot):
        lane = slot % 8
        return 8 * rng.randrange(512) + (7 if lane >= 6 else lane)

    stream = Stream(rng, column=late_heads)
    stream.row(1)
    for pair in range(700):
        if pair % 48 == 47:
            stream.row(rng.randint(40, 90))
            stream.row(rng.randint(1, 12))
            while len(stream.slots) % 8 != 1:
                stream.row(1)
        stream.rows([3, 5])
    yield Case("backpressure_joins", "backpressure",
               "held write channel over three y windows, a join every wave, late heads",
               stream.slots, random_x(rng))

    # Rows of two from every odd lane, with the odd lanes all on bank 1 and the even lanes on
    # banks of their own. The even tiles finish their parts long before the carries from the
    # odd tiles arrive, and they are left idle waiting for them when the stream ends.
    rng = random.Random(3004)

    def odd_lanes_shared(rng, slot):
        lane = slot % 8
        return 8 * rng.randrange(512) + (1 if lane % 2 else lane)

    stream = Stream(rng, column=odd_lanes_shared)
    stream.row(1)
    while len(stream.slots) < 8 * 60 or len(stream.slots) % 8 != 7:
        stream.row(2)
    yield Case("conflicts_late_carry", "conflicts",
               "carries from tiles held by conflicts reaching idle tiles, rows of two across tiles",
               stream.slots, random_x(rng))


def mixed_rows_cases():
    # Short and long rows drawn at random from one list, so a tile's parts of many phases
    # meet pauses in the stream while they are still open, and each of its 25 part entries
    # takes such parts about 40 times. Added after the other cases so that their base addresses stay as they were.
    # One row in twenty is empty and one record in about 300 has a column beyond the x block,
    # whose x is NaN without a gather, so parts also meet records that finish early.
    rng = random.Random(7001)

    def rare_column_error(rng, slot):
        if rng.random() < 0.003:
            return rng.randrange(model.X_ENTRIES, 1 << 16)
        return any_column(rng, slot)

    stream = Stream(rng, column=rare_column_error)
    lengths = [1, 2, 3, 4, 5, 6, 7, 8, 9, 12, 13, 16, 17, 24, 40, 49, 56]
    for row in range(1500):
        stream.row(0 if rng.random() < 0.05 else rng.choice(lengths))
    yield Case("rows_mixed", "rows", "1,500 rows of 0 to 56 drawn at random, random columns, rare column errors",
               stream.slots, random_x(rng))


def window_cases():
    # A row of six moves the rows of four that follow to start in lanes 6 and 2, so every
    # wave holds a row finished in tile 5 and a row joined from a head in lanes 6 and 7 and a
    # tail in lanes 0 and 1. That is three results a wave and one y word a cycle at full
    # rate. The two jobs differ only in their count of y windows, so their fill and drain are
    # the same and the difference in cycles is the cost of the added windows.
    for windows, seed in ((2, 8001), (16, 8002)):
        rng = random.Random(seed)
        x_entries = random_x(rng, 8 * 16)
        stream = Stream(rng, column=lambda rng, slot: 8 * rng.randrange(16) + slot % 8)
        stream.row(6)
        stream.rows([4] * (512 * windows - 1))
        yield Case(f"windows_{windows}", "windows",
                   f"rows of four with a join every wave at full rate, {windows} y windows",
                   stream.slots, x_entries, x_load_beats=8)


def context_cases():
    # Long rows among short ones hold the most contexts in a tile: a part of six or seven
    # records keeps its phases open while the short parts behind it wait for their final
    # passes. Columns follow the lanes so that the gather never replays, and C contexts
    # must then carry this mix without a dealer stall.
    rng = random.Random(9001)
    stream = Stream(rng, column=lane_column)
    lengths = [4, 5, 6, 7, 8, 9, 16, 17, 48, 49]
    while stream.nonzeros() < 12000:
        stream.row(rng.choice(lengths))
    yield Case("rows_contexts", "rows", "rows of 4 to 9, 16, 17, 48 and 49 at one wave a cycle, no dealer stall",
               stream.slots, random_x(rng))


def all_cases():
    cases = []
    for group in (workload_cases, rows_cases, conflict_cases, special_cases, sizes_cases, small_cases,
                  stall_cases, mixed_rows_cases, window_cases, context_cases):
        cases.extend(group())

    for index, case in enumerate(cases):
        registers = case.registers
        if registers["matrix_base"] is None:
            registers["matrix_base"] = 0x1000_0000 + index * 0x0010_0000 + (index % 5) * 0x40
        if registers["x_base"] is None:
            registers["x_base"] = 0x2000_0000 + index * 0x0001_0000 + (index % 3) * 0x40
        if registers["y_base"] is None:
            registers["y_base"] = 0x3000_0000 + index * 0x0010_0000 + (index % 2) * 0x20
    return cases


# expected results

def run_order(cases):
    # cases of one run execute in list order, so x banks carry from one to the next
    order = {}
    for case in cases:
        for run in case.run.split():
            order.setdefault(run, []).append(case)
    return order


def expected_results(cases):
    results = {}
    for run, members in run_order(cases).items():
        x_block = model.new_x_block()
        for case in members:
            job = case.registers
            result = model.run_job(job, case.slots, case.x_entries, x_block)
            x_block = result["x_block"]
            if case.name in results and results[case.name]["y"] != result["y"]:
                raise ValueError(f"{case.name} gives different y in run {run}")
            results[case.name] = result
    return results


# file writers

def job_lines(registers, status):
    return [
        registers["matrix_base"] & 0xFFFF_FFFF,
        registers["matrix_base"] >> 32,
        registers["x_base"] & 0xFFFF_FFFF,
        registers["x_base"] >> 32,
        registers["y_base"] & 0xFFFF_FFFF,
        registers["y_base"] >> 32,
        registers["record_count"],
        registers["row_count"],
        registers["column_base"],
        registers["x_load_beats"],
        registers["tile_count"],
        status,
    ]


def matrix_lines(slots):
    padded = slots + [0] * (-len(slots) % 8)
    return ["".join(f"{slot:016x}" for slot in reversed(padded[beat:beat + 8]))
            for beat in range(0, len(padded), 8)]


def x_lines(entries):
    return ["".join(f"{entry:08x}" for entry in reversed(entries[beat:beat + 16]))
            for beat in range(0, len(entries), 16)]


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def write_case(folder, case, result):
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "job.hex"), [f"{value:08x}" for value in job_lines(case.registers, result["status"])])
    write_lines(os.path.join(folder, "matrix.hex"), matrix_lines(case.slots))
    write_lines(os.path.join(folder, "x.hex"), x_lines(case.x_entries))
    write_lines(os.path.join(folder, "y.hex"), [f"{value:08x}" for value in result["y"]])
    write_lines(os.path.join(folder, "rows.hex"), [f"{count:08x}" for count in result["row_nonzeros"]])


README = """\
Test cases
==========

Each case folder listed in ``index.rst`` holds one job for the top-level testbench, in the
format given by the specification (``job.hex``, ``matrix.hex``, ``x.hex``, ``y.hex`` and
``rows.hex``). These files are generated by ``model/make_cases.py`` from fixed seeds, and
``y.hex`` holds the results of the reference model in ``model/spmv_model.py``. They must not
be edited by hand. After a change to the generator or the model, regenerate them from the
repository root with::

    python3 model/make_cases.py

and check them with ``python3 -m unittest discover -s model``, which also fails when the
committed files differ from a fresh run of the generator.

The x entries of ``x.hex`` are placed at X_BASE + 4 x COLUMN_BASE. A file holds one line a
loaded beat, so it is empty for X_LOAD_BEATS = 0 and holds 256 lines when X_LOAD_BEATS is above
256. ``rows.hex`` gives the valid records of each row as a 32-bit value, 0 for an empty row.
Padding slots in the last beat of ``matrix.hex`` are zero.

``index.rst`` lists the cases, the testbench run that uses each of them and their job
registers.
"""


def index_text(cases, results):
    lines = [
        "Case index",
        "==========",
        "",
        "The cases of one run are executed in the order listed, without a reset between them.",
        "The x banks carry over from one job to the next, so a case that loads fewer than 256",
        "beats expects the entries left by the case before it in the same run. The run idle uses",
        "no case. In the reset runs the model's y applies to reset_job only where the core is not",
        "reset during it, and reset_recovery is the first job after every reset.",
        "",
    ]
    header = ["case", "run", "purpose", "records", "rows", "nonzeros", "tiles", "x beats",
              "column base", "status"]
    table = []
    for case in cases:
        registers = case.registers
        result = results[case.name]
        table.append([
            case.name,
            case.run.replace(" ", ", "),
            case.purpose,
            str(registers["record_count"]),
            str(registers["row_count"]),
            str(result["nonzero_count"]),
            str(registers["tile_count"]),
            str(registers["x_load_beats"]),
            f"0x{registers['column_base']:x}",
            f"0x{result['status']:x}",
        ])
    widths = [max(len(row[column]) for row in table + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in table:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    lines.append("")
    lines.append("Bases (40-bit byte addresses) for each case:")
    lines.append("")
    header = ["case", "MATRIX_BASE", "X_BASE", "Y_BASE"]
    table = [[case.name] + [f"0x{case.registers[key]:010x}" for key in ("matrix_base", "x_base", "y_base")]
             for case in cases]
    widths = [max(len(row[column]) for row in table + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in table:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def write_cases(output):
    cases = all_cases()
    results = expected_results(cases)
    os.makedirs(output, exist_ok=True)
    for case in cases:
        write_case(os.path.join(output, case.name), case, results[case.name])
    with open(os.path.join(output, "README.rst"), "w") as handle:
        handle.write(README)
    with open(os.path.join(output, "index.rst"), "w") as handle:
        handle.write(index_text(cases, results))
    return cases, results


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases")
    parser.add_argument("--output", default=DEFAULT_OUTPUT)
    arguments = parser.parse_args()
    cases, _ = write_cases(arguments.output)
    print(f"{len(cases)} cases written to {arguments.output}")


if __name__ == "__main__":
    main()
