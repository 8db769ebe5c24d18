#!/usr/bin/env python3
"""Mutant equivalence proofs"""

import argparse
import json
import os
import re
import shutil
import sys
import tomllib

CHECKS = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, CHECKS)
from check_support import Check, guarded, run_tool, tail  # noqa: E402
import clock_gates  # noqa: E402

ROOT = os.path.dirname(CHECKS)
HERE = os.path.dirname(os.path.abspath(__file__))
TOOLS = ['yosys', 'sby', 'yosys-abc', 'yosys-smtbmc', 'yices-smt2']
DEFAULT_ENGINE = 'abc scorr; pdr'
FLOP_TYPES = {'$dff', '$adff', '$aldff', '$dffe', '$adffe', '$aldffe', '$sdff', '$sdffe', '$sdffce', '$dffsr', '$dffsre'}
INTERFACE_DOC = os.path.join(ROOT, 'doc', 'interface.rst')
GATE_STUB = os.path.join(HERE, 'sg13g2_slgcp_1.sv')


def module_names(path):
    with open(path) as handle:
        return set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))


def design_files():
    with open(os.path.join(ROOT, 'design.json')) as handle:
        return [os.path.join(ROOT, path) for path in json.load(handle)['files']]


def gate_files():
    """The clock gate wrapper and a black box for its cell"""
    return [path for path in design_files() if 'clock_gate' in module_names(path)] + [GATE_STUB]


def rtl_files(check, name, modules, ports_only, work, helpers=()):
    """Files that hold the modules, with port-only copies of the ones named in ports_only"""
    chosen = gate_files()
    found = {'clock_gate'}
    for path in [os.path.join(HERE, helper) for helper in helpers] + design_files():
        names = module_names(path)
        if names & set(ports_only):
            module = sorted(names & set(ports_only))[0]
            with open(path) as handle:
                header = re.search(rf"module\s+{module}\b.*?\);", handle.read(), re.S)
            stub = os.path.join(work, f"{module}_ports.sv")
            with open(stub, 'w') as handle:
                handle.write(header.group(0) + "\nendmodule\n")
            chosen.append(stub)
            found |= names
        elif names & set(modules):
            chosen.append(path)
            found |= names
    missing = (set(modules) | set(ports_only)) - found
    if missing:
        check.stop(f"{name}: no RTL file holds {', '.join(sorted(missing))}")
    return chosen


def read_ports(check, work, files):
    json_path = os.path.join(work, 'ports.json')
    log = os.path.join(work, 'ports.log')
    script = f"read_slang {' '.join(files)}; write_json {json_path}"
    if run_tool(check, ['yosys', '-q', '-p', script], log, 300) != 0:
        check.stop(f"yosys could not read the RTL: {' / '.join(tail(log, 5))}")
    with open(json_path) as handle:
        modules = json.load(handle)['modules']
    ports = {}
    for name, module in modules.items():
        ports[name] = {port: (value['direction'], len(value['bits'])) for port, value in module['ports'].items()}
    return ports


def declaration(direction, width, name):
    vector = f" [{width - 1}:0]" if width > 1 else ""
    return f"{direction} logic{vector} {name}" if direction else f"logic{vector} {name}"


def indent(text):
    return [f"  {line}" if line.strip() else "" for line in text.strip('\n').splitlines()]


def net_plan(modules, ports, drivers=None):
    """Nets driven inside the wrapper and free inputs, by port name"""
    driven = {}
    for module in modules if drivers is None else drivers:
        for port, (direction, width) in ports[module].items():
            if direction == 'output':
                driven[port] = width
    inputs = {}
    for module in modules:
        for port, (direction, width) in ports[module].items():
            if direction == 'input' and port not in driven:
                inputs[port] = width
    return driven, inputs


