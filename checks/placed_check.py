"""Placed block against the floorplan and scan targets"""

import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_support import Check, guarded  # noqa: E402
from odb_netlist import clock_source, is_macro, is_register, pin, plain, term_name, trace_back  # noqa: E402

# Outline frozen with the RTL
FROZEN_DIE = (0.0, 0.0, 2375.04, 1202.04)
FROZEN_CORE = (10.08, 11.34, 2364.96, 1190.70)
UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 1.0
KEEPOUT_UM = 40.0
CHAINS = 8
CORE_CHAINS = 7
UPRIGHT = ('R90', 'R270', 'MXR90', 'MYR90')
SUPPLY_LAYERS = {'Metal1', 'Metal5', 'TopMetal1'}
CHIP_LAYERS = {'TopMetal2', 'TopVia2'}
BUFFER = re.compile(r'^sg13g2_(buf|clkbuf|dlygate)')
LEGALIZED = ('3_place', '4_cts', '5_route', '6_final')

# Pin edge of each interface, first match wins
PIN_SIDES = [
    (r'vec_in_', 'west'),
    (r'ring_in_', 'west'),
    (r'vec_out_', 'east'),
    (r'ring_out_', 'east'),
    (r'patch_', 'north'),
    (r'(core_clk|core_rst_n|ring_clk|ring_rst_n|scan_en|scan_mode|scan_in|scan_out)\b', 'south'),
]

check = Check('placed-check')


def microns(value):
    return value / block.getDbUnitsPerMicron()


def box_um(box):
    return [microns(box.xMin()), microns(box.yMin()), microns(box.xMax()), microns(box.yMax())]


def union_area(boxes):
    """Area of the union of boxes given as [x0, y0, x1, y1]"""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def clip(box, limit):
    clipped = [max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3])]
    return clipped if clipped[0] < clipped[2] and clipped[1] < clipped[3] else None


