import os
import random

import pytest

import bicm_model as model


def random_bits(count, seed):
    generator = random.Random(seed)
    return [generator.getrandbits(1) for _ in range(count)]


def polynomial_remainder(dividend, divisor):
    degree = divisor.bit_length() - 1
    while dividend.bit_length() - 1 >= degree:
        dividend ^= divisor << (dividend.bit_length() - 1 - degree)
    return dividend


def natural_parity(u_bits, params):
    K = params["K_ldpc"]
    q1, q2 = params["q1"], params["q2"]
    parity = [0] * (params["N"] - K)
    for row in range(q1 + q2):
        for bit in range(360):
            if row < q1:
                address = q1 * bit + row
            else:
                address = 360 * q1 + q2 * bit + row - q1
            parity[address] = u_bits[K + 360 * row + bit]
    return parity


def parity_address(row, shift, m, params):
    # the standard's rule (x + m Q) mod M, with part 2 of a type a code
    # starting at M1
    q1, q2 = params["q1"], params["q2"]
    if row < q1:
        x = q1 * shift + row
        return (x + m * q1) % (360 * q1)
    part1 = 360 * q1
    x = part1 + q2 * shift + row - q1
    return part1 + (x - part1 + m * q2) % (360 * q2)


def syndrome(u_bits, table, long, rate):
    params = model.code_params(long, rate)
    q1 = params["q1"]
    part1 = 360 * q1
    entries = model.table_entries(table, params)
    parity = natural_parity(u_bits, params)
    checks = [0] * len(parity)

    # information columns
    for group in range(params["k_groups"]):
        for m in range(360):
            if u_bits[360 * group + m]:
                for row, shift in entries[group]:
                    checks[parity_address(row, shift, m, params)] ^= 1

    # part-1 parity as input of the extra groups
    if params["type_a"]:
        for extra in range(q1):
            for m in range(360):
                if parity[q1 * m + extra]:
                    for row, shift in entries[params["k_groups"] + extra]:
                        checks[parity_address(row, shift, m, params)] ^= 1

    # accumulator, then identity for part 2
    accumulated = part1 if params["type_a"] else len(parity)
    for address in range(len(parity)):
        checks[address] ^= parity[address]
        if 0 < address < accumulated:
            checks[address] ^= parity[address - 1]

    return checks


def trace_positions(function, count):
    # find where every input bit lands by running one bit plane of the
    # input index at a time
    sources = [0] * count
    for plane in range(count.bit_length()):
        output = function([(index >> plane) & 1 for index in range(count)])
        for position, bit in enumerate(output):
            sources[position] |= bit << plane
    return sources


def label_bits(labels, eta):
    return [(label >> (eta - 1 - bit)) & 1 for label in labels for bit in range(eta)]


# bch

def test_minimal_polynomials_of_alpha3():
    assert model.minimal_polynomial(3, True) == sum(1 << d for d in (0, 1, 4, 5, 6, 8, 16))
    assert model.minimal_polynomial(3, False) == sum(1 << d for d in (0, 6, 8, 11, 14))
    assert model.minimal_polynomial(1, True) == model.PRIMITIVE_LONG
    assert model.minimal_polynomial(1, False) == model.PRIMITIVE_SHORT


def test_generator_degrees():
    assert model.bch_generator(True).bit_length() - 1 == 192
    assert model.bch_generator(False).bit_length() - 1 == 168


@pytest.mark.parametrize("long, rate", [(True, 0), (True, 7), (False, 2), (False, 7)])
def test_bch_codeword_divisible(long, rate):
    params = model.code_params(long, rate)
    frame = random_bits(params["K_bch"], rate)
    codeword = model.bch_encode(frame, long)
    assert len(codeword) == params["K_ldpc"]
    assert codeword[:params["K_bch"]] == frame

    # first bit carries the highest degree
    generator = model.bch_generator(long)
    polynomial = int("".join(map(str, codeword)), 2)
    assert polynomial_remainder(polynomial, generator) == 0
    assert polynomial_remainder(polynomial ^ (1 << 100), generator) != 0


# ldpc

