#!/usr/bin/env python3
"""Verify latency from the last patch-buffer read to the verdict"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_support import Check, guarded, run_tool, tail  # noqa: E402

CHECKS = os.path.dirname(os.path.abspath(__file__))
LATENCY_LIMIT = 10


def main(check, args):
    os.makedirs(args.work, exist_ok=True)

    # Take the final netlist, or the synthesized one before routing exists
    database = args.odb
    if database is None:
        for stage in ('6_final', '1_synth'):
            candidate = os.path.join(args.results, stage + '.odb')
            if os.path.exists(candidate):
                database = candidate
                break
    if database is None or not os.path.exists(database):
        check.stop(f"no final or synthesized database in {args.results}")

    # Count the register stages
    result = os.path.join(args.work, 'stages.json')
    if os.path.exists(result):
        os.remove(result)
    environment = dict(os.environ, CHECK_ODB=os.path.abspath(database), CHECK_OUT=os.path.abspath(result))
    log = os.path.join(args.work, 'stages.log')
    command = ['openroad', '-exit', '-no_init', '-no_splash', '-threads', str(args.threads), '-python',
               os.path.join(CHECKS, 'latency_graph.py')]
    status = run_tool(check, command, log, args.timeout, env=environment)
    for line in tail(log, 40):
        if line.startswith('latency-stages:') and 'PASS' not in line:
            print('  ' + line)
    if status != 0 or not os.path.exists(result):
        check.stop(f"the stage count did not finish (exit status {status})")
    with open(result) as handle:
        stages = json.load(handle)

    check.require(not stages['unconnected_reads'],
                  f"{len(stages['unconnected_reads'])} read registers reach no verdict register, "
                  f"first {stages['unconnected_reads'][:3]}")
    read_depths = sorted(int(depth) for depth in stages['read_to_verdict'] if depth != 'None')
    verdict_depths = sorted(int(depth) for depth in stages['verdict_from_read'])
    check.require(len(read_depths) == 1, f"read registers reach the verdict after different stage counts {read_depths}")
    check.require(len(verdict_depths) == 1, f"verdict registers are reached after different stage counts {verdict_depths}")
    if not read_depths:
        check.stop("no path from a read register to a verdict register")
    transfers = read_depths[0]

    # Add the macro read itself
    # The read data registers capture the macro one cycle after the read edge.
    structural = transfers + 1
    check.say(f"{os.path.basename(database)}: read data registers to verdict registers in {transfers} register "
              f"transfers, so {structural} cycles from the last read to the registered verdict (limit {LATENCY_LIMIT})")
    if stages['unreached_verdict']:
        check.say(f"verdict registers not fed by read data, timed by the bench: {', '.join(stages['unreached_verdict'])}")
    check.require(structural <= LATENCY_LIMIT, f"{structural} cycles exceed the limit of {LATENCY_LIMIT}")

    # Compare with the bench
    bench_work = os.path.join(args.work, 'bench')
    command = [sys.executable, os.path.join(CHECKS, 'four_state.py'), '--probe', '--work', bench_work]
    status = run_tool(check, command, os.path.join(args.work, 'bench.log'), args.timeout)
    observed = {}
    bench_log = os.path.join(bench_work, 'four_state.log')
    for line in (open(bench_log).read().splitlines() if os.path.exists(bench_log) else []):
        match = re.match(r'LATENCY (\d+) cycles for (\d+) candidates', line)
        if match:
            observed[int(match.group(1))] = int(match.group(2))
        if line.startswith('latency probe:'):
            print('  ' + line)
    check.require(status == 0, f"the bench run failed (exit status {status}), see {bench_work}")
    if not observed:
        check.stop("the bench saw no verdict")
    check.say("bench, last read to verdict_valid: "
              + ", ".join(f"{cycles} cycles for {count} candidates" for cycles, count in sorted(observed.items())))
    check.require(len(observed) == 1, f"the bench saw different latencies {sorted(observed)}")
    check.require(list(observed) == [structural],
                  f"the bench saw {sorted(observed)} cycles, the netlist gives {structural}")


if __name__ == '__main__':
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--results', default='build/flow/results/ihp-sg13g2/occlusion_filler/base')
    parser.add_argument('--odb', help='database to count on instead of the final or synthesized one')
    parser.add_argument('--work', default='build/checks/latency')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--timeout', type=int, default=900)
    arguments = parser.parse_args()
    latency = Check('latency')
    guarded(latency, lambda: main(latency, arguments))
