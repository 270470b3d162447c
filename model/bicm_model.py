import functools
import os
import random

ROW_BITS = 360
ROW_MASK = (1 << ROW_BITS) - 1

PRIMITIVE_LONG = (1 << 16) | (1 << 5) | (1 << 3) | (1 << 2) | 1
PRIMITIVE_SHORT = (1 << 14) | (1 << 5) | (1 << 3) | (1 << 1) | 1

TABLE_WORDS = 512
ENTRY_WORDS = 435
COUNT_BASE = 435
PERMUTATION_BASE = 467
MAX_ENTRIES = 2 * ENTRY_WORDS

REGISTER_RATE = 0x04
REGISTER_CODE = 0x08
REGISTER_CELL = 0x0C
REGISTER_TABLE_ADDR = 0x20
REGISTER_TABLE_DATA = 0x24
REGISTER_NUC_ADDR = 0x28
REGISTER_NUC_DATA = 0x2C

# generated group degrees as (groups, degree) runs
# short 6/15 and 8/15 keep the largest degrees of the standard's tables (30
# and 32), and long 7/15 reaches 765 entries with its three extra groups.
DEGREES_LONG = {
    0: [(12, 20), (60, 4)],
    1: [(12, 24), (36, 7), (36, 6)],
    2: [(16, 16), (80, 3)],
    3: [(18, 12), (90, 3)],
    4: [(12, 13), (108, 3)],
    5: [(12, 12), (120, 3)],
    6: [(12, 13), (132, 3)],
    7: [(12, 13), (144, 3)],
}
DEGREES_SHORT = {
    0: [(3, 30), (15, 3)],
    1: [(3, 20), (18, 3)],
    2: [(3, 32), (21, 3)],
    3: [(3, 19), (24, 3)],
    4: [(3, 12), (27, 3)],
    5: [(3, 12), (30, 3)],
    6: [(3, 10), (33, 3)],
    7: [(3, 13), (36, 3)],
}
DEGREE_EXTRA_TYPE_A = 3

# type b block interleaver pairs as rate indices by (long, mod)
# A/322 section 6.2.3 gives every pair not listed the type a interleaver.
BLOCK_TYPE_B = {
    (True, 1): (2, 3),
    (True, 2): (1, 3, 4, 7),
    (True, 3): (0, 1, 2, 4, 5, 7),
    (False, 0): (0, 1, 3),
    (False, 1): (0, 1, 3, 5, 7),
    (False, 2): (0, 1, 3),
    (False, 3): (0, 5),
}


def code_params(long, rate):
    N = 64800 if long else 16200
    K_ldpc = N // 15 * (6 + rate)
    P = 192 if long else 168
    type_a = bool(long and rate == 1)
    if type_a:
        q1, q2 = 3, 93
    else:
        q1, q2 = (N - K_ldpc) // ROW_BITS, 0
    return {
        "N": N,
        "K_ldpc": K_ldpc,
        "K_bch": K_ldpc - P,
        "P": P,
        "k_groups": K_ldpc // ROW_BITS,
        "q1": q1,
        "q2": q2,
        "type_a": type_a,
        "groups": N // ROW_BITS,
    }


def bits_to_int(bits):
    return int("".join("1" if bit else "0" for bit in reversed(bits)) or "0", 2)


def int_to_bits(value, width):
    return [int(bit) for bit in reversed(format(value, f"0{width}b"))]


# bch generator

def field_tables(primitive):
    degree = primitive.bit_length() - 1
    order = (1 << degree) - 1
    power = [0] * order
    value = 1
    for exponent in range(order):
        power[exponent] = value
        value <<= 1
        if value >> degree:
            value ^= primitive
    return power, order


