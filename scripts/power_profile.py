#!/usr/bin/env python3
# =============================================================================
# power_profile.py : sign-off power by group, unit, bank and gate
# =============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

TOLERANCE = 0.001


def fail(message):
    print("error: " + message)
    print("FAIL")
    sys.exit(1)


def read_lines(path):
    if not path.is_file():
        fail("%s cannot be read" % path)
    try:
        return path.read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail("%s cannot be read: %s" % (path, error))


def plain(name):
    return name.replace("\\", "")


parser = argparse.ArgumentParser(description="Profile a sign-off run's power by group, unit, register bank and clock gate.")
parser.add_argument("run", type=Path, help="sign-off run folder")
parser.add_argument("--registers", type=Path, required=True, help="synthesis register map")
parser.add_argument("--tree", type=Path, required=True, help="table of scripts/clock_tree_dump.tcl")
parser.add_argument("--out", type=Path, help="report file")
arguments = parser.parse_args()
if arguments.out and arguments.out.exists():
    arguments.out.unlink()

# -----------------------------------------------------------------------------
# Sign-off total
# -----------------------------------------------------------------------------

report_path = arguments.run / "report.json"
try:
    signoff = json.loads("\n".join(read_lines(report_path)))
    signoff_mw = float(signoff["figures"]["power_mw"])
except (ValueError, KeyError, TypeError) as error:
    fail("%s: no power_mw figure (%s)" % (report_path, error))

# -----------------------------------------------------------------------------
# Instance power
# -----------------------------------------------------------------------------

power_path = arguments.run / "power" / "instances.tsv"
lines = read_lines(power_path)
if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
    fail("%s: unexpected header" % power_path)
cells = {}
for number, line in enumerate(lines[1:], 2):
    fields = line.split("\t")
    try:
        if len(fields) != 6:
            raise ValueError("%d fields" % len(fields))
        internal, switching, leakage, total = (float(field) for field in fields[2:])
    except ValueError as error:
        fail("%s:%d cannot be parsed (%s)" % (power_path, number, error))
    if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
        fail("%s:%d: the total is not the sum of its parts" % (power_path, number))
    name = plain(fields[0])
    if name in cells:
        fail("%s:%d: %s is listed twice" % (power_path, number, name))
    cells[name] = {"master": fields[1], "internal": internal, "switching": switching,
                   "leakage": leakage, "total": total}

# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------

# The activity lines are followed by the loop that applies them, which is
# not read but must be there.
activity_path = arguments.run / "activity" / "activity.tcl"
activity_line = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
density = {}
in_trailer = False
for number, line in enumerate(read_lines(activity_path), 1):
    if not line.strip() or line.startswith("#"):
        continue
    if line.startswith('set "::so::activity('):
        match = activity_line.match(line)
        if in_trailer or not match:
            fail("%s:%d cannot be parsed" % (activity_path, number))
        try:
            density[plain(match.group(1))] = float(match.group(2))
            float(match.group(3))
        except ValueError:
            fail("%s:%d cannot be parsed" % (activity_path, number))
    elif line.startswith("foreach ") or in_trailer:
        in_trailer = True
    else:
        fail("%s:%d cannot be parsed" % (activity_path, number))
if not in_trailer:
    fail("%s ends before the loop that applies it, so it is cut short" % activity_path)

clock_density = {}
for clock in ("core_clk", "ring_clk"):
    if not density.get(clock):
        fail("%s has no activity for the port %s" % (activity_path, clock))
    clock_density[clock] = density[clock]


def pin_density(pin):
    if pin not in density:
        fail("%s has no activity for %s" % (activity_path, pin))
    return density[pin]


# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

lines = [line for line in read_lines(arguments.tree) if not line.startswith("#")]
if not lines or lines[0].split("\t") != ["clock", "instance", "master", "level", "fanout", "sinks", "gate"]:
    fail("%s: unexpected header" % arguments.tree)
tree = {}
for number, line in enumerate(lines[1:], 2):
    fields = line.split("\t")
    try:
        if len(fields) != 7:
            raise ValueError("%d fields" % len(fields))
        clock, name, master = fields[0], plain(fields[1]), fields[2]
        level, fanout, sinks = (int(field) for field in fields[3:6])
    except ValueError as error:
        fail("%s: row %d cannot be parsed (%s)" % (arguments.tree, number, error))
    if clock not in clock_density:
        fail("%s: row %d names the clock %s" % (arguments.tree, number, clock))
    if name not in cells or cells[name]["master"] != master:
        fail("%s: tree cell %s (%s) is not in %s" % (arguments.tree, name, master, power_path))
    tree[name] = {"clock": clock, "master": master, "level": level, "fanout": fanout,
                  "sinks": sinks, "gate": plain(fields[6])}
