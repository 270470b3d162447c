#!/usr/bin/env python3
import random
import shutil
import sys
import zlib
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(ROOT / "model"))

import bicm_model as model  # noqa: E402

GENERATOR = "tests/cases/generate.py"
SIZE_LIMIT = 8 * 1024 * 1024

QPSK, NUC16, NUC64, NUC256 = 0, 1, 2, 3
FUNC8, FUNC6 = 0, 1

# long, rate, mod, ti_rows, rate_mode, frames
CASES = {
    "workload_func8": (False, 2, NUC256, 4, FUNC8, 3),
    "workload_func6": (False, 6, NUC256, 4, FUNC6, 3),
    "code_long_b": (True, 4, NUC64, 3, FUNC8, 1),
    "code_short_r0": (False, 0, NUC256, 2, FUNC8, 5),
    "code_short_r1": (False, 1, QPSK, 1, FUNC8, 1),
    "code_short_r3": (False, 3, NUC16, 2, FUNC8, 2),
    "code_short_r4": (False, 4, NUC64, 3, FUNC8, 2),
    "code_short_r5": (False, 5, NUC256, 2, FUNC8, 2),
    "code_short_r6": (False, 6, NUC64, 1, FUNC8, 2),
    "code_short_r7": (False, 7, NUC256, 2, FUNC8, 2),
    "table_long_a": (True, 1, NUC256, 2, FUNC8, 1),
    "table_short_r2": (False, 2, NUC16, 2, FUNC8, 2),
    "reset_func6": (False, 3, NUC256, 1, FUNC6, 12),
    "switch_func8": (False, 1, NUC64, 6, FUNC8, 2),
    "switch_func6": (False, 5, NUC256, 3, FUNC6, 1),
    "switch_back": (False, 7, NUC16, 5, FUNC8, 1),
    "drift": (False, 6, NUC256, 1, FUNC8, 6),
    "nuc_drain": (False, 4, NUC256, 3, FUNC6, 4),
    "ti_deep": (False, 3, QPSK, 120, FUNC8, 4),
    "block_short_qpsk": (False, 2, QPSK, 1, FUNC8, 1),
    "block_short_b": (False, 1, NUC16, 1, FUNC8, 1),
}

# code_short_r0 carries three damaged frames (short, long, wrong last tkeep)
DAMAGED = "code_short_r0"
SINGLE_BIT = "code_short_r4"


def random_frame(generator, length):
    return [generator.getrandbits(1) for _ in range(length)]


def single_bit_frame(generator, length):
    frame = [0] * length
    frame[generator.randrange(length)] = 1
    return frame


def beat_word(data, keep, last):
    return (last << 36) | (keep << 32) | data


def damaged_frames(generator, length):
    frames = [random_frame(generator, length) for _ in range(5)]

    # frame 1 ends two beats early, on bits that are zero
    tail = length - (length - 1) // 32 * 32 + 32
    frames[1][length - tail:] = [0] * tail

    # frame 3 marks its last byte invalid, so that byte counts as zero
    frames[3][length - 8:] = [0] * 8
    return frames


def damaged_beats(generator, frames):
    beats = []
    for index, frame in enumerate(frames):
        words = [beat_word(*beat) for beat in model.frame_beats(frame)]
        data, keep, last = model.frame_beats(frame)[-1]
        if index == 1:
            words = words[:-2]
            words[-1] |= 1 << 36
        elif index == 2:
            unused = (1 << (32 - 8 * bin(keep).count("1"))) - 1
            words[-1] = beat_word(data | generator.getrandbits(32) & unused, 0xF, 0)
            words += [beat_word(generator.getrandbits(32), 0xF, 0), beat_word(generator.getrandbits(32), 0xF, 1)]
        elif index == 3:
            words[-1] = beat_word(data | generator.getrandbits(32), 0x0, last)
        beats += words
    return beats


def check_table(name, long, rate, table):
    params = model.code_params(long, rate)
    counts = model.table_counts(table, model.table_group_count(params))
    if long and rate == 1 and sum(counts) != 765:
        raise SystemExit(f"{name}: the 7/15 table has {sum(counts)} entries, not 765")
    if not long and rate == 2 and max(counts) != 32:
        raise SystemExit(f"{name}: the 8/15 table has no group of degree 32")


def rewrite_beats(path, beats):
    model.write_hex(path / "frames.hex", GENERATOR, 10, beats)
    lines = (path / "info.hex").read_text().split("\n")
    lines[2] = f"{len(beats):08x}"
    (path / "info.hex").write_text("\n".join(lines))


def build(name, long, rate, mod, ti_rows, rate_mode, count, seed):
    generator = random.Random(f"{name} {seed}")
    params = model.code_params(long, rate)
    table = model.make_table(long, rate, seed)
    nuc = model.make_nuc(seed)
    check_table(name, long, rate, table)

    if name == DAMAGED:
        frames = damaged_frames(generator, params["K_bch"])
    else:
        frames = [random_frame(generator, params["K_bch"]) for _ in range(count)]
    if name == SINGLE_BIT:
        frames[0] = single_bit_frame(generator, params["K_bch"])

    path = HERE / name
    if path.exists():
        shutil.rmtree(path)
    model.write_case(path, long=long, rate=rate, mod=mod, ti_rows=ti_rows, rate_mode=rate_mode,
                     frames=frames, table=table, nuc=nuc, generator=GENERATOR)
    if name == DAMAGED:
        rewrite_beats(path, damaged_beats(generator, frames))


# the mode-switch simulation's wrong expected cells, one bit off
def build_wrong_cells():
    values = [line for line in (HERE / "switch_func6" / "cells_b.hex").read_text().splitlines()
              if line and not line.startswith("//")]
    values[600] = f"{int(values[600], 16) ^ 1:06x}"
    path = HERE / "modeswitch" / "switch_func6"
    path.mkdir(parents=True, exist_ok=True)
    with open(path / "cells_b.hex", "w") as file:
        file.write(f"// generated by {GENERATOR}: switch_func6 channel B with bit 0 of I"
                   " flipped in cell 600, for a run that must fail\n")
        file.write("".join(f"{value}\n" for value in values))


def main():
    for name, case in CASES.items():
        build(name, *case, zlib.crc32(name.encode()) % 1000)
        print(f"{name}: written")
    build_wrong_cells()

    size = sum(path.stat().st_size for path in HERE.rglob("*.hex"))
    print(f"{size / 1e6:.2f} MB in {len(CASES)} cases")
    if size > SIZE_LIMIT:
        raise SystemExit(f"the cases take {size} bytes, over {SIZE_LIMIT}")


if __name__ == "__main__":
    main()
