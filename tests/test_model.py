# ----------------------------------------------------------------------
# test_model.py   Checks of the chunking and commit reference model
# ----------------------------------------------------------------------

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
sys.path.insert(0, str(Path(__file__).resolve().parent))

import chunker  # noqa: E402
import gen_vectors  # noqa: E402
from chunker import LOOSE_MASK_DEFAULT, STRICT_MASK_DEFAULT  # noqa: E402
from gear import GEAR  # noqa: E402

DEFAULTS = (STRICT_MASK_DEFAULT, LOOSE_MASK_DEFAULT)
MASK_PAIRS = [DEFAULTS, (0xFFF00000, 0xFF000000), (0xFFFE0000, 0xF0000000)]


# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------

def byte_loop_cuts(data, strict, loose):
    # The chunking rule written out byte by byte, apart from the model
    cuts = []
    hash_value = 0
    count = 0
    for index, value in enumerate(data):
        hash_value = ((hash_value << 1) + GEAR[value]) & 0xFFFFFFFF
        count += 1
        if ((1024 <= count < 4096 and hash_value & strict == 0)
                or (4096 <= count < 16384 and hash_value & loose == 0)
                or count == 16384 or index == len(data) - 1):
            cuts.append(index)
            count = 0
    return cuts


def assert_walk_matches(objects):
    results = chunker.commit_stream(objects)
    walked = dict(chunker.object_cuts(results))
    for obj, data, strict, loose in objects:
        assert walked[obj] == chunker.chunk_object(data, strict, loose), "object %d" % obj
    return results


def decisions(results):
    return [result.decision.kind for result in results if not result.segment.obj_first]


# ----------------------------------------------------------------------
# Hash and rule
# ----------------------------------------------------------------------

def test_hash_matches_byte_loop():
    data = random.Random(1).randbytes(3000)
    hashes = chunker.gear_hashes(data)
    hash_value = 0
    for index, value in enumerate(data):
        hash_value = ((hash_value << 1) + GEAR[value]) & 0xFFFFFFFF
        assert int(hashes[index]) == hash_value


def test_warm_up_hashes_match_object():
    data = random.Random(2).randbytes(40000)
    whole = chunker.gear_hashes(data)
    for segment in chunker.segments_of(1, data):
        assert list(chunker.segment_hashes(segment)) == list(whole[segment.start:segment.start + segment.length])


@pytest.mark.parametrize("strict, loose", MASK_PAIRS)
def test_rule_matches_byte_loop(strict, loose):
    generator = random.Random(3)
    for length in (1, 1023, 1024, 1025, 4096, 16384, 16385, 50000):
        data = generator.randbytes(length)
        assert chunker.chunk_object(data, strict, loose) == byte_loop_cuts(data, strict, loose)


def test_masks_must_nest():
    with pytest.raises(ValueError):
        chunker.chunk_object(bytes(100), 0xFFFE0000, 0x0000FFFF)


# ----------------------------------------------------------------------
# Walk and accept against the whole object
# ----------------------------------------------------------------------

@pytest.mark.parametrize("strict, loose", MASK_PAIRS)
def test_walk_matches_whole_object_random(strict, loose):
    generator = random.Random(strict ^ loose)
    lengths = [1, 63, 64, 65, 16383, 16384, 16385, 32768, 40960, 49153]
    lengths += [generator.randint(1, 120000) for _ in range(25)]
    objects = [(number, generator.randbytes(length), strict, loose) for number, length in enumerate(lengths)]
    results = assert_walk_matches(objects)
    if loose == 0xF0000000:
        assert "refuse" in decisions(results)


def test_walk_matches_whole_object_periodic():
    generator = random.Random(4)
    objects = []
    for number, period in enumerate([64, 96, 160, 200, 300, 512, 1000, 4100]):
        record = gen_vectors.periodic_record(seed=number, period=period)
        length = generator.randint(40000, 90000)
        objects.append((number, gen_vectors.periodic_bytes(record, length), *DEFAULTS))
    results = assert_walk_matches(objects)
    kinds = decisions(results)
    assert "refuse" in kinds and "accept" in kinds