def conditions(table, entry):
    """Monitor text, assumptions and their sources for one lemma or mutant entry"""
    monitors = list(entry.get('monitors', []))
    assumptions = []
    for rule in entry.get('interface', []):
        monitors += [name for name in table['interface'][rule].get('monitors', []) if name not in monitors]
        assumptions += [(text, f"interface rule {rule}") for text in table['interface'][rule]['assume']]
    for lemma in entry.get('lemmas', []):
        source = table['lemmas'][lemma]
        monitors += [name for name in source.get('monitors', []) if name not in monitors]
        assumptions += [(text, f"lemma {lemma}") for text in source['guarantee']]
    lines = []
    for name in monitors:
        lines.append(f"  // Monitor {name.replace('_', ' ')}")
        lines += indent(table['monitor'][name]['text'])
    return monitors, assumptions, lines


def scan_off(inputs):
    """Tie test_enable low instead of leaving it a free input"""
    if inputs.pop('test_enable', None) is None:
        return []
    return ["  // Tie test_enable low, as scan_en is 0 in the functional mode",
            "  logic test_enable;",
            "  assign test_enable = 1'b0;"]


def reset_lines():
    return ["  // Hold reset in the first cycle",
            "  logic first = 1'b1;",
            "  always_ff @(posedge clk) first <= 1'b0;",
            "  always_comb if (first) assume (!rst_n);"]


def check_monitor_nets(check, table, name, monitors, nets):
    for monitor in monitors:
        absent = [net for net in table['monitor'][monitor]['nets'] if net not in nets]
        if absent:
            check.stop(f"{name}: monitor {monitor} needs {', '.join(absent)}, which the wrapper does not have")


