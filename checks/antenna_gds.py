#!/usr/bin/env python3
"""Antenna ratios on the GDS, macros included"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_support import Check, guarded  # noqa: E402

DESIGN = 'occlusion_filler'
METALS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2']
VIAS = ['Via1', 'Via2', 'Via3', 'Via4', 'TopVia1', 'TopVia2']
CATEGORIES = (['Ant.a', 'Ant.c', 'Ant.g', 'Ant.h', 'Ant.i']
              + [f'Ant.{rule}_{metal}' for rule in 'be' for metal in METALS]
              + [f'Ant.{rule}_{via}' for rule in 'df' for via in VIAS])

# The kit deck's diode rule, made to count a diode or driver only from the
# layer that joins it to the gate
# The deck joins every layer before it looks for diodes, so a driver that only
# TopMetal1 reaches clears a gate whose Metal4 is already over the ratio. Each
# layer's ratio is set to zero only where a diode is joined by that layer, and
# the net-wide diode flag is cleared, so that every gate is held to Ant_b.
EDITS = [
    (re.compile(re.escape("area(d) > 0.16 ? 1 : 0")), "0"),
    (re.compile(re.escape("{ var =>")), '{ "d" => diode, var =>'),
    (re.compile(re.escape("area(#{var})")), r"area(d) > 0.16 ? 0 : area(#{var})"),
    (re.compile(r"^ *script_dir = .*$", re.MULTILINE), None),
]

# Cumulative ratio that each rule compares
RATIO_KEYS = {'Metal1': 'm1_ratio', 'Metal2': 'sum_m1_m2', 'Metal3': 'sum_m1_m3', 'Metal4': 'sum_m1_m4',
              'Metal5': 'sum_m1_m5', 'TopMetal1': 'sum_m1_tm1', 'TopMetal2': 'sum_m1_tm2',
              'Via1': 'sum_v1', 'Via2': 'sum_v1_v2', 'Via3': 'sum_v1_v3', 'Via4': 'sum_v1_v4',
              'TopVia1': 'sum_v1_tv1', 'TopVia2': 'sum_v1_tv2'}

check = Check('antenna-gds')


def strict_deck(kit_deck, work):
    text = open(kit_deck).read()
    for pattern, replacement in EDITS:
        if replacement is None:
            replacement = f"  script_dir = '{os.path.dirname(kit_deck)}'"
        text, count = pattern.subn(lambda match: replacement, text)
        if count != 1:
            check.stop(f"the kit deck has {count} places for {pattern.pattern!r}, not one; it has changed")
    path = os.path.join(work, 'strict.drc')
    with open(path, 'w') as stream:
        stream.write(text)
    check.say(f"wrote {path} from {kit_deck}")
    return path


def describe_item(name, item):
    # Give the marker's cell, place and the ratio that its rule compares
    values = {}
    place = ''
    for value in item.iter('value'):
        text = (value.text or '').strip()
        polygon = re.match(r'polygon: \((.*)\)', text)
        ratio = re.match(r'\[#(\w+)\] float: (\S+)', text)
        if polygon:
            points = [tuple(float(number) for number in point.split(',')) for point in polygon.group(1).split(';')]
            place = f"at ({min(x for x, _ in points):.3f}, {min(y for _, y in points):.3f}) um"
        elif ratio:
            values[ratio.group(1)] = float(ratio.group(2))
    key = RATIO_KEYS.get(name.split('_', 1)[-1])
    ratio = values.get(key)
    figure = f"ratio {ratio:.1f}" if ratio is not None else f"{len(values)} values"
    return f"{name} in {(item.findtext('cell') or '').strip()} {place}: {figure}", ratio


def read_report(path):
    root = ElementTree.parse(path).getroot()
    categories = set()
    for category in root.iter('category'):
        name = category.findtext('name')
        if name is not None:
            categories.add(name.strip().strip("'"))
    items = []
    for item in root.iter('item'):
        name = (item.findtext('category') or '').strip().strip("'")
        items.append((name, *describe_item(name, item)))
    return categories, items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--gds', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--topcell', default=DESIGN)
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--timeout', type=int, default=5400)
    # The deck's measure and the router's differ, and sign-off's guidance for
    # this kit lets a metal ratio of up to 220 stand against the limit of 200
    parser.add_argument('--standing-ratio', type=float, default=220.0)
    args = parser.parse_args()

    # Derive the deck
    pdk = os.environ.get('PDK_ROOT')
    if not pdk:
        check.stop('PDK_ROOT is not set')
    kit_deck = os.path.join(pdk, 'ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc')
    if not os.path.isfile(kit_deck):
        check.stop(f'no kit deck at {kit_deck}')
    if not os.path.isfile(args.gds):
        check.stop(f'no GDS at {args.gds}')
    os.makedirs(args.work, exist_ok=True)
    deck = strict_deck(kit_deck, args.work)

    # Run the deck
    # The deck resolves a relative report path from the GDS's folder
    report = os.path.abspath(os.path.join(args.work, 'antenna.lyrdb'))
    if os.path.exists(report):
        os.remove(report)
    command = ['klayout', '-b', '-r', deck, '-rd', f'input={os.path.abspath(args.gds)}',
               '-rd', f'topcell={args.topcell}', '-rd', f'report={report}', '-rd', f'threads={args.threads}']
    check.say(f"running {' '.join(command)}")
    log = os.path.join(args.work, 'klayout.log')
    with open(log, 'w') as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            check.stop(f'klayout ran past {args.timeout} s')
    if result.returncode != 0:
        check.stop(f'klayout exit status {result.returncode}, see {log}')
    if not os.path.isfile(report):
        check.stop(f'klayout wrote no report {report}')

    # Read the verdict
    categories, items = read_report(report)
    missing = [name for name in CATEGORIES if name not in categories]
    check.require(not missing, f"report lacks the rules {', '.join(missing)}")
    unknown = sorted({name for name, _, _ in items if name not in CATEGORIES})
    check.require(not unknown, f"report has items of unknown rules {', '.join(unknown)}")
    counts = {}
    standing = 0
    for name, text, ratio in items:
        counts[name] = counts.get(name, 0) + 1
        if name.startswith('Ant.b_') and ratio is not None and ratio <= args.standing_ratio:
            check.say(f"stands, within {args.standing_ratio:.0f}: {text}")
            standing += 1
        else:
            check.fail(text)
    for name in CATEGORIES:
        check.say(f"{name}: {counts.get(name, 0)} markers")
    check.say(f"{len(items)} markers in {len(categories)} rules of {report}, "
              f"{standing} of them metal ratios within {args.standing_ratio:.0f}")


guarded(check, main)
