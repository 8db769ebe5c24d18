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

ROOT = os.path.dirname(CHECKS)
HERE = os.path.dirname(os.path.abspath(__file__))
TOOLS = ['yosys', 'sby', 'yosys-abc', 'yosys-smtbmc']
SHARED = ('clk', 'rst_n')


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


def wrapper_text(entry, ports):
    target = ports[entry['module']]
    drivers = entry.get('drivers', [])

    # Collect the nets that the drivers produce
    driven = {}
    for driver in drivers:
        for port, (direction, width) in ports[driver].items():
            if direction == 'output':
                driven[port] = width

    # Free inputs: shared clock and reset, then every input no driver produces
    inputs = {}
    for module in drivers + [entry['module']]:
        for port, (direction, width) in ports[module].items():
            if direction == 'input' and port not in driven:
                inputs[port] = width
    outputs = [(port, width) for port, (direction, width) in target.items() if direction == 'output']

    lines = ["module miter ("]
    lines.append(",\n".join(f"  {declaration('input', width, port)}" for port, width in inputs.items()))
    lines.append(");")
    for port, width in driven.items():
        lines.append(f"  {declaration(None, width, port)};")
    for port, width in outputs:
        lines.append(f"  {declaration(None, width, 'gold_' + port)};")
        lines.append(f"  {declaration(None, width, 'mutant_' + port)};")

    # Hold reset in the first cycle
    lines.append("  logic first = 1'b1;")
    lines.append("  always_ff @(posedge clk) first <= 1'b0;")
    lines.append("  always_comb if (first) assume (!rst_n);")
    for condition in entry.get('assume', []):
        lines.append(f"  always_comb assume ({condition});")

    for driver in drivers:
        connections = ", ".join(f".{port}({port})" for port in ports[driver])
        lines.append(f"  {driver} u_{driver} ({connections});")
    for copy, module in (('gold', entry['module']), ('mutant', entry['module'] + '_mutant')):
        connections = []
        for port, (direction, _) in target.items():
            connections.append(f".{port}({copy}_{port})" if direction == 'output' else f".{port}({port})")
        lines.append(f"  {module} {copy} ({', '.join(connections)});")

    # Compare every output in every cycle
    for port, _ in outputs:
        lines.append(f"  always_comb assert (gold_{port} == mutant_{port});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def mutant_text(check, entry):
    with open(os.path.join(ROOT, entry['file'])) as handle:
        text = handle.read()
    original = entry['original'].strip('\n')
    count = text.count(original)
    if count != 1:
        check.stop(f"{entry['name']}: the original text occurs {count} times in {entry['file']}, expected once")
    text = text.replace(original, entry['mutated'].strip('\n'))
    renamed, number = re.subn(rf"\bmodule\s+{entry['module']}\b", f"module {entry['module']}_mutant", text)
    if number != 1:
        check.stop(f"{entry['name']}: module {entry['module']} not found once in {entry['file']}")
    return renamed


def rtl_files(entry):
    with open(os.path.join(ROOT, 'design.json')) as handle:
        files = json.load(handle)['files']
    wanted = set(entry.get('drivers', [])) | {entry['module']}
    chosen = []
    for path in files:
        with open(os.path.join(ROOT, path)) as handle:
            names = set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
        if names & wanted:
            chosen.append(os.path.join(ROOT, path))
    return chosen


def prove(check, args, entry):
    name = entry['name']
    work = os.path.join(args.work, name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    check.say(f"{name}: survivor {entry['survivor']}, {entry['file']} ({entry['module']}), expect {entry['expect']}")

    # Write the mutated copy and the miter
    files = rtl_files(entry)
    missing = ({entry['module']} | set(entry.get('drivers', []))) - {
        name for path in files for name in re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M)}
    if missing:
        check.stop(f"{name}: no RTL file holds {', '.join(sorted(missing))}")
    mutant_path = os.path.join(work, f"{entry['module']}_mutant.sv")
    with open(mutant_path, 'w') as handle:
        handle.write(mutant_text(check, entry))
    ports = read_ports(check, work, files)
    miter_path = os.path.join(work, 'miter.sv')
    with open(miter_path, 'w') as handle:
        handle.write(wrapper_text(entry, ports))

    # Prove with property-directed reachability, which covers every reachable state
    sources = files + [mutant_path, miter_path]
    sby_path = os.path.join(work, 'proof.sby')
    with open(sby_path, 'w') as handle:
        handle.write("[options]\nmode prove\n")
        handle.write(f"timeout {args.timeout}\n\n")
        handle.write("[engines]\nabc scorr; pdr\n\n")
        handle.write("[script]\n")
        handle.write(f"read_slang {' '.join(os.path.basename(path) for path in sources)} --top miter\n")
        # Read out-of-range array selects as zero in both copies, so that they
        # agree there; they are the x arms of $shiftx and $bmux
        handle.write("prep -top miter\nflatten\ntechmap\nopt -fast\nsetundef -zero\n")

        # Start both copies from zeros so that scorr can pair their registers.
        # Every register has an asynchronous reset, held in the first cycle.
        handle.write("setundef -zero -init\n\n")
        handle.write("[files]\n" + "\n".join(sources) + "\n")
    log = os.path.join(work, 'sby.log')
    run_tool(check, ['sby', '-f', '-d', os.path.join(work, 'proof'), sby_path], log, args.timeout + 120)

    # Read the verdict
    status_path = os.path.join(work, 'proof', 'status')
    status = open(status_path).read().split()[0] if os.path.exists(status_path) else 'ERROR'
    if status == 'PASS':
        result = 'equivalent'
        cluster = ' and '.join([entry['module']] + entry.get('drivers', []))
        detail = f"proved by abc pdr over every state of {cluster} reachable after a reset, other inputs free"
    elif status == 'FAIL':
        result = 'different'
        trace = [line for line in tail(log, 40) if 'counterexample' in line.lower() or 'failed' in line.lower()]
        detail = trace[-1].strip() if trace else 'counterexample found'
    else:
        check.fail(f"{name}: proof undecided ({status}), see {log}")
        for line in tail(log, 8):
            check.say(f"  {line}")
        return

    if entry.get('assume') and result == 'equivalent':
        detail += f", under the assumptions {'; '.join(entry['assume'])}"
    check.say(f"{name}: {result}: {detail}")
    check.require(result == entry['expect'], f"{name}: expected {entry['expect']}, got {result}")


def main(check, args):
    missing = [tool for tool in TOOLS if shutil.which(tool) is None]
    if missing:
        check.stop(f"missing tools: {', '.join(missing)}")
    with open(args.table, 'rb') as handle:
        entries = tomllib.load(handle).get('mutant', [])
    if args.only:
        entries = [entry for entry in entries if entry['name'] in args.only]
    if not entries:
        check.stop("no mutant to prove")
    os.makedirs(args.work, exist_ok=True)
    check.say(f"{len(entries)} mutants from {os.path.relpath(args.table, ROOT)}, work in {args.work}")
    for entry in entries:
        prove(check, args, entry)


if __name__ == '__main__':
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--work', default=os.path.join(ROOT, 'build', 'checks', 'mutant_proofs'))
    parser.add_argument('--table', default=os.path.join(HERE, 'mutants.toml'))
    parser.add_argument('--only', nargs='*', help="names of the entries to run")
    parser.add_argument('--timeout', type=int, default=900, help="seconds for each proof")
    arguments = parser.parse_args()
    proofs = Check('mutant-proofs')
    guarded(proofs, lambda: main(proofs, arguments))