if not tree:
    fail("%s lists no tree cell" % arguments.tree)

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

GROUPS = ["registers", "clock tree buffers and inverters", "clock gates", "logic",
          "other buffers, inverters and delay cells", "SRAMs", "tie, antenna, fill and decap"]
SHORT = dict(zip(GROUPS, ["registers", "tree", "gates", "logic", "buffers", "SRAMs", "rest"]))


def group_of(name, master):
    if re.match(r"sg13g2_s?l?gcp_", master):
        return "clock gates"
    if name in tree:
        return "clock tree buffers and inverters"
    if re.match(r"sg13g2_(s?df|dl[hl])", master):
        return "registers"
    if re.match(r"sg13g2_(buf|inv|dlygate)", master):
        return "other buffers, inverters and delay cells"
    if re.match(r"sg13g2_(tie|antenna|fill|decap)", master):
        return "tie, antenna, fill and decap"
    if master.startswith("RM_IHPSG13"):
        return "SRAMs"
    if master.startswith("sg13g2_"):
        return "logic"
    fail("%s: %s of master %s belongs to no group" % (power_path, name, master))


for name, cell in cells.items():
    cell["group"] = group_of(name, cell["master"])
gates = sorted(name for name, cell in cells.items() if cell["group"] == "clock gates")
for gate in gates:
    if gate not in tree:
        fail("clock gate %s is not in %s" % (gate, arguments.tree))

# -----------------------------------------------------------------------------
# Register map
# -----------------------------------------------------------------------------

registers = {}
behind = re.compile(r"behind the clock gate (\S+)")
for number, line in enumerate(read_lines(arguments.registers), 1):
    if line.startswith("#") or not line.strip():
        continue
    fields = line.split("\t")
    if len(fields) != 6:
        fail("%s:%d cannot be parsed (%d fields)" % (arguments.registers, number, len(fields)))
    source, fate, instance, pin, polarity, detail = fields
    if fate != "kept":
        continue
    instance = plain(instance)
    if instance not in cells or cells[instance]["group"] != "registers":
        fail("%s:%d: register %s is not in %s" % (arguments.registers, number, instance, power_path))
    match = behind.search(detail)
    gate = plain(match.group(1)) if match else None
    if gate and gate not in tree:
        fail("%s:%d: clock gate %s is not in %s" % (arguments.registers, number, gate, arguments.tree))
    registers[instance] = {"source": source, "pin": pin, "gate": gate}
unmapped = [name for name, cell in cells.items() if cell["group"] == "registers" and name not in registers]
if unmapped:
    fail("%d registers are not in %s, first %s" % (len(unmapped), arguments.registers, unmapped[0]))


def unit_of(source):
    return source.split(".")[0] if "." in source else "top"


units = sorted({unit_of(register["source"]) for register in registers.values()})

# Clock of each register: a gated one takes its gate's clock, an ungated one
# the clock whose activity its clock pin carries.
for instance, register in registers.items():
    register["clock_density"] = pin_density(instance + ".CLK")
    register["data_density"] = pin_density(instance + "." + register["pin"])
    if register["gate"]:
        register["clock"] = tree[register["gate"]]["clock"]
    else:
        register["clock"] = None
        for clock, value in clock_density.items():
            if abs(register["clock_density"] - value) <= 1e-4 * value:
                register["clock"] = clock
        if register["clock"] is None:
            fail("register %s is ungated, and its clock pin follows neither clock" % instance)
    cycles = clock_density[register["clock"]]
    register["clock_share"] = register["clock_density"] / cycles
    register["change_share"] = register["data_density"] / (cycles / 2)

# Flops behind each gate, by the map and by the layout
behind_gate = defaultdict(list)
for instance, register in registers.items():
    if register["gate"]:
        behind_gate[register["gate"]].append(instance)
for gate in gates:
    if len(behind_gate[gate]) != tree[gate]["sinks"]:
        fail("clock gate %s has %d flops in %s and %d sinks in %s" % (
            gate, len(behind_gate[gate]), arguments.registers, tree[gate]["sinks"], arguments.tree))
macros = sum(1 for cell in cells.values() if cell["group"] == "SRAMs")
root_sinks = sum(entry["sinks"] for entry in tree.values() if entry["level"] == 0)
if root_sinks != len(registers) + macros:
    fail("the trees reach %d sinks, but there are %d registers and %d SRAMs" % (root_sinks, len(registers), macros))

# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

gate_unit = {}
for gate in gates:
    owners = sorted({unit_of(registers[instance]["source"]) for instance in behind_gate[gate]})
    gate_unit[gate] = owners[0] if len(owners) == 1 else gate.split(".")[0]


def cell_unit(name, cell):
    group = cell["group"]
    if group == "registers":
        return unit_of(registers[name]["source"])
    if group == "clock gates":
        return gate_unit[name]
    if group == "clock tree buffers and inverters":
        gate = tree[name]["gate"]
        return gate_unit[gate] if gate in gate_unit else "%s ungated tree" % tree[name]["clock"]
    if group == "SRAMs":
        return name.split(".")[0]
    first = name.split(".")[0]
    if group != "tie, antenna, fill and decap" and "." in name and first in units:
        return first
    return "unassigned " + SHORT[group]


for name, cell in cells.items():
    cell["unit"] = cell_unit(name, cell)

# -----------------------------------------------------------------------------
# Banks
# -----------------------------------------------------------------------------


def bank_of(source):
    return re.sub(r"(\[\])+$", "", re.sub(r"\[\d+\]", "[]", source))


banks = defaultdict(lambda: {"flops": 0, "power": 0.0, "clock": 0.0, "change": 0.0, "gates": set(), "clocks": set()})
for instance, register in registers.items():
    bank = banks[bank_of(register["source"])]
    bank["flops"] += 1
    bank["power"] += cells[instance]["total"]
    bank["clock"] += register["clock_share"]
    bank["change"] += register["change_share"]
    bank["gates"].add(register["gate"] or "-")
    bank["clocks"].add(register["clock"])
    bank["unit"] = unit_of(register["source"])


def bank_gate(bank):
    gates = bank["gates"]
    if len(gates) == 1:
        return next(iter(gates))
    patterns = {bank_of(gate) for gate in gates}
    if len(patterns) == 1 and "-" not in gates:
        return "%s (%d)" % (patterns.pop(), len(gates))
    return ", ".join(sorted(gates))


# Flop power against the shares of cycles that clock it and that change it,
# fitted by least squares over the core_clk flops without a constant term.
# It splits a register part's power into clocking and data.
sums = [0.0] * 5
for instance, register in registers.items():
    if register["clock"] != "core_clk":
        continue
    x, y = register["clock_share"], register["change_share"]
    dynamic = cells[instance]["internal"] + cells[instance]["switching"]
    for index, value in enumerate((x * x, x * y, y * y, x * dynamic, y * dynamic)):
        sums[index] += value
determinant = sums[0] * sums[2] - sums[1] * sums[1]
if sums[0] == 0 or abs(determinant) < 1e-12 * sums[0] * sums[2]:
    fail("the core_clk flops' shares cannot be fitted")
per_clock = (sums[3] * sums[2] - sums[4] * sums[1]) / determinant
per_change = (sums[4] * sums[0] - sums[3] * sums[1]) / determinant
residual = 0.0
fitted = 0
for instance, register in registers.items():
    if register["clock"] == "core_clk":
        dynamic = cells[instance]["internal"] + cells[instance]["switching"]
        residual += (dynamic - per_clock * register["clock_share"] - per_change * register["change_share"]) ** 2
        fitted += 1
residual = (residual / fitted) ** 0.5

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

out = []


def emit(text=""):
    out.append(text)


def title(text):
    emit()
    emit("-" * 77)
    emit(text)
    emit("-" * 77)


def mw(watts):
    return "%.3f" % (watts * 1e3)


total_w = sum(cell["total"] for cell in cells.values())

emit("# generated by scripts/power_profile.py from %s, %s and %s" % (arguments.run, arguments.registers, arguments.tree))
emit("run           %s (%s, %.2f mW)" % (arguments.run, signoff.get("name", "?"), signoff_mw))
for clock in ("core_clk", "ring_clk"):
    emit("%-13s %.3f MHz, %d tree cells, %d sinks" % (
        clock, clock_density[clock] / 2e6, sum(1 for entry in tree.values() if entry["clock"] == clock),
        sum(entry["sinks"] for entry in tree.values() if entry["clock"] == clock and entry["level"] == 0)))

# Groups
title("Power by group")
group_power = defaultdict(float)
group_cells = defaultdict(int)
for cell in cells.values():
    group_power[cell["group"]] += cell["total"]
    group_cells[cell["group"]] += 1
