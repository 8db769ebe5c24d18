#!/usr/bin/env python3
"""Behavioural cell models from Liberty"""

import argparse
import re
import sys

# State elements get a clock-to-output delay, so that a clock tree of zero-delay
# buffers settles before any register output moves. Without it a flop on a deep
# clock branch takes the new value of its neighbour and the chain shifts through.
CLOCK_TO_Q_NS = 0.1

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!\'*&|^\[\]]+|[(){}:;,]', re.S)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"unreadable Liberty text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        value = match.group(0)
        if value.isspace() or value.startswith('/*') or value == '\\\n':
            continue
        yield value
    if position != len(text):
        raise ValueError(f"unreadable Liberty text at offset {position}")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


def unquote(value):
    return value[1:-1] if value.startswith('"') else value


def parse(text):
    stream = list(tokens(text))
    index = 0

    def take(expected=None):
        nonlocal index
        value = stream[index]
        if expected is not None and value != expected:
            raise ValueError(f"expected {expected!r}, found {value!r} at token {index}")
        index += 1
        return value

    def statement(parent):
        name = take()
        if stream[index] == ':':
            take(':')
            parts = []
            while stream[index] != ';':
                parts.append(take())
            take(';')
            parent.attributes[name] = unquote(' '.join(parts))
            return
        take('(')
        args = []
        while stream[index] != ')':
            value = take()
            if value != ',':
                args.append(unquote(value))
        take(')')
        if stream[index] == '{':
            take('{')
            group = Group(name, args)
            while stream[index] != '}':
                statement(group)
            take('}')
            parent.groups.append(group)
        else:
            if stream[index] == ';':
                take(';')
            parent.attributes.setdefault(name, args)

    root = Group('root', [])
    statement(root)
    return root.groups[0]


