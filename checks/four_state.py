#!/usr/bin/env python3
"""Four-state simulation of the RTL"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_support import Check, guarded, run_tool, tail  # noqa: E402

CHECKS = os.path.dirname(os.path.abspath(__file__))


def sram_models(check, macros):
    folder = os.path.join(os.environ.get('PDK_ROOT', ''), 'ihp-sg13g2', 'libs.ref', 'sg13g2_sram', 'verilog')
    files = [os.path.join(folder, name + '.v') for name in macros]
    files.append(os.path.join(folder, 'RM_IHPSG13_1P_core_behavioral_bm_bist.v'))
    for path in files:
        if not os.path.exists(path):
            check.stop(f"no SRAM model {path}")
    return files


def main(check, args):
    os.makedirs(args.work, exist_ok=True)
    with open(args.design) as handle:
        design = json.load(handle)
    base = os.path.dirname(os.path.abspath(args.design))
    sources = [os.path.join(base, path) if not os.path.isabs(path) else path for path in design['files']]
    missing = [path for path in sources if not os.path.exists(path)]
    if missing:
        check.stop(f"missing RTL {missing}")
    models = sram_models(check, design.get('macros', []))
    benches = [os.path.join(CHECKS, 'models', 'sg13g2_slgcp_1.v'), os.path.join(CHECKS, 'four_state_tb.sv')]
    tops = ['four_state_tb']
    if args.probe:
        benches.append(os.path.join(CHECKS, 'latency_probe.sv'))
        tops.append('latency_probe')
    check.say(f"{len(sources)} RTL files from {args.design}, {len(models)} SRAM models, macros start unknown")

    # Compile and run
    image = os.path.join(args.work, 'four_state.vvp')
    command = ['iverilog', '-g2012', '-DFUNCTIONAL', '-o', image]
    for top in tops:
        command += ['-s', top]
    compile_log = os.path.join(args.work, 'compile.log')
    if run_tool(check, command + sources + models + benches, compile_log, args.timeout) != 0:
        for line in tail(compile_log):
            print('  ' + line)
        check.stop("iverilog failed")
    run_log = os.path.join(args.work, 'four_state.log')
    status = run_tool(check, ['vvp', '-n', image], run_log, args.timeout)

    # Read the verdict
    with open(run_log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if re.match(r'(unknown|summary|LATENCY|latency probe|FOUR-STATE)', line):
            print('  ' + line)
    check.require(status == 0, f"vvp exited with {status}")
    verdicts = [line for line in lines if line.startswith('FOUR-STATE')]
    if not verdicts:
        check.stop("the bench ended without a verdict")
    check.require(verdicts[-1] == 'FOUR-STATE PASS', verdicts[-1])


if __name__ == '__main__':
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--design', default='design.json')
    parser.add_argument('--work', default='build/checks/four_state')
    parser.add_argument('--probe', action='store_true', help='add the verify latency probe')
    parser.add_argument('--timeout', type=int, default=600)
    arguments = parser.parse_args()
    four_state = Check('four-state')
    guarded(four_state, lambda: main(four_state, arguments))
