#!/usr/bin/env python3
# =============================================================================
# framing_sweep.py : framing of every pass of four-pass retries
# =============================================================================
"""Counts the retries whose later passes are framed otherwise than pass 1.

    python3 scripts/framing_sweep.py MODEL_DIR [--sweep design|held] [--jobs 8]

MODEL_DIR holds rre_model.py, gen_cases.py and channel.py: model/ for
release 1.1, build/eco/src/model for release 1.2. Each retry runs four
passes over the window 0 to 4,095 at the reset settings on the nominal
channel. A pass is framed by the alignment to the channel's bits that gives
the fewest errors over outputs 1,024 to the end less 64, as the lock
criterion aligns. The sweep 'design' is the one of datasheet section 5.6
(offsets -1/286, 0 and +1/286, eight phases, seeds 101 to 103), which the
change was designed on. The sweep 'held' uses seeds 201 and 202, which it
was not, at sixteen phases and five offsets. The sweep 'short' runs
windows of 300, 500, 700 and 1,000 bits, aligned over the second half of
the window. --expect N fails (exit 1) unless exactly N retries change their
framing.
"""

import argparse
import importlib
import os
import sys
from multiprocessing import Pool

LOCK_FROM  = 1024
END_MARGIN = 64
ALIGN_SPAN = 64
PASSES     = 4

SWEEPS = {
    "design": ((4096,), (-1 / 286, 0.0, 1 / 286), tuple(k / 8 for k in range(8)), (101, 102, 103)),
    "held":   ((4096,), (-1 / 286, -1 / 500, 0.0, 1 / 500, 1 / 286), tuple(k / 16 for k in range(16)),
               (201, 202)),
    "short":  ((300, 500, 700, 1000), (-1 / 286, 0.0, 1 / 286), tuple(k / 8 for k in range(8)),
               (301, 302)),
}

model = None
gen_cases = None
make_reads = None


def load(folder):
    global model, gen_cases, make_reads
    sys.path.insert(0, os.path.abspath(folder))
    model = importlib.import_module("rre_model")
    gen_cases = importlib.import_module("gen_cases")
    make_reads = importlib.import_module("channel").make_reads


def alignment(bits, reads, start):
    truth = reads["bits"]
    estimate = int(reads["times"][start])
    tail = bits[start:]
    best = None
    for lag in range(estimate - ALIGN_SPAN, estimate + ALIGN_SPAN):
        if lag < 0 or lag + len(tail) > len(truth):
            continue
        errors = sum(1 for index, bit in enumerate(tail) if bit != truth[lag + index])
        if best is None or errors < best[0]:
            best = (errors, lag - start)
    if best is None:
        raise ValueError("channel bits too short to align the pass")
    return best


def run_one(job):
    length, offset, phase, seed = job
    reads = make_reads(gen_cases.nominal(offset=offset, phase=phase), seed)
    result = model.run_retry(reads["records"], {}, 0, length, PASSES - 1, 4)
    truth = reads["bits"]
    start = LOCK_FROM if length == 4096 else length // 2
    passes = []
    for record in result["passes"]:
        bits = record["bits"][:len(record["bits"]) - END_MARGIN] if length == 4096 else record["bits"]
        late, frame = alignment(bits, reads, start)
        whole = sum(1 for index, bit in enumerate(bits)
                    if 0 <= index + frame < len(truth) and bit != truth[index + frame])
        passes.append({"frame": frame, "late": late, "late_bits": len(bits) - start,
                       "whole": whole, "whole_bits": len(bits),
                       "skips": record["skips"], "stalls": record["stalls"]})
    return length, offset, phase, seed, passes


def main():
    parser = argparse.ArgumentParser(description="framing of later passes")
    parser.add_argument("model_dir")
    parser.add_argument("--sweep", choices=sorted(SWEEPS), default="design")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--expect", type=int, help="fail unless exactly N retries change framing")
    arguments = parser.parse_args()

    load(arguments.model_dir)
    lengths, offsets, phases, seeds = SWEEPS[arguments.sweep]
    jobs = [(length, offset, phase, seed) for length in lengths for offset in offsets
            for phase in phases for seed in seeds]
    with Pool(arguments.jobs, initializer=load, initargs=(arguments.model_dir,)) as pool:
        rows = pool.map(run_one, jobs, chunksize=1)

    changed = 0
    late = [0, 0]
    whole = [0, 0]
    print("%-6s %-9s %-6s %-4s %-14s %-18s %-18s %s" % ("window", "offset", "phase", "seed", "frames",
                                                        "errors late", "errors whole", "skips/stalls"))
    for length, offset, phase, seed, passes in rows:
        frames = [entry["frame"] for entry in passes]
        shifted = any(frame != frames[0] for frame in frames[1:])
        changed += shifted
        last = passes[-1]
        late[0] += last["late"]
        late[1] += last["late_bits"]
        whole[0] += last["whole"]
        whole[1] += last["whole_bits"]
        print("%-6d %+.5f  %.4f %-4d %-14s %-18s %-18s %s%s" % (
            length, offset, phase, seed, ",".join(str(frame) for frame in frames),
            ",".join(str(entry["late"]) for entry in passes),
            ",".join(str(entry["whole"]) for entry in passes),
            " ".join("%d/%d" % (entry["skips"], entry["stalls"]) for entry in passes),
            "  changed" if shifted else ""))

    print("retries %d, framing changed in %d" % (len(rows), changed))
    print("written pass: %d errors in %d bits of the aligned span (%.5f), %d in %d over the pass (%.5f)"
          % (late[0], late[1], late[0] / late[1], whole[0], whole[1], whole[0] / whole[1]))
    if arguments.expect is not None:
        if changed != arguments.expect:
            print("FAIL: %d retries changed framing, %d expected" % (changed, arguments.expect))
            return 1
        print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
