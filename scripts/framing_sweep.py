#!/usr/bin/env python3
# =============================================================================
# framing_sweep.py : framing of every pass of four-pass retries
# =============================================================================
"""Counts the retries whose later passes are framed otherwise than pass 1.

    python3 scripts/framing_sweep.py MODEL_DIR [--sweep NAME] [--taps 4] [--jobs 8]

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

The sweep 'random' runs seeds 8000 to 10919, each with an offset drawn
uniformly within -1/286 to +1/286, one of sixteen phases and a window of
753 to 4,096 bits at a random place, and frames each pass block by block:
every block of 128 outputs (the last one of 32 or more) takes the offset
from output to channel bit index with the fewest errors. A pass that holds
its framing keeps one offset, since its slips give one output for each
channel bit. A retry counts as changed when a later pass takes another
offset than pass 1 in a block where pass 1 is at the offset of its last
block, and by kind: pass 1 holds one offset over the window, or slips
itself. --expect then counts the retries changed where pass 1 holds. The
sweep 'random_short' does the same with seeds 20000 to 21499 and windows
of 497 to 1,100 bits, where pass 1's acquisition takes much of the pass.
The sweeps 'random_held' (seeds 40000 to 41999) and 'random_short_held'
(seeds 30000 to 32999) draw the same way from seeds that no rule was
designed on. 'random_tiny' (seeds 50000 to 51999) and 'random_tiny_held'
(60000 to 61999) draw windows of 256 to 496 bits, and 'random_mini'
(70000 to 71999) windows of 128 to 255 bits, and 'random_micro' (80000
to 81999) windows of 32 to 127 bits. --taps sets CANCEL_TAPS, 2 to 4.

The random sweeps also count the retries that break the framing rule of
interface section 4, framed in blocks of 64 outputs, or over the whole
window where it holds under 128 outputs. A block is checked where pass 1
takes one offset in it and in the blocks on either side; every later pass
must take pass 1's offset there, or, after a slip of pass 1 that comes
after the start of its halves (output n - 2H, datasheet section 5.7),
pass 1's offset at that start. Windows under 32 outputs are not framed,
since so few bits do not fix an alignment among 33.
"""

import argparse
import importlib
import os
import random
import sys
from multiprocessing import Pool

LOCK_FROM  = 1024
END_MARGIN = 64
ALIGN_SPAN = 64
PASSES     = 4

# Block framing of the random sweep
BLOCK          = 128
BLOCK_SHORTEST = 32
BLOCK_SEARCH   = 16
RANDOM_PHASES  = 16
RANDOM_SWEEPS  = {
    "random":       (range(8000, 10920), (753, 4096)),
    "random_short": (range(20000, 21500), (497, 1100)),
    "random_held":       (range(40000, 42000), (753, 4096)),
    "random_short_held": (range(30000, 33000), (497, 1100)),
    "random_tiny":       (range(50000, 52000), (256, 496)),
    "random_tiny_held":  (range(60000, 62000), (256, 496)),
    "random_mini":       (range(70000, 72000), (128, 255)),
    "random_micro":      (range(80000, 82000), (32, 127)),
}

# Framing rule of interface section 4, in blocks of 64 outputs; a window
# under 128 outputs is one block
RULE_BLOCK    = 64
RULE_WHOLE    = 128

SWEEPS = {
    "design": ((4096,), (-1 / 286, 0.0, 1 / 286), tuple(k / 8 for k in range(8)), (101, 102, 103)),
    "held":   ((4096,), (-1 / 286, -1 / 500, 0.0, 1 / 500, 1 / 286), tuple(k / 16 for k in range(16)),
               (201, 202)),
    "short":  ((300, 500, 700, 1000), (-1 / 286, 0.0, 1 / 286), tuple(k / 8 for k in range(8)),
               (301, 302)),
}

model = None
taps = 4
gen_cases = None
make_reads = None


def load(folder, cancel_taps=4):
    global model, gen_cases, make_reads, taps
    taps = cancel_taps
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
    result = model.run_retry(reads["records"], {}, 0, length, PASSES - 1, taps)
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


