#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import spmv_model as model  # noqa: E402

LANES = 8


def random_value(rng, exponents):
    if rng.random() < 0.02:
        return rng.choice([0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x00400000, 0x7F7FFFFF])
    sign = rng.getrandbits(1) << 31
    return sign | (rng.randint(*exponents) << 23) | rng.getrandbits(23)


def make_slots(rng, rows, lengths, xnan_rate, empty_rate, exponents):
    slots = []
    for _ in range(rows):
        if rng.random() < empty_rate:
            slots.append(model.empty_row_slot())
            continue
        length = rng.choice(lengths)
        for k in range(length):
            column = rng.randrange(model.X_ENTRIES)
            if rng.random() < xnan_rate:
                column = rng.randrange(model.X_ENTRIES, 1 << 16)
            slots.append(model.make_slot(random_value(rng, exponents), column, k == length - 1))
    return slots


def expected_messages(slots, x_block):
    messages = []
    for first, last in model.split_rows(slots):
        lane_records = {}
        for index in range(first, last + 1):
            lane_records.setdefault(index % LANES, []).append(model.slot_fields(slots[index]))
        parts = {lane: model.lane_part(records, x_block) for lane, records in lane_records.items()}
        carries = []
        for run in model.row_runs(first, last, LANES):
            carry = parts[run[0]]
            for lane in run[1:]:
                carry = model.add32(carry, parts[lane])
            carries.append(carry)
        messages.append(carries)
    return messages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--rows", type=int, default=600)
    parser.add_argument("--lengths", default="1,2,3,4,5,6,7,8,9,12,13,16,17,24,40,49,56")
    parser.add_argument("--xnan-rate", type=float, default=0.003)
    parser.add_argument("--empty-rate", type=float, default=0.05)
    parser.add_argument("--seed", type=int, default=1)
    # biased exponents of the random values; a narrow range keeps every product in the sum
    parser.add_argument("--exponents", default="110,140")
    options = parser.parse_args()
    rng = random.Random(options.seed)
    lengths = [int(length) for length in options.lengths.split(",")]
    exponents = [int(exponent) for exponent in options.exponents.split(",")]
    slots = make_slots(rng, options.rows, lengths, options.xnan_rate, options.empty_rate, exponents)
    x_entries = [random_value(rng, exponents) for _ in range(model.X_ENTRIES)]
    x_block = model.load_x(model.new_x_block(), x_entries, 256)
    roles = model.record_roles(slots, 8)
    messages = expected_messages(slots, x_block)

    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = []
    for role in roles:
        word = (role["value"] << 30) | (role["column"] << 18) | (role["xnan"] << 17) | (role["empty"] << 16)
        word |= (role["row_tag"] << 4) | (role["part_end"] << 3) | (role["carry_in"] << 2) | role["dest"]
        lines.append(f"{word:016x}\n")
    (out / "records.hex").write_text("".join(lines))
    (out / "x.hex").write_text("".join(f"{entry:08x}\n" for entry in x_entries))
    (out / "expected.hex").write_text(
        "".join(f"{len(carries):01x}{carries[0]:08x}{carries[-1]:08x}\n" for carries in messages))
    (out / "count.hex").write_text(f"{len(slots):08x}\n{len(messages):08x}\n")


if __name__ == "__main__":
    main()
