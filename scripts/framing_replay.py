#!/usr/bin/env python3
# =============================================================================
# framing_replay.py : later passes at pass 1's own sampling points
# =============================================================================
"""Counts the retries of a random sweep whose later passes break the
framing rule when they sample exactly where pass 1 sampled.

    python3 scripts/framing_replay.py MODEL_DIR --sweep random_tiny [--taps 4] [--jobs 8]

MODEL_DIR is as for framing_sweep.py, whose sweeps, block framing and
counting this script takes. Pass 1 runs as the model runs it, and every
later pass then takes pass 1's slot kinds and slot phases, slot by slot,
in place of its own loop: it interpolates the same samples at the same
points, and differs from pass 1 only by the coefficients that it reuses
and goes on adapting. No timing rule can keep a later pass nearer to
pass 1, so the count shows the retries that following pass 1 alone does
not frame as pass 1 block by block.

The replaying pass is made from the model's own run_pass by three text
edits, each of which must be found once, or the script stops.
"""

import argparse
import inspect
import os
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import framing_sweep as sweep  # noqa: E402

PASSES = 4

# (text of run_pass, its replacement)
EDITS = (
    # the slot's kind and phase come from pass 1 in a later pass
    ("""        if slot >= LOOP_LAG:
            slot_phase = phase_after[slot - LOOP_LAG]
            slip = slip_after[slot - LOOP_LAG]""",
     """        if not first:
            slot_phase, slip = replay[slot] if slot < len(replay) else (replay[-1][0], 0)
        elif slot >= LOOP_LAG:
            slot_phase = phase_after[slot - LOOP_LAG]
            slip = slip_after[slot - LOOP_LAG]"""),
    # pass 1 records them
    ("""        row = None
        if trace is not None:""",
     """        if first:
            replay.append((slot_phase, slip))
        row = None
        if trace is not None:"""),
    ("def run_pass(records, config, window_first, window_len, accumulators, trace=None, first=True):",
     "def run_pass(records, config, window_first, window_len, accumulators, trace=None, first=True, replay=None):"),
)

replay_pass = None


def load(folder, taps):
    global replay_pass
    sweep.load(folder, taps)
    source = inspect.getsource(sweep.model.run_pass)
    for old, new in EDITS:
        if source.count(old) != 1:
            raise SystemExit("framing_replay: run_pass of %s does not hold the text to edit:\n%s" % (folder, old))
        source = source.replace(old, new)
    space = dict(vars(sweep.model))
    exec(compile(source, "run_pass (replaying)", "exec"), space)
    replay_pass = space["run_pass"]


def run_replay(job):
    seed, offset, phase, first, length = job
    model = sweep.model
    reads = sweep.make_reads(sweep.gen_cases.nominal(offset=offset, phase=phase), seed)
    config = model.decode_config({})
    accumulators = model.Accumulators(config, sweep.taps)
    slots = []
    results = [replay_pass(reads["records"], config, first, length, accumulators, None, True, slots)]
    for _ in range(PASSES - 1):
        results.append(replay_pass(reads["records"], config, first, length, accumulators, None, False, slots))
    kind, broken = sweep.rule_check([sweep.rule_frames(result["bits"], reads, first, length)
                                     for result in results], length)
    return seed, kind, any(broken), bool(broken[-1])


def main():
    parser = argparse.ArgumentParser(description="later passes at pass 1's sampling points")
    parser.add_argument("model_dir")
    parser.add_argument("--sweep", choices=sorted(sweep.RANDOM_SWEEPS), required=True)
    parser.add_argument("--taps", type=int, choices=(2, 3, 4), default=4, help="CANCEL_TAPS")
    parser.add_argument("--jobs", type=int, default=8)
    arguments = parser.parse_args()

    load(arguments.model_dir, arguments.taps)
    seeds, windows = sweep.RANDOM_SWEEPS[arguments.sweep]
    jobs = [sweep.random_job(seed, windows) for seed in seeds]
    with Pool(arguments.jobs, initializer=load, initargs=(arguments.model_dir, arguments.taps)) as pool:
        rows = pool.map(run_replay, jobs, chunksize=4)
    for kind in ("holds", "slips", "unframed"):
        runs = [row for row in rows if row[1] == kind]
        broken = [row for row in runs if row[2]]
        print("framing rule, blocks of %d, pass 1 %s in %d of %d: broken at pass 1's sampling points in %d "
              "(written pass %d): %s" % (sweep.RULE_BLOCK, kind, len(runs), len(rows), len(broken),
                                        sum(row[3] for row in broken),
                                        " ".join(str(row[0]) for row in broken) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