class Expression:
    """Liberty function to Verilog: inversion first, then XOR, AND and OR"""

    SYMBOL = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[()!'*&+|^])")

    def __init__(self, text, names):
        self.items = []
        text = text.strip()
        position = 0
        while position < len(text):
            match = self.SYMBOL.match(text, position)
            if not match:
                raise ValueError(f"unreadable function {text!r}")
            self.items.append(match.group(1))
            position = match.end()
            while position < len(text) and text[position].isspace():
                position += 1
        self.index = 0
        self.names = names
        self.text = text

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else None

    def next(self):
        value = self.items[self.index]
        self.index += 1
        return value

    def verilog(self):
        result = self.disjunction()
        if self.peek() is not None:
            raise ValueError(f"trailing {self.peek()!r} in function {self.text!r}")
        return result

    def disjunction(self):
        terms = [self.conjunction()]
        while self.peek() in ('+', '|'):
            self.next()
            terms.append(self.conjunction())
        return terms[0] if len(terms) == 1 else '(' + ' | '.join(terms) + ')'

    def conjunction(self):
        terms = [self.exclusive()]
        while self.peek() is not None and self.peek() not in ('+', '|', ')', '^'):
            if self.peek() in ('*', '&'):
                self.next()
            terms.append(self.exclusive())
        return terms[0] if len(terms) == 1 else '(' + ' & '.join(terms) + ')'

    def exclusive(self):
        terms = [self.unary()]
        while self.peek() == '^':
            self.next()
            terms.append(self.unary())
        return terms[0] if len(terms) == 1 else '(' + ' ^ '.join(terms) + ')'

    def unary(self):
        if self.peek() == '!':
            self.next()
            value = '~' + self.unary()
        else:
            value = self.primary()
        while self.peek() == "'":
            self.next()
            value = '~' + value
        return value

    def primary(self):
        value = self.next()
        if value == '(':
            inner = self.disjunction()
            if self.next() != ')':
                raise ValueError(f"unbalanced function {self.text!r}")
            return '(' + inner + ')'
        if value in ('0', '1'):
            return "1'b" + value
        if value not in self.names:
            raise ValueError(f"unknown name {value!r} in function {self.text!r}")
        return value


def preset_value(code):
    return {'L': "1'b0", 'H': "1'b1", 'N': None, 'T': None, 'X': "1'bx"}.get(code.strip('"'), "1'bx")


def cell_model(cell):
    name = cell.args[0]
    pins = [pin for pin in cell.children('pin') if pin.get('direction') in ('input', 'output', 'inout')]
    inputs = [pin.args[0] for pin in pins if pin.get('direction') == 'input']
    outputs = [pin.args[0] for pin in pins if pin.get('direction') == 'output']
    inouts = [pin.args[0] for pin in pins if pin.get('direction') == 'inout']
    lines = [f"module {name} ({', '.join(pin.args[0] for pin in pins)});"]
    for direction, group in (('output', outputs), ('input', inputs), ('inout', inouts)):
        if group:
            lines.append(f"  {direction} {', '.join(group)};")
    names = set(inputs) | set(outputs) | set(inouts)

    # Write the clock gate as a latch that is open while the clock is low
    gating = cell.get('clock_gating_integrated_cell')
    if gating:
        enables = [pin.args[0] for pin in pins if pin.get('clock_gate_enable_pin') == 'true']
        tests = [pin.args[0] for pin in pins if pin.get('clock_gate_test_pin') == 'true']
        clocks = [pin.args[0] for pin in pins if pin.get('clock_gate_clock_pin') == 'true']
        gated = [pin.args[0] for pin in pins if pin.get('clock_gate_out_pin') == 'true']
        if gating == 'latch_posedge_precontrol' and len(tests) == 1:
            enable = f"{enables[0]} | {tests[0]}"
        elif gating == 'latch_posedge' and not tests:
            enable = enables[0]
        else:
            raise ValueError(f"{name}: clock gate kind {gating} is not modelled")
        lines += [
            "  reg enable_latch;",
            f"  always @* if (!{clocks[0]}) enable_latch = {enable};",
            f"  assign {gated[0]} = {clocks[0]} & enable_latch;",
            "endmodule",
        ]
        return lines

    # Declare the state of a flop or a latch
    states = cell.children('ff') + cell.children('latch')
    for state in states:
        true_name, inverted_name = state.args[0], state.args[1]
        names |= {true_name, inverted_name}
        lines.append(f"  reg {true_name};")
        lines.append(f"  wire {inverted_name} = ~{true_name};")
        clear = state.get('clear')
        preset = state.get('preset')
        clear = Expression(clear, names).verilog() if clear else "1'b0"
        preset = Expression(preset, names).verilog() if preset else "1'b0"
        lines.append(f"  wire {true_name}_clear = {clear};")
        lines.append(f"  wire {true_name}_preset = {preset};")
        both = preset_value(state.get('clear_preset_var1', 'X')) or "1'bx"
        asynchronous = (f"    if ({true_name}_clear === 1'b1 && {true_name}_preset === 1'b1) {true_name} <= #({CLOCK_TO_Q_NS}) {both};\n"
                        f"    else if ({true_name}_clear === 1'b1) {true_name} <= #({CLOCK_TO_Q_NS}) 1'b0;\n"
                        f"    else if ({true_name}_preset === 1'b1) {true_name} <= #({CLOCK_TO_Q_NS}) 1'b1;\n"
                        f"    else if ({true_name}_clear !== 1'b0 || {true_name}_preset !== 1'b0) {true_name} <= #({CLOCK_TO_Q_NS}) 1'bx;\n")
        if state.kind == 'ff':
            clock = Expression(state.get('clocked_on'), names).verilog()
            data = Expression(state.get('next_state'), names).verilog()
            lines.append(f"  wire {true_name}_clock = {clock};")
            lines.append(f"  wire {true_name}_next = {data};")
            lines.append(f"  always @(posedge {true_name}_clock or posedge {true_name}_clear or posedge {true_name}_preset)")
            lines.append(asynchronous + f"    else {true_name} <= #({CLOCK_TO_Q_NS}) {true_name}_next;")
        else:
            enable = Expression(state.get('enable'), names).verilog()
            data = Expression(state.get('data_in'), names).verilog()
            lines.append(f"  always @*")
            lines.append(asynchronous + f"    else if ({enable} === 1'b1) {true_name} <= #({CLOCK_TO_Q_NS}) {data};\n"
                         f"    else if ({enable} !== 1'b0) {true_name} <= #({CLOCK_TO_Q_NS}) 1'bx;")

    # Drive each output from its function
    for pin in pins:
        if pin.get('direction') != 'output':
            continue
        function = pin.get('function')
        if function is None:
            continue
        value = Expression(function, names).verilog()
        three_state = pin.get('three_state')
        if three_state:
            value = f"({Expression(three_state, names).verilog()}) ? 1'bz : {value}"
        lines.append(f"  assign {pin.args[0]} = {value};")
    lines.append("endmodule")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('liberty')
    parser.add_argument('output')
    args = parser.parse_args()

    with open(args.liberty) as handle:
        library = parse(handle.read())
    cells = library.children('cell')
    if not cells:
        sys.exit(f"liberty_cells: no cells in {args.liberty}")

    text = ["// Cell models from " + library.args[0], "", "`timescale 1ns/1ps", ""]
    for cell in cells:
        try:
            text += cell_model(cell) + [""]
        except (ValueError, IndexError, TypeError) as error:
            sys.exit(f"liberty_cells: {cell.args[0]}: {error}")
    with open(args.output, 'w') as handle:
        handle.write('\n'.join(text))
    print(f"liberty_cells: {len(cells)} cells from {args.liberty}")


if __name__ == '__main__':
    main()
