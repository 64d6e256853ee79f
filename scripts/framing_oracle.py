#!/usr/bin/env python3
# =============================================================================
# framing_oracle.py : later passes started on the channel's own line
# =============================================================================
"""Counts the retries of a random sweep whose later passes are framed
otherwise than pass 1 when they start on the channel's own line.

    python3 scripts/framing_oracle.py MODEL_DIR --sweep random_tiny [--taps 4] [--jobs 8]

MODEL_DIR is as for framing_sweep.py, whose sweeps, block framing and
counting this script takes, with the count of the framing rule of
interface section 4. Pass 1 runs as the model runs it. The line
that it keeps is then replaced by one that no later pass can know: the
channel's phase at each update, worked from its offset and the sample
times of the record, set on pass 1's framing by pass 1's mean phase error
(excess phase less the channel's) over its last quarter, and KS from the
channel's offset. The count shows how many retries a start line alone
cannot frame as pass 1, since pass 1's own first blocks may lie near half
a sample from the channel's phase.
"""

import argparse
import os
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import framing_sweep as sweep  # noqa: E402

PASSES = 4


def excess_phase(trace, model):
    """Pass 1's excess phase at each valid z: the phase and its net slips."""
    slips = 0
    excess = []
    for row in trace:
        if row["kind"] == "skip":
            slips += 1
            continue
        if row["kind"] == "stall":
            slips -= 1
        excess.append(row["phase"] + slips * model.PH_ONE)
    return excess


def run_oracle(job):
    seed, offset, phase, first, length = job
    model = sweep.model
    reads = sweep.make_reads(sweep.gen_cases.nominal(offset=offset, phase=phase), seed)
    config = model.decode_config({})
    accumulators = model.Accumulators(config, sweep.taps)
    trace = []
    results = [model.run_pass(reads["records"], config, first, length, accumulators, trace, first=True)]
    excess = excess_phase(trace, model)
    count = len(excess)
    channel = [(-reads["times"][first] * (1 + offset) + offset * u) * model.PH_ONE for u in range(count)]
    tail = range(3 * count // 4, count)
    error = sum(excess[u] - channel[u] for u in tail) / len(tail)
    accumulators.kept_line = max(model.KEPT_LOW, min(model.KEPT_HIGH, round(channel[0] + error)))
    accumulators.kept_integral = round(offset * model.PH_ONE * 64) + 32
    for _ in range(PASSES - 1):
        results.append(model.run_pass(reads["records"], config, first, length, accumulators, None, first=False))
    usable = length - sweep.END_MARGIN if first + length > 4096 - sweep.END_MARGIN else length
    frames = [[frame[0] for frame in sweep.block_offsets(result["bits"], reads, first, usable)]
              for result in results]
    if not frames[0]:
        return seed, False, False, "unframed", False, False
    held = frames[0][-1]
    holds = all(lag == held for lag in frames[0])
    changed = any(any(later[block] != held for block in range(len(later)) if frames[0][block] == held)
                  for later in frames[1:])
    kind, broken = sweep.rule_check([sweep.rule_frames(result["bits"], reads, first, length)
                                     for result in results], length)
    return seed, holds, changed, kind, any(broken), bool(broken[-1])


def main():
    parser = argparse.ArgumentParser(description="later passes on the channel's own line")
    parser.add_argument("model_dir")
    parser.add_argument("--sweep", choices=sorted(sweep.RANDOM_SWEEPS), required=True)
    parser.add_argument("--taps", type=int, choices=(2, 3, 4), default=4, help="CANCEL_TAPS")
    parser.add_argument("--jobs", type=int, default=8)
    arguments = parser.parse_args()

    seeds, windows = sweep.RANDOM_SWEEPS[arguments.sweep]
    jobs = [sweep.random_job(seed, windows) for seed in seeds]
    with Pool(arguments.jobs, initializer=sweep.load, initargs=(arguments.model_dir, arguments.taps)) as pool:
        rows = pool.map(run_oracle, jobs, chunksize=4)
    holds = [row for row in rows if row[1]]
    changed = [row[0] for row in holds if row[2]]
    print("retries %d: pass 1 holds its offset in %d, changed on the channel's own line %d: %s"
          % (len(rows), len(holds), len(changed), " ".join(map(str, changed)) or "none"))
    for kind in ("holds", "slips"):
        broken = [row for row in rows if row[3] == kind and row[4]]
        print("framing rule, blocks of %d, pass 1 %s: broken on the channel's own line in %d (written pass %d): %s"
              % (sweep.RULE_BLOCK, kind, len(broken), sum(row[5] for row in broken),
                 " ".join(str(row[0]) for row in broken) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
