# ----------------------------------------------------------------------
# chunker.py   Reference model of chunking, commit and output
# ----------------------------------------------------------------------

from dataclasses import dataclass, field

import numpy as np

from gear import GEAR, LOOSE_MASK_DEFAULT, STRICT_MASK_DEFAULT

CHUNK_MIN = 1024
CHUNK_LOOSE = 4096
CHUNK_MAX = 16384
SEGMENT_BYTES = 16384
BEAT_BYTES = 64
WINDOW_BYTES = 32
LIST_HITS = 64
WALK_STEPS = 4

GEAR_ARRAY = np.array(GEAR, dtype=np.uint32)


# ----------------------------------------------------------------------
# Gear hash and hits
# ----------------------------------------------------------------------

def gear_hashes(data):
    # Hash of every byte, h = (h << 1) + G[byte] from 0 at the first
    # byte given, summed as 32 shifted copies of the gear values.
    values = GEAR_ARRAY[np.frombuffer(bytes(data), dtype=np.uint8)]
    hashes = np.zeros(len(values), dtype=np.uint32)
    for shift in range(min(WINDOW_BYTES, len(values))):
        hashes[shift:] += values[:len(values) - shift] << np.uint32(shift)
    return hashes


def check_masks(strict, loose):
    if loose & ~strict & 0xFFFFFFFF:
        raise ValueError("loose mask 0x%08X is not nested in strict mask 0x%08X" % (loose, strict))


@dataclass
class Hits:
    strict: np.ndarray
    loose: np.ndarray


def hits_of(hashes, strict, loose):
    return Hits(strict=np.flatnonzero((hashes & np.uint32(strict)) == 0),
                loose=np.flatnonzero((hashes & np.uint32(loose)) == 0))


def _first_in(positions, low, high):
    if low > high:
        return None
    index = int(np.searchsorted(positions, low))
    if index < len(positions) and positions[index] <= high:
        return int(positions[index])
    return None


# ----------------------------------------------------------------------
# Chunking rule
# ----------------------------------------------------------------------

def find_cut(origin, first, hits, limit):
    """First byte p in [first, limit] that ends the chunk whose first byte
    is origin (origin may lie before first), by the size and hit rules
    alone, or None. The object's last byte is left to the caller."""
    cut = _first_in(hits.strict, max(first, origin + CHUNK_MIN - 1), min(limit, origin + CHUNK_LOOSE - 2))
    if cut is not None:
        return cut
    cut = _first_in(hits.loose, max(first, origin + CHUNK_LOOSE - 1), min(limit, origin + CHUNK_MAX - 2))
    if cut is not None:
        return cut
    longest = origin + CHUNK_MAX - 1
    if first <= longest <= limit:
        return longest
    return None


def chunk_cuts(hits, length, origin=0, first=0, ends_object=True):
    cuts = []
    last = length - 1
    while first <= last:
        cut = find_cut(origin, first, hits, last)
        if cut is None:
            if not ends_object:
                break
            cut = last
        cuts.append(cut)
        origin = cut + 1
        first = cut + 1
    return cuts


def chunk_object(data, strict=STRICT_MASK_DEFAULT, loose=LOOSE_MASK_DEFAULT):
    check_masks(strict, loose)
    return chunk_cuts(hits_of(gear_hashes(data), strict, loose), len(data))


# ----------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------

@dataclass
class Segment:
    obj: int
    start: int
    length: int
    obj_first: bool
    obj_last: bool
    strict: int
    loose: int
    data: bytes
    warm: bytes

    @property
    def last(self):
        return self.length - 1


def segments_of(obj, data, strict=STRICT_MASK_DEFAULT, loose=LOOSE_MASK_DEFAULT):
    segments = []
    for start in range(0, len(data), SEGMENT_BYTES):
        end = min(start + SEGMENT_BYTES, len(data))
        segments.append(Segment(obj=obj, start=start, length=end - start,
                                obj_first=start == 0, obj_last=end == len(data),
                                strict=strict, loose=loose,
                                data=bytes(data[start:end]),
                                warm=bytes(data[max(0, start - BEAT_BYTES):start])))
    return segments


def segment_hashes(segment):
    # A continuing segment takes its first 31 windows from the warm-up beat.
    if segment.obj_first:
        return gear_hashes(segment.data)
    return gear_hashes(segment.warm + segment.data)[len(segment.warm):]


# ----------------------------------------------------------------------
# Engine list
# ----------------------------------------------------------------------

@dataclass(frozen=True)
class Entry:
    offset: int
    cut: bool = False
    hit: bool = False
    strict: bool = False
    end: bool = False
    overflow: bool = False


def engine_list(segment, start=0, length=0):
    """List of the engine for one segment: its own chunk sequence from
    byte start, with length bytes already in the open chunk, each loose
    hit up to the 64th, then the end entry."""
    hits = hits_of(segment_hashes(segment), segment.strict, segment.loose)
    cuts = chunk_cuts(hits, segment.length, origin=start - length, first=start,
                      ends_object=segment.obj_last)

    strict_set = set(int(p) for p in hits.strict)
    loose_listed = [int(p) for p in hits.loose if p >= start]
    listed_hits = set(loose_listed[:LIST_HITS])
    overflow = len(loose_listed) > LIST_HITS

    entries = []
    for offset in sorted(listed_hits | set(cuts)):
        hit = offset in listed_hits
        entries.append(Entry(offset=offset, cut=offset in cuts, hit=hit,
                             strict=hit and offset in strict_set))
    entries.append(Entry(offset=segment.last, end=True, overflow=overflow))
    return entries


