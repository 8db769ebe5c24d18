#!/usr/bin/env python3
"""RTL comparison with an earlier commit"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import tomllib
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
CHECKS = os.path.dirname(HERE)
ROOT = os.path.dirname(CHECKS)
sys.path.insert(0, CHECKS)
sys.path.insert(0, os.path.join(CHECKS, 'mutant_equivalence'))
from check_support import Check, guarded, tail  # noqa: E402
import clock_gates  # noqa: E402
import prove  # noqa: E402

TOOLS = ['git', 'yosys', 'sby', 'yosys-abc', 'yosys-smtbmc', 'yices-smt2']
DEFAULTS = {
    'clocks': ['clk'],
    'resets': ['rst_n'],
    'cut': ['window_bank', 'buffer_ram'],
    'shared': [],
    'assume': [],
    'invariant': [],
    'pair_registers': False,
    'unequal': [],
    'added': {},
    'joined': [],
    'engine': 'abc pdr',
}


class UnitError(Exception):
    pass


def run(command, log, timeout, cwd=None):
    """Run a tool into a log, raising on a time-out or a missing tool"""
    with open(log, 'w') as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd).returncode
        except subprocess.TimeoutExpired:
            raise UnitError(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log}")
        except OSError as error:
            raise UnitError(f"cannot run {command[0]}: {error}")


def base_text(args, path):
    result = subprocess.run(['git', '-C', ROOT, 'show', f"{args.base}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        raise UnitError(f"git cannot show {path} at {args.base}: {result.stderr.strip()}")
    return result.stdout


def rtl_paths(args):
    """Current RTL files by module name"""
    with open(os.path.join(ROOT, 'design.json')) as handle:
        listed = json.load(handle)['files']
    paths = {}
    for path in listed:
        local = os.path.join(args.rtl, os.path.basename(path))
        for module in prove.module_names(local):
            paths[module] = (path, local)
    return paths


def header(path, module):
    with open(path) as handle:
        found = re.search(rf"module\s+{module}\b.*?\);", handle.read(), re.S)
    if not found:
        raise UnitError(f"no header of {module} in {path}")
    return found.group(0)


def write(path, text):
    with open(path, 'w') as handle:
        handle.write(text)
    return path


def sources(args, unit, work):
    """The base copy under new module names, the current copy, stubs and shared modules"""
    paths = rtl_paths(args)
    if unit['module'] not in paths:
        raise UnitError(f"no RTL file holds {unit['module']}")
    listed, local = paths[unit['module']]

    # Rename the base copy's modules
    text = base_text(args, listed)
    names = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    if unit['module'] not in names:
        raise UnitError(f"{listed} at {args.base} holds no module {unit['module']}")
    for name in names:
        text = re.sub(rf"^(\s*module\s+){name}\b", rf"\g<1>{name}_base", text, flags=re.M)
    files = [write(os.path.join(work, f"{unit['module']}_base.sv"), text), local]

    # Read the cut modules as black boxes that both copies share
    for module in unit['cut']:
        if module not in paths:
            raise UnitError(f"no RTL file holds the cut module {module}")
        stub = f"// {module} stub\n\n(* blackbox *)\n{header(paths[module][1], module)}\nendmodule\n"
        files.append(write(os.path.join(work, f"{module}_stub.sv"), stub))

    # Share only modules that did not change
    for module in unit['shared']:
        if module not in paths:
            raise UnitError(f"no RTL file holds the shared module {module}")
        shared_listed, shared_local = paths[module]
        with open(shared_local) as handle:
            if handle.read() != base_text(args, shared_listed):
                raise UnitError(f"{module} changed since {args.base}, so it cannot be shared")
        files.append(shared_local)

    gate = paths['clock_gate'][1]
    return files + [gate, prove.GATE_STUB]


def read_ports(unit, work, files):
    json_path = os.path.join(work, 'ports.json')
    log = os.path.join(work, 'ports.log')
    tops = f"--top {unit['module']}_base --top {unit['module']}"
    if run(['yosys', '-q', '-p', f"read_slang {' '.join(files)} {tops}; write_json {json_path}"], log, 300) != 0:
        raise UnitError(f"yosys could not read the RTL: {' / '.join(tail(log, 5))}")
    with open(json_path) as handle:
        modules = json.load(handle)['modules']
    ports = {}
    for copy, name in (('base', unit['module'] + '_base'), ('current', unit['module'])):
        ports[copy] = {port: (value['direction'], len(value['bits'])) for port, value in modules[name]['ports'].items()}

    # Name the base copy's registers, for invariants that pair them
    registers = set()
    for cell, value in modules[unit['module'] + '_base']['cells'].items():
        found = re.fullmatch(r"\$driver\$(.+?)(\[\d+\])*", cell)
        if value['type'] in clock_gates.FLOP_TYPES and found:
            registers.add(found.group(1))
    return ports, sorted(registers)


def miter_text(unit, ports, invariants):
    base, current = ports['base'], ports['current']
    if current.get('test_enable', ('input', 1)) != ('input', 1):
        raise UnitError("test_enable is not a one-bit input")
    unknown = set(unit['added']) - set(current)
    if unknown:
        raise UnitError(f"no added port {', '.join(sorted(unknown))} in the current copy")
    for port, value in unit['added'].items():
        if (current[port][0] == 'input') != (value != 'open'):
            raise UnitError(f"added port {port} is an {current[port][0]}, so it takes {'a tie value' if value == 'open' else 'open'}")
    expected = {port: value for port, value in current.items() if port != 'test_enable' and port not in unit['added']}
    if base != expected:
        differ = sorted(set(base.items()) ^ set(expected.items()))
        raise UnitError(f"the ports differ beyond test_enable: {differ}")
    inputs = [(port, width) for port, (direction, width) in base.items() if direction == 'input']
    outputs = [(port, width) for port, (direction, width) in base.items() if direction == 'output']
    for name in unit['clocks'] + unit['resets']:
        if (name, 1) not in inputs:
            raise UnitError(f"no one-bit input {name}")

    lines = ["module miter ("]
    lines.append(",\n".join(f"  {prove.declaration('input', width, port)}" for port, width in inputs))
    lines.append(");")
    for port, width in outputs:
        lines.append(f"  {prove.declaration(None, width, 'base_' + port)};")
        lines.append(f"  {prove.declaration(None, width, 'current_' + port)};")
    lines.append("")
    lines.append("  // Tie test_enable low for the functional mode")
    lines.append("  logic test_enable;")
    lines.append("  assign test_enable = 1'b0;")
    for condition in unit['assume']:
        lines.append(f"  always_comb assume ({condition});")
    lines.append("")
    lines.append("  // Hold every reset in the first cycle")
    lines.append("  logic first = 1'b1;")
    lines.append(f"  always_ff @(posedge {unit['clocks'][0]}) first <= 1'b0;")
    lines.append(f"  always_comb if (first) assume ({' && '.join('!' + name for name in unit['resets'])});")
    lines.append("")
    for copy, module in (('base', unit['module'] + '_base'), ('current', unit['module'])):
        connections = [f".{port}({copy}_{port})" for port, _ in outputs]
        connections = [f".{port}({port})" for port, _ in inputs] + connections
        if copy == 'current' and 'test_enable' in current:
            connections.append(".test_enable(test_enable)")
        if copy == 'current':
            connections += [f".{port}({value})" for port, value in unit['added'].items() if value != 'open']
        lines.append(f"  {module} {copy} (")
        lines.append(",\n".join(f"    {text}" for text in connections))
        lines.append("  );")
        lines.append("")
    lines.append("  // Compare every output in every cycle")
    lines.append("  always_comb begin")
    for port, _ in outputs:
        lines.append(f"    output_{port}: assert (base_{port} == current_{port});")
    lines.append("  end")
    if invariants:
        lines.append("")
        lines.append("  // Prove the invariants beside the outputs")
        lines.append("  always_comb begin")
        lines.append("    if (!first) begin")
        for label, condition in invariants:
            lines.append(f"      {label}: assert ({condition});")
        lines.append("    end")
        lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


class Builder:
    """Fresh bits and one-bit logic cells in a flattened module"""

    def __init__(self, module):
        self.module = module
        used = [bit for net in module['netnames'].values() for bit in net['bits'] if isinstance(bit, int)]
        used += [bit for cell in module['cells'].values() for bits in cell['connections'].values()
                 for bit in bits if isinstance(bit, int)]
        self.next = max(used) + 1

    def cell(self, kind, name, inputs, source=''):
        output = self.next
        self.next += 1
        parameters = {'Y_WIDTH': format(1, '032b')}
        directions = {'Y': 'output'}
        connections = {'Y': [output]}
        for port, bits in inputs.items():
            parameters[f'{port}_SIGNED'] = format(0, '032b')
            parameters[f'{port}_WIDTH'] = format(len(bits), '032b')
            directions[port] = 'input'
            connections[port] = bits
        self.module['cells'][name] = {'hide_name': 0, 'type': kind, 'parameters': parameters,
                                      'attributes': {'src': source}, 'port_directions': directions,
                                      'connections': connections}
        return output

    def check(self, name, bits_a, bits_b, source):
        """Assert that two vectors are equal"""
        equal = self.cell('$eq', f"{name}_equal", {'A': bits_a, 'B': bits_b}, source)
        self.module['cells'][name] = {'hide_name': 0, 'type': '$assert', 'parameters': {},
                                      'attributes': {'src': source},
                                      'port_directions': {'A': 'input', 'EN': 'input'},
                                      'connections': {'A': [equal], 'EN': ['1']}}


# A cut instance is replaced by free outputs that both copies read. The
# proof is sound because every input of the pair is asserted equal, so that
# equal macros would also return equal words. A port that only the current
# copy has (test_enable at the top) must be low.
def cut(module, modules, joined_ports=()):
    """Join each pair of cut instances on one set of free outputs and compare their inputs"""
    cells = module['cells']
    pairs = {}
    for name, cell in cells.items():
        if cell['type'] in modules:
            copy, _, path = name.partition('.')
            if copy not in ('base', 'current') or not path:
                raise UnitError(f"cut instance {name} is in neither copy")
            pairs.setdefault(path, {})[copy] = name
    builder = Builder(module)
    joined = {}
    for path, pair in sorted(pairs.items()):
        if set(pair) != {'base', 'current'}:
            raise UnitError(f"cut instance {path} is only in the {', '.join(pair)} copy")
        base, current = cells[pair['base']], cells[pair['current']]
        if base['type'] != current['type']:
            raise UnitError(f"cut instance {path} is {base['type']} in one copy and {current['type']} in the other")
        directions = current['port_directions']
        for port, bits in current['connections'].items():
            label = f"cut {path}.{port}"
            if port not in directions:
                raise UnitError(f"cut instance {path} has no direction for {port}")
            if port in joined_ports and port not in base['connections']:
                continue
            if directions[port] == 'output':
                joined.update(zip(bits, base['connections'][port]))
            elif port in base['connections'] and any(bit != 'x' for bit in base['connections'][port]):
                builder.check(f"cut_{path}_{port}", base['connections'][port], bits, label)
            elif port == 'test_enable':
                builder.check(f"cut_{path}_{port}", ['0'] * len(bits), bits, label)
            elif port in joined_ports:
                continue
            else:
                raise UnitError(f"cut instance {path} leaves {port} open in the base copy")
        del cells[pair['base']]
        del cells[pair['current']]

    # Join the current copy's loads onto the base copy's outputs
    for cell in cells.values():
        for port, bits in cell['connections'].items():
            cell['connections'][port] = [joined.get(bit, bit) for bit in bits]
    for net in module['netnames'].values():
        net['bits'] = [joined.get(bit, bit) for bit in net['bits']]
    return len(pairs)


def ungate(module, clocks):
    """Move gated registers onto their clocks, one clock domain at a time"""
    cells = module['cells']
    clock_bits = {}
    for clock in clocks:
        if clock not in module['ports']:
            raise UnitError(f"the miter has no clock {clock}")
        clock_bits[module['ports'][clock]['bits'][0]] = clock
    domain = {}
    for name, cell in cells.items():
        if cell['type'] == clock_gates.GATE_CELL:
            source = cell['connections']['CLK'][0]
            if source not in clock_bits:
                raise UnitError(f"gate {name} is clocked by {clock_gates.net_name(module, source)}, which is no clock")
            domain[cell['connections']['GCLK'][0]] = clock_bits[source]
    for name, cell in cells.items():
        if cell['type'] in clock_gates.FLOP_TYPES:
            source = cell['connections']['CLK'][0]
            if source not in clock_bits and source not in domain:
                raise UnitError(f"register {name} is clocked by {clock_gates.net_name(module, source)}")

    def owner(cell):
        if cell['type'] == clock_gates.GATE_CELL:
            return clock_bits[cell['connections']['CLK'][0]]
        if cell['type'] in clock_gates.FLOP_TYPES:
            source = cell['connections']['CLK'][0]
            return clock_bits.get(source) or domain[source]
        return None

    # Rewrite each domain with the project's gate rewrite, hiding the others
    gates = registers = 0
    for clock in clocks:
        hidden = {name: cell for name, cell in cells.items() if owner(cell) not in (None, clock)}
        view = dict(module)
        view['cells'] = {name: cell for name, cell in cells.items() if name not in hidden}
        try:
            count = clock_gates.rewrite(view, clock)
        except clock_gates.GateError as error:
            raise UnitError(str(error))
        gates += count[0]
        registers += count[1]
        cells = {**view['cells'], **hidden}
    module['cells'] = cells

    # Fail on any load left on a removed gate output
    for name, cell in cells.items():
        for port, bits in cell['connections'].items():
            if any(bit in domain for bit in bits):
                raise UnitError(f"{name}.{port} still reads a gate output")
    return gates, registers


# The current copy reads the base copy's registers of the same name, and its
# own registers drive fresh nets that are asserted equal to their twins. A
# proof of this merged miter holds for the full one, by induction over the
# cycles, and the solver sees one copy of the shared data path.
def merge(module, names):
    """Let the current copy read the base copy's paired registers"""
    cells = module['cells']
    nets = module['netnames']
    flops = {}
    for name, cell in cells.items():
        if cell['type'] in clock_gates.FLOP_TYPES:
            for index, bit in enumerate(cell['connections']['Q']):
                flops[bit] = (name, index)
    builder = Builder(module)
    joined = {}
    checks = 0
    for name in names:
        base, current = nets.get(f"base.{name}"), nets.get(f"current.{name}")
        if base is None or current is None or len(base['bits']) != len(current['bits']):
            raise UnitError(f"register {name} has no twin of its width in the current copy")
        own, twin = [], []
        for base_bit, current_bit in zip(base['bits'], current['bits']):
            if base_bit == current_bit:
                continue
            if base_bit in flops and current_bit in flops and current_bit not in joined:
                cell, index = flops[current_bit]
                fresh = builder.next
                builder.next += 1
                cells[cell]['connections']['Q'][index] = fresh
                joined[current_bit] = base_bit
                own.append(fresh)
            else:
                own.append(current_bit)
            twin.append(base_bit)
        if own:
            builder.check(f"equal_{name}", twin, own, f"register {name}")
            checks += 1

    # Move every load of a merged register onto its twin
    for cell in cells.values():
        for port, bits in cell['connections'].items():
            if cell['port_directions'].get(port) != 'output':
                cell['connections'][port] = [joined.get(bit, bit) for bit in bits]
    for net in nets.values():
        net['bits'] = [joined.get(bit, bit) for bit in net['bits']]
    return len(joined), checks


