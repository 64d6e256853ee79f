#!/usr/bin/env python3
# =============================================================================
# eco_cones.py : fan-in cones of changed registers as Tcl data
# =============================================================================

import argparse
import fnmatch
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

WIDTH = 256
MASK = (1 << WIDTH) - 1
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.clock_gate = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            body_start = match.end()
            depth, index = 1, body_start
            while depth:
                character = text[index]
                depth += character == "{"
                depth -= character == "}"
                index += 1
            body = text[body_start:index]
            cell = cells.setdefault(match.group(1), Cell(match.group(1)))
            cell.sequential = re.search(r"\b(ff|latch)\s*\(", body) is not None
            cell.clock_gate = "clock_gating_integrated_cell" in body
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                tail = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", tail)
                if direction:
                    cell.directions.setdefault(pin.group(2), direction.group(1))
                function = re.match(r"[^{}]*?function\s*:\s*\"([^\"]*)\"", tail, re.S)
                if function and direction and direction.group(1) == "output":
                    cell.functions[pin.group(2)] = function.group(1)
    return cells


# Liberty functions become Python expressions on words of random bits.
COMPILED = {}


def python_function(text):
    if text not in COMPILED:
        expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
        COMPILED[text] = compile(expression, text, "eval")
    return COMPILED[text]


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, cells):
    tokens = [token for token in TOKEN.findall(Path(path).read_text())
              if not token.startswith("//") and not token.startswith("/*")]
    netlist = Netlist()
    widths = {}
    index = 0

    def net_list(start):
        # One connection, possibly a concatenation, as a list of bit names, MSB first
        bits, position = [], start
        if tokens[position] == "{":
            position += 1
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                part, position = net_list(position)
                bits.extend(part)
            return bits, position + 1
        if tokens[position] == ")":
            return [], position
        name = clean(tokens[position])
        position += 1
        if re.match(r"\d+'", name):
            value = int(name.split("'")[1][1:].replace("_", ""), 2 if name.split("'")[1][0] in "bB" else 16)
            size = int(name.split("'")[0])
            return ["1'b%d" % ((value >> bit) & 1) for bit in reversed(range(size))], position
        if position < len(tokens) and tokens[position] == "[":
            bit = tokens[position + 1]
            if tokens[position + 2] == "]":
                return ["%s[%s]" % (name, bit)], position + 3
            low = tokens[position + 3]
            step = -1 if int(bit) >= int(low) else 1
            return ["%s[%d]" % (name, value) for value in range(int(bit), int(low) + step, step)], position + 5
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, value) for value in range(high, low + step, step)], position
        return [name], position

    while index < len(tokens):
        token = tokens[index]
        if token in ("input", "output", "wire", "inout"):
            index += 1
            span = None
            if tokens[index] == "[":
                span = (int(tokens[index + 1]), int(tokens[index + 3]))
                index += 5
            while tokens[index] != ";":
                if tokens[index] != ",":
                    name = clean(tokens[index])
                    if span:
                        widths[name] = span
                    if token != "wire":
                        bits = [name] if not span else \
                            ["%s[%d]" % (name, bit) for bit in range(min(span), max(span) + 1)]
                        for bit in bits:
                            netlist.ports[bit] = token
                index += 1
            index += 1
        elif token in cells and tokens[index + 2] == "(":
            instance = Instance(clean(tokens[index + 1]), cells[token])
            index += 3
            while tokens[index] != ")":
                if tokens[index] == ".":
                    pin = tokens[index + 1]
                    bits, index = net_list(index + 3)
                    index += 1
                    if len(bits) == 1:
                        instance.pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            instance.pins["%s[%d]" % (pin, len(bits) - 1 - offset)] = bit
                else:
                    index += 1
            index += 2
            netlist.instances[instance.name] = instance
        elif re.match(r"[A-Za-z_\\]", token) and index + 3 < len(tokens) and \
                tokens[index + 2] == "(" and tokens[index + 3] == "." and token not in cells:
            raise SystemExit("error: %s has no Liberty view" % token)
        elif token == "assign":
            raise SystemExit("error: %s has assign statements, which this reader does not take" % path)
        else:
            index += 1

    for instance in netlist.instances.values():
        for pin, net in instance.pins.items():
            if direction(instance, pin) == "output":
                netlist.driver[net] = (instance, pin)
            else:
                netlist.loads[net].append((instance, pin))
    return netlist


