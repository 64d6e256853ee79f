#!/usr/bin/env python3
# =============================================================================
# rre_model.py : bit-exact reference model of the replay datapath
# =============================================================================
"""Reference model of Unzha-RRE, one slot per cycle, exact to the bit.

    python3 model/rre_model.py --table
    python3 model/rre_model.py tests/cases/workload
    python3 model/rre_model.py tests/cases/workload --trace 3

With a case folder the model replays records.hex under config.hex and
seq.hex and compares its output words and coefficient readback with
expect.hex and coef.hex (exit status 1 on a mismatch or a missing file).
--trace N prints every slot of pass N (from 0) instead. --taps sets
CANCEL_TAPS (default 3). From Python, run_retry() returns the words, the
readback and the per-pass results.
"""

import argparse
import math
import os
import sys
from fractions import Fraction

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

RECORD_SAMPLES = 4096
SURVIVOR_DEPTH = 16
RELEASE_DELAY  = SURVIVOR_DEPTH - 1
PH_ONE         = 16384
PH_HIGH        = 18432
PH_LOW         = -2048
STEP_LIMIT     = 128
INTEGRAL_MIN   = -8192
INTEGRAL_MAX   = 8191
ACC_MIN        = -(1 << 17)
ACC_MAX        = (1 << 17) - 1
PM_MASK        = (1 << 14) - 1
PM_HALF        = 1 << 13
Q_MIN          = -4
Q_MAX          = 36
FROZEN         = 15

# Slot kinds
SAMPLE = 0
SKIP   = 1
STALL  = 2
KIND_NAMES = ("sample", "skip", "stall")

# Slots from an update to its first use. The accumulators load in cycle 9
# and are read in cycles 1 (canceller), 5 (equalizer) and 7 (levels), and
# the phase register loads in cycle 6 and is read in cycle 0.
CANCEL_LAG = 9
EQ_LAG     = 5
T0_LAG     = 3
LOOP_LAG   = 7

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

REG_CANCEL      = 0x02
REG_EQUALIZER   = 0x03
REG_EQ_MAIN     = 0x04
REG_TARGET      = 0x05
REG_TARGET_INIT = 0x06
REG_DETECTOR    = 0x07
REG_ERASE       = 0x08
REG_TIMING      = 0x09
REG_PHASE_INIT  = 0x0A

RESET_VALUES = {
    REG_CANCEL:      0x00A7,
    REG_EQUALIZER:   0x000C,
    REG_EQ_MAIN:     0x0400,
    REG_TARGET:      0x0040,
    REG_TARGET_INIT: 0x0020,
    REG_DETECTOR:    0x0048,
    REG_ERASE:       0x0004,
    REG_TIMING:      0x0021,
    REG_PHASE_INIT:  0x0000,
}

CONFIG_NAMES = {
    REG_CANCEL:      "CANCEL",
    REG_EQUALIZER:   "EQUALIZER",
    REG_EQ_MAIN:     "EQ_MAIN",
    REG_TARGET:      "TARGET",
    REG_TARGET_INIT: "TARGET_INIT",
    REG_DETECTOR:    "DETECTOR",
    REG_ERASE:       "ERASE",
    REG_TIMING:      "TIMING",
    REG_PHASE_INIT:  "PHASE_INIT",
}

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, low, high):
    if value < low:
        return low
    if value > high:
        return high
    return value


def sat_bits(value, bits):
    limit = 1 << (bits - 1)
    return saturate(value, -limit, limit - 1)