def prepare(unit, work, files, report, paired):
    script_path = write(os.path.join(work, 'prepare.ys'),
                        f"read_slang {' '.join(files)} --top miter\nprep -top miter\nflatten\n"
                        f"write_json {os.path.join(work, 'flat.json')}\n")
    log = os.path.join(work, 'prepare.log')
    if run(['yosys', '-q', '-s', script_path], log, 300) != 0:
        raise UnitError(f"yosys could not read the miter: {' / '.join(tail(log, 5))}")
    with open(os.path.join(work, 'flat.json')) as handle:
        design = json.load(handle)
    module = design['modules']['miter']
    pairs = cut(module, set(unit['cut']), unit['joined'])
    gates, registers = ungate(module, unit['clocks'])
    if paired:
        bits, checks = merge(module, paired)
        report(f"{bits} register bits of {checks} registers merged with the base copy's")
    used = {'miter'} | {cell['type'] for cell in module['cells'].values()}
    design['modules'] = {name: value for name, value in design['modules'].items() if name in used}
    report(f"{pairs} cut instance pairs, {registers} registers behind {gates} gates read as enable registers")
    with open(os.path.join(work, 'design.json'), 'w') as handle:
        json.dump(design, handle)
    return os.path.join(work, 'design.json')


def run_sby(args, unit, work, mode, engine, depth, design):
    sby_path = os.path.join(work, f"{mode}.sby")
    options = [f"mode {mode}", f"timeout {args.timeout}"]
    if depth:
        options.append(f"depth {depth}")
    if len(unit['clocks']) > 1:
        options.append("multiclock on")
    script = ["read_json design.json", "hierarchy -top miter", "setundef -undriven -anyseq"] + prove.FINISH_SCRIPT
    write(sby_path, "[options]\n" + "\n".join(options) + "\n\n[engines]\n" + engine + "\n\n[script]\n" +
          "\n".join(script) + f"\n\n[files]\n{design}\n")
    log = os.path.join(work, f"{mode}.log")
    run(['sby', '-f', '-d', os.path.join(work, mode), sby_path], log, args.timeout + 120)
    status_path = os.path.join(work, mode, 'status')
    status = open(status_path).read().split()[0] if os.path.exists(status_path) else 'ERROR'
    return status, log


