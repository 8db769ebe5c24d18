"""Loads of the verify pipeline registers"""

import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_support import Check, guarded, latest_database  # noqa: E402
from odb_netlist import is_register, leaf_loads, pin, plain, signal_terms  # noqa: E402

LOAD_LIMIT = 32
REPORT_COUNT = 10

# Units of the verify pipeline by instance path
# The patch buffer joins through its registers that feed these units directly,
# which are its read and slot registers.
PIPELINE = re.compile(r'^(g_lane\[\d+\]\.u_verify_lane|g_slot\[\d+\]\.u_sad_accumulator|u_verdict_stage)\.')
PATCH_BUFFER = re.compile(r'^u_patch_buffer\.')

check = Check('fanout')


def feeds_pipeline(inst):
    """Whether a register reaches a pipeline register through logic alone"""
    seen = set()
    nets = [pin(inst, 'Q').getNet()]
    while nets:
        net = nets.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for term in net.getITerms():
            if term.getIoType() != 'INPUT':
                continue
            load = term.getInst()
            if is_register(load) and PIPELINE.match(plain(load.getName())) and term.getMTerm().getName() != 'SCD':
                return True
            if load.getMaster().isSequential() or load.getMaster().isBlock():
                continue
            nets += [output.getNet() for output in signal_terms(load, 'OUTPUT')]
    return False


def main():
    path = os.environ.get('CHECK_ODB')
    stage = os.path.basename(path or '').replace('.odb', '')
    if not path:
        stage, path = latest_database(os.environ['RESULTS_DIR'])
    if not path or not os.path.exists(path):
        check.stop(f"no database after register cloning in {os.environ['RESULTS_DIR']}")
    check.say(f"reading {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()

    # Collect the registers in scope
    registers = [inst for inst in block.getInsts() if is_register(inst)]
    scope = [inst for inst in registers if PIPELINE.match(plain(inst.getName()))]
    buffer_registers = [inst for inst in registers if PATCH_BUFFER.match(plain(inst.getName())) and feeds_pipeline(inst)]
    check.say(f"{len(scope)} lane, accumulator and verdict registers, {len(buffer_registers)} patch-buffer registers "
              "feeding them")
    check.require(len(scope) > 0 and len(buffer_registers) > 0, "no verify pipeline registers found by name")

    # Count loads through buffers and inverters
    counts = []
    for inst in scope + buffer_registers:
        loads = leaf_loads(pin(inst, 'Q').getNet())
        counts.append((len(loads), plain(inst.getName())))
    counts.sort(reverse=True)

    check.say(f"worst {REPORT_COUNT} on {stage}:")
    print(f"  {'loads':>5}  register")
    for loads, name in counts[:REPORT_COUNT]:
        print(f"  {loads:>5}  {name}")
    over = [(loads, name) for loads, name in counts if loads > LOAD_LIMIT]
    check.require(not over, f"{len(over)} registers drive more than {LOAD_LIMIT} loads")
    check.say(f"{len(counts)} registers checked, the most loaded drives {counts[0][0] if counts else 0}")


guarded(check, main)
