#!/usr/bin/env python3
"""Hand-off views against the pin map"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_support import Check, guarded  # noqa: E402

DESIGN = 'occlusion_filler'
EDGES = ('west', 'east', 'north', 'south')
TOLERANCE_UM = 0.005
SUPPLY_LAYER = 'TopMetal1'
CHIP_LAYERS = ('TopMetal2', 'TopVia2')
PIN_COLUMNS = ['Port', 'Direction', 'Layer', 'First pin (um)', 'Pitch (um)', 'Clock', 'Func (ns)', 'Shift (ns)']
SUPPLY_COLUMNS = ['Net', 'Use', 'Layer', 'Stripes', 'West edge of the first (um)', 'Pitch (um)', 'Width (um)']
OUTLINE_COLUMNS = ['Box', 'West (um)', 'South (um)', 'East (um)', 'North (um)']
DIRECTIONS = {'in': 'INPUT', 'out': 'OUTPUT'}

# Corner of each Liberty view, as nominal voltage and temperature
CORNERS = {'slow': (1.08, 125.0), 'typ': (1.20, 25.0), 'fast': (1.32, -40.0)}

check = Check('abstract')


def number(text, where):
    try:
        return float(text.replace(',', ''))
    except ValueError:
        check.stop(f"{where}: {text!r} is not a number")


def read_list_tables(path):
    """Every list-table of an RST file as {title: (header, rows, line)}"""
    with open(path) as handle:
        lines = handle.read().splitlines()
    tables = {}
    index = 0
    while index < len(lines):
        match = re.match(r'^\.\. list-table::\s*(.*)$', lines[index])
        index += 1
        if not match:
            continue
        title = match.group(1).strip()
        start = index
        rows = []
        cell = None
        while index < len(lines):
            line = lines[index]
            if not line.strip():
                index += 1
                if index < len(lines) and lines[index].startswith('   '):
                    continue
                break
            if not line.startswith('   '):
                break
            body = line[3:]
            if re.match(r'^:[\w-]+:', body) and not rows:
                pass
            elif body.startswith('* - '):
                rows.append([body[4:].strip()])
                cell = len(body) - len(body.lstrip()) + 4
            elif body.startswith('  - ') and rows:
                rows[-1].append(body[4:].strip())
            elif rows and cell is not None and body.startswith(' ' * cell) and body.strip():
                rows[-1][-1] += ' ' + body.strip()
            else:
                check.stop(f"{path}:{index + 1}: unparsed line in list-table {title!r}: {line.strip()!r}")
            index += 1
        if not rows:
            check.stop(f"{path}:{start}: list-table {title!r} has no rows")
        if title in tables:
            check.stop(f"{path}:{start}: two list-tables are titled {title!r}")
        tables[title] = (rows[0], rows[1:], start)
    return tables


def table(tables, title, columns, path):
    if title not in tables:
        check.stop(f"{path}: no list-table titled {title!r}")
    header, rows, line = tables[title]
    if header != columns:
        check.stop(f"{path}:{line}: table {title!r} has columns {header}, not {columns}")
    for row in rows:
        if len(row) != len(columns):
            check.stop(f"{path}:{line}: table {title!r} has a row of {len(row)} cells, not {len(columns)}: {row}")
    return rows, line


def read_notes(path):
    """Die, supply stripes and expected signal pins from the integration notes"""
    tables = read_list_tables(path)
    rows, line = table(tables, 'Outline', OUTLINE_COLUMNS, path)
    boxes = {row[0]: [number(cell, f"{path}:{line}") for cell in row[1:]] for row in rows}
    if 'Die' not in boxes:
        check.stop(f"{path}:{line}: the outline table has no Die row")
    die = boxes['Die']

    rows, line = table(tables, 'Supply pins', SUPPLY_COLUMNS, path)
    supplies = {}
    for net, use, layer, count, first, pitch, width in rows:
        where = f"{path}:{line}: supply {net}"
        if use not in ('power', 'ground'):
            check.stop(f"{where}: use {use!r} is neither power nor ground")
        supplies[net] = dict(use=use.upper(), layer=layer, count=int(number(count, where)),
                             first=number(first, where), pitch=number(pitch, where), width=number(width, where))

    expected = {}
    order = {}
    for edge in EDGES:
        rows, line = table(tables, f'Pins on the {edge} edge', PIN_COLUMNS, path)
        order[edge] = []
        for port, direction, layer, first, pitch, *_ in rows:
            where = f"{path}:{line}: {edge} port {port}"
            match = re.match(r'^(\w+)(?:\[(\d+)(?::(\d+))?\])?$', port)
            if not match:
                check.stop(f"{where}: unreadable port name")
            if direction not in DIRECTIONS:
                check.stop(f"{where}: direction {direction!r} is neither in nor out")
            base, high, low = match.group(1), match.group(2), match.group(3)
            start, step = number(first, where), number(pitch, where)
            if high is None:
                bits = [(base, 0)]
            elif low is None:
                bits = [(port, 0)]
            else:
                if int(high) < int(low):
                    check.stop(f"{where}: bus range runs downwards")
                bits = [(f"{base}[{bit}]", bit - int(low)) for bit in range(int(low), int(high) + 1)]
            for name, offset in bits:
                if name in expected:
                    check.stop(f"{where}: {name} is listed twice")
                expected[name] = dict(edge=edge, layer=layer, direction=DIRECTIONS[direction],
                                      position=start + offset * step)
                order[edge].append(name)
        positions = [expected[name]['position'] for name in order[edge]]
        if any(later <= earlier for earlier, later in zip(positions, positions[1:])):
            check.stop(f"{path}:{line}: the {edge} edge table does not run in rising position")
    return die, supplies, expected, order


def read_tech(path):
    """Type, direction, pitch, offset and width of each layer of a technology LEF"""
    layers = {}
    current = None
    with open(path) as handle:
        for raw in handle:
            line = raw.split('#', 1)[0].strip()
            if not line:
                continue
            match = re.match(r'^LAYER\s+(\S+)\s*$', line)
            if match and current is None:
                current = match.group(1)
                layers[current] = {}
                continue
            if current is None:
                continue
            if re.match(rf'^END\s+{re.escape(current)}\s*$', line):
                current = None
                continue
            fields = line.rstrip(';').split()
            if line.endswith(';') and fields[0] in ('TYPE', 'DIRECTION') and len(fields) == 2:
                layers[current][fields[0]] = fields[1]
            elif line.endswith(';') and fields[0] in ('PITCH', 'OFFSET', 'WIDTH') and len(fields) == 2:
                layers[current][fields[0]] = float(fields[1])
    if current is not None:
        check.stop(f"{path}: layer {current} is not closed")
    if not layers:
        check.stop(f"{path}: no layers")
    return layers


def read_abstract(path):
    """Macros of a LEF abstract, with pins, their shapes and obstructions"""
    macros = {}
    macro = None
    pin = None
    shapes = None
    layer = None
    section = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for count, raw in enumerate(lines, 1):
        line = raw.split('#', 1)[0].strip()
        where = f"{path}:{count}"
        if not line:
            continue
        fields = line.rstrip(';').split()
        ended = line.endswith(';')
        keyword = fields[0]
        if macro is None:
            if keyword in ('VERSION', 'BUSBITCHARS', 'DIVIDERCHAR', 'DATABASE', 'MANUFACTURINGGRID') and ended:
                continue
            if line in ('UNITS', 'END UNITS', 'END LIBRARY'):
                continue
            if keyword == 'MACRO' and len(fields) == 2 and not ended:
                macro = dict(name=fields[1], pins={}, obstructions=[], size=None, origin=(0.0, 0.0), foreign=None,
                             block_class=None)
                if fields[1] in macros:
                    check.stop(f"{where}: macro {fields[1]} is defined twice")
                macros[fields[1]] = macro
                continue
        elif pin is None and section is None:
            if keyword == 'CLASS' and ended:
                macro['block_class'] = ' '.join(fields[1:])
                continue
            if keyword == 'FOREIGN' and ended and len(fields) == 4:
                macro['foreign'] = (number(fields[2], where), number(fields[3], where))
                continue
            if keyword == 'ORIGIN' and ended and len(fields) == 3:
                macro['origin'] = (number(fields[1], where), number(fields[2], where))
                continue
            if keyword == 'SIZE' and ended and len(fields) == 4 and fields[2] == 'BY':
                macro['size'] = (number(fields[1], where), number(fields[3], where))
                continue
            if keyword in ('SYMMETRY', 'SITE', 'PROPERTY') and ended:
                continue
            if keyword == 'PIN' and len(fields) == 2 and not ended:
                pin = dict(name=fields[1], direction=None, use=None, ports=[], antenna=[])
                macro['pins'].setdefault(fields[1], []).append(pin)
                continue
            if line == 'OBS':
                section = 'obs'
                shapes = macro['obstructions']
                layer = None
                continue
            if line == f"END {macro['name']}":
                macro = None
                continue
        elif section in ('obs', 'port'):
            if keyword == 'LAYER' and ended and len(fields) >= 2:
                layer = fields[1]
                continue
            if keyword == 'RECT' and ended and len(fields) == 5 and layer is not None:
                shapes.append((layer, [number(value, where) for value in fields[1:]]))
                continue
            if keyword in ('POLYGON', 'VIA') and ended and layer is not None:
                shapes.append((layer, None))
                continue
            if keyword == 'CLASS' and ended and section == 'port':
                continue
            if line == 'END':
                section = None
                continue
        else:
            if keyword == 'DIRECTION' and ended and len(fields) == 2:
                pin['direction'] = fields[1]
                continue
            if keyword == 'USE' and ended and len(fields) == 2:
                pin['use'] = fields[1]
                continue
            if keyword in ('SHAPE', 'NETEXPR', 'MUSTJOIN') and ended:
                continue
            if keyword.startswith('ANTENNA') and ended:
                pin['antenna'].append(line)
                continue
            if line == 'PORT':
                section = 'port'
                shapes = []
                pin['ports'].append(shapes)
                layer = None
                continue
            if line == f"END {pin['name']}":
                pin = None
                continue
        check.stop(f"{where}: unparsed line {raw.strip()!r}")
    if macro is not None:
        check.stop(f"{path}: macro {macro['name']} is not closed")
    return macros


def touches(box, die):
    return [edge for edge, hit in (('west', abs(box[0] - die[0]) < TOLERANCE_UM),
                                   ('east', abs(box[2] - die[2]) < TOLERANCE_UM),
                                   ('south', abs(box[1] - die[1]) < TOLERANCE_UM),
                                   ('north', abs(box[3] - die[3]) < TOLERANCE_UM)) if hit]


def on_grid(value, pitch, offset):
    steps = (value - offset) / pitch
    return abs(steps - round(steps)) * pitch < TOLERANCE_UM


def check_abstract(path, tech, die, supplies, expected, order):
    macros = read_abstract(path)
    check.say(f"read {path}: macros {', '.join(sorted(macros)) or 'none'}")
    if list(macros) != [DESIGN]:
        check.stop(f"{path}: macros {sorted(macros)}, not {DESIGN} alone")
    macro = macros[DESIGN]

    # Hold the outline to the die of the notes
    size = macro['size']
    check.require(macro['block_class'] == 'BLOCK', f"class {macro['block_class']}, not BLOCK")
    check.require(size is not None, "no SIZE")
    check.require(macro['origin'] == (0.0, 0.0), f"origin {macro['origin']}, not 0 0")
    check.require(macro['foreign'] in (None, (0.0, 0.0)), f"FOREIGN at {macro['foreign']}, not 0 0")
    if size is not None:
        stated = (die[2] - die[0], die[3] - die[1])
        check.require(die[:2] == [0.0, 0.0] and all(abs(a - b) < TOLERANCE_UM for a, b in zip(size, stated)),
                      f"size {size[0]} x {size[1]} um, the notes give a die of {stated[0]:.2f} x {stated[1]:.2f} um at 0, 0")
        check.say(f"macro {DESIGN}: {size[0]} x {size[1]} um")

    # Know every layer the abstract names
    used = {layer for pins in macro['pins'].values() for pin in pins for port in pin['ports'] for layer, _ in port}
    used |= {layer for layer, _ in macro['obstructions']}
    unknown = sorted(used - set(tech))
    check.require(not unknown, f"layers {unknown} are not in the technology LEF")
    for layer in CHIP_LAYERS:
        check.require(layer in tech, f"the technology LEF has no layer {layer}, so the chip's layers can't be told")

    # Hold each signal pin to its edge, layer and position
    placed = {edge: [] for edge in EDGES}
    signal_pins = {name: pins for name, pins in macro['pins'].items() if name not in supplies}
    for name in sorted(set(signal_pins) - set(expected)):
        check.fail(f"pin {name} is not in the pin map")
    for name, stated in expected.items():
        pins = signal_pins.get(name, [])
        if not check.require(len(pins) == 1, f"pin {name} is defined {len(pins)} times, not once"):
            continue
        pin = pins[0]
        shapes = [shape for port in pin['ports'] for shape in port]
        check.require(pin['direction'] == stated['direction'], f"pin {name} is {pin['direction']}, not {stated['direction']}")
        check.require(pin['use'] in (None, 'SIGNAL'), f"pin {name} has USE {pin['use']}")
        if not check.require(len(shapes) == 1 and shapes[0][1] is not None,
                             f"pin {name} has {len(shapes)} shapes, not one rectangle"):
            continue
        layer, box = shapes[0]
        check.require(layer == stated['layer'], f"pin {name} on {layer}, not {stated['layer']}")
        check.require(box[0] >= die[0] - TOLERANCE_UM and box[1] >= die[1] - TOLERANCE_UM
                      and box[2] <= die[2] + TOLERANCE_UM and box[3] <= die[3] + TOLERANCE_UM,
                      f"pin {name} at {box} leaves the die")
        edges = touches(box, die)
        if not check.require(edges == [stated['edge']], f"pin {name} touches {edges or 'no edge'}, not {stated['edge']}"):
            continue
        across = stated['edge'] in ('west', 'east')
        position = (box[1] + box[3]) / 2 if across else (box[0] + box[2]) / 2
        width = box[3] - box[1] if across else box[2] - box[0]
        check.require(abs(position - stated['position']) < TOLERANCE_UM,
                      f"pin {name} at {position:.3f} um along the {stated['edge']} edge, not {stated['position']:.3f}")
        placed[stated['edge']].append((position, name))

        # Hold the pin to its layer's tracks
        rules = tech.get(layer, {})
        if not check.require(rules.get('TYPE') == 'ROUTING' and {'PITCH', 'WIDTH', 'DIRECTION'} <= set(rules),
                             f"pin {name}: {layer} is not a routing layer with pitch, width and direction"):
            continue
        check.require(rules['DIRECTION'] == ('HORIZONTAL' if across else 'VERTICAL'),
                      f"pin {name}: {layer} runs {rules['DIRECTION']}, across the {stated['edge']} edge")
        check.require(on_grid(position, rules['PITCH'], rules.get('OFFSET', 0.0)),
                      f"pin {name} at {position:.3f} um is off the {rules['PITCH']} um tracks of {layer}")
        check.require(width >= rules['WIDTH'] - TOLERANCE_UM, f"pin {name} is {width:.3f} um wide, under {rules['WIDTH']}")

    # Compare the order along each edge
    for edge in EDGES:
        found = [name for _, name in sorted(placed[edge])]
        stated = [name for name in order[edge] if name in found]
        swapped = [(a, b) for a, b in zip(found, stated) if a != b]
        check.require(not swapped, f"{edge} edge out of order, first at {swapped[:1]}")
        check.say(f"{edge} edge: {len(found)} of {len(order[edge])} pins on the edge, first {found[:1]}, last {found[-1:]}")

    # Hold the supply pins to the stripes of the notes
    for net, stated in supplies.items():
        pins = macro['pins'].get(net, [])
        if not check.require(len(pins) == 1, f"supply pin {net} is defined {len(pins)} times, not once"):
            continue
        pin = pins[0]
        shapes = [shape for port in pin['ports'] for shape in port]
        check.require(pin['use'] == stated['use'], f"supply pin {net} has USE {pin['use']}, not {stated['use']}")
        layers = sorted({layer for layer, _ in shapes})
        check.require(layers == [SUPPLY_LAYER] and stated['layer'] == SUPPLY_LAYER,
                      f"supply pin {net} on {layers}, the notes give {stated['layer']}, and only {SUPPLY_LAYER} is allowed")
        boxes = sorted(box for _, box in shapes if box is not None)
        check.require(len(boxes) == len(shapes) == stated['count'],
                      f"supply pin {net} has {len(shapes)} shapes, the notes give {stated['count']} stripes")
        wrong = [box[0] for index, box in enumerate(boxes)
                 if abs(box[0] - stated['first'] - index * stated['pitch']) >= TOLERANCE_UM]
        check.require(not wrong, f"supply pin {net}: {len(wrong)} stripes off {stated['first']} + k x {stated['pitch']} um, "
                                 f"first at {wrong[:1]}")
        widths = sorted({round(box[2] - box[0], 3) for box in boxes})
        check.require(widths == [round(stated['width'], 3)], f"supply pin {net}: stripes {widths} um wide, not {stated['width']}")
        check.require(all(box[0] >= die[0] and box[1] >= die[1] and box[2] <= die[2] and box[3] <= die[3] for box in boxes),
                      f"supply pin {net} leaves the die")
        check.say(f"supply {net}: {len(boxes)} stripes on {', '.join(layers)}, {widths} um wide")
    for name, pins in macro['pins'].items():
        if any(pin['use'] in ('POWER', 'GROUND') for pin in pins) and name not in supplies:
            check.fail(f"supply pin {name} is not in the notes")

    # Leave TopMetal2 to the chip
    chip_pins = sorted({name for name, pins in macro['pins'].items() for pin in pins for port in pin['ports']
                        for layer, _ in port if layer in CHIP_LAYERS})
    chip_obstructions = sorted({layer for layer, _ in macro['obstructions'] if layer in CHIP_LAYERS})
    check.require(not chip_pins, f"pins on {', '.join(CHIP_LAYERS)}: {chip_pins[:5]}")
    check.require(not chip_obstructions, f"obstructions on {chip_obstructions}")
    obstructed = []
    for layer, _ in macro['obstructions']:
        if layer not in obstructed:
            obstructed.append(layer)
    check.say(f"obstructions on {', '.join(obstructed) or 'no layer'}; nothing on {', '.join(CHIP_LAYERS)}"
              if not chip_pins and not chip_obstructions else "shapes on the chip's layers")
    antenna = sum(len(pin['antenna']) for pins in macro['pins'].values() for pin in pins)
    check.say(f"{antenna} antenna statements in the abstract")


def liberty_tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    pattern = re.compile(r'\s+|(?P<string>"(?:[^"\\]|\\.)*")|(?P<word>[A-Za-z0-9_.+\-!\[\]]+)|(?P<mark>[(){}:;,])')
    tokens = []
    position = 0
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            line = text.count('\n', 0, position) + 1
            check.stop(f"{path}:{line}: unparsed text {text[position:position + 30]!r}")
        if match.lastgroup:
            tokens.append(match.group(match.lastgroup))
        position = match.end()
    return tokens


def liberty_groups(path):
    """Nested Liberty groups as (kind, name, attributes, children)"""
    tokens = liberty_tokens(path)
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            check.stop(f"{path}: the file ends inside a statement")
        token = tokens[index]
        if expected is not None and token != expected:
            check.stop(f"{path}: {expected!r} expected near token {index}, found {token!r}")
        index += 1
        return token

    def statements(closing):
        attributes = {}
        children = []
        while True:
            if index >= len(tokens):
                if closing:
                    check.stop(f"{path}: a group is not closed")
                return attributes, children
            if tokens[index] == '}':
                if not closing:
                    check.stop(f"{path}: '}}' without a group")
                take()
                return attributes, children
            keyword = take()
            if tokens[index] == ':':
                take()
                value = []
                while tokens[index] != ';':
                    value.append(take())
                take(';')
                attributes[keyword] = ' '.join(value).strip('"')
                continue
            take('(')
            arguments = []
            while tokens[index] != ')':
                arguments.append(take())
            take(')')
            name = ' '.join(argument for argument in arguments if argument != ',').strip('"')
            if index < len(tokens) and tokens[index] == '{':
                take()
                inner, grandchildren = statements(True)
                children.append((keyword, name, inner, grandchildren))
            else:
                take(';')

    _, top = statements(False)
    return top


def check_liberty(path, corner, expected, supplies):
    top = liberty_groups(path)
    libraries = [group for group in top if group[0] == 'library']
    if len(top) != 1 or len(libraries) != 1:
        check.stop(f"{path}: {len(libraries)} library groups and {len(top) - len(libraries)} others, not one library")
    _, library_name, attributes, children = libraries[0]
    voltage, temperature = CORNERS[corner]
    try:
        nominal = (float(attributes.get('nom_voltage')), float(attributes.get('nom_temperature')))
    except (TypeError, ValueError):
        check.stop(f"{path}: no nominal voltage and temperature")
    check.require(abs(nominal[0] - voltage) < 1e-6 and abs(nominal[1] - temperature) < 1e-6,
                  f"{path}: {nominal[0]} V and {nominal[1]} C, not the {corner} corner's {voltage} V and {temperature} C")
    types = {name: attributes for kind, name, attributes, _ in children if kind == 'type'}
    cells = [group for group in children if group[0] == 'cell']
    if [name for _, name, _, _ in cells] != [DESIGN]:
        check.stop(f"{path}: cells {[name for _, name, _, _ in cells]}, not {DESIGN} alone")

    # Collect each bit with its direction
    found = {}
    for kind, name, attributes, members in cells[0][3]:
        if kind == 'pin':
            found.setdefault(name, []).append(attributes.get('direction'))
        elif kind == 'bus':
            bits = [(member[1], member[2].get('direction', attributes.get('direction'))) for member in members
                    if member[0] == 'pin']
            if not bits:
                bus_type = types.get(attributes.get('bus_type'))
                if bus_type is None:
                    check.stop(f"{path}: bus {name} has no pins and no type")
                low, high = sorted((int(bus_type['bit_from']), int(bus_type['bit_to'])))
                bits = [(f"{name}[{bit}]", attributes.get('direction')) for bit in range(low, high + 1)]
            for bit, direction in bits:
                found.setdefault(bit, []).append(direction)

    wrong = []
    for name, stated in expected.items():
        directions = found.get(name, [])
        if len(directions) != 1 or (directions[0] or '').upper() != stated['direction']:
            wrong.append(f"{name} {directions or 'missing'}")
    extra = sorted(set(found) - set(expected) - set(supplies))
    missing_supplies = sorted(set(supplies) - set(found))
    check.require(not wrong, f"{path}: {len(wrong)} ports missing, doubled or of the wrong direction, first {wrong[:3]}")
    check.require(not extra, f"{path}: pins {extra[:5]} are not in the pin map")
    check.require(not missing_supplies, f"{path}: no supply pins {missing_supplies}")
    check.say(f"{os.path.basename(path)}: library {library_name} at {nominal[0]} V and {nominal[1]} C, "
              f"{len(found)} pins, {len(expected) - len(wrong)} of {len(expected)} ports as stated")


def main(args):
    for path in [args.notes, args.lef, args.tech_lef] + args.liberty:
        if not os.path.exists(path):
            check.stop(f"missing file {path}")

    die, supplies, expected, order = read_notes(args.notes)
    check.say(f"read {args.notes}: die {die}, {len(expected)} signal pins, supplies {', '.join(supplies)}")
    tech = read_tech(args.tech_lef)
    check.say(f"read {args.tech_lef}: {len(tech)} layers")
    check_abstract(args.lef, tech, die, supplies, expected, order)

    # Take each corner from the Liberty file's name
    corners = []
    for path in args.liberty:
        match = re.search(rf'{DESIGN}_(\w+)\.lib$', os.path.basename(path))
        if not match or match.group(1) not in CORNERS:
            check.stop(f"{path}: no corner of {sorted(CORNERS)} in the name")
        corners.append(match.group(1))
        check_liberty(path, match.group(1), expected, supplies)
    check.require(sorted(corners) == sorted(CORNERS), f"Liberty views for {sorted(corners)}, not {sorted(CORNERS)}")


if __name__ == '__main__':
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--notes', default='doc/integration.rst')
    parser.add_argument('--lef', default='build/views/occlusion_filler.lef')
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--liberty', nargs='+', default=[f'build/views/{DESIGN}_{corner}.lib' for corner in CORNERS])
    arguments = parser.parse_args()
    guarded(check, lambda: main(arguments))