def minimal_polynomial(exponent, long):
    power, order = field_tables(PRIMITIVE_LONG if long else PRIMITIVE_SHORT)
    logarithm = {value: index for index, value in enumerate(power)}

    conjugates = []
    member = exponent % order
    while member not in conjugates:
        conjugates.append(member)
        member = member * 2 % order

    # product of (x + alpha^e) with field coefficients, lowest degree first
    coefficients = [1]
    for member in conjugates:
        root = power[member]
        product = [0] * (len(coefficients) + 1)
        for degree, coefficient in enumerate(coefficients):
            product[degree + 1] ^= coefficient
            if coefficient:
                product[degree] ^= power[(logarithm[coefficient] + logarithm[root]) % order]
        coefficients = product

    polynomial = 0
    for degree, coefficient in enumerate(coefficients):
        if coefficient not in (0, 1):
            raise ValueError("minimal polynomial has a coefficient outside GF(2)")
        polynomial |= coefficient << degree
    return polynomial


def multiply_gf2(left, right):
    product = 0
    while right:
        if right & 1:
            product ^= left
        left <<= 1
        right >>= 1
    return product


@functools.lru_cache(maxsize=None)
def bch_generator(long):
    generator = 1
    for exponent in range(1, 24, 2):
        generator = multiply_gf2(generator, minimal_polynomial(exponent, long))
    return generator


# bch encoder

def bch_parity(frame_bits, long):
    generator = bch_generator(long)
    degree = generator.bit_length() - 1
    feedback_taps = generator ^ (1 << degree)
    mask = (1 << degree) - 1
    remainder = 0
    for bit in frame_bits:
        feedback = bit ^ (remainder >> (degree - 1))
        remainder = (remainder << 1) & mask
        if feedback:
            remainder ^= feedback_taps
    return [(remainder >> (degree - 1 - index)) & 1 for index in range(degree)]


def bch_encode(frame_bits, long):
    return list(frame_bits) + bch_parity(frame_bits, long)


# address table

def table_group_count(params):
    return params["k_groups"] + (params["q1"] if params["type_a"] else 0)


