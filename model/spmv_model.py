import struct

CANONICAL_NAN = 0x7FC00000
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000

PHASES = 6
X_ENTRIES = 4096

LINK = 0
FINISHED = 1
TAIL = 2
HEAD = 3

STATUS_DONE = 1 << 1
STATUS_COLUMN_ERROR = 1 << 2
STATUS_RESPONSE_ERROR = 1 << 3
STATUS_ABORT = 1 << 4


# fp32 encodings

def float_to_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bits_to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def unpack_operand(bits):
    # returns (sign, kind, significand, exponent) with value = significand * 2**exponent
    sign = (bits >> 31) & 1
    biased = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if biased == 0xFF:
        return sign, "nan" if fraction else "inf", 0, 0
    if biased == 0:
        return sign, "zero", 0, 0
    return sign, "finite", fraction | 0x800000, biased - 150


def round_exact(negative, magnitude, exponent):
    # magnitude * 2**exponent is the exact nonzero result
    length = magnitude.bit_length()
    leading = length - 1 + exponent
    sign_bit = 0x80000000 if negative else 0
    if leading < -126:
        return sign_bit
    shift = length - 24
    if shift > 0:
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
            if significand == 1 << 24:
                significand >>= 1
                leading += 1
    else:
        significand = magnitude << -shift
    biased = leading + 127
    if biased > 254:
        return sign_bit | POSITIVE_INFINITY
    return sign_bit | (biased << 23) | (significand & 0x7FFFFF)


def exact_sum(terms):
    # terms: list of (sign, significand, exponent); returns the IEEE-rounded fp32 encoding
    # zero terms carry significand 0 and keep their sign for the exact-zero rule
    nonzero = [term for term in terms if term[1] != 0]
    if not nonzero:
        signs = {term[0] for term in terms}
        return NEGATIVE_ZERO if signs == {1} else POSITIVE_ZERO
    base = min(term[2] for term in nonzero)
    total = 0
    for sign, significand, exponent in nonzero:
        scaled = significand << (exponent - base)
        total += -scaled if sign else scaled
    if total == 0:
        return POSITIVE_ZERO
    return round_exact(total < 0, abs(total), base)


def fma32(a, b, c):
    sign_a, kind_a, significand_a, exponent_a = unpack_operand(a)
    sign_b, kind_b, significand_b, exponent_b = unpack_operand(b)
    sign_c, kind_c, significand_c, exponent_c = unpack_operand(c)
    if "nan" in (kind_a, kind_b, kind_c):
        return CANONICAL_NAN

    product_sign = sign_a ^ sign_b
    if kind_a == "inf" or kind_b == "inf":
        if kind_a == "zero" or kind_b == "zero":
            return CANONICAL_NAN
        if kind_c == "inf" and sign_c != product_sign:
            return CANONICAL_NAN
        return NEGATIVE_INFINITY if product_sign else POSITIVE_INFINITY
    if kind_c == "inf":
        return NEGATIVE_INFINITY if sign_c else POSITIVE_INFINITY

    product = (product_sign, significand_a * significand_b, exponent_a + exponent_b)
    addend = (sign_c, significand_c, exponent_c)
    return exact_sum([product, addend])


def add32(a, b):
    sign_a, kind_a, significand_a, exponent_a = unpack_operand(a)
    sign_b, kind_b, significand_b, exponent_b = unpack_operand(b)
    if "nan" in (kind_a, kind_b):
        return CANONICAL_NAN
    if kind_a == "inf" and kind_b == "inf":
        return CANONICAL_NAN if sign_a != sign_b else a
    if kind_a == "inf":
        return a
    if kind_b == "inf":
        return b
    return exact_sum([(sign_a, significand_a, exponent_a), (sign_b, significand_b, exponent_b)])


# records

def make_slot(value, column, row_end, valid=True):
    return (value & 0xFFFFFFFF) | ((column & 0xFFFF) << 32) | (int(bool(row_end)) << 48) | (int(bool(valid)) << 49)


def empty_row_slot():
    return 1 << 48


def slot_fields(slot):
    return {
        "value": slot & 0xFFFFFFFF,
        "column": (slot >> 32) & 0xFFFF,
        "row_end": (slot >> 48) & 1,
        "valid": (slot >> 49) & 1,
    }


def active_tiles(tile_count):
    if tile_count in (1, 2):
        return tile_count
    return 8


def split_rows(slots):
    rows = []
    start = 0
    for index, slot in enumerate(slots):
        fields = slot_fields(slot)
        if slot >> 50:
            raise ValueError(f"slot {index} has nonzero bits 63:50")
        if not fields["valid"] and not fields["row_end"]:
            raise ValueError(f"padding slot {index} inside RECORD_COUNT")
        if not fields["valid"] and index != start:
            raise ValueError(f"empty-row record {index} ends a row that holds records")
        if fields["row_end"]:
            rows.append((start, index))
            start = index + 1
    if start != len(slots):
        raise ValueError("last slot of the stream has no row-end flag")
    return rows


