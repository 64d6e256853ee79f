#!/usr/bin/env python3
# =============================================================================
# framing_realign.py : the framing rule with each later pass realigned to pass 1
# =============================================================================
"""Counts the framing rule of interface section 4 on the random sweeps of
framing_sweep.py, and on the bench's five listed misses of the rule
(--sweep listed), as the model gives the passes and with every later pass
realigned to pass 1's bits block by block.

    python3 scripts/framing_realign.py MODEL_DIR [--sweep NAME] [--taps 4] [--jobs 8]
                                       [--margin 2] [--ratio 2]

This is a study of a realignment at the output, which the RTL does not
have. Each block of 64 outputs of a later pass L takes a shift d of -1, 0
or +1: bit k of the realigned pass is bit k + d of L, held at the pass's
first or last bit at the window's ends. m(d) counts the outputs k of the
block at which bit k + d of L differs from bit k of pass 1. A block takes
the d of -1 or +1 with the fewer differences where m(d) + MARGIN < m(0)
and RATIO * m(d) < m(0), and 0 otherwise, since a one-bit shift of a run
length limited pattern differs from it only at its transitions. --margin
and --ratio set MARGIN and RATIO (2 and 2; a RATIO of 0 leaves the margin
alone).

For each sweep it prints the retries that break the rule, written pass in
brackets, split as framing_sweep.py splits them (pass 1 holds one framing
or slips), as the model gives the passes and realigned, the retries that
break the rule only once realigned, and the seeds that still break it.
"""

import argparse
import os
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import framing_sweep as sweep  # noqa: E402

# The bench's listed misses of the framing rule, as the case generator
# draws them: seed, offset, phase, window first and length
LISTED = {
    "frame_pullin": (20245, 0.0017910379782235786, 0.9375, 2321, 774),
    "frame_wander": (51914, 0.0033982165934722448, 0.0625, 3319, 476),
    "frame_slip":   (10571, 0.0029164517759838805, 0.9375, 94, 3428),
    "frame_before": (8631, 0.003175101009854644, 0.75, 626, 2728),
    "frame_inside": (165, 1 / 333, 0.125, 17, 3973),
}

BLOCK  = 64
MARGIN = 2
RATIO  = 2


def configure(folder, taps, margin, ratio):
    global MARGIN, RATIO
    MARGIN, RATIO = margin, ratio
    sweep.load(folder, taps)


def realign(pass_one, later):
    """Later pass realigned to pass 1, block by block, and its shifts."""
    length = len(later)
    out = list(later)
    shifts = []
    for start in range(0, length, BLOCK):
        end = min(start + BLOCK, length)
        counts = {}
        for shift in (0, -1, 1):
            counts[shift] = sum(1 for k in range(start, end)
                                if later[min(max(k + shift, 0), length - 1)] != pass_one[k])
        chosen = 0
        for shift in (-1, 1):
            if counts[shift] + MARGIN < counts[0] and RATIO * counts[shift] < counts[0] \
                    and (chosen == 0 or counts[shift] < counts[chosen]):
                chosen = shift
        shifts.append(chosen)
        for k in range(start, end):
            out[k] = later[min(max(k + chosen, 0), length - 1)]
    return out, shifts


def run(job):
    seed, offset, phase, first, length = job
    reads = sweep.make_reads(sweep.gen_cases.nominal(offset=offset, phase=phase), seed)
    result = sweep.model.run_retry(reads["records"], {}, first, length, sweep.PASSES - 1, sweep.taps)
    bits = [record["bits"] for record in result["passes"]]
    frames = [sweep.rule_frames(pass_bits, reads, first, length) for pass_bits in bits]
    realigned = [frames[0]] + [sweep.rule_frames(realign(bits[0], later)[0], reads, first, length)
                               for later in bits[1:]]
    return job, sweep.rule_check(frames, length), sweep.rule_check(realigned, length)


def main():
    parser = argparse.ArgumentParser(description="framing rule with later passes realigned to pass 1")
    parser.add_argument("model_dir")
    parser.add_argument("--sweep", choices=sorted(sweep.RANDOM_SWEEPS) + ["listed"], default="random")
    parser.add_argument("--taps", type=int, choices=(2, 3, 4), default=4, help="CANCEL_TAPS")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--margin", type=int, default=MARGIN)
    parser.add_argument("--ratio", type=int, default=RATIO)
    arguments = parser.parse_args()

    if arguments.sweep == "listed":
        jobs = list(LISTED.values())
    else:
        seeds, windows = sweep.RANDOM_SWEEPS[arguments.sweep]
        jobs = [sweep.random_job(seed, windows) for seed in seeds]
    with Pool(arguments.jobs, initializer=configure,
              initargs=(arguments.model_dir, arguments.taps, arguments.margin, arguments.ratio)) as pool:
        rows = pool.map(run, jobs, chunksize=4)

    counts = {name: {"holds": [0, 0, 0], "slips": [0, 0, 0], "unframed": [0, 0, 0]}
              for name in ("as run", "realigned")}
    worse = []
    remaining = []
    for (seed, offset, phase, first, length), plain, aligned in rows:
        for name, (kind, broken) in (("as run", plain), ("realigned", aligned)):
            counts[name][kind][2] += 1
            if any(broken):
                counts[name][kind][0] += 1
                counts[name][kind][1] += bool(broken[-1])
        if any(aligned[1]):
            remaining.append("%d (%s, %d+%d, blocks %s)" % (
                seed, aligned[0], first, length,
                " ".join(",".join(str(block) for block in blocks) or "-" for blocks in aligned[1])))
            if not any(plain[1]):
                worse.append(seed)
    print("realigned in blocks of %d, a shift taken where m(d) + %d < m(0) and %d m(d) < m(0)"
          % (BLOCK, arguments.margin, arguments.ratio))
    if arguments.sweep == "listed":
        for name, ((seed, _, _, first, length), plain, aligned) in zip(LISTED, rows):
            print("%s (seed %d, %d+%d): blocks that break the rule in passes 2 to 4 as run %s, realigned %s"
                  % (name, seed, first, length,
                     " ".join(",".join(map(str, blocks)) or "-" for blocks in plain[1]),
                     " ".join(",".join(map(str, blocks)) or "-" for blocks in aligned[1])))
    for line in remaining:
        print("broken when realigned: seed %s" % line)
    for name in ("as run", "realigned"):
        rule = counts[name]
        print("%s: pass 1 holds in %d, broken in %d (written pass %d); pass 1 slips in %d, broken in %d "
              "(written pass %d)" % (name, rule["holds"][2], rule["holds"][0], rule["holds"][1],
                                     rule["slips"][2], rule["slips"][0], rule["slips"][1]))
    print("broken only when realigned: %d%s" % (len(worse), (" (seeds %s)" % " ".join(map(str, worse)))
                                                 if worse else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