def direction(instance, pin):
    return instance.master.directions.get(pin.split("[")[0], "input")


# -----------------------------------------------------------------------------
# Cones
# -----------------------------------------------------------------------------

# A cone stops at flops, clock gates, macros and ports. Tie cells are part of
# the cone, so that each constant comes with it.
def is_leaf(instance):
    return instance.master.sequential or instance.master.clock_gate or not instance.master.functions


def leaf_of(netlist, net):
    if net.startswith("1'b"):
        return ("constant", net[-1], "")
    if netlist.ports.get(net) == "input":
        return ("port", net, "")
    if net not in netlist.driver:
        return ("undriven", net, "")
    instance, pin = netlist.driver[net]
    if is_leaf(instance):
        kind = "gate" if instance.master.clock_gate else "flop" if instance.master.sequential else "macro"
        return (kind, instance.name, pin)
    return None


def cone(netlist, net):
    cells, leaves, stack, seen = [], {}, [net], set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        leaf = leaf_of(netlist, current)
        if leaf:
            leaves[current] = leaf
            continue
        instance, _ = netlist.driver[current]
        cells.append(instance)
        for pin, input_net in instance.pins.items():
            if direction(instance, pin) == "input":
                stack.append(input_net)
    return cells, leaves


def leaf_value(leaf):
    if leaf[0] == "constant":
        return MASK if leaf[1] == "1" else 0
    return int.from_bytes(hashlib.shake_256("/".join(leaf).encode()).digest(WIDTH // 8), "little")


# Random words on the named leaves, so that the same function over the same
# registers and ports gives the same word in both netlists. A change that
# shows in fewer than about one pattern in 256 can pass unseen here, and
# only the equivalence check of the result proves it.
def signature(netlist, net, memo):
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        leaf = leaf_of(netlist, current)
        if leaf:
            memo[current] = leaf_value(leaf)
            stack.pop()
            continue
        instance, pin = netlist.driver[current]
        inputs = {name: input_net for name, input_net in instance.pins.items()
                  if direction(instance, name) == "input"}
        missing = [input_net for input_net in inputs.values() if input_net not in memo]
        if missing:
            stack.extend(missing)
            continue
        values = {name: memo[input_net] for name, input_net in inputs.items()}
        memo[current] = eval(python_function(instance.master.functions[pin]), {}, values) & MASK
        stack.pop()
    return memo[net]


def clock_source(netlist, net):
    # The port or clock gate behind buffers and inverters of a clock net
    while True:
        if netlist.ports.get(net) == "input":
            return ("port", net)
        if net not in netlist.driver:
            return ("undriven", net)
        instance, _ = netlist.driver[net]
        if instance.master.clock_gate:
            return ("gate", instance.name)
        inputs = [input_net for name, input_net in instance.pins.items() if direction(instance, name) == "input"]
        if len(inputs) != 1:
            return ("cell", instance.name)
        net = inputs[0]


# Register and gate pins whose function differs, that read a new register,
# or that the reference lacks. A next state that the change alters only on
# rare values of wide registers looks unchanged to the random words, but it
# reads the new registers that hold those values.
def changed_points(new, reference, inserted, rebuild):
    new_memo, reference_memo = {}, {}
    points, reasons = [], {}
    for instance in sorted(new.instances.values(), key=lambda item: item.name):
        if not (instance.master.sequential or instance.master.clock_gate):
            continue
        old = reference.instances.get(instance.name)
        pins = ["GATE"] if instance.master.clock_gate else ["D", "RESET_B"] if old else ["D"]
        for pin in pins:
            if pin not in instance.pins:
                continue
            if old is None:
                reasons[(instance.name, pin)] = "new"
            elif pin not in old.pins:
                reasons[(instance.name, pin)] = "pin missing in reference"
            elif signature(new, instance.pins[pin], new_memo) != \
                    signature(reference, old.pins[pin], reference_memo):
                reasons[(instance.name, pin)] = "function"
            elif any(leaf[0] in ("flop", "gate") and leaf[1] not in reference.instances
                     for leaf in cone(new, instance.pins[pin])[1].values()):
                reasons[(instance.name, pin)] = "reads a new register"
            elif pin == "D" and any(pattern.match(instance.name) for pattern in rebuild):
                reasons[(instance.name, pin)] = "rebuilt"
            else:
                continue
            points.append((instance.name, pin))
        if old is not None and instance.master.sequential:
            if clock_source(new, instance.pins["CLK"]) != clock_source(reference, old.pins["CLK"]):
                raise SystemExit("error: %s changes clock, which the ECO does not take" % instance.name)
    removed = [name for name, instance in reference.instances.items()
               if (instance.master.sequential or instance.master.clock_gate) and name not in new.instances]

    # Only register and gate inputs are patched, so a change that reaches a
    # macro pin or an output port without a register stops the ECO.
    ends = [(port, port, port) for port, kind in new.ports.items()
            if kind == "output" and not any(fnmatch.fnmatchcase(port, pattern) for pattern in inserted)]
    for instance in new.instances.values():
        if not (instance.master.functions or instance.master.sequential or instance.master.clock_gate):
            ends += [("%s/%s" % (instance.name, pin), net, reference.instances[instance.name].pins.get(pin))
                     for pin, net in instance.pins.items() if direction(instance, pin) == "input"]
    for name, net, old_net in ends:
        if old_net is None or signature(new, net, new_memo) != signature(reference, old_net, reference_memo):
            raise SystemExit("error: %s changes without a register, which the ECO does not take" % name)
    return points, reasons, removed


# -----------------------------------------------------------------------------
# Tcl data
# -----------------------------------------------------------------------------

def tcl(word):
    return "{%s}" % word


def write_tcl(path, new, reference, points, reasons):
    cells, leaves, outputs = {}, {}, {}
    for name, pin in points:
        net = new.instances[name].pins[pin]
        found, found_leaves = cone(new, net)
        for instance in found:
            cells[instance.name] = instance
        leaves.update(found_leaves)
        outputs[(name, pin)] = net
    new_flops = sorted({name for (name, pin) in points if reasons[(name, pin)] == "new"})

    # A new flop takes its reset from the tree of a register with the same
    # reset function, so the reset buffers of the new netlist stay out.
    resets, new_memo, reference_memo = {}, {}, {}
    by_reset = {}
    for instance in sorted(reference.instances.values(), key=lambda item: item.name):
        if instance.master.sequential and "RESET_B" in instance.pins:
            by_reset.setdefault(signature(reference, instance.pins["RESET_B"], reference_memo), instance.name)
    for name in new_flops:
        value = signature(new, new.instances[name].pins["RESET_B"], new_memo)
        if value not in by_reset:
            raise SystemExit("error: no register of the layout has the reset of %s" % name)
        resets[name] = by_reset[value]

    # Leaves driven by a new flop are nets of the ECO, not of the layout.
    inner = {instance_net for instance in cells.values() for pin, instance_net in instance.pins.items()
             if direction(instance, pin) == "output"}
    for name in new_flops:
        inner.add(new.instances[name].pins["Q"])
    lines = ["# generated by eco_cones.py from %s" % new.path, ""]
    lines.append("set ::eco_cells {")
    for name in sorted(cells):
        instance = cells[name]
        pins = " ".join("%s %s" % (pin, tcl(net)) for pin, net in sorted(instance.pins.items()))
        lines.append("  {%s %s {%s}}" % (tcl(name), instance.master.name, pins))
    lines.append("}")
    lines.append("")
    lines.append("set ::eco_flops {")
    for name in new_flops:
        instance = new.instances[name]
        clock = clock_source(new, instance.pins["CLK"])
        pins = " ".join("%s %s" % (pin, tcl(instance.pins[pin])) for pin in ("D", "Q"))
        lines.append("  {%s %s {%s} %s {%s}}" % (tcl(name), instance.master.name, " ".join(clock),
                                                 tcl(resets[name]), pins))
    lines.append("}")
    lines.append("")
    lines.append("set ::eco_leaves {")
    for net in sorted(leaves):
        if net in inner:
            continue
        kind, owner, pin = leaves[net]
        if kind in ("undriven", "constant"):
            raise SystemExit("error: cone net %s is %s, which the ECO does not take" % (net, kind))
        lines.append("  {%s %s %s %s}" % (tcl(net), kind, tcl(owner), pin or "{}"))
    lines.append("}")
    lines.append("")
    lines.append("set ::eco_sinks {")
    for (name, pin), net in sorted(outputs.items()):
        if reasons[(name, pin)] != "new":
            lines.append("  {%s %s %s}" % (tcl(name), pin, tcl(net)))
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")
    return cells, leaves, new_flops


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Find the registers whose next state differs between "
                                     "two netlists and write their fan-in cones as Tcl data.")
    parser.add_argument("netlist", help="resynthesized netlist")
    parser.add_argument("--reference", required=True, help="netlist of the layout to be changed")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--tcl", required=True, help="cone data for the ECO script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--inserted", action="append", default=[],
                        help="output ports that the layout adds or rewires, such as scan outputs")
    parser.add_argument("--rebuild", type=Path,
                        help="file of register patterns whose cones are taken from the new netlist "
                             "although their function is unchanged")
    arguments = parser.parse_args()
    rebuild = []
    if arguments.rebuild:
        for line in arguments.rebuild.read_text().splitlines():
            line = line.split("#")[0].strip()
            if line:
                rebuild.append(re.compile(".*".join(re.escape(part) for part in line.split("*")) + r"(\$.*)?$"))

    cells = read_liberty(arguments.liberty)
    new = read_netlist(arguments.netlist, cells)
    new.path = arguments.netlist
    reference = read_netlist(arguments.reference, cells)
    points, reasons, removed = changed_points(new, reference, arguments.inserted, rebuild)
    for pattern in rebuild:
        if not any(reasons.get((name, "D")) == "rebuilt" and pattern.match(name) for name, _ in points):
            raise SystemExit("error: --rebuild pattern %s matches no unchanged register" % pattern.pattern)
    if removed:
        raise SystemExit("error: registers missing in the new netlist: %s" % " ".join(removed[:20]))
    cone_cells, leaves, new_flops = write_tcl(arguments.tcl, new, reference, points, reasons)

    masters = defaultdict(int)
    for instance in cone_cells.values():
        masters[instance.master.name] += 1
    kinds = defaultdict(int)
    for leaf in leaves.values():
        kinds[leaf[0]] += 1
    with open(arguments.report, "w") as report:
        report.write("%-60s %-8s %s\n" % ("changed point", "pin", "reason"))
        for name, pin in points:
            report.write("%-60s %-8s %s\n" % (name, pin, reasons[(name, pin)]))
        report.write("\n%-30s %6d\n" % ("changed points", len(points)))
        report.write("%-30s %6d\n" % ("new flops", len(new_flops)))
        report.write("%-30s %6d\n" % ("cone cells", len(cone_cells)))
        for master in sorted(masters):
            report.write("  %-28s %6d\n" % (master, masters[master]))
        for kind in sorted(kinds):
            report.write("%-30s %6d\n" % ("cone leaves, " + kind, kinds[kind]))
    print(Path(arguments.report).read_text(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