def decode_config(registers):
    """Fields of the configuration registers, reset values where unset."""
    values = dict(RESET_VALUES)
    values.update(registers)
    cancel = values[REG_CANCEL]
    detector = values[REG_DETECTOR]
    timing = values[REG_TIMING]
    phase_init = signed(values[REG_PHASE_INIT], 16)
    if not PH_LOW <= phase_init <= PH_HIGH:
        raise ValueError("PHASE_INIT %d outside %d to %d"
                         % (phase_init, PH_LOW, PH_HIGH))
    return {
        "enable":      [(cancel >> j) & 1 for j in range(3)],
        "sh_c":        (cancel >> 4) & 0xF,
        "sh_e":        values[REG_EQUALIZER] & 0xF,
        "eq_main":     signed(values[REG_EQ_MAIN], 12),
        "t1":          signed(values[REG_TARGET], 10),
        "t0_init":     signed(values[REG_TARGET_INIT], 10),
        "sh_t":        detector & 0xF,
        "rel_shift":   (detector >> 4) & 0xF,
        "erase":       values[REG_ERASE] & 0xFFF,
        "kp":          timing & 0xF,
        "ki":          (timing >> 4) & 0xF,
        "phase_init":  phase_init,
    }


# -----------------------------------------------------------------------------
# Interpolator table
# -----------------------------------------------------------------------------

def round_half_up(value):
    return math.floor(value + Fraction(1, 2))


def interpolator_row(q):
    mu = Fraction(q, 32)
    h0 = -mu * (mu - 1) * (mu - 2) / 6
    h1 = (mu + 1) * (mu - 1) * (mu - 2) / 2
    h2 = -(mu + 1) * mu * (mu - 2) / 2
    h3 = (mu + 1) * mu * (mu - 1) / 6
    return tuple(round_half_up(h * 128) for h in (h0, h1, h2, h3))


INTERPOLATOR = [interpolator_row(q) for q in range(Q_MIN, Q_MAX + 1)]


def print_table(stream):
    def literal(value):
        text = "9'sd%d" % abs(value)
        return ("-" + text) if value < 0 else text

    for q in range(Q_MIN, Q_MAX + 1):
        assignments = " ".join("%-15s" % ("h%d = %s;" % (k, literal(h)))
                               for k, h in enumerate(INTERPOLATOR[q - Q_MIN]))
        stream.write("7'h%02X: begin %s end  // q = %d\n" % (q & 0x7F, assignments, q))


# -----------------------------------------------------------------------------
# Detector trellis
# -----------------------------------------------------------------------------

# States 000, 001, 011, 100, 110, 111 (oldest bit first)
STATE_NEWEST = (0, 1, 1, 0, 0, 1)
ONE_STATES   = (1, 2, 5)
ZERO_STATES  = (0, 3, 4)

# Per state: (predecessor, level), first listed wins a tie
PREDECESSORS = (
    ((0, 0), (3, 1)),
    ((0, 1), (3, 4)),
    ((1, 3),),
    ((4, 3),),
    ((2, 2), (5, 5)),
    ((2, 5), (5, 6)),
)

# Per state: (level, gradient a' + d') of each outgoing branch, bit 0 first
SUCCESSORS = (
    ((0, -2), (1, 0)),
    ((3, 0),),
    ((2, -2), (5, 0)),
    ((1, 0), (4, 2)),
    ((3, 0),),
    ((5, 0), (6, 2)),
)


def pm_below(a, b):
    return ((a - b) & PM_MASK) >= PM_HALF


def best_state(metrics, states=range(6)):
    best = None
    for state in states:
        if best is None or pm_below(metrics[state], metrics[best]):
            best = state
    return best


def level_values(t0, t1):
    return (-2 * t0 - 2 * t1, -2 * t1, -2 * t0 + 2 * t1, 0,
            2 * t0 - 2 * t1, 2 * t1, 2 * t0 + 2 * t1)


# -----------------------------------------------------------------------------
# Retry
# -----------------------------------------------------------------------------

class Accumulators:
    """Coefficient and integral state of one retry."""

    def __init__(self, config, taps):
        self.taps = taps
        self.cancel = [[0] * taps for _ in range(3)]
        self.equalizer = [0] * 7
        self.equalizer[3] = config["eq_main"] << 6
        self.t0 = config["t0_init"] << 8
        self.integral = 0

    def readback(self):
        values = []
        for j in range(3):
            for i in range(4):
                values.append((self.cancel[j][i] >> 10) if i < self.taps else 0)
        values += [acc >> 6 for acc in self.equalizer]
        values.append(self.t0 >> 8)
        values.append(self.integral)
        return [value & 0xFFFF for value in values]

    def coefficients(self):
        return {
            "c":  [[acc >> 10 for acc in row] for row in self.cancel],
            "w":  [acc >> 6 for acc in self.equalizer],
            "t0": self.t0 >> 8,
            "integral": self.integral,
        }