def row_runs(first, last, lanes):
    # returns a list of runs, each a list of lanes in chain order, head run first
    start_lane = first % lanes
    end_lane = last % lanes
    first_wave = first // lanes
    last_wave = last // lanes
    if first_wave == last_wave:
        return [list(range(start_lane, end_lane + 1))]
    if end_lane == lanes - 1:
        return [list(range(0, lanes))]
    if last_wave - first_wave >= 2:
        head_start = end_lane + 1
    else:
        head_start = max(start_lane, end_lane + 1)
    return [list(range(head_start, lanes)), list(range(0, end_lane + 1))]


def record_roles(slots, tile_count):
    lanes = active_tiles(tile_count)
    roles = [None] * len(slots)
    for row, (first, last) in enumerate(split_rows(slots)):
        runs = row_runs(first, last, lanes)
        two_runs = len(runs) == 2
        lane_role = {}
        for run_index, run in enumerate(runs):
            for position, lane in enumerate(run):
                carry_in = 1 if position > 0 else 0
                if position < len(run) - 1:
                    dest = LINK
                elif not two_runs:
                    dest = FINISHED
                elif run_index == 0:
                    dest = HEAD
                else:
                    dest = TAIL
                lane_role[lane] = (carry_in, dest)
        last_in_lane = {}
        for index in range(first, last + 1):
            last_in_lane[index % lanes] = index
        for index in range(first, last + 1):
            fields = slot_fields(slots[index])
            lane = index % lanes
            carry_in, dest = lane_role[lane]
            empty = not fields["valid"]
            roles[index] = {
                "slot": index,
                "lane": lane,
                "wave": index // lanes,
                "row": row,
                "row_tag": row % 4096,
                "value": fields["value"],
                "column": fields["column"] & 0xFFF,
                "xnan": int(not empty and fields["column"] >= X_ENTRIES),
                "empty": int(empty),
                "part_end": int(index == last_in_lane[lane]),
                "carry_in": carry_in,
                "dest": dest,
            }
    return roles


# reduction

def lane_part(records, x_block):
    if len(records) == 1 and not records[0]["valid"]:
        return POSITIVE_ZERO
    phases = []
    for k, fields in enumerate(records):
        if fields["column"] >= X_ENTRIES:
            x = CANONICAL_NAN
        else:
            x = x_block[fields["column"]]
            if x is None:
                raise ValueError(f"x entry {fields['column']} read before it was loaded")
        if k < PHASES:
            phases.append(fma32(fields["value"], x, NEGATIVE_ZERO))
        else:
            phases[k % PHASES] = fma32(fields["value"], x, phases[k % PHASES])
    part = phases[0]
    for phase in phases[1:]:
        part = add32(part, phase)
    return part


def row_value(slots, first, last, lanes, x_block):
    lane_records = {}
    for index in range(first, last + 1):
        lane_records.setdefault(index % lanes, []).append(slot_fields(slots[index]))
    parts = {lane: lane_part(records, x_block) for lane, records in lane_records.items()}
    carries = []
    for run in row_runs(first, last, lanes):
        carry = parts[run[0]]
        for lane in run[1:]:
            carry = add32(carry, parts[lane])
        carries.append(carry)
    if len(carries) == 1:
        return carries[0]
    return add32(carries[0], carries[1])


# job

def new_x_block():
    return [None] * X_ENTRIES


def load_x(x_block, entries, beats):
    beats = min(beats, 256)
    for index in range(16 * beats):
        x_block[index] = entries[index] & 0xFFFFFFFF
    return x_block


def run_job(job, slots, x_entries, x_block=None):
    # job: dict of register values; slots: the RECORD_COUNT dealt slots;
    # x_entries: entries at the x load address; x_block: bank contents before the job
    if x_block is None:
        x_block = new_x_block()
    x_block = list(x_block)
    load_x(x_block, x_entries, job["x_load_beats"])

    record_count = job["record_count"]
    if len(slots) < record_count:
        raise ValueError("fewer slots than RECORD_COUNT")
    slots = slots[:record_count]
    lanes = active_tiles(job["tile_count"])
    rows = split_rows(slots)
    if len(rows) != job["row_count"]:
        raise ValueError(f"stream holds {len(rows)} rows, ROW_COUNT is {job['row_count']}")

    y = [row_value(slots, first, last, lanes, x_block) for first, last in rows]
    nonzeros = [sum(slot_fields(slots[index])["valid"] for index in range(first, last + 1))
                for first, last in rows]
    status = STATUS_DONE
    if any(slot_fields(slot)["valid"] and slot_fields(slot)["column"] >= X_ENTRIES for slot in slots):
        status |= STATUS_COLUMN_ERROR
    return {
        "y": y,
        "row_nonzeros": nonzeros,
        "status": status,
        "nonzero_count": sum(nonzeros),
        "x_block": x_block,
    }
