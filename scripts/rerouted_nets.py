#!/usr/bin/env python3
# =============================================================================
# rerouted_nets.py : nets whose pins or wiring differ between two DEFs
# =============================================================================
"""Lists the nets of the NETS section that differ between two DEF files.

    python3 scripts/rerouted_nets.py BEFORE.def AFTER.def [--changed FILE]

A net differs when it is in one file only or when its statement (pins and
routing) is not the same text. --changed names a file of the nets that the
change itself touched, one a line, and the nets outside it are listed as
neighbours. Exits 1 when a file has no NETS section.
"""

import argparse
import sys


def read_nets(path):
    nets = {}
    inside = False
    seen = False
    statement = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if not inside:
                if text.startswith("NETS "):
                    inside = True
                    seen = True
                continue
            if text.startswith("END NETS"):
                break
            statement.append(text)
            if text.endswith(";"):
                words = " ".join(statement).split()
                if len(words) < 2 or words[0] != "-":
                    raise ValueError(f"{path}: cannot read net statement '{' '.join(statement)[:80]}'")
                nets[words[1]] = " ".join(words)
                statement = []
    if not seen:
        raise ValueError(f"{path}: no NETS section")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--changed")
    options = parser.parse_args()

    try:
        before = read_nets(options.before)
        after = read_nets(options.after)
    except (OSError, ValueError) as error:
        print(f"error: {error}")
        print("FAIL")
        return 1

    changed = set()
    if options.changed:
        with open(options.changed) as stream:
            changed = {line.strip().replace("\\", "") for line in stream if line.strip()}

    differ = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    neighbours = [name for name in differ if name.replace("\\", "") not in changed]
    print(f"nets before {len(before)}, after {len(after)}, differing {len(differ)}")
    for name in differ:
        where = "new" if name not in before else "gone" if name not in after else "changed"
        role = "neighbour" if options.changed and name in neighbours else ""
        print(f"  {name:40s} {where:8s} {role}")
    if options.changed:
        print(f"neighbours {len(neighbours)}: {' '.join(neighbours) if neighbours else 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
