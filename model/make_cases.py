#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_cases.py: writes the testbench case files from the model
# -----------------------------------------------------------------------------

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import egx_model as model  # noqa: E402

# Record kinds, field positions as the testbench reads them
KIND_PARAM      = 1
KIND_RUN        = 2
KIND_ROW        = 3
KIND_TX         = 4
KIND_WRITEBACK  = 5
KIND_CHUNK      = 6
KIND_TX_SAMPLE  = 7
KIND_RET_SAMPLE = 8
KIND_END        = 15


def record(kind, lane=0, chunk=0, peer=0, slot=0, seg=0, low=0):
    return (kind << 60 | lane << 56 | chunk << 50 | peer << 44
            | slot << 31 | seg << 28 | low)


def token_rows(rng, slots):
    rows = rng.sample(range(model.SLOTS), len(slots))
    return {slot: row | rng.randrange(8) << 13 for slot, row in zip(slots, rows)}


def build(counts, row_segments, seed):
    rng = random.Random(seed)
    total = sum(counts.values())
    transfer = model.Transfer(counts, token_rows(rng, range(total)), row_segments)
    transfer.check()
    return transfer


def spread(seed, rows, chunks, peers_per_chunk, row_segments):
    rng = random.Random(seed)
    counts = {}
    for _ in range(rows):
        chunk = rng.choice(chunks)
        peer = rng.randrange(model.PEERS) if peers_per_chunk is None else \
            rng.choice([(chunk * 11 + 5 * k) % model.PEERS for k in range(peers_per_chunk)])
        counts[chunk, peer] = counts.get((chunk, peer), 0) + 1
    return build(counts, row_segments, seed)


# Cases

def case_workload():
    return spread(1, 128, list(range(model.CHUNKS)), 3, 2)


def case_small():
    return spread(3, 24, list(range(16)), 2, 1)


def case_medium():
    return spread(4, 64, list(range(0, 48, 2)), 3, 2)


def case_order():
    # Chunk 0 only for peer 5 and chunk 1 only for peer 9, so chunk 1 can be
    # granted first. Chunk 10 waits on peers 12 and 44, granted in one cycle.
    counts = {(0, 5): 2, (1, 9): 2, (10, 12): 2, (10, 44): 1}
    for chunk in range(2, 10):
        counts[chunk, (chunk * 7) % 64] = 1
    counts[20, 3] = 2
    return build(counts, 1, 5)


def case_sweep():
    counts = {(chunk, (chunk * 7 + 1) % model.PEERS): 1 for chunk in range(model.CHUNKS)}
    return build(counts, 1, 6)


def case_long_run():
    counts = {(2, 3): 2, (5, 17): 300, (9, 40): 3}
    return build(counts, 1, 7)


def case_backpressure():
    counts = {(chunk, (chunk * 5) % 64): 2 for chunk in range(12)}
    counts[7, 33] = 3
    return build(counts, 2, 8)


def case_abort():
    # Chunk 0 alone fills four segments of each stream, so a pair can idle
    # while later chunks wait for their grants.
    counts = {(0, 5): 2, (1, 9): 2, (2, 17): 2, (3, 40): 2, (5, 33): 2}
    return build(counts, 4, 9)


def case_empty_run():
    # Chunk k sends one row to peer k and chunk 60 one row to peer 3, so the
    # runs (60, 17) and (61, 20) have no rows. Chunk 60 also sends a row to
    # every peer of the last word of eight peers and chunk 61 to every peer of
    # the word before it, so that an early record of a run without rows in
    # another word, taken with the wrong word's counts, meets a run with rows.
    counts = {(chunk, chunk): 1 for chunk in range(60)}
    counts[60, 3] = 1
    for peer in range(56, 64):
        counts[60, peer] = 1
        counts[61, peer - 8] = 1
    return build(counts, 1, 10)


def case_empty_run_next():
    # The transfer after empty_run, with rows in the two runs that were empty
    counts = {(1, 2): 1, (60, 17): 2, (61, 20): 1}
    return build(counts, 1, 11)


def case_random(seed, row_segments):
    rng = random.Random(seed)
    rows = max(8, 160 // row_segments)
    chunks = sorted(rng.sample(range(model.CHUNKS), rng.randrange(4, 24)))
    return spread(seed, rows, chunks, None, row_segments)


CASES = {
    "workload":       case_workload,
    "small":          case_small,
    "medium":         case_medium,
    "order":          case_order,
    "sweep":          case_sweep,
    "long_run":       case_long_run,
    "backpressure":   case_backpressure,
    "abort":          case_abort,
    "empty_run":      case_empty_run,
    "empty_run_next": case_empty_run_next,
    "random_11":      lambda: case_random(11, 8),
    "random_12":      lambda: case_random(12, 3),
}


# Output

def records(transfer):
    yield record(KIND_PARAM, low=transfer.row_segments - 1)
    for chunk, peer, _, count in transfer.runs():
        yield record(KIND_RUN, chunk=chunk, peer=peer, low=count)
    for slot, _, _ in transfer.slots():
        yield record(KIND_ROW, slot=slot, low=transfer.rows[slot])
    for plane in range(4):
        pair = plane // 2
        for s in transfer.segments(pair):
            yield record(KIND_TX, lane=plane, chunk=s.chunk, peer=s.peer, slot=s.slot, seg=s.seg)
    for stream in range(2):
        for row, seg, slot, chunk, peer in transfer.writeback(stream):
            yield record(KIND_WRITEBACK, lane=stream, chunk=chunk, peer=peer, slot=slot,
                         seg=seg, low=row)
    for chunk in range(model.CHUNKS):
        yield record(KIND_CHUNK, chunk=chunk, low=transfer.chunk_segments(chunk))
    yield from samples(transfer)
    yield record(KIND_END)


def samples(transfer):
    # A few pattern values let the bench prove that its pattern functions
    # match the model's.
    rng = random.Random(transfer.row_segments * 1000 + len(transfer.counts))
    for _ in range(4):
        xfer = rng.randrange(64)
        slot = rng.randrange(model.SLOTS)
        seg = rng.randrange(8)
        beat = rng.randrange(model.BEATS)
        group = rng.randrange(8)
        value = model.tx_beat(xfer, slot, seg, beat) >> (64 * group) & (1 << 64) - 1
        yield record(KIND_TX_SAMPLE, chunk=xfer, slot=slot, seg=seg, low=beat << 22 | group << 16)
        yield value
        half = rng.randrange(2)
        group = rng.randrange(4)
        value = model.return_flit(xfer, slot, seg, beat, half) >> (64 * group) & (1 << 64) - 1
        yield record(KIND_RET_SAMPLE, chunk=xfer, slot=slot, seg=seg,
                     low=beat << 22 | half << 21 | group << 16)
        yield value


def write_case(name, transfer, folder):
    words = list(records(transfer))
    path = folder / f"{name}.hex"
    with path.open("w") as out:
        out.write(f"// {name}.hex: generated by model/make_cases.py, do not edit\n")
        out.write(f"// {sum(transfer.counts.values())} rows, {len(transfer.counts)} runs, "
                  f"row_segments {transfer.row_segments}, {len(words)} records\n")
        for word in words:
            out.write(f"{word:016x}\n")
    return len(words)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    args = parser.parse_args()
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    for name, make in CASES.items():
        count = write_case(name, make(), folder)
        print(f"{name:14s} {count:6d} records")


if __name__ == "__main__":
    main()
