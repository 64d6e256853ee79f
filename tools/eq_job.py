#!/usr/bin/env python3
# =============================================================================
# eq_job.py : eqcheck job file and candidate copy
# =============================================================================

import argparse
import pathlib
import re
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True, help="work folder, holding in/ref.v")
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--clock", action="append", default=[])
parser.add_argument("--hints", default="")
parser.add_argument("--scan", action="store_true", help="the netlist holds stitched chains")
parser.add_argument("--budget", type=int, default=3600)
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

work = pathlib.Path(args.dir).resolve()
inputs = work / "in"

# Candidate copy
netlist = pathlib.Path(args.netlist).read_text()
if args.scan:
    # Scan outputs are not in the RTL, so they become plain wires in the copy.
    header = re.search(r"module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", netlist, re.S)
    if header is None:
        sys.exit(f"eq_job.py: no module {args.top} in {args.netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    ports = [port for port in ports if port != "scan_out"]
    netlist = netlist[:header.start(1)] + ", ".join(ports) + netlist[header.end(1):]
    netlist, count = re.subn(r"\boutput(\s+\[7:0\])?\s+scan_out\s*;", r"wire\1 scan_out;", netlist)
    if count != 1:
        sys.exit(f"eq_job.py: scan_out is not declared once as an output in {args.netlist}")
(inputs / "net.v").write_text(netlist)

# Reference findings
# Where the reference holds x, an undriven net or a full or parallel case, an x
# of the reference must be allowed to take any value, or no proof can pass.
golden_x = "free"
findings = inputs / "ref.findings"
for line in findings.read_text().splitlines():
    kind = line.split(" ", 1)[0]
    if kind in ("x", "undriven", "full_case", "parallel_case"):
        golden_x = "dont_care"
        print(f"eq_job.py: the reference holds {line}, so golden_x is dont_care")
    elif kind in ("z", "latch", "stop"):
        print(f"eq_job.py: reference finding: {line}")

# Hints
hints = []
if args.hints:
    shutil.copytree(args.hints, inputs / "stages")
    hints = ["in/stages"]

# Job
def listed(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"

job = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/net.v', 'in/ref.v.boxes']",
    f"verilog_design1_top: '{args.top}'",
    f"verilog_design2_top: '{args.top}'",
    f"liberty_files: {listed(args.lib)}",
    "mode: replace",
    f"golden_x: {golden_x}",
    "coarse_cells: true",
    f"clock: {listed(args.clock)}",
    "control_rule: off",
]
if args.scan:
    job.append("constants: {scan_en: 0}")
if hints:
    job.append(f"hints: {listed(hints)}")
job += [
    f"budget_wall_s: {args.budget}",
    f"threads: {args.threads}",
    "report_json: 'report.json'",
    "log_file: 'eqcheck.log'",
]
(work / "job.yaml").write_text("\n".join(job) + "\n")
