"""Clock gates as register enables"""

import itertools

GATE_CELL = 'sg13g2_slgcp_1'
ENABLE_TYPE = {
    '$dff': '$dffe', '$adff': '$adffe', '$aldff': '$aldffe', '$dffsr': '$dffsre', '$sdff': '$sdffce',
    '$dffe': '$dffe', '$adffe': '$adffe', '$aldffe': '$aldffe', '$dffsre': '$dffsre', '$sdffce': '$sdffce',
}
FLOP_TYPES = set(ENABLE_TYPE) | {'$sdffe'}


class GateError(Exception):
    pass


def number(value):
    return int(value, 2) if isinstance(value, str) else int(value)


def net_name(module, bit):
    names = [name for name, net in module['netnames'].items() if bit in net['bits']]
    public = [name for name in names if not name.startswith('$')]
    return min(public or names or [str(bit)], key=len)


def add_cell(module, fresh, kind, name, **inputs):
    """Add a one-bit logic cell that drives the net name, and return its output bit"""
    output = next(fresh)
    parameters = {'Y_WIDTH': format(1, '032b')}
    for port in inputs:
        parameters[f'{port}_SIGNED'] = format(0, '032b')
        parameters[f'{port}_WIDTH'] = format(1, '032b')
    module['cells'][f"{name}_{kind[1:]}"] = {
        'hide_name': 1,
        'type': kind,
        'parameters': parameters,
        'attributes': {},
        'port_directions': {**{port: 'input' for port in inputs}, 'Y': 'output'},
        'connections': {**{port: [bit] for port, bit in inputs.items()}, 'Y': [output]},
    }
    module['netnames'][name] = {'hide_name': 1, 'bits': [output], 'attributes': {}}
    return output


# The proofs step every register in every cycle, whatever drives its clock.
# A register behind a gate is therefore moved onto the gate's own clock as an
# enable register that loads when GATE or SCE is high before the edge, which
# is what the cell's latch passes on to GCLK.
def rewrite(module, clock='clk'):
    """Move every register behind a gate onto the clock with the gate's enable, and drop the gates"""
    if clock not in module['ports']:
        raise GateError(f"the wrapper has no {clock} port")
    clock_bit = module['ports'][clock]['bits'][0]
    cells = module['cells']

    # Find the gates and their outputs
    outputs = {}
    for name, cell in cells.items():
        if cell['type'] != GATE_CELL:
            continue
        pins = cell['connections']
        if pins['CLK'][0] != clock_bit:
            raise GateError(f"gate {name} is clocked by {net_name(module, pins['CLK'][0])}, not by {clock}")
        outputs[pins['GCLK'][0]] = name

    # Allow a gate output on register clock pins only
    for name, cell in cells.items():
        directions = cell.get('port_directions', {})
        for port, bits in cell['connections'].items():
            if directions.get(port) == 'output':
                continue
            for bit in bits:
                if bit in outputs and not (cell['type'] in FLOP_TYPES and port == 'CLK'):
                    raise GateError(f"gate {outputs[bit]} drives pin {port} of {name} ({cell['type']}), "
                                    f"which is not a register clock")
    for port, value in module['ports'].items():
        if value['direction'] != 'input' and any(bit in outputs for bit in value['bits']):
            raise GateError(f"a gate drives the wrapper output {port}")

    # Allow no register clock other than clk and the gate outputs
    for name, cell in cells.items():
        if cell['type'] in FLOP_TYPES:
            bit = cell['connections']['CLK'][0]
            if bit != clock_bit and bit not in outputs:
                raise GateError(f"register {name} is clocked by {net_name(module, bit)}, neither {clock} nor a gate output")
        if cell['type'] == '$mem_v2':
            for kind in ('RD', 'WR'):
                enabled = number(cell['parameters'][f'{kind}_CLK_ENABLE'])
                for index, bit in enumerate(cell['connections'][f'{kind}_CLK']):
                    if enabled >> index & 1 and bit != clock_bit:
                        raise GateError(f"memory {name} is clocked by {net_name(module, bit)}, not by {clock}")

    # Form each gate's enable from GATE and SCE
    used = [bit for net in module['netnames'].values() for bit in net['bits'] if isinstance(bit, int)]
    used += [bit for cell in cells.values() for bits in cell['connections'].values() for bit in bits if isinstance(bit, int)]
    fresh = itertools.count(max(used) + 1)
    enables = {}
    for output, gate in outputs.items():
        pins = cells[gate]['connections']
        enables[output] = add_cell(module, fresh, '$or', f"{gate}.enable", A=pins['GATE'][0], B=pins['SCE'][0])

    # Rewrite the registers behind the gates
    registers = 0
    for name, cell in list(cells.items()):
        if cell['type'] not in FLOP_TYPES or cell['connections']['CLK'][0] not in outputs:
            continue
        gate = outputs[cell['connections']['CLK'][0]]
        if cell['type'] == '$sdffe':
            raise GateError(f"register {name} behind gate {gate} has a synchronous reset that overrides its enable")
        if number(cell['parameters']['CLK_POLARITY']) != 1:
            raise GateError(f"register {name} takes the falling edge of gate {gate}")
        enable = enables[cell['connections']['CLK'][0]]
        if 'EN' in cell['connections']:
            own = cell['connections']['EN'][0]
            if number(cell['parameters']['EN_POLARITY']) == 0:
                own = add_cell(module, fresh, '$not', f"{name}.enable_high", A=own)
            enable = add_cell(module, fresh, '$and', f"{name}.enable", A=own, B=enable)
        cell['type'] = ENABLE_TYPE[cell['type']]
        cell['parameters']['EN_POLARITY'] = format(1, '032b')
        cell['port_directions']['EN'] = 'input'
        cell['connections']['EN'] = [enable]
        cell['connections']['CLK'] = [clock_bit]
        registers += 1

    # Drop the gates and join their output nets to clk
    for output, gate in outputs.items():
        del cells[gate]
    for net in module['netnames'].values():
        net['bits'] = [clock_bit if bit in outputs else bit for bit in net['bits']]
    return len(outputs), registers
