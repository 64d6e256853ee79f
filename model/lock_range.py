#!/usr/bin/env python3
# =============================================================================
# lock_range.py : timing loop lock range on the nominal channel
# =============================================================================
"""Measures the frequency offsets over which a TIMING setting locks.

    python3 model/lock_range.py [--timing 0x0021] [--expect 286] [--jobs 8]

Each offset of the grid is run from eight starting phases, 1/8 of a sample
apart, on four seeds, for one pass with the integral at 0. The loop counts
as locked at an offset when, at every starting phase, the bit error rate of
outputs 1,024 to 4,031 is at most twice the zero-offset figure. The last 64
outputs are left out because a positive offset runs them past the record.
The range is the widest grid offset for which every offset of both signs up
to it locks. --expect N fails (exit 1) unless the range reaches 1/N.
"""

import argparse
import os
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rre_model as model
import gen_cases
from channel import make_reads

LOCK_FROM   = 1024
END_MARGIN  = 64
ALIGN_SPAN  = 64
SEEDS       = (101, 102, 103, 104)
PHASES      = tuple(k / 8 for k in range(8))
DIVISORS    = (1000, 500, 333, 300, 286, 273, 261, 250, 200, 167, 143)


def errors_from(bits, reads, start):
    truth = reads["bits"]
    estimate = int(reads["times"][start])
    tail = bits[start:]
    best = None
    for lag in range(estimate - ALIGN_SPAN, estimate + ALIGN_SPAN):
        if lag < 0 or lag + len(tail) > len(truth):
            continue
        errors = sum(1 for index, bit in enumerate(tail) if bit != truth[lag + index])
        if best is None or errors < best:
            best = errors
    if best is None:
        raise ValueError("channel bits too short to align the pass")
    return best


def run_one(job):
    timing, offset, phase, seed = job
    reads = make_reads(gen_cases.nominal(offset=offset, phase=phase), seed)
    result = model.run_retry(reads["records"], {model.REG_TIMING: timing}, 0, 4096, 0, 4)
    record = result["passes"][0]
    bits = record["bits"][:len(record["bits"]) - END_MARGIN]
    return {
        "offset": offset,
        "phase":  phase,
        "late":   (errors_from(bits, reads, LOCK_FROM), len(bits) - LOCK_FROM),
        "whole":  (errors_from(bits, reads, 0), len(bits)),
        "slots":  record["slots"],
        "slips":  record["skips"] + record["stalls"],
    }


def main():
    parser = argparse.ArgumentParser(description="timing loop lock range")
    parser.add_argument("--timing", type=lambda text: int(text, 0), default=0x0021)
    parser.add_argument("--expect", type=int, help="fail unless the range reaches 1/N")
    parser.add_argument("--jobs", type=int, default=8)
    arguments = parser.parse_args()

    offsets = [0.0] + [sign / divisor for divisor in DIVISORS for sign in (1, -1)]
    jobs = [(arguments.timing, offset, phase, seed)
            for offset in offsets for phase in PHASES for seed in SEEDS]
    with Pool(arguments.jobs) as pool:
        rows = pool.map(run_one, jobs, chunksize=1)

    zero = [row for row in rows if row["offset"] == 0.0]
    zero_ber = sum(row["whole"][0] for row in zero) / sum(row["whole"][1] for row in zero)
    limit = 2 * zero_ber

    def worst_phase(offset):
        worst = 0.0
        for phase in PHASES:
            picked = [row for row in rows if row["offset"] == offset and row["phase"] == phase]
            errors = sum(row["late"][0] for row in picked)
            count = sum(row["late"][1] for row in picked)
            worst = max(worst, errors / count)
        return worst

    print("TIMING 0x%04X (kp %d, ki %d)" % (arguments.timing, arguments.timing & 0xF,
                                           (arguments.timing >> 4) & 0xF))
    print("zero-offset bit error rate %.5f, lock limit %.5f" % (zero_ber, limit))
    print("%-8s %12s %12s %10s %10s %s" % ("offset", "worst +", "worst -", "slots +", "slips +", "locked"))
    reached = 0
    open_range = True
    for divisor in DIVISORS:
        plus, minus = worst_phase(1 / divisor), worst_phase(-1 / divisor)
        longest = max(row["slots"] for row in rows if row["offset"] == 1 / divisor)
        slips = max(row["slips"] for row in rows if row["offset"] == 1 / divisor)
        locked = plus <= limit and minus <= limit
        if locked and open_range:
            reached = divisor
        else:
            open_range = False
        print("1/%-6d %12.5f %12.5f %10d %10d %s" % (divisor, plus, minus, longest, slips,
                                                    "yes" if locked else "no"))
    if reached:
        print("lock range +-1/%d" % reached)
    else:
        print("lock range below +-1/%d" % DIVISORS[0])

    if arguments.expect:
        if reached and reached <= arguments.expect:
            print("PASS")
            return 0
        print("FAIL: the range does not reach +-1/%d" % arguments.expect)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