def test_walk_detects_wrong_carry():
    # Seen to fail on a bad input: the comparison must reject the cuts of a
    # segment walked with a carry one byte too long. With commit_stream
    # changed once to pass carry + 1, test_walk_meets_listed_cut and the
    # random property run with the 4-bit loose mask both failed.
    data = gen_vectors.plant_hits(40000, 0x00, [1383, 16384 + 1499, 16384 + 7000], [])
    segments = chunker.segments_of(1, data)
    first = chunker.commit_walk(chunker.engine_list(segments[0]), 0, True)
    entries = chunker.engine_list(segments[1])
    right = chunker.commit_walk(entries, first.carry_out, False)
    wrong = chunker.commit_walk(entries, first.carry_out + 1, False)
    start = segments[1].start
    truth = [c - start for c in chunker.chunk_object(data) if start <= c < start + 16384]
    assert right.cuts == truth
    with pytest.raises(AssertionError):
        assert wrong.cuts == truth


# ----------------------------------------------------------------------
# Constant fill
# ----------------------------------------------------------------------

def test_constant_fill_never_hits():
    # A fill of v hashes to -G[v] from its 32nd byte on. Only the first 31
    # bytes of an object differ, and no chunk can end there.
    for value in range(256):
        hashes = chunker.gear_hashes(bytes([value]) * 200)
        assert all(int(h) & LOOSE_MASK_DEFAULT != 0 for h in hashes[31:]), value
        assert int(hashes[-1]) == (-GEAR[value]) & 0xFFFFFFFF


def test_constant_fill_continuing_segment_lists_nothing():
    for value in (0x00, 0x5C, 0xCE, 0xFF):
        data = bytes([value]) * 40000
        segments = chunker.segments_of(1, data)
        assert chunker.engine_list(segments[1]) == [chunker.Entry(offset=16383, cut=True),
                                                    chunker.Entry(offset=16383, end=True)]


# ----------------------------------------------------------------------
# Hand-worked cases
# ----------------------------------------------------------------------

def test_object_1060_bytes():
    # 16 full beats and one of 36 bytes, one chunk of 1,060 bytes
    data = bytes(1060)
    beats, descriptors = chunker.output_stream([(7, data, *DEFAULTS)])
    assert len(beats) == 17
    assert [beat.last for beat in beats] == [False] * 16 + [True]
    assert [beat.cut for beat in beats] == [0] * 16 + [1 << 35]
    assert beats[16].data == bytes(64)
    assert descriptors == [chunker.Descriptor(7, 0, 1060)]
    segment = chunker.segments_of(7, data)[0]
    assert chunker.engine_list(segment) == [chunker.Entry(offset=1059, cut=True),
                                            chunker.Entry(offset=1059, end=True)]


def test_object_16384_bytes():
    # One full segment, the size limit and the object's end on one byte
    data = bytes([0xA5]) * 16384
    beats, descriptors = chunker.output_stream([(8, data, *DEFAULTS)])
    assert len(beats) == 256
    assert beats[-1].cut == 1 << 63 and beats[-1].last
    assert all(beat.cut == 0 for beat in beats[:-1])
    assert descriptors == [chunker.Descriptor(8, 0, 16384)]
    assert len(chunker.segments_of(8, data)) == 1


def test_object_16385_bytes():
    # The second segment holds one byte after a cut on the first
    # segment's last byte, so its carry is 0.
    data = bytes([0xA5]) * 16385
    results = chunker.commit_stream([(9, data, *DEFAULTS)])
    assert [r.segment.length for r in results] == [16384, 1]
    assert results[0].cuts == [16383] and results[0].decision.carry_out == 0
    tail = results[1]
    assert tail.segment.warm == bytes([0xA5]) * 64
    assert tail.first_list == [chunker.Entry(offset=0, cut=True), chunker.Entry(offset=0, end=True)]
    assert tail.decision.kind == "accept-walk" and tail.decision.steps == 0
    beats, descriptors = chunker.output_stream([(9, data, *DEFAULTS)])
    assert len(beats) == 257
    assert beats[255].cut == 1 << 63 and not beats[255].last
    assert beats[256].cut == 1 and beats[256].last
    assert beats[256].data == bytes([0xA5]) + bytes(63)
    assert descriptors == [chunker.Descriptor(9, 0, 16384), chunker.Descriptor(9, 16384, 1)]