def apply_cancel(accumulators, update, active, shift):
    if shift != FROZEN:
        sign = update[1]
        vector = update[2]
        for j in active:
            row = accumulators.cancel[j]
            samples = vector[j]
            for i in range(accumulators.taps):
                delta = (samples[i] << 10) >> shift
                row[i] = saturate(row[i] + sign * delta, ACC_MIN, ACC_MAX)
    if update[5] is not None:
        update[5]["cancel"] = [list(row) for row in accumulators.cancel]


def apply_equalizer(accumulators, update, shift):
    if shift != FROZEN:
        sign = update[1]
        vector = update[3]
        taps = accumulators.equalizer
        for i in range(7):
            delta = (vector[i] << 6) >> shift
            taps[i] = saturate(taps[i] - sign * delta, ACC_MIN, ACC_MAX)
    if update[5] is not None:
        update[5]["equalizer"] = list(accumulators.equalizer)


def apply_t0(accumulators, update, shift):
    if shift != FROZEN:
        delta = (update[4] << 8) >> shift
        accumulators.t0 = saturate(accumulators.t0 + update[1] * delta, ACC_MIN, ACC_MAX)
    if update[5] is not None:
        update[5]["t0"] = accumulators.t0


def run_pass(records, config, window_first, window_len, accumulators, trace=None):
    """One replay pass. Returns the bits, codes and slot counts of the pass."""
    taps = accumulators.taps
    enable = config["enable"]
    active = [j for j in range(3) if enable[j]]
    t1 = config["t1"]
    sh_c = config["sh_c"]
    sh_e = config["sh_e"]
    sh_t = config["sh_t"]
    kp = config["kp"]
    ki = config["ki"]
    erase = config["erase"]
    rel_shift = config["rel_shift"]
    phase_init = config["phase_init"]
    cancel_acc = accumulators.cancel
    eq_acc = accumulators.equalizer
    target, inner, outer, layer = records

    # Windows and trellis emptied
    lines = [[0] * (taps + 4) for _ in range(3)]
    no_update = tuple([0] * taps)
    zero_vector = (no_update, no_update, no_update)
    window_r = [0, 0, 0, 0]
    window_past = [0, 0, 0, 0]
    window_vector = [zero_vector] * 4
    z_window = [0] * 7
    z_prev = 0
    z_prev_valid = False
    metrics = [0] * 6
    survivors = [0] * 6

    # Loop state
    phase = phase_init
    phase_after = []
    slip_after = []

    # Updates in flight and each group's next one
    updates = []
    cancel_next = 0
    eq_next = 0
    t0_next = 0

    bits = []
    codes = []
    reliabilities = []
    need = window_len + RELEASE_DELAY
    issued = 0
    sample_index = window_first
    slot = 0
    skips = 0
    stalls = 0
    step = 0

    while issued < need:

        # Cycle 0, slot kind and phase
        if slot >= LOOP_LAG:
            slot_phase = phase_after[slot - LOOP_LAG]
            slip = slip_after[slot - LOOP_LAG]
        else:
            slot_phase = phase_init
            slip = 0
        if slip > 0:
            kind = SKIP
            skips += 1
        elif slip < 0:
            kind = STALL
            stalls += 1
            issued += 1
        else:
            kind = SAMPLE
            issued += 1
        row = None
        if trace is not None:
            row = {"slot": slot, "kind": KIND_NAMES[kind], "phase": slot_phase}
            trace.append(row)

        # Cycles 1 and 2, canceller
        takes_sample = kind != STALL
        if takes_sample:
            index = sample_index
            sample_index += 1
            if index < RECORD_SAMPLES:
                past = 0
                x_target = target[index]
            else:
                past = 1
                x_target = 0

            # Neighbors one sample ahead
            ahead = index + 1
            if ahead < RECORD_SAMPLES:
                x_new = (inner[ahead], outer[ahead], layer[ahead])
            else:
                x_new = (0, 0, 0)

            while cancel_next < len(updates) and updates[cancel_next][0] <= slot - CANCEL_LAG:
                apply_cancel(accumulators, updates[cancel_next], active, sh_c)
                cancel_next += 1

            total = 128 * x_target
            vector = []
            for j in range(3):
                if enable[j]:
                    line = lines[j]
                    coefficients = cancel_acc[j]
                    total -= (coefficients[0] >> 10) * x_new[j]
                    for i in range(1, taps):
                        total -= (coefficients[i] >> 10) * line[i - 1]
                    vector.append(tuple(line[4:]))
                    line.insert(0, x_new[j])
                    line.pop()
                else:
                    vector.append(no_update)
            vector = tuple(vector)
            r = sat_bits((total + 64) >> 7, 8)
            if row is not None:
                row["index"] = index
                row["x"] = (x_target,) + x_new
                row["r"] = r

            # Cycle 3, window shift
            window_r = window_r[1:] + [r]
            window_past = window_past[1:] + [past]
            window_vector = window_vector[1:] + [vector]

        if kind == SKIP:
            phase_after.append(phase)
            slip_after.append(0)
            slot += 1
            continue

        # Cycles 3 and 4, interpolator
        q = (slot_phase + 256) >> 9
        h = INTERPOLATOR[q - Q_MIN]
        z = sat_bits((h[0] * window_r[0] + h[1] * window_r[1]
                      + h[2] * window_r[2] + h[3] * window_r[3] + 32) >> 6, 10)
        z_past = window_past[3]
        z_cancel_vector = window_vector[3]

        # Cycle 5, timing error
        error_valid = z_prev_valid
        if error_valid:
            timing_error = (z_prev if z >= 0 else -z_prev) - (z if z_prev >= 0 else -z)
        z_prev = z
        z_prev_valid = True

        # Cycles 5 and 6, equalizer
        while eq_next < len(updates) and updates[eq_next][0] <= slot - EQ_LAG:
            apply_equalizer(accumulators, updates[eq_next], sh_e)
            eq_next += 1
        z_window.pop()
        z_window.insert(0, z)
        total = 0
        for i in range(7):
            total += (eq_acc[i] >> 6) * z_window[i]
        y = sat_bits((total + 512) >> 10, 10)
        z_vector = tuple(z_window)

        # Cycle 6, phase loop
        slip = 0
        if error_valid:
            integral = accumulators.integral
            if ki != FROZEN:
                integral = saturate(integral + ((timing_error << 6) >> ki),
                                    INTEGRAL_MIN, INTEGRAL_MAX)
                accumulators.integral = integral
            proportional = (timing_error >> kp) if kp != FROZEN else 0
            phase_step = saturate(proportional + (integral >> 6), -STEP_LIMIT, STEP_LIMIT)
            phase += phase_step
            if phase > PH_HIGH:
                phase -= PH_ONE
                slip = 1
            elif phase < PH_LOW:
                phase += PH_ONE
                slip = -1
        phase_after.append(phase)
        slip_after.append(slip)

        # Cycle 7, levels, branch metrics, better outgoing branches
        while t0_next < len(updates) and updates[t0_next][0] <= slot - T0_LAG:
            apply_t0(accumulators, updates[t0_next], sh_t)
            t0_next += 1
        t0 = accumulators.t0 >> 8
        levels = level_values(t0, t1)
        errors = [y - level for level in levels]
        branch = [min(abs(error), 1023) for error in errors]
        choice = []
        for successors in SUCCESSORS:
            if len(successors) == 2 and branch[successors[1][0]] < branch[successors[0][0]]:
                choice.append(successors[1])
            else:
                choice.append(successors[0])

        # Cycle 8, tentative decision from the metrics before the ACS
        tentative = choice[best_state(metrics)]
        error_sign = 1 if errors[tentative[0]] < 0 else 0
        gradient = tentative[1]

        # Cycle 8, ACS
        new_metrics = [0] * 6
        new_survivors = [0] * 6
        for state in range(6):
            predecessors = PREDECESSORS[state]
            source, level = predecessors[0]
            metric = (metrics[source] + branch[level]) & PM_MASK
            if len(predecessors) == 2:
                other, other_level = predecessors[1]
                candidate = (metrics[other] + branch[other_level]) & PM_MASK
                if pm_below(candidate, metric):
                    source = other
                    metric = candidate
            new_metrics[state] = metric
            new_survivors[state] = ((survivors[source] << 1) | STATE_NEWEST[state]) & 0xFFFF
        metrics = new_metrics
        survivors = new_survivors

        # Reliability of this step's bit
        best_one = best_state(metrics, ONE_STATES)
        best_zero = best_state(metrics, ZERO_STATES)
        distance = min(abs(signed(metrics[best_one] - metrics[best_zero], 14)), 4095)
        if distance < erase or z_past:
            reliabilities.append(0)
        else:
            reliabilities.append(min(7, max(1, distance >> rel_shift)))

        # Bit release
        if step >= RELEASE_DELAY:
            bits.append((survivors[best_state(metrics)] >> RELEASE_DELAY) & 1)
            codes.append(reliabilities[step - RELEASE_DELAY])
        step += 1

        # Cycle 9, every accumulator, applied by each group at its own lag
        updates.append((slot, -1 if error_sign else 1, z_cancel_vector, z_vector, gradient, row))

        if row is not None:
            row.update({"q": q, "z": z, "y": y, "t0_used": t0, "error_sign": error_sign,
                        "gradient": gradient, "distance": distance, "past": z_past})
            if error_valid:
                row.update({"e_t": timing_error, "step": phase_step,
                            "integral": accumulators.integral, "phase_next": phase})
        slot += 1

    # Drain the updates still in flight
    for update in updates[cancel_next:]:
        apply_cancel(accumulators, update, active, sh_c)
    for update in updates[eq_next:]:
        apply_equalizer(accumulators, update, sh_e)
    for update in updates[t0_next:]:
        apply_t0(accumulators, update, sh_t)

    return {
        "bits": bits[:window_len],
        "codes": codes[:window_len],
        "slots": slot,
        "skips": skips,
        "stalls": stalls,
    }