def lemma_wrapper(check, table, entry, ports):
    modules = entry['modules']
    driven, inputs = net_plan(modules, ports)
    monitors, assumptions, monitor_lines = conditions(table, entry)

    # Add the monitors that only this lemma's invariants read
    for name in entry.get('local_monitors', []):
        monitors.append(name)
        monitor_lines.append(f"  // Monitor {name.replace('_', ' ')}")
        monitor_lines += indent(table['monitor'][name]['text'])
    check_monitor_nets(check, table, entry['name'], monitors, set(driven) | set(inputs))
    scan = scan_off(inputs)

    lines = ["module lemma ("]
    lines.append(",\n".join(f"  {declaration('input', width, port)}" for port, width in inputs.items()))
    lines.append(");")
    for port, width in driven.items():
        lines.append(f"  {declaration(None, width, port)};")
    lines += scan + reset_lines() + monitor_lines
    for module in modules:
        connections = ", ".join(f".{port}({port})" for port in ports[module])
        lines.append(f"  {module} u_{module} ({connections});")
    lines.append("  // Assume the interface rules and earlier lemmas")
    for text, _ in assumptions:
        lines.append(f"  always_comb if (!first) assume ({text});")
    lines.append("  // Prove the guarantees and their invariants")
    for text in entry['guarantee'] + entry.get('invariant', []):
        lines.append(f"  always_comb if (!first) assert ({text});")
    for text in entry.get('cover', []):
        lines.append(f"  always_comb if (!first) cover ({text});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", assumptions


def miter_wrapper(check, table, entry, ports, merged):
    target = ports[entry['module']]
    drivers = entry.get('drivers', [])
    driven, inputs = net_plan(drivers + [entry['module']], ports, drivers)
    outputs = [(port, width) for port, (direction, width) in target.items() if direction == 'output']

    # Close a loop from the module back to a driver on the gold copy's output
    for port, _ in outputs:
        inputs.pop(port, None)
    monitors, assumptions, monitor_lines = conditions(table, entry)
    check_monitor_nets(check, table, entry['name'], monitors, set(driven) | set(inputs))
    scan = scan_off(inputs)

    lines = ["module miter ("]
    lines.append(",\n".join(f"  {declaration('input', width, port)}" for port, width in inputs.items()))
    lines.append(");")
    for port, width in driven.items():
        lines.append(f"  {declaration(None, width, port)};")
    for port, width in outputs:
        lines.append(f"  {declaration(None, width, 'gold_' + port)};")
        lines.append(f"  {declaration(None, width, 'mutant_' + port)};")

    # Give the design's own output names to the gold copy, for the lemmas
    for port, width in outputs:
        if port not in driven and port not in inputs:
            lines.append(f"  {declaration(None, width, port)};")
            lines.append(f"  assign {port} = gold_{port};")
    lines += scan + reset_lines() + monitor_lines
    for text, _ in assumptions:
        lines.append(f"  always_comb if (!first) assume ({text});")
    for condition in entry.get('assume', []):
        lines.append(f"  always_comb assume ({condition});")

    for driver in drivers:
        connections = ", ".join(f".{port}({port})" for port in ports[driver])
        lines.append(f"  {driver} u_{driver} ({connections});")
    masks = entry.get('mask', {})
    for copy, module in (('gold', entry['module']), ('mutant', entry['module'] + '_mutant')):
        connections = []
        for port, (direction, width) in target.items():
            if direction == 'output':
                connections.append(f".{port}({copy}_{port})")
            elif copy == 'mutant' and port in masks:
                connections.append(f".{port}(({masks[port]}) ? {port} : {width}'d0)")
            else:
                connections.append(f".{port}({port})")
        lines.append(f"  {module} {copy} ({', '.join(connections)});")

    # Compare every output in every cycle, or only while its reader takes it
    compare = entry.get('compare', {})
    for port, _ in outputs:
        if port in compare:
            lines.append(f"  always_comb if ({compare[port]}) assert (gold_{port} == mutant_{port});")
        else:
            lines.append(f"  always_comb assert (gold_{port} == mutant_{port});")

    # Compare each merged register with its twin one cycle after both load
    for _, group in merged:
        name = group['identifier']
        lines.append(f"  {declaration(None, group['width'], 'own_' + name)};")
        lines.append(f"  {declaration(None, group['width'], 'twin_' + name)};")
        lines.append(f"  always_comb if (!first) assert (own_{name} == twin_{name});")
    for text in entry.get('invariant', []):
        lines.append(f"  always_comb if (!first) assert ({text});")
    for text in entry.get('cover', []):
        lines.append(f"  always_comb if (!first) cover ({text});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", assumptions


def mutant_text(check, entry):
    with open(os.path.join(ROOT, entry['file'])) as handle:
        text = handle.read()
    if 'original' not in entry:
        return re.sub(rf"\bmodule\s+{entry['module']}\b", f"module {entry['module']}_mutant", text, count=1)
    original = entry['original'].strip('\n')
    count = text.count(original)
    if count != 1:
        check.stop(f"{entry['name']}: the original text occurs {count} times in {entry['file']}, expected once")
    text = text.replace(original, entry['mutated'].strip('\n'))
    renamed, number = re.subn(rf"\bmodule\s+{entry['module']}\b", f"module {entry['module']}_mutant", text)
    if number != 1:
        check.stop(f"{entry['name']}: module {entry['module']} not found once in {entry['file']}")
    return renamed


def registers(check, entry, work, path):
    """Flip-flop groups of the module, each with its driver cells and bit offsets"""
    json_path = os.path.join(work, 'registers.json')
    log = os.path.join(work, 'registers.log')
    script = f"read_slang {' '.join(gate_files())} {path} --top {entry['module']}; proc; opt_clean; write_json {json_path}"
    if run_tool(check, ['yosys', '-q', '-p', script], log, 300) != 0:
        check.stop(f"{entry['name']}: yosys could not list the registers: {' / '.join(tail(log, 5))}")
    with open(json_path) as handle:
        module = json.load(handle)['modules'][entry['module']]
    groups = {}
    for cell, value in module['cells'].items():
        if value['type'] not in FLOP_TYPES:
            continue
        match = re.fullmatch(r"\$driver\$(.+?)(\[\d+\])?", cell)
        if not match or match.group(1) not in module['netnames']:
            check.stop(f"{entry['name']}: flip-flop {cell} has no register name to merge by")
        base = match.group(1)
        bits = module['netnames'][base]['bits']
        q = value['connections']['Q']
        low = bits.index(q[0])
        if bits[low:low + len(q)] != q:
            check.stop(f"{entry['name']}: flip-flop {cell} does not drive one slice of {base}")
        group = groups.setdefault(base, {'width': len(bits), 'cells': [], 'identifier': re.sub(r"\W+", "_", base).strip("_")})
        group['cells'].append((cell, low, len(q)))

    # Name registers of generate blocks (entry[0].vector) by plain identifiers in the miter
    identifiers = [group['identifier'] for group in groups.values()]
    clashes = sorted(set(name for name in identifiers if identifiers.count(name) > 1))
    if clashes:
        check.stop(f"{entry['name']}: registers share the miter names {', '.join(clashes)}")
    return groups


# The mutant copy reads the gold copy's registers, except those kept apart, and
# loads its own into own_ nets. Because every own_ net is asserted equal to its
# twin, a proof of the merged miter holds for the full one, by induction over
# the cycles, while the solver sees one copy of the data path.
def merge_script(merged):
    """Let the mutant copy read the gold registers and load its own into own_ nets"""
    lines = ["cd miter"]
    for _, group in merged:
        lines.append(f"connect -nomap -unset own_{group['identifier']}")
    for base, group in merged:
        name = group['identifier']
        for cell, low, width in group['cells']:
            lines.append(f"connect -nomap -port $driver$mutant.{cell[len('$driver$'):]} Q own_{name}[{low + width - 1}:{low}]")
        lines.append(f"connect -nomap -set twin_{name} gold.{base}")
        lines.append(f"connect -nomap -set mutant.{base} gold.{base}")
    lines.append("cd ..")
    return lines


def prepare(check, name, work, sources, top, script_before):
    """Flatten the wrapper and turn its gated registers into enable registers"""
    script_path = os.path.join(work, 'prepare.ys')
    gated_path = os.path.join(work, 'gated.json')
    with open(script_path, 'w') as handle:
        handle.write(f"read_slang {' '.join(sources)} --top {top}\n")
        handle.write("\n".join(script_before + [f"prep -top {top}", "flatten", f"write_json {gated_path}"]) + "\n")
    log = os.path.join(work, 'prepare.log')
    if run_tool(check, ['yosys', '-q', '-s', script_path], log, 300) != 0:
        check.stop(f"{name}: yosys could not read the wrapper: {' / '.join(tail(log, 5))}")
    with open(gated_path) as handle:
        design = json.load(handle)

    # Rewrite the gates, and fail on one that drives anything but register clocks
    module = design['modules'][top]
    try:
        gates, loads = clock_gates.rewrite(module)
    except clock_gates.GateError as error:
        check.stop(f"{name}: {error}")
    used = {top} | {cell['type'] for cell in module['cells'].values()}
    design['modules'] = {key: value for key, value in design['modules'].items() if key in used}
    design_path = os.path.join(work, 'design.json')
    with open(design_path, 'w') as handle:
        json.dump(design, handle)
    check.say(f"{name}: {loads} registers behind {gates} clock gates read as enable registers on clk")
    return design_path


def run_sby(check, args, work, mode, engine, depth, design_path, top, script_after):
    sby_path = os.path.join(work, f"{mode}.sby")
    with open(sby_path, 'w') as handle:
        handle.write(f"[options]\nmode {mode}\n")
        if depth:
            handle.write(f"depth {depth}\n")
        handle.write(f"timeout {args.timeout}\n\n")
        handle.write(f"[engines]\n{engine}\n\n")
        handle.write("[script]\n")
        handle.write(f"read_json {os.path.basename(design_path)}\n")
        handle.write("\n".join([f"hierarchy -top {top}"] + script_after) + "\n\n")
        handle.write(f"[files]\n{design_path}\n")
    log = os.path.join(work, f"{mode}.log")
    run_tool(check, ['sby', '-f', '-d', os.path.join(work, mode), sby_path], log, args.timeout + 120)
    status_path = os.path.join(work, mode, 'status')
    status = open(status_path).read().split()[0] if os.path.exists(status_path) else 'ERROR'
    return status, log


# Read out-of-range array selects as zero in both copies, so that they agree
# there; they are the x arms of $shiftx and $bmux. Start from zeros, since every
# register has an asynchronous reset that is held in the first cycle.
FINISH_SCRIPT = ["techmap", "opt -fast", "setundef -zero", "setundef -zero -init"]


def describe(assumptions):
    sources = sorted(set(source for _, source in assumptions))
    return f", assuming {', '.join(sources)}" if sources else ""


def prove_lemma(check, args, table, entry, proved):
    name = entry['name']
    work = os.path.join(args.work, name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    check.say(f"lemma {name}: {' and '.join(entry['modules'])}, engine {entry.get('engine', DEFAULT_ENGINE)}")
    unproved = [lemma for lemma in entry.get('lemmas', []) if lemma not in proved]
    if unproved:
        check.fail(f"lemma {name}: needs lemma {', '.join(unproved)}, which is not proved")
        return

    files = rtl_files(check, name, entry['modules'] + entry.get('library', []), entry.get('ports_only', []), work,
                      entry.get('helpers', []))
    ports = read_ports(check, work, files)
    wrapper_path = os.path.join(work, 'lemma.sv')
    text, assumptions = lemma_wrapper(check, table, entry, ports)
    with open(wrapper_path, 'w') as handle:
        handle.write(text)
    design_path = prepare(check, name, work, files + [wrapper_path], 'lemma', [])

    # Read the stub outputs as free values in every cycle
    undriven = ["setundef -undriven -anyseq"] if entry.get('ports_only') else []
    status, log = run_sby(check, args, work, 'prove', entry.get('engine', DEFAULT_ENGINE), entry.get('depth'),
                          design_path, 'lemma', undriven + FINISH_SCRIPT)
    if status != 'PASS':
        check.fail(f"lemma {name}: not proved ({status}), see {log}")
        for line in tail(log, 6):
            check.say(f"  {line}")
        return

    # Reach each cover point to show that the assumptions leave room
    if entry.get('cover'):
        status, log = run_sby(check, args, work, 'cover', 'smtbmc yices', entry.get('cover_depth', 20),
                              design_path, 'lemma', undriven + FINISH_SCRIPT)
        if not check.require(status == 'PASS', f"lemma {name}: a cover point is not reached ({status}), see {log}"):
            return
        check.say(f"lemma {name}: {len(entry['cover'])} cover points reached")
    engine = entry.get('engine', DEFAULT_ENGINE)
    method = f"k-induction of depth {entry['depth']}" if entry.get('depth') else engine
    check.say(f"lemma {name}: proved by {method}{describe(assumptions)}")
    proved.add(name)


def prove_mutant(check, args, table, entry, proved, readers=None):
    name = entry['name']
    work = os.path.join(args.work, name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    engine = entry.get('engine', DEFAULT_ENGINE)
    method = entry.get('method', 'full')
    if entry.get('mode', 'prove') != 'prove' and entry['expect'] != 'different':
        check.stop(f"{name}: a bounded run cannot show equivalence")
    if 'survivor' in entry:
        check.say(f"{name}: survivor {entry['survivor']}, {entry['file']} ({entry['module']}), "
                  f"{method} miter, engine {engine}, expect {entry['expect']}")
    unproved = [lemma for lemma in entry.get('lemmas', []) if lemma not in proved]
    if unproved:
        check.fail(f"{name}: needs lemma {', '.join(unproved)}, which is not proved")
        return

    # Compare an output under a condition only where a proved reader ignores it otherwise
    for port, condition in entry.get('compare', {}).items():
        covered = [reader for reader in entry.get('readers', [])
                   if reader in (readers or {}) and readers[reader].get('mask', {}).get(port) == condition]
        if not covered:
            check.fail(f"{name}: compares {port} only while {condition}, and no proved reader ignores it otherwise")
            return

    # Write the mutated copy and the miter
    modules = [entry['module']] + entry.get('drivers', [])
    files = rtl_files(check, name, modules, [], work)
    mutant_path = os.path.join(work, f"{entry['module']}_mutant.sv")
    with open(mutant_path, 'w') as handle:
        handle.write(mutant_text(check, entry))
    ports = read_ports(check, work, files)
    merged = []
    before = []
    if method == 'merged':
        gold_path = [path for path in files if entry['module'] in module_names(path)][0]
        groups = registers(check, entry, work, gold_path)
        unknown = set(entry['separate']) - set(groups)
        if unknown:
            check.stop(f"{name}: no register {', '.join(sorted(unknown))} in {entry['module']}")
        merged = [(base, groups[base]) for base in sorted(groups) if base not in entry['separate']]
        before = ["hierarchy -top miter", "proc", "flatten"] + merge_script(merged)
        check.say(f"{name}: {len(merged)} registers merged, kept apart: {', '.join(entry['separate']) or 'none'}")
    miter_path = os.path.join(work, 'miter.sv')
    text, assumptions = miter_wrapper(check, table, entry, ports, merged)
    with open(miter_path, 'w') as handle:
        handle.write(text)
    design_path = prepare(check, name, work, files + [mutant_path, miter_path], 'miter', before)
    mode = entry.get('mode', 'prove')
    status, log = run_sby(check, args, work, mode, engine, entry.get('depth'), design_path, 'miter', FINISH_SCRIPT)

    # Read the verdict; a bounded run can only show a difference
    if status == 'PASS' and mode == 'bmc':
        result = 'undecided'
        detail = f"no difference within {entry['depth']} cycles"
    elif status == 'PASS':
        result = 'equivalent'
        cluster = ' and '.join(modules)
        how = f"k-induction of depth {entry['depth']}" if entry.get('depth') else engine
        detail = f"proved by {how} over every state of {cluster} reachable after a reset{describe(assumptions)}"
    elif status == 'FAIL':
        result = 'different'
        trace = [line for line in tail(log, 40) if 'counterexample' in line.lower() or 'failed' in line.lower()]
        detail = trace[-1].strip() if trace else 'counterexample found'
    else:
        result = 'undecided'
        detail = f"{status}, see {log}"
    if entry.get('compare') and result == 'equivalent':
        detail += f", with {len(entry['compare'])} outputs compared only where reader {', reader '.join(entry['readers'])} takes them"
    if entry.get('assume') and result == 'equivalent':
        detail += f", and under the unproved assumptions {'; '.join(entry['assume'])}"
    check.say(f"{name}: {result}: {detail}")
    if result == 'undecided' and entry['expect'] == 'equivalent':
        for line in tail(log, 6):
            check.say(f"  {line}")
    check.require(result == entry['expect'], f"{name}: expected {entry['expect']}, got {result}")
    if result != entry['expect']:
        return False

    # Reach each cover point to show that the proof's assumptions leave room
    if entry.get('cover') and result == 'equivalent':
        status, log = run_sby(check, args, work, 'cover', 'smtbmc yices', entry.get('cover_depth', 20),
                              design_path, 'miter', FINISH_SCRIPT)
        if check.require(status == 'PASS', f"{name}: a cover point is not reached ({status}), see {log}"):
            check.say(f"{name}: {len(entry['cover'])} cover points reached")

    # A proof that rests on a free assumption over internal nets proves nothing
    if entry.get('assume') and entry['expect'] == 'equivalent':
        check.fail(f"{name}: rests on assumptions that no lemma proves: {'; '.join(entry['assume'])}")
        return False
    return True


def prove_reader(check, args, table, entry, proved, readers):
    """Show that a module's outputs ignore the masked inputs while their conditions are low"""
    masked = ', '.join(f"{port} while {condition}" for port, condition in entry['mask'].items())
    check.say(f"reader {entry['name']}: {entry['module']} reads only {masked}")
    files = [path for path in design_files() if entry['module'] in module_names(path)]
    if len(files) != 1:
        check.stop(f"reader {entry['name']}: no single RTL file holds {entry['module']}")
    copy = {**entry, 'file': os.path.relpath(files[0], ROOT), 'expect': 'equivalent'}
    if prove_mutant(check, args, table, copy, proved):
        readers[entry['name']] = entry


def check_interface(check, table):
    """Hold each cited rule to its section of the interface description"""
    with open(INTERFACE_DOC) as handle:
        lines = handle.read().splitlines()
    sections = {}
    current = None
    for index, line in enumerate(lines):
        if index + 1 < len(lines) and re.fullmatch(r"[-~=]{3,}", lines[index + 1]) and line.strip():
            current = line.strip()
            sections[current] = []
        elif current:
            sections[current].append(line)
    for name, rule in table['interface'].items():
        body = " ".join(sections.get(rule['section'], []))
        check.require(rule['rule'] in body,
                      f"interface rule {name}: \"{rule['rule']}\" not found in section {rule['section']} of doc/interface.rst")


def main(check, args):
    missing = [tool for tool in TOOLS if shutil.which(tool) is None]
    if missing:
        check.stop(f"missing tools: {', '.join(missing)}")
    with open(args.table, 'rb') as handle:
        table = tomllib.load(handle)
    table.setdefault('monitor', {})
    table.setdefault('interface', {})
    lemmas = table.get('lemma', [])
    table['lemmas'] = {entry['name']: entry for entry in lemmas}
    entries = table.get('mutant', [])
    if args.only:
        entries = [entry for entry in entries if entry['name'] in args.only]
    if not entries:
        check.stop("no mutant to prove")

    # Prove only the lemmas that the chosen entries need, in file order
    needed = set()
    for entry in entries:
        needed |= set(entry.get('lemmas', []))
    changed = True
    while changed:
        before = len(needed)
        for entry in lemmas:
            if entry['name'] in needed:
                needed |= set(entry.get('lemmas', []))
        changed = len(needed) != before
    unknown = needed - set(table['lemmas'])
    if unknown:
        check.stop(f"unknown lemmas: {', '.join(sorted(unknown))}")

    os.makedirs(args.work, exist_ok=True)
    check.say(f"{len(entries)} mutants and {len(needed)} lemmas from {os.path.relpath(args.table, ROOT)}, work in {args.work}")
    check_interface(check, table)
    proved = set()
    for entry in lemmas:
        if entry['name'] in needed:
            prove_lemma(check, args, table, entry, proved)
    wanted = set(reader for entry in entries for reader in entry.get('readers', []))
    unknown = wanted - set(entry['name'] for entry in table.get('reader', []))
    if unknown:
        check.stop(f"unknown readers: {', '.join(sorted(unknown))}")
    readers = {}
    for entry in table.get('reader', []):
        if entry['name'] in wanted:
            prove_reader(check, args, table, entry, proved, readers)
    for entry in entries:
        prove_mutant(check, args, table, entry, proved, readers)


if __name__ == '__main__':
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--work', default=os.path.join(ROOT, 'build', 'checks', 'mutant_proofs'))
    parser.add_argument('--table', default=os.path.join(HERE, 'mutants.toml'))
    parser.add_argument('--only', nargs='*', help="names of the entries to run")
    parser.add_argument('--timeout', type=int, default=900, help="seconds for each proof")
    arguments = parser.parse_args()
    proofs = Check('mutant-proofs')
    guarded(proofs, lambda: main(proofs, arguments))