def random_job(seed, windows):
    draw = random.Random(seed)
    offset = draw.uniform(-1 / 286, 1 / 286)
    phase = draw.randrange(RANDOM_PHASES) / RANDOM_PHASES
    length = draw.randint(*windows)
    first = draw.randint(0, 4096 - length)
    return seed, offset, phase, first, length


def block_offsets(bits, reads, first, usable, block=BLOCK):
    """Offset, errors and size of each block, the offset nearest the block
    before on a tie."""
    truth = reads["bits"]
    estimate = int(reads["times"][first]) - 5
    frames = []
    previous = estimate
    for start in range(0, usable, block):
        part = bits[start:min(start + block, usable)]
        if len(part) < BLOCK_SHORTEST:
            break
        best = None
        for lag in range(estimate - BLOCK_SEARCH, estimate + BLOCK_SEARCH + 1):
            if start + lag < 0 or start + lag + len(part) > len(truth):
                continue
            errors = sum(1 for index, bit in enumerate(part) if bit != truth[start + lag + index])
            key = (errors, abs(lag - previous))
            if best is None or key < best[0]:
                best = (key, lag)
        frames.append((best[1], best[0][0], len(part)))
        previous = best[1]
    return frames


def run_random(job):
    seed, offset, phase, first, length = job
    reads = make_reads(gen_cases.nominal(offset=offset, phase=phase), seed)
    result = model.run_retry(reads["records"], {}, first, length, PASSES - 1, taps)
    usable = length - END_MARGIN if first + length > 4096 - END_MARGIN else length
    return job, [(block_offsets(record["bits"], reads, first, usable), record["skips"], record["stalls"],
                  rule_frames(record["bits"], reads, first, length))
                 for record in result["passes"]]


def rule_frames(bits, reads, first, length):
    """Offsets of the blocks of the framing rule."""
    usable = length - END_MARGIN if first + length > 4096 - END_MARGIN else length
    return [frame[0] for frame in block_offsets(bits, reads, first, usable,
                                                RULE_BLOCK if usable >= RULE_WHOLE else max(usable, 1))]


def rule_check(frames, length):
    """Whether pass 1 holds one offset, and the blocks in which each later
    pass breaks the framing rule. frames holds the block offsets of every
    pass, pass 1 first."""
    pass_one = frames[0]
    if not pass_one:
        return "unframed", [[] for _ in frames[1:]]
    kind = "holds" if all(lag == pass_one[0] for lag in pass_one) else "slips"
    updates = length + 14
    span = updates - 2 * ((3 * updates) >> 3)
    span_block = span // RULE_BLOCK if len(pass_one) > 1 else 0
    return kind, [rule_breaks(pass_one, later, span_block) for later in frames[1:]]


def rule_breaks(pass_one, later, span_block):
    """Blocks of 64 in which a later pass breaks the framing rule.

    A block is checked where pass 1 takes the same offset in it and in the
    blocks on either side, so the blocks at each of pass 1's own slips are
    not. A checked block must take pass 1's offset there; after a slip of
    pass 1 that comes after the start of its halves, it may instead take
    pass 1's offset at the halves' start.
    """
    breaks = []
    kept = pass_one[min(span_block, len(pass_one) - 1)]
    slipped_late = False
    for block, lag in enumerate(pass_one):
        if block > span_block and lag != pass_one[block - 1]:
            slipped_late = True
        if block > 0 and pass_one[block - 1] != lag:
            continue
        if block + 1 < len(pass_one) and pass_one[block + 1] != lag:
            continue
        if later[block] == lag or (slipped_late and later[block] == kept):
            continue
        breaks.append(block)
    return breaks