def check_core():
    core = box_um(block.getCoreArea())
    width = core[2] - core[0]
    height = core[3] - core[1]
    rows = block.getRows()
    check.require(len(rows) > 0, "the block has no rows")
    row_height = microns(rows[0].getSite().getHeight()) if rows else 0.0
    check.say(f"core {width:.2f} x {height:.2f} um, ratio {width / height:.4f}, row height {row_height:.2f} um")

    # Hold the outline to the frozen one and to the settings
    die = box_um(block.getDieArea())
    check.say(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
    for name, actual, frozen in (('CORE_AREA', core, FROZEN_CORE), ('DIE_AREA', die, FROZEN_DIE)):
        check.require(max(abs(value - fixed) for value, fixed in zip(actual, frozen)) < 0.01,
                      f"{name.lower().replace('_area', '')} {actual} differs from the frozen outline {list(frozen)}")
        setting = os.environ.get(name, '').split()
        if check.require(len(setting) == 4, f"{name} is not set by the flow's settings"):
            difference = max(abs(float(value) - value_now) for value, value_now in zip(setting, actual))
            check.require(difference < 0.01, f"{name.lower()} {actual} differs from {name} {setting}")

    # Allow one row of rounding on the 2:1 shape
    # The flow rounds the width to whole sites and the height up to whole rows.
    check.require(width > height, "the long side of the core does not run west to east")
    check.require(abs(height - width / 2) <= row_height + 1e-6,
                  f"core height {height:.2f} um is more than one row from half the width ({width / 2:.2f} um)")
    return core


def check_utilization(core):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0.0
    buffers = 0.0
    buffer_count = 0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(master.getWidth()) * microns(master.getHeight())
        if master.isBlock():
            macros += area
        elif master.getType() in ('CORE_SPACER', 'CORE_WELLTAP', 'CORE_ANTENNACELL', 'ENDCAP_PRE', 'ENDCAP_POST'):
            continue
        elif BUFFER.match(master.getName()):
            buffers += area
            buffer_count += 1
        else:
            cells += area

    # Measure the cells as the core was sized
    # The core was sized on the synthesized cells and macros without buffers,
    # which the flow removes at the floorplan and placement puts back. The
    # tolerance of a point covers the rounding of the core to whole rows (0.2 points)
    # and the tie cells and clones added since (about half a point).
    sized = 100.0 * (cells + macros) / core_area
    density = 100.0 * (cells + buffers + macros) / core_area
    check.say(f"utilization {sized:.2f}% as sized: cells {cells:.0f} um2 and macros {macros:.0f} um2 "
              f"in {core_area:.0f} um2; {density:.2f}% with the {buffer_count} buffers placed since")
    check.require(abs(sized - UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"utilization {sized:.2f}% is more than {UTILIZATION_TOLERANCE} points from {UTILIZATION}%")


def pin_edge(inst):
    """Edge of a macro that holds its signal pins"""
    box = box_um(inst.getBBox())
    hull = None
    for term in inst.getITerms():
        if term.getSigType() in ('POWER', 'GROUND'):
            continue
        pin_box = box_um(term.getBBox())
        hull = pin_box if hull is None else [min(hull[0], pin_box[0]), min(hull[1], pin_box[1]),
                                             max(hull[2], pin_box[2]), max(hull[3], pin_box[3])]
    if hull is None:
        return None, box
    distances = {'west': hull[0] - box[0], 'east': box[2] - hull[2], 'south': hull[1] - box[1], 'north': box[3] - hull[3]}
    spans = {'west': hull[2] - box[0], 'east': box[2] - hull[0], 'south': hull[3] - box[1], 'north': box[3] - hull[1]}
    side = min(distances, key=lambda edge: (distances[edge], spans[edge]))
    return side, box


def check_macros(core):
    macros = [inst for inst in block.getInsts() if is_macro(inst)]
    check.require(len(macros) == 8, f"{len(macros)} macros found, 8 expected")

    # Collect the keep-outs
    keepouts = []
    for blockage in block.getBlockages():
        if not blockage.isSoft() and blockage.getMaxDensity() == 0:
            keepouts.append(box_um(blockage.getBBox()))
    for inst in macros:
        halo = inst.getHalo()
        if halo is not None:
            box = box_um(inst.getBBox())
            keepouts.append([box[0] - microns(halo.xMin()), box[1] - microns(halo.yMin()),
                             box[2] + microns(halo.xMax()), box[3] + microns(halo.yMax())])
    cells = [box_um(inst.getBBox()) for inst in block.getInsts()
             if not is_macro(inst) and inst.getPlacementStatus() not in ('NONE', 'UNPLACED')]

    for inst in macros:
        name = plain(inst.getName())
        orient = inst.getOrient()
        side, box = pin_edge(inst)
        check.require(orient in UPRIGHT, f"macro {name} stands {orient}, not upright")
        check.require(side in ('east', 'west'), f"macro {name} has its pins on the {side} edge, not east or west")
        if side not in ('east', 'west'):
            continue

        # Cover a strip of 40 um beyond the pin edge, inside the core
        if side == 'east':
            strip = [box[2], box[1], box[2] + KEEPOUT_UM, box[3]]
        else:
            strip = [box[0] - KEEPOUT_UM, box[1], box[0], box[3]]
        strip = clip(strip, core)
        if strip is None:
            check.say(f"macro {name} {orient}, pins {side}, on the core edge")
            continue
        strip_area = (strip[2] - strip[0]) * (strip[3] - strip[1])
        covered = union_area([part for part in (clip(keepout, strip) for keepout in keepouts) if part])
        overlaps = [part for part in (clip(cell, strip) for cell in cells) if part]
        overlaps = [part for part in overlaps if part[2] - part[0] > 1e-3 and part[3] - part[1] > 1e-3]
        deepest = max((part[2] - part[0] for part in overlaps), default=0.0)
        check.say(f"macro {name} {orient}, pins {side}, keep-out {100.0 * covered / strip_area:.1f}% of "
                  f"{strip[2] - strip[0]:.1f} x {strip[3] - strip[1]:.1f} um, {len(overlaps)} cells overlap it "
                  f"by up to {deepest:.2f} um")
        check.require(covered >= strip_area * 0.999,
                      f"macro {name}: only {covered:.0f} of {strip_area:.0f} um2 beside its pin edge is kept out")

        # Judge cells in the keep-out once they are legalized
        # Global placement still lets cells overlap a blockage, and detailed
        # placement moves them out.
        if stage in LEGALIZED:
            check.require(not overlaps, f"macro {name}: {len(overlaps)} cells placed within {KEEPOUT_UM} um of its pin edge")

    # Hold the halo setting to the keep-out
    halo = os.environ.get('MACRO_PLACE_HALO', '').split()
    if halo:
        check.require(all(float(value) >= KEEPOUT_UM for value in halo), f"MACRO_PLACE_HALO {halo} is under {KEEPOUT_UM} um")


def check_pins():
    die = box_um(block.getDieArea())
    sides = {}
    for port in block.getBTerms():
        name = port.getName()
        if port.getSigType() in ('POWER', 'GROUND'):
            layers = {box.getTechLayer().getName() for bpin in port.getBPins() for box in bpin.getBoxes()}
            check.require(layers == {'TopMetal1'}, f"supply pin {name} on {sorted(layers)}, not TopMetal1 alone")
            continue
        expected = next((edge for pattern, edge in PIN_SIDES if re.match(pattern, name)), None)
        if not check.require(expected is not None, f"port {name} belongs to no interface"):
            continue
        bpins = port.getBPins()
        if not check.require(bpins and bpins[0].getPlacementStatus() not in ('NONE', 'UNPLACED'), f"port {name} is not placed"):
            continue
        box = box_um(bpins[0].getBBox())
        touching = [edge for edge, hit in (('west', box[0] <= die[0] + 1e-3), ('east', box[2] >= die[2] - 1e-3),
                                           ('south', box[1] <= die[1] + 1e-3), ('north', box[3] >= die[3] - 1e-3)) if hit]
        check.require(touching == [expected], f"port {name} is on {touching or 'no edge'}, not {expected}")
        sides[expected] = sides.get(expected, 0) + 1
    check.say("ports by edge: " + ", ".join(f"{edge} {count}" for edge, count in sorted(sides.items())))


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith('#'):
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                check.stop(f"{path}:{number}: unreadable line {line.strip()!r}")
            chain, position, clock, name = int(fields[0]), int(fields[1]), fields[2], fields[3]
            chains.setdefault(chain, []).append((position, clock, name))
    return chains


def check_chains():
    path = os.environ.get('CHECK_CHAINS') or os.path.join(os.environ['RESULTS_DIR'], 'scan_chains.txt')
    if not check.require(os.path.exists(path), f"no scan chain list {path}"):
        return
    chains = read_chains(path)
    check.say(f"scan chains from {path}: " + ", ".join(f"{chain}: {len(chains[chain])}" for chain in sorted(chains)))
    check.require(sorted(chains) == list(range(CHAINS)), f"chains {sorted(chains)} listed, 0 to {CHAINS - 1} expected")

    # Chain lists may write names with or without the netlist's escapes
    registers = {plain(inst.getName()): inst for inst in block.getInsts() if is_register(inst)}
    unscanned = [plain(name) for name, inst in registers.items() if inst.getMaster().findMTerm('SCD') is None]
    check.require(not unscanned, f"{len(unscanned)} registers without scan, first {unscanned[:3]}")
    scan_enable = block.findBTerm('scan_en')
    listed = {}
    first_stages = 0

    for chain in sorted(chains):
        entries = sorted(chains[chain])
        expected_clock = 'core_clk' if chain < CORE_CHAINS else 'ring_clk'
        check.require([position for position, _, _ in entries] == list(range(len(entries))),
                      f"chain {chain}: positions are not 0 to {len(entries) - 1}")
        previous = block.findBTerm(f"scan_in[{chain}]")
        wrong_clock = []
        breaks = []
        for position, clock, name in entries:
            inst = registers.get(plain(name))
            if not check.require(inst is not None, f"chain {chain} position {position}: no register {plain(name)}"):
                previous = None
                continue
            if name in listed:
                check.fail(f"{plain(name)} is on chain {listed[name]} and chain {chain}")
            listed[name] = chain

            # Walk the scan path back from this flop's scan input
            driver, _, _ = trace_back(pin(inst, 'SCD').getNet())
            if previous is not None and (driver is None or not same_term(driver, previous)):
                breaks.append(f"{plain(name)}/SCD from {term_name(driver) if driver else 'nothing'}")
            previous = pin(inst, 'Q')

            source = clock_source(pin(inst, 'CLK').getNet())
            if source != expected_clock or clock != expected_clock:
                wrong_clock.append(f"{plain(name)} on {source} (listed {clock})")
            enable, _, _ = trace_back(pin(inst, 'SCE').getNet())
            if enable is None or not same_term(enable, scan_enable):
                breaks.append(f"{plain(name)}/SCE not from scan_en")

            # Follow a synchronizer first stage by its own second stage
            if 'first_stage' in name:
                first_stages += 1
                check.require(position < len(entries) - 1, f"chain {chain} ends on synchronizer first stage {plain(name)}")
                if position < len(entries) - 1:
                    follower = registers.get(entries[position + 1][2])
                    loads = [term.getInst() for term in pin(inst, 'Q').getNet().getITerms()
                             if term.getIoType() == 'INPUT' and term.getMTerm().getName() == 'D']
                    check.require(follower is not None and follower in loads,
                                  f"chain {chain}: first stage {plain(name)} is followed by {plain(entries[position + 1][2])}, "
                                  "not by the flop it synchronizes into")

        output = block.findBTerm(f"scan_out[{chain}]")
        driver, _, _ = trace_back(output.getNet()) if output is not None and output.getNet() is not None else (None, 0, 0)
        if previous is not None and (driver is None or not same_term(driver, previous)):
            breaks.append(f"scan_out[{chain}] from {term_name(driver) if driver else 'nothing'}")
        check.require(not breaks, f"chain {chain}: {len(breaks)} breaks, first {breaks[:3]}")
        check.require(not wrong_clock, f"chain {chain}: {len(wrong_clock)} flops not on {expected_clock}, first {wrong_clock[:3]}")
        check.say(f"chain {chain}: {len(entries)} flops on {expected_clock}, ends on {plain(entries[-1][2]) if entries else 'nothing'}")

    missing = sorted(set(registers) - set(listed))
    check.require(not missing, f"{len(missing)} registers on no chain, first {[plain(name) for name in missing[:3]]}")
    check.say(f"{len(listed)} of {len(registers)} registers on chains, {first_stages} synchronizer first stages "
              "each followed by its second stage")


def same_term(a, b):
    if a is None or b is None:
        return False
    if hasattr(a, 'getInst') != hasattr(b, 'getInst'):
        return False
    if hasattr(a, 'getInst'):
        return a.getInst().getId() == b.getInst().getId() and a.getMTerm().getName() == b.getMTerm().getName()
    return a.getName() == b.getName()


def via_layers(box):
    via = box.getTechVia() or box.getBlockVia()
    return {via.getTopLayer().getName(), via.getBottomLayer().getName()}


def check_layers():
    tech = database.getTech()
    maximum = os.environ.get('MAX_ROUTING_LAYER')
    minimum = os.environ.get('MIN_ROUTING_LAYER')
    check.require(maximum == 'Metal5', f"MAX_ROUTING_LAYER is {maximum}, not Metal5")
    if check.require(minimum is not None and tech.findLayer(minimum) is not None, f"MIN_ROUTING_LAYER {minimum} is unknown"):
        level = tech.findLayer(minimum).getRoutingLevel()
        check.require(1 <= level <= 5, f"MIN_ROUTING_LAYER {minimum} is outside Metal1 to Metal5")
    check.say(f"routing layers {minimum} to {maximum}")

    # The global router may see a layer above Metal5 only with no capacity on it
    # (flow/scripts/fastroute.tcl), so that it plans no signal there.
    top_level = block.getMaxRoutingLayer()
    if check.require(top_level > 0, "the block has no routing layers set"):
        for layer in tech.getLayers():
            level = layer.getRoutingLevel()
            if level > 5 and level <= top_level:
                adjustment = layer.getLayerAdjustment()
                check.require(adjustment >= 1.0,
                              f"global routing may use {layer.getName()} (adjustment {adjustment:.2f}, not 1.0)")
                check.say(f"global routing sees {layer.getName()} with adjustment {adjustment:.2f}")

    # Find the supply layers and anything on the chip's layers
    supply = {}
    chip_shapes = []
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layers = via_layers(box) if box.isVia() else {box.getTechLayer().getName()}
                if layers & CHIP_LAYERS:
                    chip_shapes.append(net.getName())
                if not box.isVia():
                    layer = box.getTechLayer().getName()
                    supply[layer] = supply.get(layer, 0) + 1
    check.say("supply wires: " + ", ".join(f"{layer} {count}" for layer, count in sorted(supply.items())))
    check.require(set(supply) <= SUPPLY_LAYERS, f"supply wires on {sorted(set(supply) - SUPPLY_LAYERS)}")
    check.require({'Metal5', 'TopMetal1'} <= set(supply), "the grid lacks Metal5 or TopMetal1 stripes")

    # Check signal wires where the block is routed
    routed = 0
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None:
            continue
        routed += 1
        decoder.begin(wire)
        opcode = decoder.next()
        while opcode != odb.dbWireDecoder.END_DECODE:
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer()
                if layer is not None and (layer.getName() in CHIP_LAYERS or layer.getRoutingLevel() > 5):
                    chip_shapes.append(net.getName())
            elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
                via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
                if via.getTopLayer().getRoutingLevel() > 5:
                    chip_shapes.append(net.getName())
            opcode = decoder.next()
    for port in block.getBTerms():
        for bpin in port.getBPins():
            if any(box.getTechLayer().getName() in CHIP_LAYERS for box in bpin.getBoxes()):
                chip_shapes.append(port.getName())
    for obstruction in block.getObstructions():
        if obstruction.getBBox().getTechLayer().getName() in CHIP_LAYERS:
            chip_shapes.append('obstruction')
    check.say(f"{routed} routed signal nets looked at")
    check.require(not chip_shapes, f"{len(chip_shapes)} shapes on TopMetal2 or signals above Metal5, first "
                                   f"{sorted(set(chip_shapes))[:3]}")


def main():
    global database, block, stage
    path = os.environ.get('CHECK_ODB')
    if not path or not os.path.exists(path):
        check.stop(f"no placed database {path}")
    stage = os.path.basename(path).replace('.odb', '')
    check.say(f"reading {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()

    core = check_core()
    check_utilization(core)
    check_macros(core)
    check_pins()
    check_chains()
    check_layers()


guarded(check, main)
