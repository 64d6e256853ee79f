#!/usr/bin/env python3
# =============================================================================
# profile_bad.py : power profile refuses damaged inputs
# =============================================================================

import os
import shutil
import subprocess
import sys
from pathlib import Path

if len(sys.argv) not in (5, 6):
    print("usage: profile_bad.py RUN_DIR REGISTERS TREE WORK_DIR [ROUTER]")
    sys.exit(2)
run, registers, tree, work = (Path(argument).resolve() for argument in sys.argv[1:5])
router = sys.argv[5] if len(sys.argv) == 6 else ""
root = Path(__file__).resolve().parents[2]
script = root / "scripts" / "power_profile.py"
for path in (run / "report.json", run / "power" / "instances.tsv", run / "activity" / "activity.tcl", registers, tree):
    if not path.is_file():
        print("error: %s cannot be read" % path)
        print("0 passed, 1 failed")
        sys.exit(1)

work.mkdir(parents=True, exist_ok=True)
passed = 0
failed = 0


def expect(name, ok):
    global passed, failed
    print("%s  %s" % ("PASS" if ok else "FAIL", name))
    if ok:
        passed += 1
    else:
        failed += 1


# A run folder of links to the good files, with any of them replaced
def run_copy(name, replace):
    folder = work / name
    shutil.rmtree(folder, ignore_errors=True)
    for part in ("report.json", "power/instances.tsv", "activity/activity.tcl"):
        target = folder / part
        target.parent.mkdir(parents=True, exist_ok=True)
        if part in replace:
            if replace[part] is not None:
                target.write_text(replace[part])
        else:
            os.symlink(run / part, target)
    return folder


def profile(run_dir, registers_file=registers, tree_file=tree):
    result = subprocess.run([sys.executable, str(script), str(run_dir), "--registers", str(registers_file),
                             "--tree", str(tree_file)], capture_output=True, text=True)
    lines = result.stdout.rstrip().splitlines()
    return result.returncode, lines[-1] if lines else "", result.stdout


def refused(name, outcome, message):
    status, last, output = outcome
    expect(name, status == 1 and last == "FAIL" and message in output)


instances = (run / "power" / "instances.tsv").read_text()
activity = (run / "activity" / "activity.tcl").read_text()

# -----------------------------------------------------------------------------
# Good inputs
# -----------------------------------------------------------------------------

status, last, output = profile(run)
expect("good inputs pass", status == 0 and last == "PASS")

# -----------------------------------------------------------------------------
# Damaged instance power
# -----------------------------------------------------------------------------

half = instances[:len(instances) // 2]
half = half[:half.rfind("\n") + 1] + half[half.rfind("\n") + 1:][:20]
refused("instance table cut in a line", profile(run_copy("cut_line", {"power/instances.tsv": half})),
        "cannot be parsed")

# Drops the logic cells named _2xxxx_, which leaves every register and tree
# cell in place, so only the sum can catch it.
rows = instances.splitlines(keepends=True)
kept = [row for row in rows if not row.startswith("_2")]
refused("logic cells missing", profile(run_copy("no_logic", {"power/instances.tsv": "".join(kept)})),
        "off the sign-off total")

refused("instance table missing", profile(run_copy("no_power", {"power/instances.tsv": None})),
        "cannot be read")

# -----------------------------------------------------------------------------
# Damaged activity, register map and tree
# -----------------------------------------------------------------------------

lines = activity.splitlines(keepends=True)
short = "".join(line for line in lines if ".GCLK)" not in line)
refused("gate activity missing", profile(run_copy("no_gclk", {"activity/activity.tcl": short})),
        "has no activity for")

cut = "".join(line for line in lines if not line.startswith(("foreach", " ", "}")))
refused("activity cut short", profile(run_copy("cut_activity", {"activity/activity.tcl": cut})), "cut short")

broken = "".join(line.replace("\" {", "\" {x", 1) if number == 10 else line for number, line in enumerate(lines))
refused("activity line damaged", profile(run_copy("bad_activity", {"activity/activity.tcl": broken})),
        "cannot be parsed")

map_lines = registers.read_text().splitlines(keepends=True)
damaged_map = work / "registers.tsv"
damaged_map.write_text("".join(line.replace("\t", " ", 1) if number == 5 else line for number, line in enumerate(map_lines)))
refused("register map line damaged", profile(run, registers_file=damaged_map), "cannot be parsed")

refused("tree table missing", profile(run, tree_file=work / "missing.tsv"), "cannot be read")

tree_lines = tree.read_text().splitlines(keepends=True)
gate_row = next(number for number, line in enumerate(tree_lines) if "slgcp" in line)
short_tree = work / "tree.tsv"
short_tree.write_text("".join(line for number, line in enumerate(tree_lines) if number != gate_row))
refused("clock gate missing from the tree", profile(run, tree_file=short_tree), "is not in")

# -----------------------------------------------------------------------------
# Tree dump on a missing layout
# -----------------------------------------------------------------------------

if router:
    environment = dict(os.environ, CHECK_DESIGN=str(work / "missing.odb"), CLOCK_TREE_OUT=str(work / "dump.tsv"))
    result = subprocess.run(router.split() + ["-no_init", "-exit", str(root / "scripts" / "clock_tree_dump.tcl")],
                            capture_output=True, text=True, env=environment)
    lines = result.stdout.rstrip().splitlines()
    expect("tree dump of a missing layout fails", result.returncode == 1 and lines and lines[-1] == "FAIL")

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
