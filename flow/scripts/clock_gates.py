#!/usr/bin/env python3
"""Clock-gating share by unit."""

import bisect
import os
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<name>\\\S+|[A-Za-z_][\w$]*)
  | (?P<number>\d+'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;:.=])
  | (?P<bad>.)
""", re.VERBOSE | re.DOTALL)
DECLARATIONS = {"input", "output", "inout", "wire", "reg"}
REGISTER_CLOCKS = ((r"sg13g2_s?df\w+", "CLK"), (r"sg13g2_dlh\w+", "GATE"), (r"sg13g2_dll\w+", "GATE_N"))
GATE_CELL = re.compile(r"sg13g2_s?lgcp_\d+")
BUFFER_CELL = re.compile(r"sg13g2_(buf|inv)_\d+")


def fail(message):
    sys.exit(f"clock_gates: {message}")


if len(sys.argv) != 3:
    fail("usage: clock_gates.py NETLIST REPORT")
netlist, report = sys.argv[1], sys.argv[2]
if not os.path.isfile(netlist):
    fail(f"netlist not found: {netlist}")

# Tokenize the netlist
print(f"clock_gates: reading {netlist}", flush=True)
text = open(netlist, errors="replace").read()
line_starts = [0] + [match.end() for match in re.finditer("\n", text)]
tokens = []
for match in TOKEN.finditer(text):
    kind = match.lastgroup
    if kind == "bad":
        line = bisect.bisect_right(line_starts, match.start())
        fail(f"{netlist}:{line}: unexpected character {match.group()!r}")
    if kind not in ("space", "comment"):
        tokens.append((match.group(), match.start()))


def where(position):
    return f"{netlist}:{bisect.bisect_right(line_starts, position)}"


# Split into statements
statements, current = [], []
for token in tokens:
    if token[0] == "endmodule":
        if current:
            fail(f"{where(current[0][1])}: statement not closed before endmodule")
        statements.append([token])
    elif token[0] == ";":
        if not current:
            fail(f"{where(token[1])}: empty statement")
        statements.append(current)
        current = []
    else:
        current.append(token)
if current:
    fail(f"{where(current[0][1])}: netlist ends inside a statement")


def net_key(words):
    return "".join(words)


def parse_instance(statement):
    """Cell type, instance name and pin connections of one instance."""
    words = [word for word, _ in statement]
    if len(words) < 4 or words[2] != "(" or words[-1] != ")":
        fail(f"{where(statement[0][1])}: cannot parse statement starting {' '.join(words[:4])}")
    pins, index = {}, 3
    while index < len(words) - 1:
        if words[index] != "." or words[index + 2] != "(":
            fail(f"{where(statement[index][1])}: cannot parse connection of {words[1]}")
        pin, depth, start = words[index + 1], 1, index + 3
        index = start
        while depth:
            if index >= len(words) - 1:
                fail(f"{where(statement[0][1])}: unbalanced connection of {words[1]}")
            depth += {"(": 1, ")": -1}.get(words[index], 0)
            index += 1
        pins[pin] = net_key(words[start:index - 1])
        if words[index] == ",":
            index += 1
    return words[0], words[1].lstrip("\\"), pins


# Read ports, aliases and instances
modules, inputs, aliases, instances = [], set(), {}, []
for statement in statements:
    head = statement[0][0]
    if head == "module":
        modules.append(statement[1][0].lstrip("\\"))
    elif head == "endmodule":
        continue
    elif head in DECLARATIONS:
        if head == "input":
            inputs.update(word for word, _ in statement[1:] if TOKEN.fullmatch(word).lastgroup == "name"
                          and word not in DECLARATIONS | {"signed"})
    elif head == "assign":
        words = [word for word, _ in statement]
        if "=" not in words:
            fail(f"{where(statement[0][1])}: cannot parse assign")
        split = words.index("=")
        aliases[net_key(words[1:split])] = net_key(words[split + 1:])
    else:
        instances.append(parse_instance(statement))
if len(modules) != 1:
    fail(f"expected one flat module in {netlist}, found {len(modules)}")

# Find the driver of each clock path net
drivers = {}
for cell, name, pins in instances:
    if GATE_CELL.fullmatch(cell):
        if "GCLK" not in pins:
            fail(f"clock gate {name} ({cell}) has no GCLK connection")
        drivers[pins["GCLK"]] = ("gate", name, pins.get("CLK"))
    elif BUFFER_CELL.fullmatch(cell):
        drivers[pins.get("X", pins.get("Y"))] = ("buffer", name, pins.get("A"))


def clock_source(net):
    """Trace a clock net back to a port, a clock gate or other logic."""
    seen = set()
    while net and net not in seen:
        seen.add(net)
        if net in inputs or re.sub(r"\[\d+\]$", "", net) in inputs:
            return "port", net
        if net in aliases:
            net = aliases[net]
            continue
        kind, name, upstream = drivers.get(net, ("logic", net, None))
        if kind != "buffer":
            return kind, name
        net = upstream
    return "logic", net


def register_clock(cell):
    for pattern, pin in REGISTER_CLOCKS:
        if re.fullmatch(pattern, cell):
            return pin
    return None


def instance_of(register):
    """The top instance that holds a register."""
    # The flat netlist keeps no module boundaries, so the top's instances are
    # found by their u_ prefix.
    scopes = register.split(".")[:-1]
    if not scopes and re.fullmatch(r"_\d+_", register):
        return "(unnamed)"
    for depth, scope in enumerate(scopes):
        if scope.startswith("u_"):
            return ".".join(scopes[:depth + 1])
    return "top"


# Count registers and gated registers by unit
units, others = {}, []
gate_count = sum(1 for cell, _, _ in instances if GATE_CELL.fullmatch(cell))
for cell, name, pins in instances:
    pin = register_clock(cell)
    if not pin:
        if "CLK" in pins and not GATE_CELL.fullmatch(cell):
            fail(f"{name} has a CLK pin but {cell} is neither a known register nor a clock gate")
        continue
    if pin not in pins:
        fail(f"register {name} ({cell}) has no {pin} connection")
    instance = instance_of(name)
    unit_name = re.sub(r"\[\d+\]", "[*]", instance)
    unit = units.setdefault(unit_name, {"copies": set(), "registers": 0, "gated": 0, "gates": set()})
    unit["copies"].add(instance)
    unit["registers"] += 1
    kind, source = clock_source(pins[pin])
    if kind == "gate":
        unit["gated"] += 1
        unit["gates"].add(source)
    elif kind == "logic":
        others.append(name)
register_count = sum(unit["registers"] for unit in units.values())
print(f"clock_gates: {len(instances)} instances, {register_count} registers, {gate_count} clock gates", flush=True)
if not register_count:
    fail(f"no registers found in {netlist}")

# Write the table
lines = [f"{'unit':<30} {'copies':>6} {'registers':>9} {'gated':>6} {'share':>6} {'gates':>6}"]
for name, unit in sorted(units.items(), key=lambda item: -item[1]["registers"]):
    copies = len(unit["copies"])
    share = 100.0 * unit["gated"] / unit["registers"]
    lines.append(f"{name:<30} {copies:>6} {unit['registers']:>9} {unit['gated']:>6} {share:>5.1f}% "
                 f"{len(unit['gates']):>6}")
gated_count = sum(unit["gated"] for unit in units.values())
lines.append(f"{'total':<30} {'':>6} {register_count:>9} {gated_count:>6} "
             f"{100.0 * gated_count / register_count:>5.1f}% {gate_count:>6}")
lines += ["", f"netlist: {os.path.abspath(netlist)}",
          "gated counts registers whose clock pin is driven through a clock-gate cell",
          "gates counts the clock gates that drive a unit's registers, so a gate shared by two units counts in both",
          f"registers clocked from logic, neither a port nor a gate: {len(others)}"]
lines += [f"  {name}" for name in sorted(others)]
os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
open(report, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"clock_gates: wrote {report}")