@pytest.mark.parametrize("long, rate", [(True, 0), (True, 1), (False, 2), (False, 7)])
def test_ldpc_codeword_meets_parity_checks(long, rate):
    params = model.code_params(long, rate)
    table = model.make_table(long, rate, 11)
    bch_bits = model.bch_encode(random_bits(params["K_bch"], 100 + rate), long)
    u_bits = model.ldpc_encode(bch_bits, table, long, rate)
    assert len(u_bits) == params["N"]
    assert u_bits[:params["K_ldpc"]] == bch_bits
    assert not any(syndrome(u_bits, table, long, rate))

    damaged = list(u_bits)
    damaged[params["K_ldpc"] + 1234] ^= 1
    assert any(syndrome(damaged, table, long, rate))


def one_bit_word(long, rate, table):
    # place the bit in a group with an odd number of accumulated-row entries
    # so that the last accumulated row is nonzero
    params = model.code_params(long, rate)
    entries = model.table_entries(table, params)[:params["k_groups"]]
    group = next(index for index, group_entries in enumerate(entries)
                 if sum(row < params["q1"] for row, _ in group_entries) % 2)
    bits = [0] * params["K_ldpc"]
    bits[360 * group + 17] = 1
    return bits


@pytest.mark.parametrize("long, rate", [(True, 1), (True, 4), (False, 0)])
def test_one_bit_word_needs_exclusive_prefix(long, rate, monkeypatch):
    table = model.make_table(long, rate, 5)
    bits = one_bit_word(long, rate, table)

    u_bits = model.ldpc_encode(bits, table, long, rate)
    assert any(u_bits[len(bits):])
    assert not any(syndrome(u_bits, table, long, rate))

    exclusive = model.exclusive_prefix
    monkeypatch.setattr(model, "exclusive_prefix", lambda row: exclusive(row) ^ row)
    u_inclusive = model.ldpc_encode(bits, table, long, rate)
    assert any(syndrome(u_inclusive, table, long, rate))


def test_exclusive_prefix():
    assert model.exclusive_prefix(0b1) == model.ROW_MASK ^ 0b1
    assert model.exclusive_prefix(0b101) == 0b110
    assert model.exclusive_prefix(1 << 359) == 0


# tables

@pytest.mark.parametrize("long", [True, False])
@pytest.mark.parametrize("rate", range(8))
def test_table_structure(long, rate):
    params = model.code_params(long, rate)
    table = model.make_table(long, rate, 3)
    assert len(table) == 512 and all(0 <= word < 1 << 32 for word in table)
    assert table == model.make_table(long, rate, 3)
    assert table != model.make_table(long, rate, 4)

    entries = model.table_entries(table, params)
    degrees = [len(group_entries) for group_entries in entries]
    assert degrees == model.group_degrees(long, rate)
    assert max(degrees) <= 32 and sum(degrees) <= 870
    if (long, rate) == (False, 2):
        assert max(degrees) == 32
    if params["type_a"]:
        assert len(entries) == params["k_groups"] + 3 and sum(degrees) == 765

    rows = params["q1"] + params["q2"]
    for group, group_entries in enumerate(entries):
        assert len(set(group_entries)) == len(group_entries)
        named = [row for row, _ in group_entries]
        assert len(set(named)) == min(len(named), rows)
        lowest = params["q1"] if group >= params["k_groups"] else 0
        assert all(lowest <= row < rows for row in named)
        assert all(0 <= shift < 360 for _, shift in group_entries)

    permutation = model.table_permutation(table, 180)
    groups = params["groups"]
    assert sorted(permutation[:groups]) == list(range(groups))
    assert not any(permutation[groups:])


def test_nuc_points():
    nuc = model.make_nuc(7)
    assert len(nuc) == 64 and len(set(nuc)) == 64
    assert all(1 <= i <= 2047 and 1 <= q <= 2047 for i, q in nuc)
    assert nuc == model.make_nuc(7)


# bit interleaver

@pytest.mark.parametrize("long", [True, False])
def test_group_interleave_is_permutation(long):
    table = model.make_table(long, 3, 9)
    count = 64800 if long else 16200
    sources = trace_positions(lambda bits: model.group_interleave(bits, table, long), count)
    assert sorted(sources) == list(range(count))
    assert sources != list(range(count))