def list_fields(entries):
    end = entries[-1]
    assert end.end and all(not entry.end for entry in entries[:-1])
    hits = Hits(strict=np.array([e.offset for e in entries if e.hit and e.strict], dtype=np.int64),
                loose=np.array([e.offset for e in entries if e.hit], dtype=np.int64))
    cuts = [e.offset for e in entries if e.cut and not e.end]
    return hits, cuts, end.offset, end.overflow


# ----------------------------------------------------------------------
# Commit walk and decision
# ----------------------------------------------------------------------

@dataclass
class Decision:
    kind: str
    steps: int
    cuts: list
    carry_out: int
    rerun_start: int = 0
    rerun_length: int = 0
    walked: list = field(default_factory=list)


def _carry_after(cuts, last, carry):
    if cuts:
        return last - cuts[-1]
    return carry + last + 1


def commit_walk(entries, carry, obj_first):
    """Decision of the commit unit at a segment's turn. carry is the
    number of bytes of the open true chunk before the segment."""
    hits, listed_cuts, last, overflow = list_fields(entries)

    # Segment starts an object
    if obj_first:
        return Decision("accept", 0, list(listed_cuts), _carry_after(listed_cuts, last, 0))

    # Walk from the carry
    # A full list is known up to its last byte, an overflowed one only up
    # to its 64th hit, beyond which a true cut cannot be placed.
    known = int(hits.loose[-1]) if overflow else last
    listed = set(listed_cuts)
    walked = []
    origin = -carry
    first = 0
    while True:
        if overflow and len(walked) == WALK_STEPS:
            break
        cut = find_cut(origin, first, hits, known)
        if cut is None:
            break
        walked.append(cut)
        if cut in listed:
            cuts = walked + [c for c in listed_cuts if c > cut]
            return Decision("accept", len(walked), cuts, _carry_after(cuts, last, carry), walked=list(walked))
        if cut == last:
            break
        origin = cut + 1
        first = cut + 1

    # Walk ended at the segment's end
    if not overflow:
        return Decision("accept-walk", len(walked), list(walked), _carry_after(walked, last, carry),
                        walked=list(walked))

    # Refusal, re-run from the last established cut
    if walked:
        start, length = walked[-1] + 1, 0
    else:
        start, length = 0, carry
    return Decision("refuse", len(walked), list(walked), 0, rerun_start=start, rerun_length=length,
                    walked=list(walked))


def accept_rerun(decision, entries):
    # A re-run list is exact from cmt_start on, so it is accepted as sent.
    _, listed_cuts, last, _ = list_fields(entries)
    cuts = decision.walked + [c for c in listed_cuts if c >= decision.rerun_start]
    if cuts:
        return cuts, last - cuts[-1]
    return cuts, decision.rerun_length + last - decision.rerun_start + 1


# ----------------------------------------------------------------------
# Whole stream
# ----------------------------------------------------------------------

@dataclass
class SegmentResult:
    segment: Segment
    first_list: list
    decision: Decision
    rerun_list: list
    cuts: list


def commit_stream(objects):
    """objects: iterable of (obj, data, strict, loose). Returns the
    segment results in commit order."""
    results = []
    carry = 0
    for obj, data, strict, loose in objects:
        check_masks(strict, loose)
        for segment in segments_of(obj, data, strict, loose):
            entries = engine_list(segment)
            decision = commit_walk(entries, 0 if segment.obj_first else carry, segment.obj_first)
            rerun = []
            if decision.kind == "refuse":
                rerun = engine_list(segment, decision.rerun_start, decision.rerun_length)
                cuts, carry = accept_rerun(decision, rerun)
            else:
                cuts, carry = decision.cuts, decision.carry_out
            results.append(SegmentResult(segment, entries, decision, rerun, cuts))
    return results


def object_cuts(results):
    # The commit unit is not told where an object ends. The emission
    # unit marks an object's last byte from the ring's last flag, so a
    # cut sent for that byte is redundant.
    cuts = {}
    lengths = {}
    order = []
    for result in results:
        segment = result.segment
        if segment.obj_first:
            order.append(segment.obj)
            cuts[segment.obj] = []
        cuts[segment.obj].extend(segment.start + c for c in result.cuts)
        if segment.obj_last:
            lengths[segment.obj] = segment.start + segment.length
    return [(obj, sorted(set(cuts[obj]) | {lengths[obj] - 1})) for obj in order]


# ----------------------------------------------------------------------
# Output stream
# ----------------------------------------------------------------------

@dataclass
class Beat:
    data: bytes
    cut: int
    last: bool


@dataclass(frozen=True)
class Descriptor:
    obj: int
    offset: int
    length: int
    abort: int = 0


def output_stream(objects):
    """Beats and descriptors expected at the egress ports for a list of
    (obj, data, strict, loose), through the segment and commit model."""
    objects = list(objects)
    per_object = dict(object_cuts(commit_stream(objects)))
    beats = []
    descriptors = []
    for obj, data, _, _ in objects:
        cuts = per_object[obj]
        marks = {}
        for cut in cuts:
            marks[cut // BEAT_BYTES] = marks.get(cut // BEAT_BYTES, 0) | (1 << (cut % BEAT_BYTES))
        count = (len(data) + BEAT_BYTES - 1) // BEAT_BYTES
        for index in range(count):
            chunk = bytes(data[index * BEAT_BYTES:(index + 1) * BEAT_BYTES])
            beats.append(Beat(chunk.ljust(BEAT_BYTES, b"\0"), marks.get(index, 0), index == count - 1))
        start = 0
        for cut in cuts:
            descriptors.append(Descriptor(obj, start, cut - start + 1))
            start = cut + 1
    return beats, descriptors

