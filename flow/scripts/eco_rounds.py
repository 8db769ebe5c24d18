#!/usr/bin/env python3
"""Repeat the ECO round until the extracted block is clean.

With --recover, the first round also takes out the delay cells that hold
repair no longer needs on the extracted block, and runs even when the routed
block is clean; the block it writes is extracted and judged like any other.
"""

import argparse
import hashlib
import json
import math
import os
import pathlib
import shlex
import shutil
import subprocess
import sys

COUNTS = ("slew", "capacitance", "fanout", "router", "far_clock", "balance", "bare_pins")


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def run(command, **settings):
    line = command + "".join(f" {key}={shlex.quote(str(value))}" for key, value in settings.items())
    print(f"eco: running {settings['RUN_LOG_NAME_STEM']}", flush=True)
    result = subprocess.run(line, shell=True, executable="/bin/bash")
    if result.returncode != 0:
        sys.exit(f"eco: {settings['RUN_LOG_NAME_STEM']} failed with exit code {result.returncode}")


def read_figures(path):
    try:
        figures = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"eco: no figures from {path.name}: {error}")

    # Reject a missing, non-numeric or untimed figure
    # The timer gives a huge slack where it timed no path.
    problems = []
    slacks = {"setup WNS": figures.get("setup_wns_ns"), "setup TNS": figures.get("setup_tns_ns")}
    hold = figures.get("hold_wns_ns")
    if not isinstance(hold, dict) or not hold:
        problems.append("no hold figure for any corner")
    else:
        slacks.update({f"hold WNS at {corner}": slack for corner, slack in hold.items()})
    for name, slack in slacks.items():
        if isinstance(slack, bool) or not isinstance(slack, (int, float)) \
                or not math.isfinite(slack) or abs(slack) > 1e3:
            problems.append(f"{name} is {slack!r}")
    for name in COUNTS:
        count = figures.get(name)
        if isinstance(count, bool) or not isinstance(count, int) or count < 0:
            problems.append(f"{name} count is {count!r}")
    if problems:
        sys.exit(f"eco: unusable figures in {path.name}: {'; '.join(problems)}")
    return figures


def is_clean(figures):
    return (figures["setup_wns_ns"] >= 0 and figures["setup_tns_ns"] >= 0
            and all(slack >= 0 for slack in figures["hold_wns_ns"].values())
            and all(figures[name] == 0 for name in COUNTS))


def publish(block, router_report, output, reports):
    partial = output.with_name(output.name + ".partial")
    shutil.copyfile(block, partial)
    os.replace(partial, output)
    shutil.copyfile(router_report, reports / "5_4_eco_drc.rpt")


def describe(figures):
    hold = ", ".join(f"{slack:+.3f} ns {corner}" for corner, slack in figures["hold_wns_ns"].items())
    counts = ", ".join(f"{figures[name]} {name.replace('_', ' ')}" for name in COUNTS)
    return (f"setup WNS {figures['setup_wns_ns']:+.3f} ns, TNS {figures['setup_tns_ns']:+.3f} ns, "
            f"hold WNS {hold}, {counts} violations")


parser = argparse.ArgumentParser()
parser.add_argument("--rounds", type=int, required=True)
parser.add_argument("--block", type=pathlib.Path, required=True)
parser.add_argument("--router-report", type=pathlib.Path, required=True)
parser.add_argument("--results", type=pathlib.Path, required=True)
parser.add_argument("--reports", type=pathlib.Path, required=True)
parser.add_argument("--extract", required=True)
parser.add_argument("--round", required=True)
parser.add_argument("--recover", action="store_true")
args = parser.parse_args()
if args.rounds < 0:
    sys.exit("eco: --rounds must be 0 or more")

# Take the old block away first
# 5_route.odb is written only once an extraction finds a block clean, so a
# failed or stopped stage never leaves one behind.
results = args.results.absolute()
reports = args.reports.absolute()
output = results / "5_route.odb"
output.unlink(missing_ok=True)
block = args.block.absolute()
router_report = args.router_report.absolute()

# Extract each block in its own session, and repair it while it fails
# Round 0 is the routed block; round N is the block that ECO round N wrote,
# judged with the router report of that same round.
for number in range(args.rounds + 1):
    spef = results / f"5_4_eco_{number}"
    summary = reports / f"5_4_eco_extract_{number}.json"
    summary.unlink(missing_ok=True)
    run(args.extract, RUN_LOG_NAME_STEM=f"5_4_eco_extract_{number}", ECO_EXTRACT_SOURCE=block,
        ECO_EXTRACT_SPEF=spef, ECO_EXTRACT_DRC=router_report, ECO_EXTRACT_SUMMARY=summary)
    figures = read_figures(summary)
    clean = is_clean(figures)
    print(f"eco round {number}: {describe(figures)}: {'clean' if clean else 'fails'}", flush=True)

    # The recovery round runs whether or not the routed block is clean
    recovery = args.recover and number == 0 and args.rounds > 0
    if clean and not recovery:
        publish(block, router_report, output, reports)
        print(f"eco: {block.name} is clean after {number} of {args.rounds} rounds, wrote {output}")
        sys.exit(0)
    if number == args.rounds:
        break

    # Repair, reroute and write the next block
    stem = f"5_4_eco_{number + 1}"
    repaired = results / f"{stem}.odb"
    repaired_report = reports / f"{stem}_drc.rpt"
    repaired.unlink(missing_ok=True)
    repaired_report.unlink(missing_ok=True)
    run(args.round, RUN_LOG_NAME_STEM=stem, ECO_SOURCE=block, ECO_SPEF=spef, ECO_OUT=repaired,
        ECO_DRC_REPORT=router_report, ECO_RECOVER=int(recovery))
    for path in (repaired, repaired_report):
        if not path.is_file():
            sys.exit(f"eco: round {number + 1} wrote no {path.name}")
    if file_hash(repaired) == file_hash(block):
        if clean:
            # Nothing was recovered from a clean block: it is the result
            publish(block, router_report, output, reports)
            print(f"eco: round {number + 1} recovered nothing, and {block.name} is clean, wrote {output}")
            sys.exit(0)
        sys.exit(f"eco: round {number + 1} found nothing it could repair, and {block.name} still fails")
    block, router_report = repaired, repaired_report

sys.exit(f"eco: {block.name} still fails after {args.rounds} rounds (ECO_ROUNDS), so no {output.name} was written")
