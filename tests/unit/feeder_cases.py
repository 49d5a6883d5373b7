import argparse
import os
import random
import shutil
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import spmv_model as model

CASES = os.path.join(REPOSITORY, "tests", "cases")
TILE_CODE = {1: 0, 2: 1, 8: 2}


def random_value(rng):
    return rng.getrandbits(32)


def random_column(rng, error_rate):
    if rng.random() < error_rate:
        return rng.randrange(model.X_ENTRIES, 1 << 16)
    return rng.randrange(model.X_ENTRIES)


def row_stream(rng, rows, lengths, error_rate):
    slots = []
    for _ in range(rows):
        length = rng.choice(lengths)
        if length == 0:
            slots.append(model.empty_row_slot())
            continue
        for index in range(length):
            slots.append(model.make_slot(random_value(rng), random_column(rng, error_rate), index == length - 1))
    return slots


def record_word(role):
    word = role["value"]
    word |= role["column"] << 32
    word |= role["xnan"] << 44
    word |= 1 << 45
    word |= role["empty"] << 46
    word |= role["part_end"] << 47
    word |= role["carry_in"] << 48
    word |= role["dest"] << 49
    word |= role["row_tag"] << 51
    return word


def write_case(name, tiles, slots, x_beats, x_address, matrix_base, rng):
    folder = os.path.join(CASES, name)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)

    roles = model.record_roles(slots, tiles)
    beats = (len(slots) + 7) // 8
    padded = slots + [0] * (8 * beats - len(slots))
    with open(os.path.join(folder, "matrix.hex"), "w") as handle:
        for beat in range(beats):
            word = 0
            for slot in range(8):
                word |= padded[8 * beat + slot] << (64 * slot)
            handle.write(f"{word:0128x}\n")

    with open(os.path.join(folder, "x.hex"), "w") as handle:
        for _ in range(max(x_beats, 1)):
            handle.write(f"{rng.getrandbits(512):0128x}\n")

    per_tile = [[] for _ in range(8)]
    for role in roles:
        per_tile[role["lane"]].append(record_word(role))
    with open(os.path.join(folder, "expect.hex"), "w") as handle:
        for tile in range(8):
            for word in per_tile[tile]:
                handle.write(f"{word:016x}\n")
    with open(os.path.join(folder, "counts.hex"), "w") as handle:
        for tile in range(8):
            handle.write(f"{len(per_tile[tile]):08x}\n")

    nonzeros = sum(1 for role in roles if not role["empty"])
    column_errors = sum(role["xnan"] for role in roles)
    parameters = [x_address, x_beats, matrix_base, len(slots), TILE_CODE[tiles], nonzeros, column_errors, beats]
    with open(os.path.join(folder, "params.hex"), "w") as handle:
        for value in parameters:
            handle.write(f"{value:016x}\n")


def main():
    parser = argparse.ArgumentParser(description="stream feeder unit cases")
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    mixed = [0, 1, 1, 2, 3, 4, 4, 5, 6, 7, 8, 9, 12, 16, 17, 23, 40, 70]

    slots = row_stream(rng, 300, mixed, 0.01)
    write_case("feeder_w8_mixed", 8, slots, 256, 0x2_0000_0FC0, 0x1_0000_0E40, rng)

    slots = row_stream(rng, 1300, [4, 5, 6, 8, 9, 12], 0.0)
    write_case("feeder_w8_stream", 8, slots, 16, 0x3_0000_0000, 0x1_2345_6F80, rng)

    slots = [model.empty_row_slot(), model.empty_row_slot()] + row_stream(rng, 3, [3, 4], 0.0)
    write_case("feeder_w8_short", 8, slots, 0, 0, 0x40, rng)

    slots = row_stream(rng, 20, [4], 0.0)
    write_case("feeder_w8_exact", 8, slots, 2, 0x6_0000_0F80, 0x6_0000_1F00, rng)

    slots = row_stream(rng, 160, mixed, 0.01)
    write_case("feeder_w2_mixed", 2, slots, 3, 0x5_0000_0000, 0x4_0000_0FC0, rng)

    slots = row_stream(rng, 80, mixed, 0.01)
    write_case("feeder_w1_mixed", 1, slots, 1, 0x5_0000_1000, 0x4_0001_0000, rng)


if __name__ == "__main__":
    main()