def pack_words(bits, codes):
    words = []
    for first in range(0, len(bits), 8):
        word = 0
        for k, bit in enumerate(bits[first:first + 8]):
            word |= ((codes[first + k] << 1) | bit) << (4 * k)
        words.append(word)
    return words


def run_retry(records, registers, window_first, window_len, passes, taps=3,
              trace_pass=None):
    """Whole retry of passes + 1 passes (passes is seq_passes).

    records holds four lists of 4096 signed samples (target, inner, outer,
    layer) and registers the configuration writes, {address: value}.
    """
    if not 2 <= taps <= 4:
        raise ValueError("CANCEL_TAPS must be 2 to 4")
    if not 1 <= window_len <= RECORD_SAMPLES or window_first + window_len > RECORD_SAMPLES:
        raise ValueError("window refused")
    config = decode_config(registers)
    accumulators = Accumulators(config, taps)
    results = []
    for number in range(passes + 1):
        trace = [] if number == trace_pass else None
        result = run_pass(records, config, window_first, window_len, accumulators, trace)
        result.update(accumulators.coefficients())
        if trace is not None:
            result["trace"] = trace
        results.append(result)
    last = results[-1]
    return {
        "words": pack_words(last["bits"], last["codes"]),
        "readback": accumulators.readback(),
        "passes": results,
        "config": config,
    }


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def read_case(folder):
    pairs = read_hex(os.path.join(folder, "records.hex"))
    if len(pairs) != 4 * RECORD_SAMPLES // 2:
        raise ValueError("records.hex holds %d pairs" % len(pairs))
    records = []
    for record in range(4):
        samples = []
        for pair in pairs[record * 2048:(record + 1) * 2048]:
            samples.append(signed(pair, 8))
            samples.append(signed(pair >> 8, 8))
        records.append(samples)
    registers = {}
    for command in read_hex(os.path.join(folder, "config.hex")):
        if not command >> 23:
            raise ValueError("config.hex holds a read command")
        registers[(command >> 16) & 0x7F] = command & 0xFFFF
    sequence = read_hex(os.path.join(folder, "seq.hex"))
    if len(sequence) != 3:
        raise ValueError("seq.hex holds %d values" % len(sequence))
    return records, registers, sequence[0], sequence[1], sequence[2]


