#!/usr/bin/env python3
# =============================================================================
# placed_power_bad.py : placed power refuses foreign or missing inputs
# =============================================================================

import os
import shutil
import subprocess
import sys
from pathlib import Path

if len(sys.argv) != 5:
    print("usage: placed_power_bad.py DESIGN OTHER_DESIGN UNCLOCKED_DESIGN WORK_DIR")
    print("  DESIGN and OTHER_DESIGN are layouts of two netlists after clock tree synthesis,")
    print("  UNCLOCKED_DESIGN a layout before it. ROUTER_EXE, SIMULATOR and SIMULATOR_SAIF")
    print("  are passed on to scripts/placed_power.")
    sys.exit(2)
design, other, unclocked, work = (Path(argument).resolve() for argument in sys.argv[1:5])
root = Path(__file__).resolve().parents[2]
script = root / "scripts" / "placed_power"
for path in (design, other, unclocked):
    if not path.is_file():
        print("error: %s cannot be read" % path)
        print("0 passed, 1 failed")
        sys.exit(1)

shutil.rmtree(work, ignore_errors=True)
work.mkdir(parents=True)
passed = 0
failed = 0


def expect(name, ok):
    global passed, failed
    print("%s  %s" % ("PASS" if ok else "FAIL", name))
    if ok:
        passed += 1
    else:
        failed += 1


def placed_power(name, *arguments):
    result = subprocess.run([str(script)] + [str(word) for word in arguments] + ["--build", str(work / name)],
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    (work / (name + ".log")).write_text(output)
    lines = result.stdout.rstrip().splitlines()
    return result.returncode, lines[-1] if lines else "", output


def refused(name, outcome, *messages):
    status, last, output = outcome
    expect(name, status == 1 and last == "FAIL" and all(message in output for message in messages))


# -----------------------------------------------------------------------------
# Good layouts
# -----------------------------------------------------------------------------

status, last, output = placed_power("design", design)
expect("layout with its own activity passes", status == 0 and last == "PASS" and "\npower_mw " in output)
activity = work / "design" / "activity.saif"

status, last, output = placed_power("other", other)
expect("other layout with its own activity passes", status == 0 and last == "PASS")
other_activity = work / "other" / "activity.saif"

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------

refused("activity of another netlist fails", placed_power("foreign", design, "--activity", other_activity),
        "of the pins have no activity", "nets have pins of unequal activity")

refused("missing activity file fails", placed_power("missing", design, "--activity", work / "none.saif"),
        "missing input")

refused("layout without clock trees fails", placed_power("unclocked", unclocked, "--activity", activity),
        "no clock tree on core_clk")

# The router script checks its own inputs as well
environment = dict(os.environ, POWER_DESIGN=str(design), POWER_ACTIVITY=str(work / "none.saif"),
                   POWER_REPORT=str(work / "router_missing.rpt"))
environment.pop("POWER_NETLIST", None)
result = subprocess.run([os.environ.get("ROUTER_EXE", "false"), "-no_init", "-exit",
                         str(root / "scripts" / "placed_power.tcl")],
                        env=environment, capture_output=True, text=True)
report = work / "router_missing.rpt"
lines = report.read_text().splitlines() if report.is_file() else []
expect("router script fails on a missing activity file",
       result.returncode == 1 and lines[-1:] == ["FAIL"] and any("cannot be read" in line for line in lines))

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