emit("%-42s %8s %7s %9s" % ("group", "mW", "share", "cells"))
for group in GROUPS:
    emit("%-42s %8s %6.1f%% %9d" % (group, mw(group_power[group]), 100 * group_power[group] / total_w, group_cells[group]))
emit("%-42s %8s %7s %9d" % ("sum of groups", mw(total_w), "", len(cells)))
emit("%-42s %8.3f" % ("sign-off total (report.json)", signoff_mw))
difference = (total_w * 1e3 - signoff_mw) / signoff_mw
emit("%-42s %+7.4f%%" % ("difference", 100 * difference))

# Sign-off's own split, for comparison
emit()
emit("%-42s %8s %8s" % ("sign-off figure", "mW", "groups"))
for figure, members in (("clock_power_mw", GROUPS[1:3]), ("sequential_power_mw", GROUPS[:1]),
                        ("combinational_power_mw", [GROUPS[3], GROUPS[4], GROUPS[6]]), ("macro_power_mw", GROUPS[5:6])):
    value = signoff["figures"].get(figure)
    emit("%-42s %8s %8s" % (figure, "%.3f" % value if isinstance(value, (int, float)) else "-",
                             mw(sum(group_power[group] for group in members))))

# Units
title("Power by unit (mW)")
unit_power = defaultdict(lambda: defaultdict(float))
for cell in cells.values():
    unit_power[cell["unit"]][cell["group"]] += cell["total"]
emit("%-24s" % "unit" + "".join("%9s" % SHORT[group] for group in GROUPS) + "%9s" % "total")
for unit in sorted(unit_power, key=lambda key: -sum(unit_power[key].values())):
    row = unit_power[unit]
    emit("%-24s" % unit + "".join("%9s" % (mw(row[group]) if group in row else "-") for group in GROUPS)
         + "%9s" % mw(sum(row.values())))

# Banks
title("Register banks")
emit("Runs is the mean share of the clock's cycles in which a bank's bits are")
emit("clocked, change the mean share in which their value changes.")
emit()
emit("%-44s %-8s %5s %7s %6s %6s  %s" % ("bank", "clock", "flops", "mW", "runs", "change", "gate"))
for name, bank in sorted(banks.items(), key=lambda item: -item[1]["power"]):
    emit("%-44s %-8s %5d %7s %6.3f %6.3f  %s" % (
        name, "/".join(sorted(bank["clocks"])), bank["flops"], mw(bank["power"]),
        bank["clock"] / bank["flops"], bank["change"] / bank["flops"], bank_gate(bank)))
emit("%-44s %-8s %5d %7s" % ("all banks", "", len(registers), mw(sum(bank["power"] for bank in banks.values()))))

title("Ungated core_clk banks")
ungated = [(name, bank) for name, bank in banks.items() if bank["gates"] == {"-"} and bank["clocks"] == {"core_clk"}]
emit("%-44s %5s %7s %6s %6s" % ("bank", "flops", "mW", "runs", "change"))
for name, bank in sorted(ungated, key=lambda item: -item[1]["power"]):
    emit("%-44s %5d %7s %6.3f %6.3f" % (name, bank["flops"], mw(bank["power"]),
                                        bank["clock"] / bank["flops"], bank["change"] / bank["flops"]))
ungated_flops = sum(bank["flops"] for name, bank in ungated)
ungated_power = sum(bank["power"] for name, bank in ungated)
emit("%-44s %5d %7s" % ("ungated core_clk banks", ungated_flops, mw(ungated_power)))
always = sum(1 for register in registers.values()
             if register["clock"] == "core_clk" and register["clock_share"] > 0.9999)
emit("core_clk flops clocked in every cycle: %d" % always)

# Tree
title("Clock tree by level and master")
levels = defaultdict(lambda: [0, 0.0, 0])
for name, entry in tree.items():
    row = levels[(entry["clock"], entry["level"], entry["master"])]
    row[0] += 1
    row[1] += cells[name]["total"]
    row[2] += entry["fanout"]
emit("%-9s %5s %-16s %5s %8s %8s" % ("clock", "level", "master", "cells", "mW", "fanout"))
for key in sorted(levels):
    count, power, fanout = levels[key]
    emit("%-9s %5d %-16s %5d %8s %8.1f" % (key[0], key[1], key[2], count, mw(power), fanout / count))
emit("%-9s %5s %-16s %5d %8s" % ("all", "", "", len(tree), mw(sum(cells[name]["total"] for name in tree))))

