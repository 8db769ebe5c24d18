"""Register stages from the patch-buffer reads to the verdict"""

import json
import os
import re
import sys
from collections import Counter, deque

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_support import Check, guarded  # noqa: E402
from odb_netlist import is_clock_gate, is_register, net_driver, pin, plain, signal_terms, trace_back  # noqa: E402

DEPTH_LIMIT = 16
PATCH_MACRO = 'RM_IHPSG13_1P_512x64_c2_bm_bist'

# The read registers are found by structure, because synthesis renames a register
# after the port it drives (rd_data becomes read_data). Any that kept the rd_ name
# join them. Every register of verdict_stage is a V5 register.
READ_NAME = re.compile(r'^u_patch_buffer\..*\brd_')
VERDICT_NAME = re.compile(r'^u_verdict_stage\.')

# Walk only through the verify pipeline, so that no path leaves it through the
# fill decision and comes back as a later candidate
PIPELINE_NAME = re.compile(r'^(u_patch_buffer|g_lane\[\d+\]\.u_verify_lane|g_slot\[\d+\]\.u_sad_accumulator|u_verdict_stage)\.')

check = Check('latency-stages')


class Cones:
    """Registers behind each net through combinational cells"""

    def __init__(self):
        self.memo = {}

    def registers(self, net):
        if net is None:
            return frozenset()
        key = net.getId()
        if key in self.memo:
            return self.memo[key]
        self.memo[key] = frozenset()
        found = set()
        driver = net_driver(net)
        if driver is not None and hasattr(driver, 'getInst'):
            inst = driver.getInst()
            master = inst.getMaster()
            if is_register(inst):
                found.add(inst.getName())
            elif not master.isSequential() and not master.isBlock():
                for term in signal_terms(inst, 'INPUT'):
                    found |= self.registers(term.getNet())
        self.memo[key] = frozenset(found)
        return self.memo[key]


def predecessors(cones, inst):
    """Registers whose outputs reach this register's next state"""
    found = set(cones.registers(pin(inst, 'D').getNet()))
    driver, _, _ = trace_back(pin(inst, 'CLK').getNet())
    if driver is not None and hasattr(driver, 'getInst') and is_clock_gate(driver.getInst()):
        found |= cones.registers(pin(driver.getInst(), 'GATE').getNet())
    return found


def main():
    path = os.environ.get('CHECK_ODB')
    if not path or not os.path.exists(path):
        check.stop(f"no netlist database {path}")
    check.say(f"reading {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    registers = {inst.getName(): inst for inst in block.getInsts() if is_register(inst)}

    # Find the read registers and the verdict registers
    sources = set()
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == PATCH_MACRO]
    for name, inst in registers.items():
        driver, _, _ = trace_back(pin(inst, 'D').getNet())
        if driver is not None and hasattr(driver, 'getInst') and driver.getInst() in macros:
            sources.add(name)
        elif READ_NAME.match(plain(name)):
            sources.add(name)
    targets = {name for name in registers if VERDICT_NAME.match(plain(name))}
    check.say(f"{len(macros)} patch buffers, {len(sources)} read registers, {len(targets)} verdict registers")
    check.require(len(macros) == 4, f"{len(macros)} patch-buffer macros found, 4 expected")
    if not sources or not targets:
        check.stop("no read or no verdict registers found")

    # Walk back from the verdict, one register stage at a time
    cones = Cones()
    to_verdict = {name: 0 for name in targets}
    edges = {}
    frontier = deque(targets)
    while frontier:
        name = frontier.popleft()
        if to_verdict[name] >= DEPTH_LIMIT:
            continue
        for previous in predecessors(cones, registers[name]):
            if not PIPELINE_NAME.match(plain(previous)):
                continue
            edges.setdefault(previous, set()).add(name)
            if previous not in to_verdict:
                to_verdict[previous] = to_verdict[name] + 1
                frontier.append(previous)

    # Walk forward from the reads over the same edges
    from_read = {name: 0 for name in sources}
    frontier = deque(sources)
    while frontier:
        name = frontier.popleft()
        for following in edges.get(name, ()):
            if following not in from_read:
                from_read[following] = from_read[name] + 1
                frontier.append(following)

    source_depths = Counter(to_verdict.get(name) for name in sources)
    target_depths = Counter(from_read[name] for name in targets if name in from_read)

    # Group the registers that lie on a longer path only
    # They hold an earlier row or candidate, such as the row above in the
    # vertical pass or the running block sum.
    shortest = min(to_verdict.get(name, DEPTH_LIMIT) for name in sources)
    holding = Counter(re.sub(r'\[\d+\]', '[*]', plain(name)) for name in from_read
                      if name in to_verdict and from_read[name] + to_verdict[name] > shortest)
    result = {
        'database': path,
        'read_registers': len(sources),
        'verdict_registers': len(targets),
        'read_to_verdict': {str(depth): count for depth, count in source_depths.items()},
        'verdict_from_read': {str(depth): count for depth, count in target_depths.items()},
        'holding': dict(sorted(holding.items())),
        'unreached_verdict': sorted(plain(name) for name in targets if name not in from_read),
        'unconnected_reads': sorted(plain(name) for name in sources if name not in to_verdict),
    }
    with open(os.environ['CHECK_OUT'], 'w') as handle:
        json.dump(result, handle, indent=1)
    check.say("register stages from each read register to the nearest verdict register: "
              + ", ".join(f"{depth}: {count}" for depth, count in sorted(source_depths.items(), key=str)))
    check.say("register stages to each verdict register from the nearest read register: "
              + ", ".join(f"{depth}: {count}" for depth, count in sorted(target_depths.items(), key=str)))
    for group, count in sorted(holding.items()):
        check.say(f"on longer paths only: {count} x {group}")


guarded(check, main)