def failure(log):
    """The failing properties and step of a counterexample"""
    text = "\n".join(tail(log, 200))
    found = re.findall(r"failed assertion miter\.\\?(\S+) at .*?(?: step (\d+))?$", text, re.M)
    if not found:
        return "an assertion fails"
    steps = [int(step) for _, step in found if step]
    if not steps:
        return f"{', '.join(sorted(set(name for name, _ in found)))} fail"
    names = sorted(set(name for name, step in found if step and int(step) == min(steps)))
    return f"{', '.join(names)} fail at step {min(steps)}"


def compare_unit(args, unit, say):
    name = unit['name']
    work = os.path.join(args.work, name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    def report(text):
        say(f"{name}: {text}")

    # Build the miter
    files = sources(args, unit, work)
    ports, registers = read_ports(unit, work, files)
    invariants = [(f"invariant_{index}", text) for index, text in enumerate(unit['invariant'])]
    paired = []
    if unit['pair_registers']:
        unknown = set(unit['unequal']) - set(registers)
        if unknown:
            raise UnitError(f"no register {', '.join(sorted(unknown))} in the base copy")
        paired = [name for name in registers if name not in unit['unequal']]
        report(f"{len(paired)} registers paired by name, {len(unit['unequal'])} left apart")
    miter = write(os.path.join(work, 'miter.sv'), miter_text(unit, ports, invariants))
    design = prepare(unit, work, files + [miter], report, paired)

    # Prove, and bound what stays undecided
    engine = unit['engine']
    method = f"{engine}, k-induction depth {unit['depth']}" if unit.get('depth') else engine
    report(f"proving with {method}")
    status, log = run_sby(args, unit, work, 'prove', engine, unit.get('depth'), design)
    if status == 'PASS':
        extra = f", {len(paired)} registers paired" if paired else ""
        extra += f", {len(invariants)} invariants" if invariants else ""
        return 'proved', f"{method}{extra}", True
    if status == 'FAIL':
        return 'refuted', f"{failure(log)}, see {log}", False
    # smtbmc can fail on writing the induction trace after the step has already failed
    if status == 'ERROR' and any('Temporal induction failed' in line for line in tail(log, 400)):
        status = 'UNKNOWN'
    if status not in ('UNKNOWN', 'TIMEOUT'):
        raise UnitError(f"sby ended with {status}: {' / '.join(tail(log, 4))}")
    report(f"undecided ({status}), see {log}")
    if not unit.get('bounded'):
        return 'undecided', f"{method} gave {status}", False
    report(f"bounded check to depth {unit['bounded']}")
    status, log = run_sby(args, unit, work, 'bmc', 'smtbmc yices', unit['bounded'], design)
    if status == 'PASS':
        return 'bounded', f"no difference in {unit['bounded']} cycles, not proved", False
    if status == 'FAIL':
        return 'refuted', f"{failure(log)}, see {log}", False
    raise UnitError(f"bounded check ended with {status}, see {log}")


def main(check, args):
    missing = [tool for tool in TOOLS if shutil.which(tool) is None]
    if missing:
        check.stop(f"missing tools: {', '.join(missing)}")
    with open(args.table, 'rb') as handle:
        units = tomllib.load(handle)['unit']
    for unit in units:
        for key, value in DEFAULTS.items():
            unit.setdefault(key, value)
        unit.setdefault('module', unit['name'])
    if args.only:
        unknown = set(args.only) - {unit['name'] for unit in units}
        if unknown:
            check.stop(f"unknown units: {', '.join(sorted(unknown))}")
        units = [unit for unit in units if unit['name'] in args.only]
    args.work = os.path.abspath(args.work)
    args.rtl = os.path.abspath(args.rtl)
    os.makedirs(args.work, exist_ok=True)
    commit = subprocess.run(['git', '-C', ROOT, 'rev-parse', '--short', args.base], capture_output=True, text=True)
    if commit.returncode != 0:
        check.stop(f"unknown base commit {args.base}")
    check.say(f"{len(units)} units of {args.rtl} against {commit.stdout.strip()}, work in {args.work}")

    # Compare the units, a few at a time
    lock = threading.Lock()

    def say(text):
        with lock:
            check.say(text)

    def attempt(unit):
        try:
            result = compare_unit(args, unit, say)
        except UnitError as error:
            result = ('error', str(error), False)
        say(f"{unit['name']}: {result[0]}, {result[1]}")
        return result

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(attempt, units))

    # Print the table
    width = max(len(unit['name']) for unit in units)
    check.say("")
    check.say(f"{'unit':<{width}}  {'result':<9}  detail")
    for unit, (result, detail, _) in zip(units, results):
        check.say(f"{unit['name']:<{width}}  {result:<9}  {detail}")
    check.say("")
    for unit, (result, detail, passed) in zip(units, results):
        check.require(passed, f"{unit['name']}: {result}, {detail}")


if __name__ == '__main__':
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('base', help="commit whose RTL the current RTL is held to")
    parser.add_argument('--work', default=os.path.join(ROOT, 'build', 'checks', 'rtl_compare'))
    parser.add_argument('--rtl', default=os.path.join(ROOT, 'rtl'), help="folder of the current RTL")
    parser.add_argument('--table', default=os.path.join(HERE, 'units.toml'))
    parser.add_argument('--only', nargs='*', help="names of the units to compare")
    parser.add_argument('--jobs', type=int, default=1, help="proofs that run at once")
    parser.add_argument('--timeout', type=int, default=600, help="seconds for each proof")
    arguments = parser.parse_args()
    comparison = Check('rtl-compare')
    guarded(comparison, lambda: main(comparison, arguments))