# Gates
title("Clock gates")
emit("Open is the gate's clock output density over its clock's. The tree cells")
emit("are those below the gate, and their power is separate from the flops'.")
emit()
gate_rows = []
for gate in gates:
    clock = tree[gate]["clock"]
    below = [name for name, entry in tree.items() if entry["gate"] == gate]
    flop_power = sum(cells[instance]["total"] for instance in behind_gate[gate])
    tree_power = sum(cells[name]["total"] for name in below)
    gate_rows.append((gate, pin_density(gate + ".GCLK") / clock_density[clock], len(behind_gate[gate]),
                      len(below), flop_power, tree_power, cells[gate]["total"]))
emit("%-54s %5s %5s %5s %7s %7s %6s %7s" % ("gate", "open", "flops", "cells", "flops", "tree", "gate", "mW"))
for row in sorted(gate_rows, key=lambda row: -(row[4] + row[5] + row[6])):
    emit("%-54s %5.3f %5d %5d %7s %7s %6s %7s" % (row[0], row[1], row[2], row[3], mw(row[4]), mw(row[5]),
                                                 mw(row[6]), mw(row[4] + row[5] + row[6])))
emit("%-54s %5s %5d %5d %7s %7s %6s %7s" % (
    "all gates", "", sum(row[2] for row in gate_rows), sum(row[3] for row in gate_rows),
    mw(sum(row[4] for row in gate_rows)), mw(sum(row[5] for row in gate_rows)),
    mw(sum(row[6] for row in gate_rows)), mw(sum(row[4] + row[5] + row[6] for row in gate_rows))))

# Largest parts
title("Five largest parts")
emit("A part is one row of the unit table. The register split comes from a fit")
emit("of each core_clk flop's internal and switching power to its shares:")
emit("%.2f uW for a clock running in every cycle, %.2f uW for a value changing" % (per_clock * 1e6, per_change * 1e6))
emit("in every cycle (rms error %.2f uW over %d flops). For all of them that is" % (residual * 1e6, fitted))
core_flops = [register for register in registers.values() if register["clock"] == "core_clk"]
emit("about %s mW of clocking and %s mW of data changes." % (
    mw(sum(per_clock * register["clock_share"] for register in core_flops)),
    mw(sum(per_change * register["change_share"] for register in core_flops))))
for rank, unit in enumerate(sorted(unit_power, key=lambda key: -sum(unit_power[key].values()))[:5], 1):
    members = [name for name, cell in cells.items() if cell["unit"] == unit]
    power = sum(unit_power[unit].values())
    split = [sum(cells[name][kind] for name in members) for kind in ("internal", "switching", "leakage")]
    emit()
    emit("%d. %s: %s mW (%.1f%%), %d cells" % (rank, unit, mw(power), 100 * power / total_w, len(members)))
    emit("   internal %s, switching %s, leakage %s mW" % tuple(mw(value) for value in split))
    for group in GROUPS:
        if group not in unit_power[unit]:
            continue
        line = "   %-51s %7s mW" % (group, mw(unit_power[unit][group]))
        if group == "registers":
            core = [name for name in members if cells[name]["group"] == group and registers[name]["clock"] == "core_clk"]
            clocking = sum(per_clock * registers[name]["clock_share"] for name in core)
            data = sum(per_change * registers[name]["change_share"] for name in core)
            line += ", clocking about %s, data about %s" % (mw(clocking), mw(data))
        emit(line)
    own = sorted(((bank, entry) for bank, entry in banks.items() if entry["unit"] == unit), key=lambda item: -item[1]["power"])
    for bank, entry in own[:3]:
        emit("   bank %-46s %4d flops %7s mW, runs %.3f, changes %.3f" % (
            bank, entry["flops"], mw(entry["power"]), entry["clock"] / entry["flops"], entry["change"] / entry["flops"]))
    if not own:
        by_master = defaultdict(lambda: [0, 0.0])
        for name in members:
            by_master[cells[name]["master"]][0] += 1
            by_master[cells[name]["master"]][1] += cells[name]["total"]
        for master, (count, value) in sorted(by_master.items(), key=lambda item: -item[1][1])[:3]:
            emit("   cell %-46s %4d cells %7s mW" % (master, count, mw(value)))

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

text = "\n".join(out) + "\n"
print(text, end="")
if abs(difference) > TOLERANCE:
    fail("the groups add up to %s mW, %.3f%% off the sign-off total of %.3f mW" % (
        mw(total_w), 100 * difference, signoff_mw))
if arguments.out:
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
print("PASS")
