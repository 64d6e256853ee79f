#!/usr/bin/env python3
# =============================================================================
# framing_search.py : seeds whose pass 1 slips a cycle inside its halves
# =============================================================================
"""Lists the seeds of one channel setting whose pass 1 slips a cycle after
its halves start, with the blocks in which each later pass breaks the
framing rule.

    python3 scripts/framing_search.py MODEL_DIR --offset 1/333 --phase 0.125 \\
        --first 17 --length 3973 --seeds 1-1200 [--taps 4] [--jobs 8]

MODEL_DIR holds the model with the bench's block framing (framing.py with
rule_breaks): build/eco/src/model. Each seed runs a four-pass retry at the
reset settings on the nominal channel and is framed as the bench frames it,
in blocks of 64 around pass 1's offset over its reference span. A seed is
listed when pass 1 takes another offset in a block after the one in which
its halves start; the line gives pass 1's offsets, the written pass's and
the blocks that passes 2, 3 and 4 break, all offsets less pass 1's
reference.
"""

import argparse
import importlib
import os
import sys
from fractions import Fraction
from multiprocessing import Pool

framing = None
gen_cases = None
make_reads = None
taps = 4


def load(folder, cancel_taps):
    global framing, gen_cases, make_reads, taps
    taps = cancel_taps
    sys.path.insert(0, os.path.abspath(folder))
    framing = importlib.import_module("framing")
    gen_cases = importlib.import_module("gen_cases")
    make_reads = importlib.import_module("channel").make_reads
    if not hasattr(framing, "rule_breaks"):
        raise SystemExit("framing_search: %s has no framing rule (framing.rule_breaks)" % folder)


def run_seed(job):
    seed, offset, phase, first, length = job
    reads = make_reads(gen_cases.nominal(offset=offset, phase=phase), seed)
    results = framing.run_retry(reads["records"], {}, first, length, 3, taps)
    usable = framing.usable_outputs(first, length)
    reference = framing.span_offset(results[0]["bits"], reads, first, framing.reference_span(usable))
    frames = [[offset for offset, _ in framing.block_frames(result["bits"], reads, usable, reference)]
              for result in results]
    span_block = framing.halves_start(length) // framing.FRAME_BLOCK
    late = any(frames[0][block] != frames[0][block - 1] for block in range(span_block + 1, len(frames[0])))
    broken = [framing.rule_breaks(frames[0], later, span_block) for later in frames[1:]]
    return seed, late, span_block, [[lag - reference for lag in frame] for frame in frames], broken


def main():
    parser = argparse.ArgumentParser(description="seeds whose pass 1 slips inside its halves")
    parser.add_argument("model_dir")
    parser.add_argument("--offset", required=True, help="samples a bit less 1, as a fraction or a decimal")
    parser.add_argument("--phase", type=float, required=True)
    parser.add_argument("--first", type=int, required=True)
    parser.add_argument("--length", type=int, required=True)
    parser.add_argument("--seeds", required=True, help="FIRST-LAST")
    parser.add_argument("--taps", type=int, choices=(2, 3, 4), default=4, help="CANCEL_TAPS")
    parser.add_argument("--jobs", type=int, default=8)
    arguments = parser.parse_args()

    low, high = (int(value) for value in arguments.seeds.split("-"))
    offset = float(Fraction(arguments.offset))
    jobs = [(seed, offset, arguments.phase, arguments.first, arguments.length) for seed in range(low, high + 1)]
    with Pool(arguments.jobs, initializer=load, initargs=(arguments.model_dir, arguments.taps)) as pool:
        rows = pool.map(run_seed, jobs, chunksize=2)
    listed = [row for row in rows if row[1]]
    for seed, _, span_block, frames, broken in listed:
        print("seed %d: halves from block %d; pass 1 %s; written pass %s; broken in blocks %s" % (
            seed, span_block, " ".join("%+d" % lag for lag in frames[0]),
            " ".join("%+d" % lag for lag in frames[-1]),
            " / ".join(",".join(map(str, blocks)) or "none" for blocks in broken)))
    print("seeds %d: pass 1 slips after its halves start in %d, of which %d break the framing rule"
          % (len(rows), len(listed), sum(1 for row in listed if any(row[4]))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