def random_sweep(arguments):
    seeds, windows = RANDOM_SWEEPS[arguments.sweep]
    jobs = [random_job(seed, windows) for seed in seeds]
    with Pool(arguments.jobs, initializer=load, initargs=(arguments.model_dir, arguments.taps)) as pool:
        rows = pool.map(run_random, jobs, chunksize=4)

    counts = {"holds": 0, "holds changed": 0, "holds written changed": 0, "slips": 0, "slips changed": 0}
    rule = {"holds": [0, 0, 0], "slips": [0, 0, 0], "unframed": [0, 0, 0]}
    rule_seeds = []
    errors = [0, 0]
    print("%-5s %-9s %-6s %-11s %-8s %-24s %s" % ("seed", "offset", "phase", "window", "pass 1",
                                                 "later offsets", "skips/stalls"))
    unframed = 0
    for (seed, offset, phase, first, length), passes in rows:
        if not passes[0][0]:
            unframed += 1
            continue
        pass_one = [frame[0] for frame in passes[0][0]]
        held = pass_one[-1]
        holds = all(lag == held for lag in pass_one)
        changed = [any(frames[block][0] != held for block in range(len(frames)) if pass_one[block] == held)
                   for frames, _, _, _ in passes[1:]]
        rule_kind, broken = rule_check([frames for _, _, _, frames in passes], length)
        rule[rule_kind][2] += 1
        if any(broken):
            rule[rule_kind][0] += 1
            rule[rule_kind][1] += bool(broken[-1])
            rule_seeds.append("%d (%s, %d+%d, blocks %s)" % (
                seed, rule_kind, first, length,
                " ".join(",".join(str(block) for block in blocks) or "-" for blocks in broken)))
        kind = "holds" if holds else "slips"
        counts[kind] += 1
        counts[kind + " changed"] += any(changed)
        if holds:
            counts["holds written changed"] += changed[-1]
        errors[0] += sum(frame[1] for frame in passes[-1][0])
        errors[1] += sum(frame[2] for frame in passes[-1][0])
        if any(changed):
            print("%-5d %+.6f %.4f %4d+%-6d %-8s %-24s %s" % (
                seed, offset, phase, first, length, kind,
                " ".join("%d-%d" % (min(frame[0] for frame in frames), max(frame[0] for frame in frames))
                         for frames, _, _, _ in passes[1:]),
                " ".join("%d/%d" % (skips, stalls) for _, skips, stalls, _ in passes)))

    print("retries %d: pass 1 holds its offset in %d, changed %d (written pass %d); pass 1 slips in %d, "
          "changed %d" % (len(rows), counts["holds"], counts["holds changed"], counts["holds written changed"],
                          counts["slips"], counts["slips changed"]))
    if unframed:
        print("not framed: %d retries keep under %d outputs after the last %d of the record are left out"
              % (unframed, BLOCK_SHORTEST, END_MARGIN))
    print("written pass: %d errors at its block offsets in %d bits" % tuple(errors))
    for line in rule_seeds:
        print("rule broken: seed %s" % line)
    print("framing rule, blocks of %d: pass 1 holds in %d, broken in %d (written pass %d); pass 1 slips in %d, "
          "broken in %d (written pass %d)" % (RULE_BLOCK, rule["holds"][2], rule["holds"][0], rule["holds"][1],
                                              rule["slips"][2], rule["slips"][0], rule["slips"][1]))
    if arguments.expect is not None:
        if counts["holds changed"] != arguments.expect:
            print("FAIL: %d retries changed framing where pass 1 holds, %d expected"
                  % (counts["holds changed"], arguments.expect))
            return 1
        print("PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="framing of later passes")
    parser.add_argument("model_dir")
    parser.add_argument("--sweep", choices=sorted(SWEEPS) + sorted(RANDOM_SWEEPS), default="design")
    parser.add_argument("--taps", type=int, choices=(2, 3, 4), default=4, help="CANCEL_TAPS")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--expect", type=int, help="fail unless exactly N retries change framing")
    arguments = parser.parse_args()

    load(arguments.model_dir, arguments.taps)
    if arguments.sweep in RANDOM_SWEEPS:
        return random_sweep(arguments)
    lengths, offsets, phases, seeds = SWEEPS[arguments.sweep]
    jobs = [(length, offset, phase, seed) for length in lengths for offset in offsets
            for phase in phases for seed in seeds]
    with Pool(arguments.jobs, initializer=load, initargs=(arguments.model_dir, arguments.taps)) as pool:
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