TRACE_COLUMNS = (
    ("slot", 5), ("kind", 7), ("index", 6), ("xt", 5), ("xi", 5), ("xo", 5), ("xl", 5),
    ("phase", 7), ("q", 4), ("r", 5), ("z", 5), ("y", 5), ("es", 3), ("e_t", 6),
    ("step", 5), ("integral", 9), ("phase'", 7),
)


def print_trace(trace, stream):
    header = "".join(name.rjust(width) for name, width in TRACE_COLUMNS)
    stream.write(header + "  cancel acc (inner | outer | layer) | equalizer acc | t0 acc\n")
    for row in trace:
        x = row.get("x", ("-",) * 4)
        values = (row["slot"], row["kind"], row.get("index", "-"), x[0], x[1], x[2], x[3],
                  row["phase"], row.get("q", "-"), row.get("r", "-"), row.get("z", "-"),
                  row.get("y", "-"), row.get("error_sign", "-"), row.get("e_t", "-"),
                  row.get("step", "-"), row.get("integral", "-"), row.get("phase_next", "-"))
        line = "".join(str(value).rjust(width) for value, (_, width) in zip(values, TRACE_COLUMNS))
        if "cancel" in row:
            cancel = " | ".join(" ".join(str(v) for v in taps) for taps in row["cancel"])
            equalizer = " ".join(str(v) for v in row["equalizer"])
            line += "  %s | %s | %d" % (cancel, equalizer, row["t0"])
        stream.write(line + "\n")


