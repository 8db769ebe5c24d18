"""Netlist walks on an OpenDB block"""

import re

# Buffers, inverters and delay cells pass a signal on unchanged but for its sense
REPEATER = re.compile(r'^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)')
INVERTER = re.compile(r'^sg13g2_(inv|clkinv)')
SUPPLY = ('POWER', 'GROUND')


def master_name(inst):
    return inst.getMaster().getName()


def is_macro(inst):
    return inst.getMaster().isBlock()


def is_clock_gate(inst):
    master = inst.getMaster()
    return master.isSequential() and master.findMTerm('GCLK') is not None


def is_register(inst):
    master = inst.getMaster()
    return master.isSequential() and not master.isBlock() and master.findMTerm('GCLK') is None


def is_repeater(inst):
    return REPEATER.match(master_name(inst)) is not None


def is_inverter(inst):
    return INVERTER.match(master_name(inst)) is not None


def signal_terms(inst, direction):
    return [term for term in inst.getITerms()
            if term.getSigType() not in SUPPLY and term.getIoType() == direction]


def pin(inst, name):
    term = inst.findITerm(name)
    if term is None:
        raise KeyError(f"{inst.getName()} has no pin {name}")
    return term


def net_driver(net):
    """The cell output or input port that drives a net, or None"""
    if net is None:
        return None
    for term in net.getITerms():
        if term.getIoType() == 'OUTPUT' and term.getSigType() not in SUPPLY:
            return term
    for port in net.getBTerms():
        if port.getIoType() in ('INPUT', 'INOUT'):
            return port
    return None


def trace_back(net, through=is_repeater):
    """Follow a net back through repeaters: (driver, inversions, repeaters passed)"""
    inversions = 0
    passed = 0
    for _ in range(256):
        driver = net_driver(net)
        if driver is None or not hasattr(driver, 'getInst'):
            return driver, inversions, passed
        inst = driver.getInst()
        if not through(inst):
            return driver, inversions, passed
        inputs = signal_terms(inst, 'INPUT')
        if len(inputs) != 1:
            return driver, inversions, passed
        inversions += is_inverter(inst)
        passed += 1
        net = inputs[0].getNet()
    raise RuntimeError(f"repeater chain without end behind {net.getName()}")


def leaf_loads(net, inverted=0, seen=None):
    """Cell inputs and output ports that a net reaches through repeaters, as (load, inverted)"""
    seen = set() if seen is None else seen
    if net is None or net.getId() in seen:
        return []
    seen.add(net.getId())
    loads = [(port, inverted) for port in net.getBTerms() if port.getIoType() in ('OUTPUT', 'INOUT')]
    for term in net.getITerms():
        if term.getIoType() != 'INPUT' or term.getSigType() in SUPPLY:
            continue
        inst = term.getInst()
        if is_repeater(inst):
            for output in signal_terms(inst, 'OUTPUT'):
                loads += leaf_loads(output.getNet(), inverted ^ is_inverter(inst), seen)
        else:
            loads.append((term, inverted))
    return loads


def clock_source(net):
    """The port behind a clock net, through repeaters and clock gates, or None"""
    for _ in range(256):
        if net is None:
            return None
        driver = net_driver(net)
        if driver is None:
            return None
        if not hasattr(driver, 'getInst'):
            return driver.getName()
        inst = driver.getInst()
        if is_clock_gate(inst):
            net = pin(inst, 'CLK').getNet()
        elif is_repeater(inst):
            net = signal_terms(inst, 'INPUT')[0].getNet()
        else:
            return None
    return None


def plain(name):
    """A name without the escapes that the netlist puts before brackets"""
    return name.replace('\\', '')


def term_name(term):
    if hasattr(term, 'getInst'):
        return plain(f"{term.getInst().getName()}/{term.getMTerm().getName()}")
    return term.getName()