def table_counts(table, group_count):
    return [(table[COUNT_BASE + group // 5] >> (6 * (group % 5))) & 0x3F
            for group in range(group_count)]


def table_entries(table, params):
    entries = []
    position = 0
    for count in table_counts(table, table_group_count(params)):
        group_entries = []
        for _ in range(count):
            half = (table[position // 2] >> (16 * (position % 2))) & 0xFFFF
            group_entries.append((half >> 9, half & 0x1FF))
            position += 1
        entries.append(group_entries)
    return entries


def table_permutation(table, groups):
    return [(table[PERMUTATION_BASE + group // 4] >> (8 * (group % 4))) & 0xFF
            for group in range(groups)]


def pack_table(entries, permutation):
    flat = [(row << 9) | shift for group_entries in entries for row, shift in group_entries]
    if len(flat) > MAX_ENTRIES:
        raise ValueError(f"{len(flat)} entries do not fit the table")
    table = [0] * TABLE_WORDS
    for position, entry in enumerate(flat):
        table[position // 2] |= entry << (16 * (position % 2))
    for group, group_entries in enumerate(entries):
        table[COUNT_BASE + group // 5] |= len(group_entries) << (6 * (group % 5))
    for group, source in enumerate(permutation):
        table[PERMUTATION_BASE + group // 4] |= source << (8 * (group % 4))
    return table


# table generator

def group_degrees(long, rate):
    runs = (DEGREES_LONG if long else DEGREES_SHORT)[rate]
    degrees = [degree for groups, degree in runs for _ in range(groups)]
    if code_params(long, rate)["type_a"]:
        degrees += [DEGREE_EXTRA_TYPE_A] * 3
    return degrees


def draw_group(generator, degree, rows):
    # rows repeat only in a group whose degree exceeds the row count, and the
    # (row, shift) pairs stay distinct there because two equal entries cancel.
    order = []
    while len(order) < degree:
        order += generator.sample(rows, len(rows))
    entries = []
    for row in order[:degree]:
        shift = generator.randrange(ROW_BITS)
        while (row, shift) in entries:
            shift = generator.randrange(ROW_BITS)
        entries.append((row, shift))
    return entries


def make_table(long, rate, seed):
    params = code_params(long, rate)
    generator = random.Random(f"table {int(long)} {rate} {seed}")
    all_rows = list(range(params["q1"] + params["q2"]))
    part2_rows = all_rows[params["q1"]:]

    entries = []
    for group, degree in enumerate(group_degrees(long, rate)):
        extra = group >= params["k_groups"]
        entries.append(draw_group(generator, degree, part2_rows if extra else all_rows))

    permutation = generator.sample(range(params["groups"]), params["groups"])
    return pack_table(entries, permutation)


def make_nuc(seed):
    generator = random.Random(f"nuc {seed}")
    points = set()
    while len(points) < 64:
        points.add((generator.randint(1, 2047), generator.randint(1, 2047)))
    return generator.sample(sorted(points), 64)


# ldpc encoder

def rotate(group, shift):
    return ((group << shift) | (group >> (ROW_BITS - shift))) & ROW_MASK


def exclusive_prefix(row):
    prefix = 0
    running = 0
    for bit in range(ROW_BITS):
        if running:
            prefix |= 1 << bit
        running ^= (row >> bit) & 1
    return prefix


def split_groups(bits):
    return [bits_to_int(bits[start:start + ROW_BITS]) for start in range(0, len(bits), ROW_BITS)]


def join_groups(groups):
    bits = []
    for group in groups:
        bits += int_to_bits(group, ROW_BITS)
    return bits


def add_group(rows, group, group_entries):
    for row, shift in group_entries:
        rows[row] ^= rotate(group, shift)


def accumulate(rows, count):
    for row in range(1, count):
        rows[row] ^= rows[row - 1]

    prefix = exclusive_prefix(rows[count - 1])
    for row in range(count):
        rows[row] ^= prefix


def ldpc_encode(bch_bits, table, long, rate):
    params = code_params(long, rate)
    k_groups = params["k_groups"]
    entries = table_entries(table, params)
    information = split_groups(bch_bits)
    rows = [0] * (params["q1"] + params["q2"])

    for group in range(k_groups):
        add_group(rows, information[group], entries[group])

    accumulate(rows, params["q1"])

    # type a: finished part-1 rows feed the extra groups as stored
    if params["type_a"]:
        for row in range(params["q1"]):
            add_group(rows, rows[row], entries[k_groups + row])

    return join_groups(information + rows)


# bit interleaver

def group_interleave(u_bits, table, long):
    groups = 180 if long else 45
    permutation = table_permutation(table, groups)
    v_bits = []
    for source in permutation:
        v_bits += u_bits[ROW_BITS * source:ROW_BITS * (source + 1)]
    return v_bits


def bits_per_cell(mod):
    return 2 * (mod + 1)


def block_type_b(long, rate, mod):
    return rate in BLOCK_TYPE_B.get((bool(long), mod), ())


def block_cells(v_bits, mod, type_b=False):
    eta = bits_per_cell(mod)
    groups = len(v_bits) // 360
    rows1 = (groups // eta) * 360
    rows2 = (len(v_bits) - eta * rows1) // eta
    part2 = eta * rows1
    if type_b:
        # one group of each block in a column, then part 2 in order
        columns = []
        for column in range(eta):
            part1_bits = [v_bits[360 * (eta * (row // 360) + column) + row % 360] for row in range(rows1)]
            columns.append(part1_bits + v_bits[part2 + column::eta])
    else:
        columns = [v_bits[column * rows1:(column + 1) * rows1]
                   + v_bits[part2 + column * rows2:part2 + (column + 1) * rows2]
                   for column in range(eta)]
    labels = []
    for cell_bits in zip(*columns):
        label = 0
        for bit in cell_bits:
            label = (label << 1) | bit
        labels.append(label)
    return labels


def encode_frame(frame_bits, table, long, rate, mod):
    bch_bits = bch_encode(frame_bits, long)
    u_bits = ldpc_encode(bch_bits, table, long, rate)
    v_bits = group_interleave(u_bits, table, long)
    return block_cells(v_bits, mod, block_type_b(long, rate, mod))


# channels and time interleaver

def split_channels(codeword_label_lists, parity=0):
    channel_a, channel_b = [], []
    position = parity
    for labels in codeword_label_lists:
        for label in labels:
            (channel_b if position % 2 else channel_a).append(label)
            position += 1
    return channel_a, channel_b


def time_interleave(labels, depth):
    depth = max(depth, 1)
    cells = []
    for index in range(len(labels)):
        row = index % depth
        if index // depth >= row:
            cells.append(labels[index - row * depth])
        else:
            cells.append(None)
    return cells


def map_cell(label, mod, nuc):
    if label is None:
        return 0, 0
    eta = bits_per_cell(mod)
    negate_i = (label >> (eta - 1)) & 1
    negate_q = (label >> (eta - 2)) & 1
    point_i, point_q = nuc[label & ((1 << (eta - 2)) - 1)]
    i = -point_i if negate_i else point_i
    q = -point_q if negate_q else point_q
    return i & 0xFFF, q & 0xFFF


# baseband port

def frame_beats(frame_bits):
    beats = []
    for start in range(0, len(frame_bits), 32):
        chunk = frame_bits[start:start + 32]
        data = 0
        for bit in chunk:
            data = (data << 1) | bit
        data <<= 32 - len(chunk)
        last = start + 32 >= len(frame_bits)
        keep = 0xF
        if last:
            valid_bytes = (len(chunk) + 7) // 8
            keep = (0xF << (4 - valid_bytes)) & 0xF
        beats.append((data, keep, int(last)))
    return beats


# case files

def code_register(params, long):
    return (params["k_groups"] | (params["q1"] << 8) | (params["q2"] << 15)
            | (int(long) << 24) | (int(params["type_a"]) << 25))


def setup_writes(long, rate, mod, ti_rows, rate_mode, table, nuc):
    params = code_params(long, rate)
    writes = [
        (REGISTER_RATE, rate_mode),
        (REGISTER_CODE, code_register(params, long)),
        (REGISTER_CELL, mod | (ti_rows << 8)),
        (REGISTER_TABLE_ADDR, 0),
    ]
    writes += [(REGISTER_TABLE_DATA, word) for word in table]
    writes.append((REGISTER_NUC_ADDR, 0))
    writes += [(REGISTER_NUC_DATA, i | (q << 16)) for i, q in nuc]
    return writes


def cell_word(cell):
    i, q = cell
    return (q << 12) | i


def write_hex(path, generator, width, values):
    with open(path, "w") as file:
        file.write(f"// generated by {generator}\n")
        for value in values:
            file.write(f"{value:0{width}x}\n")


def write_case(path, *, long, rate, mod, ti_rows, rate_mode, frames, table, nuc, generator):
    os.makedirs(path, exist_ok=True)
    params = code_params(long, rate)

    setup = [(address << 32) | data
             for address, data in setup_writes(long, rate, mod, ti_rows, rate_mode, table, nuc)]

    beats = []
    for frame_bits in frames:
        beats += [(last << 36) | (keep << 32) | data for data, keep, last in frame_beats(frame_bits)]

    codewords = [encode_frame(frame_bits, table, long, rate, mod) for frame_bits in frames]
    codeword_cells = [cell_word(map_cell(label, mod, nuc)) for labels in codewords for label in labels]

    channel_cells = []
    for labels in split_channels(codewords):
        channel_cells.append([cell_word(map_cell(label, mod, nuc))
                              for label in time_interleave(labels, ti_rows)])

    info = [
        len(setup), len(beats), len(channel_cells[0]), len(channel_cells[1]),
        len(codewords), params["N"] // bits_per_cell(mod), len(frames),
        ti_rows, mod, int(long), rate, rate_mode,
    ]

    write_hex(os.path.join(path, "setup.hex"), generator, 10, setup)
    write_hex(os.path.join(path, "frames.hex"), generator, 10, beats)
    write_hex(os.path.join(path, "cells_a.hex"), generator, 6, channel_cells[0])
    write_hex(os.path.join(path, "cells_b.hex"), generator, 6, channel_cells[1])
    write_hex(os.path.join(path, "cw_cells.hex"), generator, 6, codeword_cells)
    write_hex(os.path.join(path, "info.hex"), generator, 8, info)


# register access by state

STOPPED, START, RUN, DRAIN = range(4)

STOPPED_ONLY = (REGISTER_RATE, REGISTER_CODE, REGISTER_CELL,
                REGISTER_TABLE_DATA, REGISTER_NUC_DATA)


def write_response(address, state, strobe=0xF):
    if strobe != 0xF or ((address & 0xFC) in STOPPED_ONLY and state != STOPPED):
        return "SLVERR"
    return "OKAY"


# late answer flag

LATE_WAIT = 5
WAIT_LIMIT = 7


def late_flag_trace(cycles, requests, answers, datapath_reset=(), loader_reset=()):
    # flag in every CELL cycle. answers are the cycles with ack high, and the
    # reset cycles those in which that reset is low. The loader reset holds
    # the datapath too, as it does on the block.
    requests = set(requests)
    answers = set(answers)
    loader_reset = set(loader_reset)
    held = set(datapath_reset) | loader_reset
    if 0 in answers:
        raise ValueError("answer in cycle 0 without a request")

    released = answered = pending = False
    wait = 0
    release_seen = late = False
    flags = []
    for cycle in range(cycles):
        if cycle in held:
            released = answered = pending = False
            wait = 0
        if cycle in loader_reset:
            release_seen = late = False
        flags.append(late)

        request = cycle in requests
        answer_go = cycle + 1 in answers
        if answer_go and (cycle in held or cycle + 1 in held):
            raise ValueError(f"answer in cycle {cycle + 1} while the datapath is held")
        if answer_go and not (request or pending):
            raise ValueError(f"answer in cycle {cycle + 1} without a request")
        if request and pending:
            raise ValueError(f"request in cycle {cycle} before the previous answer")

        late_answer = answer_go and answered and not request and wait >= LATE_WAIT
        if cycle not in loader_reset:
            if released and not release_seen:
                late = False
            elif late_answer:
                late = True
            release_seen = released

        if cycle not in held:
            answered = answered or cycle in answers
            if request:
                wait = 1
            elif pending and wait != WAIT_LIMIT:
                wait += 1
            pending = (request or pending) and not answer_go
            released = True
    return flags


def late_flag(requests, answers):
    return late_flag_trace(max(answers, default=0) + 1, requests, answers)[-1]


# restart sequencer, drain to stopped

def drain_stop_trace(cycles, drain_done, cell_ack, cell_rst_seen=()):
    # (state, cell_hold) in every CORE cycle from DRAIN with the hold low, and
    # cell_ack in every cycle. The step ends in START or STOPPED, so the trace
    # stays there.
    drain_done = set(drain_done)
    cell_rst_seen = set(cell_rst_seen)
    state = DRAIN
    stop_wait = False
    cell_hold = False
    trace = []
    for cycle in range(cycles):
        trace.append((state, cell_hold))
        if state != DRAIN:
            continue

        if cycle in cell_rst_seen:
            state = START
            stop_wait = False
            cell_hold = True
        elif stop_wait:
            if not cell_ack[cycle]:
                state = STOPPED
                stop_wait = False
        elif cycle in drain_done:
            stop_wait = True
            cell_hold = True
    return trace