@pytest.mark.parametrize("type_b", [False, True])
@pytest.mark.parametrize("count", [16200, 64800])
@pytest.mark.parametrize("mod", range(4))
def test_block_cells_is_permutation(count, mod, type_b):
    eta = 2 * (mod + 1)
    sources = trace_positions(lambda bits: label_bits(model.block_cells(bits, mod, type_b), eta), count)
    assert sorted(sources) == list(range(count))


# A/322 section 6.2.3, Type A: rows of part 1 and part 2 for each length and modulation
@pytest.mark.parametrize("count, mod, rows1, rows2", [
    (16200, 0, 7920, 180), (16200, 1, 3960, 90), (16200, 2, 2520, 180), (16200, 3, 1800, 225),
    (64800, 0, 32400, 0), (64800, 1, 16200, 0), (64800, 2, 10800, 0), (64800, 3, 7920, 180),
])
def test_block_cells_parts(count, mod, rows1, rows2):
    eta = 2 * (mod + 1)
    sources = trace_positions(lambda bits: label_bits(model.block_cells(bits, mod), eta), count)
    for cell in (0, rows1 - 1):
        assert sources[cell * eta:(cell + 1) * eta] == [column * rows1 + cell for column in range(eta)]
    for row in range(rows2):
        cell = rows1 + row
        assert sources[cell * eta:(cell + 1) * eta] == [eta * rows1 + column * rows2 + row for column in range(eta)]


def test_block_cells_short_qpsk():
    sources = trace_positions(lambda bits: label_bits(model.block_cells(bits, 0), 2), 16200)
    assert sources[2 * 7919:2 * 7921] == [7919, 15839, 15840, 16020]
    assert sources[-2:] == [16019, 16199]


# A/322 section 6.2.3, pairs on the Type B block interleaver
TYPE_B_PAIRS = {
    (64800, "QPSK"): [],
    (64800, "16-NUC"): ["8/15", "9/15"],
    (64800, "64-NUC"): ["7/15", "9/15", "10/15", "13/15"],
    (64800, "256-NUC"): ["6/15", "7/15", "8/15", "10/15", "11/15", "13/15"],
    (16200, "QPSK"): ["6/15", "7/15", "9/15"],
    (16200, "16-NUC"): ["6/15", "7/15", "9/15", "11/15", "13/15"],
    (16200, "64-NUC"): ["6/15", "7/15", "9/15"],
    (16200, "256-NUC"): ["6/15", "11/15"],
}
MODULATIONS = ["QPSK", "16-NUC", "64-NUC", "256-NUC"]


def test_block_type_b_pairs():
    expected = {(count == 64800, int(rate.split("/")[0]) - 6, MODULATIONS.index(name))
                for (count, name), rates in TYPE_B_PAIRS.items() for rate in rates}
    found = {(long, rate, mod) for long in (True, False) for rate in range(8) for mod in range(4)
             if model.block_type_b(long, rate, mod)}
    assert found == expected
    assert len(found) == 25
    assert sum(len(rates) for rates in model.BLOCK_TYPE_B.values()) == 25

    counts = {(long, mod): sum(model.block_type_b(long, rate, mod) for rate in range(8))
              for long in (True, False) for mod in range(4)}
    assert counts == {(True, 0): 0, (True, 1): 2, (True, 2): 4, (True, 3): 6,
                      (False, 0): 3, (False, 1): 5, (False, 2): 3, (False, 3): 2}


def test_block_type_b_short_16nuc():
    # 16,200 bits at 7/15 with 16-NUC, 11 blocks of 4 groups and 360 bits in part 2
    assert model.block_type_b(False, 1, 1)
    assert len(model.block_cells([0] * 16200, 1, True)) == 4050
    sources = trace_positions(lambda bits: label_bits(model.block_cells(bits, 1, True), 4), 16200)
    for cell in range(4050):
        if cell < 3960:
            n, j = cell // 360, cell % 360
            expected = [1440 * n + j, 1440 * n + 360 + j, 1440 * n + 720 + j, 1440 * n + 1080 + j]
        else:
            expected = [15840 + 4 * (cell - 3960) + bit for bit in range(4)]
        assert sources[4 * cell:4 * cell + 4] == expected, f"cell {cell}"

    type_a = trace_positions(lambda bits: label_bits(model.block_cells(bits, 1), 4), 16200)
    for cell in range(3960):
        assert type_a[4 * cell:4 * cell + 4] == [cell, 3960 + cell, 7920 + cell, 11880 + cell]


