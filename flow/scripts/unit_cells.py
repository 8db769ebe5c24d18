#!/usr/bin/env python3
"""Cells and area by unit from a hierarchical synthesis."""

import json
import sys

stat_file, report_file = sys.argv[1], sys.argv[2]
modules = json.load(open(stat_file))["modules"]
keys = ("cells", "flops", "gates", "buffers", "area")


def module_key(cell):
    """The stats key of an instantiated module, or None for a leaf cell."""
    key = cell if cell.startswith("\\") else "\\" + cell
    return key if key in modules else None


def totals(key, memo={}):
    """Cells, flops, clock gates, buffers and area of a module and all below it."""
    if key not in memo:
        result = dict.fromkeys(keys, 0)
        # The stat's area of a module already holds its submodules.
        result["area"] = float(modules[key].get("area", 0.0))
        for cell, count in modules[key]["num_cells_by_type"].items():
            below = module_key(cell)
            if below:
                for name in keys[:-1]:
                    result[name] += count * totals(below)[name]
            elif cell.startswith("sg13g2_buf"):
                result["buffers"] += count
            elif not cell.startswith("RM_IHPSG13"):
                result["cells"] += count
                result["flops"] += cell.startswith("sg13g2_dfrbp") * count
                result["gates"] += (cell == "sg13g2_slgcp_1") * count
        memo[key] = result
    return memo[key]


# Sum the units below the top by module, counting their copies
# Each instance is its own module here, named MODULE$occlusion_filler.PATH.
units = {}
top = modules["\\occlusion_filler"]["num_cells_by_type"]
for cell, count in top.items():
    key = module_key(cell)
    if not key:
        continue
    name = cell.lstrip("\\").split("$")[0]
    unit = units.setdefault(name, dict.fromkeys(keys, 0) | {"copies": 0})
    unit["copies"] += count
    for field in keys:
        unit[field] += count * totals(key)[field]

lines = [f"{'unit':<18} {'copies':>6} {'cells':>8} {'flops':>6} {'gates':>6} {'buffers':>8} {'area_um2':>11}"]
for name, unit in sorted(units.items(), key=lambda item: -item[1]["cells"]):
    lines.append(f"{name:<18} {unit['copies']:>6} {unit['cells']:>8} {unit['flops']:>6} {unit['gates']:>6} "
                 f"{unit['buffers']:>8} {unit['area']:>11.0f}")
whole = totals("\\occlusion_filler")
lines.append(f"{'total':<18} {'':>6} {whole['cells']:>8} {whole['flops']:>6} {whole['gates']:>6} "
             f"{whole['buffers']:>8} {whole['area']:>11.0f}")
lane = next(totals(module_key(cell)) for cell in top if cell.startswith("verify_lane$"))
lines += ["", f"one verify_lane: {lane['cells']} cells ({lane['flops']} flops, {lane['gates']} clock gates) "
          f"and {lane['buffers']} buffers, {lane['area']:.0f} um2",
          "cells count no buffers from synthesis; area counts them and the macros"]
open(report_file, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