def test_chunk_ends_on_segment_last_byte():
    # Zero fill with a strict hit planted at byte 2,999 (n = 3,000) and a
    # loose hit at byte 16,383 (n = 13,384), then a 100-byte tail.
    data = gen_vectors.plant_hits(16484, 0x00, [2999], [16383])
    hashes = chunker.gear_hashes(data)
    loose_hits = [p for p in range(31, len(data)) if int(hashes[p]) & LOOSE_MASK_DEFAULT == 0]
    strict_hits = [p for p in range(31, len(data)) if int(hashes[p]) & STRICT_MASK_DEFAULT == 0]
    assert loose_hits == [2999, 16383] and strict_hits == [2999]

    results = chunker.commit_stream([(10, data, *DEFAULTS)])
    assert results[0].cuts == [2999, 16383]
    assert results[0].decision.carry_out == 0
    assert results[1].first_list == [chunker.Entry(offset=99, cut=True), chunker.Entry(offset=99, end=True)]
    _, descriptors = chunker.output_stream([(10, data, *DEFAULTS)])
    assert descriptors == [chunker.Descriptor(10, 0, 3000), chunker.Descriptor(10, 3000, 13384),
                           chunker.Descriptor(10, 16384, 100)]


def test_walk_meets_listed_cut():
    # Strict hits at 1,499 and 7,000 of the second segment. The engine
    # cuts at 1,499 (n = 1,500). The true chunk carries 15,000 bytes, so
    # it ends at its size limit on byte 1,383 and the next one runs from
    # 1,384: 7,000 is a strict hit at n = 5,617, beyond the strict range,
    # and the engine's chunk from 1,500 cuts there too (n = 5,501).
    first_cut = 16384 - 15001
    data = gen_vectors.plant_hits(40000, 0x00, [first_cut, 16384 + 1499, 16384 + 7000], [])
    results = chunker.commit_stream([(11, data, *DEFAULTS)])
    assert results[0].cuts == [first_cut]
    assert results[0].decision.carry_out == 15000
    second = results[1]
    assert [e.offset for e in second.first_list if e.cut] == [1499, 7000]
    assert second.decision.kind == "accept" and second.decision.steps == 2
    assert second.cuts == [1383, 7000]


# ----------------------------------------------------------------------
# Lists
# ----------------------------------------------------------------------

def test_list_overflow_after_64_hits():
    data = random.Random(6).randbytes(16384)
    segment = chunker.segments_of(1, data, 0xFFFE0000, 0xF0000000)[0]
    entries = chunker.engine_list(segment)
    hits = [e for e in entries if e.hit]
    assert len(hits) == 64 and entries[-1].end and entries[-1].overflow
    late_cuts = [e for e in entries if e.offset > hits[-1].offset and not e.end]
    assert late_cuts and all(e.cut and not e.hit and not e.strict for e in late_cuts)
    assert sum(1 for e in entries if e.cut) <= 17


def test_rerun_list_starts_at_cmt_start():
    data = random.Random(7).randbytes(16384 * 2)
    segment = chunker.segments_of(1, data)[1]
    entries = chunker.engine_list(segment, start=5000, length=1200)
    assert all(e.offset >= 5000 for e in entries)
    cuts = [e.offset for e in entries if e.cut]
    whole = chunker.chunk_cuts(chunker.hits_of(chunker.segment_hashes(segment), *DEFAULTS),
                               segment.length, origin=5000 - 1200, first=5000, ends_object=True)
    assert cuts == whole


# ----------------------------------------------------------------------
# Output stream
# ----------------------------------------------------------------------

def test_output_marks_and_descriptors_agree():
    generator = random.Random(8)
    objects = [(n, generator.randbytes(generator.randint(1, 70000)), *DEFAULTS) for n in range(12)]
    beats, descriptors = chunker.output_stream(objects)
    marks = [(index * 64 + bit) for index, beat in enumerate(beats) for bit in range(64) if beat.cut >> bit & 1]
    ends = []
    base = 0
    for obj, data, _, _ in objects:
        ends += [base + d.offset + d.length - 1 for d in descriptors if d.obj == obj]
        base += (len(data) + 63) // 64 * 64
    assert marks == ends
    assert all(1 <= d.length <= 16384 for d in descriptors)
    # At most one cut a beat besides the object's end
    for beat in beats:
        mid = beat.cut & ~(1 << (beat.cut.bit_length() - 1)) if beat.last else beat.cut
        assert bin(mid).count("1") <= 1


def test_vectors_are_current():
    # The committed vectors must be what the generator writes now.
    for name, text in gen_vectors.vector_files().items():
        path = gen_vectors.CASES / name
        assert path.exists(), "missing %s" % path
        assert path.read_text() == text, "%s is stale, run tests/gen_vectors.py" % name