def test_block_type_b_long_256nuc_part2():
    # 64,800 bits at 6/15 with 256-NUC, 22 blocks of 8 groups and 1,440 bits in part 2
    assert model.block_type_b(True, 0, 3)
    assert len(model.block_cells([0] * 64800, 3, True)) == 8100
    sources = trace_positions(lambda bits: label_bits(model.block_cells(bits, 3, True), 8), 64800)
    for cell in range(7920, 8100):
        assert sources[8 * cell:8 * cell + 8] == [63360 + 8 * (cell - 7920) + bit for bit in range(8)]
    for cell in (0, 359, 360, 7919):
        n, j = cell // 360, cell % 360
        assert sources[8 * cell:8 * cell + 8] == [2880 * n + 360 * bit + j for bit in range(8)]
    assert sorted(sources) == list(range(64800))


@pytest.mark.parametrize("count", [16200, 64800])
@pytest.mark.parametrize("mod", range(4))
def test_block_type_a_pairs_unchanged(count, mod):
    long = count == 64800
    eta = 2 * (mod + 1)
    rows1 = count // 360 // eta * 360
    rows2 = count // eta - rows1
    expected = []
    for cell in range(count // eta):
        if cell < rows1:
            expected += [column * rows1 + cell for column in range(eta)]
        else:
            expected += [eta * rows1 + column * rows2 + cell - rows1 for column in range(eta)]

    rates = [rate for rate in range(8) if not model.block_type_b(long, rate, mod)]
    assert len(rates) == 8 - len(TYPE_B_PAIRS[(count, MODULATIONS[mod])])
    for rate in rates:
        type_b = model.block_type_b(long, rate, mod)
        sources = trace_positions(lambda bits: label_bits(model.block_cells(bits, mod, type_b), eta), count)
        assert sources == expected, f"rate index {rate}"


@pytest.mark.parametrize("rate, type_b", [(1, True), (2, False)])
def test_encode_frame_selects_block_type(rate, type_b):
    long, mod = False, 1
    params = model.code_params(long, rate)
    table = model.make_table(long, rate, 2)
    frame = random_bits(params["K_bch"], 40 + rate)
    u_bits = model.ldpc_encode(model.bch_encode(frame, long), table, long, rate)
    v_bits = model.group_interleave(u_bits, table, long)
    labels = model.encode_frame(frame, table, long, rate, mod)
    assert labels == model.block_cells(v_bits, mod, type_b)
    assert labels != model.block_cells(v_bits, mod, not type_b)


# channels

def test_alternation_over_two_odd_codewords():
    first = [("first", cell) for cell in range(2025)]
    second = [("second", cell) for cell in range(2025)]

    channel_a, channel_b = model.split_channels([first])
    assert (len(channel_a), len(channel_b)) == (1013, 1012)

    channel_a, channel_b = model.split_channels([first, second])
    assert len(channel_a) == 2025 and len(channel_b) == 2025
    assert channel_a[1013] == ("second", 1)
    assert channel_b[1012] == ("second", 0)

    channel_a, channel_b = model.split_channels([first], parity=1)
    assert channel_b[0] == ("first", 0) and len(channel_b) == 1013


def test_time_interleaver_delays():
    labels = list(range(12))
    assert model.time_interleave(labels, 3) == [0, None, None, 3, 1, None, 6, 4, 2, 9, 7, 5]
    assert model.time_interleave(labels, 0) == labels
    assert model.time_interleave(labels, 1) == labels


@pytest.mark.parametrize("depth", [2, 7, 120])
def test_time_interleaver_fill_cells(depth):
    labels = list(range(depth * depth + 5 * depth))
    cells = model.time_interleave(labels, depth)
    assert cells.count(None) == depth * (depth - 1) // 2
    assert None not in cells[depth * (depth - 1):]
    for index, cell in enumerate(cells):
        if cell is not None:
            assert index - cell == (index % depth) * depth


# mapping

def test_nuc_sign_rules():
    nuc = [(100 + point, 200 + point) for point in range(64)]
    assert model.map_cell(0b00, 0, nuc) == (100, 200)
    assert model.map_cell(0b10, 0, nuc) == (4096 - 100, 200)
    assert model.map_cell(0b01, 0, nuc) == (100, 4096 - 200)
    assert model.map_cell(0b11_10, 1, nuc) == (4096 - 102, 4096 - 202)
    assert model.map_cell(0b01_1111, 2, nuc) == (115, 4096 - 215)
    assert model.map_cell(0b10_111111, 3, nuc) == (4096 - 163, 263)
    assert model.map_cell(None, 3, nuc) == (0, 0)
    assert model.map_cell(0b10, 0, [(2047, 1)] * 64) == (0x801, 1)


# baseband beats and case files

def test_frame_beats():
    params = model.code_params(False, 0)
    frame = [0] * params["K_bch"]
    frame[0] = 1
    frame[-1] = 1
    beats = model.frame_beats(frame)
    assert len(beats) == 198
    assert beats[0] == (1 << 31, 0xF, 0)
    assert beats[-1] == (1 << 24, 0x8, 1)
    assert model.frame_beats([1] * 25728)[-1] == (0xFFFFFFFF, 0xF, 1)


def test_write_case(tmp_path):
    long, rate, mod, ti_rows = False, 7, 3, 4
    params = model.code_params(long, rate)
    frames = [random_bits(params["K_bch"], seed) for seed in (1, 2)]
    table = model.make_table(long, rate, 1)
    nuc = model.make_nuc(1)
    model.write_case(str(tmp_path), long=long, rate=rate, mod=mod, ti_rows=ti_rows,
                     rate_mode=1, frames=frames, table=table, nuc=nuc,
                     generator="test_model.py")

    contents = {}
    for name in ("setup", "frames", "cells_a", "cells_b", "cw_cells", "info"):
        with open(os.path.join(tmp_path, name + ".hex")) as file:
            lines = file.read().splitlines()
        assert lines[0] == "// generated by test_model.py"
        contents[name] = [int(line, 16) for line in lines[1:]]

    info = contents["info"]
    assert info == [581, 2 * 434, 2025, 2025, 2, 2025, 2, ti_rows, mod, 0, rate, 1]
    assert len(contents["setup"]) == info[0]
    assert len(contents["frames"]) == info[1]
    assert len(contents["cells_a"]) == info[2] and len(contents["cells_b"]) == info[3]
    assert len(contents["cw_cells"]) == 2 * 2025

    setup = contents["setup"]
    assert setup[1] == (0x08 << 32) | 39 | (6 << 8)
    assert setup[2] == (0x0C << 32) | mod | (ti_rows << 8)
    assert [line & 0xFFFFFFFF for line in setup[4:516]] == table
    assert setup[517] == (0x2C << 32) | nuc[0][0] | (nuc[0][1] << 16)

    cw_cells = contents["cw_cells"]
    assert contents["cells_a"][0] == cw_cells[0]
    assert contents["cells_a"][1] == 0 and contents["cells_b"][1] == 0
    assert contents["cells_a"][ti_rows + 1] == cw_cells[2]


# late answer flag

def framer_run(latencies, gaps, start=0):
    requests, answers = [], []
    cycle = start
    for latency, gap in zip(latencies, gaps):
        requests.append(cycle)
        answers.append(cycle + latency)
        cycle += latency + gap
    return requests, answers


@pytest.mark.parametrize("latency", range(1, 10))
def test_late_flag_threshold(latency):
    requests, answers = framer_run([1, latency, 1], [3, 3, 0])
    assert model.late_flag(requests, answers) == (latency > 5)


def test_first_answer_never_late():
    requests, answers = framer_run([20, 5, 1], [1, 1, 0])
    assert not model.late_flag(requests, answers)

    # the exemption starts again after every hold of the datapath
    requests, answers = framer_run([1, 1], [2, 0])
    again, again_answers = framer_run([30, 2], [1, 0], start=answers[-1] + 10)
    held = range(answers[-1] + 2, answers[-1] + 8)
    flags = model.late_flag_trace(again_answers[-1] + 1, requests + again, answers + again_answers,
                                  datapath_reset=held)
    assert not any(flags)


def test_late_flag_rises_with_the_answer():
    requests, answers = framer_run([1, 6], [2, 0])
    flags = model.late_flag_trace(answers[-1] + 3, requests, answers)
    assert flags.index(True) == answers[-1]
    assert all(flags[answers[-1]:])


def test_late_flag_holds_while_held_and_clears_on_release():
    requests, answers = framer_run([1, 7], [2, 0])
    hold_start = answers[-1] + 4
    released = hold_start + 40
    flags = model.late_flag_trace(released + 6, requests, answers,
                                  datapath_reset=range(hold_start, released))
    assert all(flags[answers[-1]:released + 2])
    assert not any(flags[released + 2:])


def test_late_flag_cleared_by_loader_reset():
    requests, answers = framer_run([1, 7], [2, 0])
    reset = answers[-1] + 5
    flags = model.late_flag_trace(reset + 20, requests, answers, loader_reset=[reset])
    assert all(flags[answers[-1]:reset])
    assert not any(flags[reset:])


def test_late_flag_wait_saturates():
    requests, answers = framer_run([1, 40], [2, 0])
    assert model.late_flag(requests, answers)


def test_late_flag_rejects_framer_errors():
    with pytest.raises(ValueError):
        model.late_flag([0], [0])
    with pytest.raises(ValueError):
        model.late_flag([0, 2], [5, 6])
    with pytest.raises(ValueError):
        model.late_flag_trace(10, [0], [4], datapath_reset=[2])


@pytest.mark.parametrize("seed", range(20))
def test_late_flag_against_answer_rule(seed):
    generator = random.Random(seed)
    count = generator.randint(1, 12)
    latencies = [generator.choice([1, 1, 2, 3, 4, 5, 6, 7, 12]) for _ in range(count)]
    gaps = [generator.randint(1, 9) for _ in range(count)]
    requests, answers = framer_run(latencies, gaps)
    assert model.late_flag(requests, answers) == any(latency > 5 for latency in latencies[1:])


# restart sequencer

@pytest.mark.parametrize("ack_delay", [1, 2, 5, 9])
def test_drain_waits_for_cell_ack(ack_delay):
    done = 3
    ack_low = done + 1 + ack_delay
    cell_ack = [cycle < ack_low for cycle in range(ack_low + 4)]
    trace = model.drain_stop_trace(len(cell_ack), [done], cell_ack)

    states = [state for state, _ in trace]
    assert states == [model.DRAIN] * (ack_low + 1) + [model.STOPPED] * 3
    assert [hold for _, hold in trace] == [cycle > done for cycle in range(len(trace))]

    for state in states:
        accepted = state == model.STOPPED
        for address in model.STOPPED_ONLY:
            assert (model.write_response(address, state) == "OKAY") == accepted


def test_drain_needs_drain_done():
    trace = model.drain_stop_trace(10, [], [False] * 10)
    assert trace == [(model.DRAIN, False)] * 10


def test_cell_reset_in_stop_wait_goes_to_start():
    cell_ack = [True] * 12
    trace = model.drain_stop_trace(12, [2], cell_ack, cell_rst_seen=[6])
    assert [state for state, _ in trace[:7]] == [model.DRAIN] * 7
    assert trace[7:] == [(model.START, True)] * 5

    cell_ack[6] = False
    assert model.drain_stop_trace(12, [2], cell_ack, cell_rst_seen=[6])[7] == (model.START, True)


def test_write_response():
    for state in (model.START, model.RUN, model.DRAIN):
        assert model.write_response(0x0D, state) == "SLVERR"
        assert model.write_response(0x0A, state) == "SLVERR"
        for address in (0x00, 0x10, 0x14, 0x20, 0x28, 0x30):
            assert model.write_response(address, state) == "OKAY"
    assert model.write_response(0x0C, model.STOPPED) == "OKAY"
    assert model.write_response(0x00, model.STOPPED, strobe=0x7) == "SLVERR"
