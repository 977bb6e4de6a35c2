# -----------------------------------------------------------------------------
# egx_model.py: reference model of one egx transfer
# -----------------------------------------------------------------------------

from dataclasses import dataclass

PEERS         = 64
CHUNKS        = 64
SLOTS         = 8192
BEATS         = 64
FLIT_BITS     = 256
BEAT_BITS     = 512

TYPE_DATA     = 1
TYPE_GRANT    = 2
TYPE_RETURN   = 3

TX_SALT       = 0x5BD1E995
RETURN_SALT   = 0xC2B2AE35

# A misframed return payload flit decodes as a grant of this transfer number
# unless a test asks for another one.
POISON_XFER   = 63


@dataclass(frozen=True)
class Segment:
    slot: int
    seg: int
    chunk: int
    peer: int


# Flit and beat contents

def header(kind, xfer, chunk, peer, slot=0, seg=0, half=0):
    return ((kind & 0xF)
            | (xfer & 0x3F) << 4
            | (chunk & 0x3F) << 10
            | (peer & 0x3F) << 16
            | (slot & 0x1FFF) << 22
            | (seg & 0x7) << 35
            | (half & 0x1) << 38)


def tx_word(xfer, slot, seg, beat, index):
    word = ((slot & 0x1FFF) << 19
            | (seg & 0x7) << 16
            | (beat & 0x3F) << 10
            | (index & 0xF) << 6
            | (xfer & 0x3F))
    return word ^ TX_SALT


def tx_beat(xfer, slot, seg, beat):
    value = 0
    for index in range(BEAT_BITS // 32):
        value |= tx_word(xfer, slot, seg, beat, index) << (32 * index)
    return value


def return_flit(xfer, slot, seg, flit, half, poison_xfer=POISON_XFER,
                poison_chunk=0, poison_peer=0):
    value = 0
    for index in range(FLIT_BITS // 32):
        word = ((slot & 0x1FFF) << 19
                | (seg & 0x7) << 16
                | (flit & 0x3F) << 10
                | (half & 0x1) << 9
                | (index & 0x7) << 6
                | (xfer & 0x3F)) ^ RETURN_SALT
        if index == 0:
            # Low bits shaped as a grant header, so that a receive side that
            # loses framing reports a grant that the bench can see.
            grant = header(TYPE_GRANT, poison_xfer, poison_chunk, poison_peer)
            word = (word & ~0x3FFFFF) | grant
        value |= word << (32 * index)
    return value


def writeback_beat(xfer, slot, seg, beat, **poison):
    even = return_flit(xfer, slot, seg, beat, 0, **poison)
    odd = return_flit(xfer, slot, seg, beat, 1, **poison)
    return odd << FLIT_BITS | even


# Abort

def begun_segments(beats):
    # A segment has begun once its beat 0 has been transferred
    return -(-beats // BEATS)


# Transfer

class Transfer:
    def __init__(self, counts, rows, row_segments):
        if not 1 <= row_segments <= 8:
            raise ValueError("row_segments must be 1..8")
        for (chunk, peer), count in counts.items():
            if not (0 <= chunk < CHUNKS and 0 <= peer < PEERS and 0 <= count < 1 << 16):
                raise ValueError(f"bad split entry {chunk},{peer}: {count}")
        self.counts = {key: count for key, count in counts.items() if count}
        self.rows = dict(rows)
        self.row_segments = row_segments

    def runs(self):
        base = 0
        for chunk in range(CHUNKS):
            for peer in range(PEERS):
                count = self.counts.get((chunk, peer), 0)
                if count:
                    yield chunk, peer, base, count
                base += count

    def slot_base(self, chunk, peer):
        base = 0
        for key in sorted(self.counts):
            if key < (chunk, peer):
                base += self.counts[key]
        return base

    def slots(self):
        for chunk, peer, base, count in self.runs():
            for slot in range(base, base + count):
                if slot < SLOTS:
                    yield slot, chunk, peer

    @property
    def overflow(self):
        return sum(self.counts.values()) > SLOTS

    def segments(self, pair):
        for slot, chunk, peer in self.slots():
            if slot % 2 == pair:
                for seg in range(self.row_segments):
                    yield Segment(slot, seg, chunk, peer)

    def tx_headers(self, plane, xfer):
        pair, half = divmod(plane, 2)
        return [header(TYPE_DATA, xfer, s.chunk, s.peer, s.slot, s.seg, half)
                for s in self.segments(pair)]

    def tx_flits(self, plane, xfer):
        pair, half = divmod(plane, 2)
        for s in self.segments(pair):
            yield header(TYPE_DATA, xfer, s.chunk, s.peer, s.slot, s.seg, half)
            for beat in range(BEATS):
                yield tx_beat(xfer, s.slot, s.seg, beat) >> (FLIT_BITS * half) & ((1 << FLIT_BITS) - 1)

    def writeback(self, stream):
        return [(self.rows[s.slot] & 0x1FFF, s.seg, s.slot, s.chunk, s.peer)
                for s in self.segments(stream)]

    def segments_after_abort(self, beats):
        """Segments of each pair sent when the transfer is aborted after the
        given beats have been transferred on each read stream."""
        return [list(self.segments(pair))[:begun_segments(beats[pair])] for pair in (0, 1)]

    def chunk_segments(self, chunk):
        rows = sum(count for (c, _), count in self.counts.items() if c == chunk)
        return rows * self.row_segments

    def chunk_tags(self, chunk):
        return 2 * self.chunk_segments(chunk)

    def peers_of(self, chunk):
        return [peer for (c, peer) in sorted(self.counts) if c == chunk]

    def grants(self):
        return [(chunk, peer) for chunk, peer, _, _ in self.runs()]

    def check(self):
        used = list(self.slots())
        if len({slot for slot, _, _ in used}) != len(used):
            raise AssertionError("slot used twice")
        for slot, _, _ in used:
            if slot not in self.rows:
                raise AssertionError(f"slot {slot} has no token row")
        if len({self.rows[slot] & 0x1FFF for slot, _, _ in used}) != len(used):
            raise AssertionError("two slots share a token row")
        for chunk, peer, base, _ in self.runs():
            if base != self.slot_base(chunk, peer):
                raise AssertionError("prefix sum differs from the running base")
        streams = [list(self.segments(pair)) for pair in (0, 1)]
        for pair, segments in enumerate(streams):
            if any(s.slot % 2 != pair for s in segments):
                raise AssertionError("segment on the wrong pair")
            order = [(s.slot, s.seg) for s in segments]
            if order != sorted(order):
                raise AssertionError("segments leave out of slot order")
        total = sum(len(s) for s in streams)
        if total != sum(self.chunk_segments(c) for c in range(CHUNKS)) and not self.overflow:
            raise AssertionError("segment count differs from the chunk totals")