def main():
    parser = argparse.ArgumentParser(description="Unzha-RRE reference model")
    parser.add_argument("case", nargs="?", help="case folder")
    parser.add_argument("--table", action="store_true", help="print the interpolator table")
    parser.add_argument("--trace", type=int, metavar="N", help="trace pass N")
    parser.add_argument("--taps", type=int, default=4, help="CANCEL_TAPS")
    arguments = parser.parse_args()

    if arguments.table:
        print_table(sys.stdout)
        return 0
    if not arguments.case:
        parser.error("a case folder or --table is needed")

    records, registers, first, length, passes = read_case(arguments.case)
    if arguments.trace is not None and not 0 <= arguments.trace <= passes:
        parser.error("the retry has %d passes" % (passes + 1))
    result = run_retry(records, registers, first, length, passes, arguments.taps,
                       trace_pass=arguments.trace)
    if arguments.trace is not None:
        print_trace(result["passes"][arguments.trace]["trace"], sys.stdout)
        return 0

    expected_words = read_hex(os.path.join(arguments.case, "expect.hex"))
    expected_coef = read_hex(os.path.join(arguments.case, "coef.hex"))
    failures = 0
    if expected_words != result["words"]:
        failures += 1
        print("FAIL output words differ from expect.hex")
    if expected_coef != result["readback"]:
        failures += 1
        print("FAIL readback differs from coef.hex")
    for number, pass_result in enumerate(result["passes"]):
        print("pass %d: %d slots, %d skips, %d stalls"
              % (number, pass_result["slots"], pass_result["skips"], pass_result["stalls"]))
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
