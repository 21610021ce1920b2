#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_vectors.py   Writes the expected-output vectors of tests/cases
# ----------------------------------------------------------------------

import argparse
import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import chunker  # noqa: E402
from chunker import LOOSE_MASK_DEFAULT, STRICT_MASK_DEFAULT  # noqa: E402

CASES = Path(__file__).resolve().parent / "cases"

# ----------------------------------------------------------------------
# Content builders
# ----------------------------------------------------------------------

def random_bytes(seed, length):
    return random.Random(seed).randbytes(length)


def window_hashes(patterns):
    # Hash at the last byte of each 32-byte row
    values = chunker.GEAR_ARRAY[patterns]
    hashes = np.zeros(len(patterns), dtype=np.uint32)
    for shift in range(chunker.WINDOW_BYTES):
        hashes += values[:, chunker.WINDOW_BYTES - 1 - shift] << np.uint32(shift)
    return hashes


def plant_hits(length, fill, strict_ends, loose_ends, seed=1,
               strict=STRICT_MASK_DEFAULT, loose=LOOSE_MASK_DEFAULT):
    """Constant fill with a 32-byte pattern ending at each given byte, so
    that the byte is a strict hit (strict_ends) or a loose hit that is not
    strict (loose_ends), and no other byte within 32 of it is a hit."""
    data = bytearray([fill]) * length
    generator = random.Random(seed)
    for end in sorted(list(strict_ends) + list(loose_ends)):
        want_strict = end in strict_ends
        while True:
            rows = np.frombuffer(generator.randbytes(32 * 65536), dtype=np.uint8).reshape(-1, 32)
            hashes = window_hashes(rows)
            if want_strict:
                good = np.flatnonzero((hashes & np.uint32(strict)) == 0)
            else:
                good = np.flatnonzero(((hashes & np.uint32(loose)) == 0) & ((hashes & np.uint32(strict)) != 0))
            placed = False
            for row in good:
                trial = bytearray(data)
                trial[end - 31:end + 1] = rows[row].tobytes()
                hashes_near = chunker.gear_hashes(bytes(trial))
                near = range(max(0, end - 31), min(length, end + 32))
                if all((int(hashes_near[p]) & loose) != 0 for p in near if p != end):
                    data = trial
                    placed = True
                    break
            if placed:
                break
    return bytes(data)


def periodic_record(seed, period, strict=STRICT_MASK_DEFAULT, loose=LOOSE_MASK_DEFAULT):
    # Record with exactly one loose hit per period, and that one not strict
    generator = random.Random(seed)
    while True:
        record = generator.randbytes(period)
        hashes = chunker.gear_hashes(record * 3)[2 * period:]
        loose_hits = np.flatnonzero((hashes & np.uint32(loose)) == 0)
        strict_hits = np.flatnonzero((hashes & np.uint32(strict)) == 0)
        if len(loose_hits) == 1 and len(strict_hits) == 0:
            return record


def periodic_bytes(record, length):
    return (record * (length // len(record) + 1))[:length]


# ----------------------------------------------------------------------
# Vector objects
# ----------------------------------------------------------------------

ALT_STRICT = 0xFFF00000
ALT_LOOSE = 0xFF800000
BASE = 0xA0000000


def vector_cases():
    """Lists of (obj, data, strict, loose), one list for each case file,
    in the order sent."""
    record = periodic_record(seed=160, period=160)
    default = (STRICT_MASK_DEFAULT, LOOSE_MASK_DEFAULT)
    hand_worked = [
        (BASE + 0x01, bytes(1060), *default),
        (BASE + 0x02, bytes([0xA5]) * 16384, *default),
        (BASE + 0x03, bytes([0xA5]) * 16385, *default),
        (BASE + 0x04, plant_hits(16484, 0x00, [2999], [16383]), *default),
        (BASE + 0x05, random_bytes(5, 1), *default),
        (BASE + 0x06, random_bytes(6, 64), *default),
        (BASE + 0x07, random_bytes(7, 65), *default),
        (BASE + 0x08, random_bytes(8, 1024), *default),
        (BASE + 0x09, random_bytes(9, 1025), *default),
    ]
    content = [
        (BASE + 0x11, random_bytes(17, 16384), *default),
        (BASE + 0x12, random_bytes(18, 20000), *default),
        (BASE + 0x13, periodic_bytes(record, 32800), *default),
        (BASE + 0x14, random_bytes(20, 5000), ALT_STRICT, ALT_LOOSE),
        (BASE + 0x15, random_bytes(21, 3000), *default),
    ]
    return [hand_worked, content]


# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------

VECTOR_MAGIC = 0x4B435643
VECTOR_END = 0x4B43454E


def case_text(name, objects):
    results = chunker.commit_stream(objects)
    cuts = dict(chunker.object_cuts(results))
    refused = {result.segment.obj for result in results if result.decision.kind == "refuse"}

    rule = "// " + "-" * 70
    lines = [rule, "// %-14s Vector objects, generated by tests/gen_vectors.py" % name, rule]
    lines += ["%08X" % VECTOR_MAGIC, "%08X" % len(objects)]
    for obj, data, strict, loose in objects:
        note = ", refused and re-run" if obj in refused else ""
        lines.append("// object %08X, %d bytes, %d chunks%s" % (obj, len(data), len(cuts[obj]), note))
        lines += ["%08X" % word for word in (obj, len(data), strict, loose, len(cuts[obj]))]
        lines += ["%08X" % cut for cut in cuts[obj]]
        padded = bytes(data) + bytes(-len(data) % 4)
        lines += ["%08X" % int.from_bytes(padded[i:i + 4], "little") for i in range(0, len(padded), 4)]
    lines.append("%08X" % VECTOR_END)
    return "\n".join(lines) + "\n"


def vector_files():
    return {"case_%03d.hex" % number: case_text("case_%03d.hex" % number, objects)
            for number, objects in enumerate(vector_cases())}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=CASES)
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    for name, text in vector_files().items():
        (arguments.out / name).write_text(text)
        print("wrote %s" % (arguments.out / name))


if __name__ == "__main__":
    main()
