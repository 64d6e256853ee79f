#!/usr/bin/env python3
# ===========================================================================
# skip_flop.py : netlist copy with one flop cut out of its chain
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(
    description="Copy a netlist and connect the scan input of one flop's successor to that "
                "flop's own scan input, so that its chain is one flop shorter.")
parser.add_argument("netlist", type=Path)
parser.add_argument("output", type=Path)
parser.add_argument("--skip", help="instance to cut out (default: the first that has a successor)")
arguments = parser.parse_args()

text = arguments.netlist.read_text()
instance_pattern = re.compile(r"^\s*\w+\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = r"\.%s\s*\(\s*(\\\S+ |[\w\[\]]+)\s*\)"

# scan input and output net of every scan flop
flops = []
for match in instance_pattern.finditer(text):
    scan_in = re.search(pin_pattern % "SCD", match.group(2))
    output = re.search(pin_pattern % "Q", match.group(2))
    if scan_in and output:
        flops.append((match, scan_in.group(1).strip(), output.group(1).strip()))
readers = {}
for match, scan_in, output in flops:
    readers.setdefault(scan_in, []).append(match)

# Q of the skipped flop must feed exactly one SCD, that of its successor
for match, scan_in, output in flops:
    name = match.group(1).lstrip("\\").strip()
    if arguments.skip and name != arguments.skip:
        continue
    successors = readers.get(output, [])
    if len(successors) == 1:
        break
else:
    sys.exit("no flop to skip")

successor = successors[0]
body = successor.group(0)
replacement = ".SCD(%s)" % (scan_in + " " if scan_in.startswith("\\") else scan_in)
new_body = re.sub(pin_pattern % "SCD", lambda found: replacement, body)
text = text[:successor.start()] + new_body + text[successor.end():]
arguments.output.parent.mkdir(parents=True, exist_ok=True)
arguments.output.write_text(text)
print("skipped %s: %s now takes %s" % (name, successor.group(1).strip(), scan_in))
