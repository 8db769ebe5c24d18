#!/usr/bin/env python3
"""Scan shift simulation of the stitched netlist"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_support import Check, guarded, run_tool, tail  # noqa: E402
from four_state import sram_models  # noqa: E402

CHECKS = os.path.dirname(os.path.abspath(__file__))
CHAINS = 8
STITCHED_STAGES = ['6_final', '5_route', '4_cts', '3_place', '3_3_place_gp']


def newer(path, than):
    if not os.path.exists(path):
        return False
    return not os.path.exists(than) or os.path.getmtime(path) >= os.path.getmtime(than)


def read_chain_lengths(check, path):
    lengths = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith('#'):
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                check.stop(f"{path}:{number}: unreadable line {line.strip()!r}")
            chain = int(fields[0])
            lengths[chain] = lengths.get(chain, 0) + 1
    return lengths


def main(check, args):
    os.makedirs(args.work, exist_ok=True)

    # Take the final netlist, or write the latest stitched database out
    netlist = args.netlist or os.path.join(args.results, '6_final.v')
    if args.netlist:
        check.say(f"netlist {netlist}")
    elif os.path.exists(netlist) and newer(netlist, os.path.join(args.results, '6_final.odb')):
        check.say(f"netlist {netlist}")
    else:
        database = next((os.path.join(args.results, stage + '.odb') for stage in STITCHED_STAGES
                         if os.path.exists(os.path.join(args.results, stage + '.odb'))), None)
        if database is None:
            check.stop(f"no stitched database in {args.results}")
        netlist = os.path.join(args.work, os.path.basename(database).replace('.odb', '.v'))
        if not newer(netlist, database):
            environment = dict(os.environ, CHECK_ODB=database, CHECK_OUT=os.path.abspath(netlist))
            command = ['openroad', '-exit', '-no_init', '-no_splash', '-threads', str(args.threads),
                       os.path.join(CHECKS, 'write_netlist.tcl')]
            if run_tool(check, command, os.path.join(args.work, 'write_netlist.log'), args.timeout, env=environment) != 0:
                check.stop("openroad could not write the netlist")
        check.say(f"netlist {netlist}, written from {database}")

    # Read the chain lengths
    chain_list = args.chains or os.path.join(args.results, 'scan_chains.txt')
    if not os.path.exists(chain_list):
        check.stop(f"no chain list {chain_list}")
    lengths = read_chain_lengths(check, chain_list)
    if sorted(lengths) != list(range(CHAINS)):
        check.stop(f"chain list holds chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    check.say("chain lengths " + ", ".join(f"{chain}: {lengths[chain]}" for chain in range(CHAINS)))
    with open(os.path.join(args.work, 'chains.svh'), 'w') as handle:
        handle.write(f"localparam int CHAINS = {CHAINS};\n\n")
        handle.write("function automatic int chain_length(int chain);\n  case (chain)\n")
        for chain in range(CHAINS):
            handle.write(f"    {chain}: return {lengths[chain]};\n")
        handle.write("    default: return 0;\n  endcase\nendfunction\n")

    # Build the cell models from Liberty
    cells = os.path.join(args.work, 'cells.v')
    command = [sys.executable, os.path.join(CHECKS, 'liberty_cells.py'), args.liberty, cells]
    if run_tool(check, command, os.path.join(args.work, 'cells.log'), args.timeout) != 0:
        for line in tail(os.path.join(args.work, 'cells.log')):
            print('  ' + line)
        check.stop("no cell models")
    with open(args.design) as handle:
        macros = json.load(handle).get('macros', [])
    models = sram_models(check, macros)

    # Compile and shift
    image = os.path.join(args.work, 'scan_shift.vvp')
    command = ['iverilog', '-g2012', '-DFUNCTIONAL', '-s', 'scan_shift_tb', '-I', args.work, '-o', image,
               cells, *models, netlist, os.path.join(CHECKS, 'scan_shift_tb.sv')]
    compile_log = os.path.join(args.work, 'compile.log')
    if run_tool(check, command, compile_log, args.timeout) != 0:
        for line in tail(compile_log):
            print('  ' + line)
        check.stop("iverilog failed")
    run_log = os.path.join(args.work, 'scan_shift.log')
    status = run_tool(check, ['vvp', '-n', image], run_log, args.timeout)

    with open(run_log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if re.match(r'(scan shift|chain \d+|SCAN-SHIFT)', line):
            print('  ' + line)
    check.require(status == 0, f"vvp exited with {status}")
    verdicts = [line for line in lines if line.startswith('SCAN-SHIFT')]
    if not verdicts:
        check.stop("the bench ended without a verdict")
    check.require(verdicts[-1] == 'SCAN-SHIFT PASS', verdicts[-1])


if __name__ == '__main__':
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--results', default='build/flow/results/ihp-sg13g2/occlusion_filler/base')
    parser.add_argument('--work', default='build/checks/scan_shift')
    parser.add_argument('--netlist', help='netlist to shift instead of the latest one of the flow')
    parser.add_argument('--chains', help='chain list to go with it')
    parser.add_argument('--design', default='design.json')
    parser.add_argument('--liberty', default=os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms',
                                                          'ihp-sg13g2', 'lib', 'sg13g2_stdcell_typ_1p20V_25C.lib'))
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--timeout', type=int, default=1800)
    arguments = parser.parse_args()
    scan_shift = Check('scan-shift')
    guarded(scan_shift, lambda: main(scan_shift, arguments))
