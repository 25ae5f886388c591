#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

# LIBERTY
LIBERTY_TOKEN = re.compile(
    r'\b(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)'
    r'|\bdirection\s*:\s*"?(\w+)'
    r'|\b(function)\s*:'
    r'|\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(')


def read_liberty(paths):
    """Output pins of every cell, each marked True where it has a function."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        cell = pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, name, direction, function, state = match.groups()
            if group == 'cell':
                cell = cells.setdefault(name, {'outputs': {}, 'state': False})
                pin = None
            elif group in ('pin', 'bus') and cell is not None:
                pin = name
            elif direction and cell is not None and pin is not None and direction == 'output':
                cell['outputs'].setdefault(pin, False)
            elif function and cell is not None and pin in cell['outputs']:
                cell['outputs'][pin] = True
            elif state and cell is not None:
                cell['state'] = True
    return cells


# NETLIST
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)', re.S)
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule'}


def split_bits(expression):
    """List the nets of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith('{'):
        expression = expression[1:-1]
    return [bit.strip() for bit in expression.split(',') if bit.strip()]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    if len(re.findall(r'^\s*module\b', text, re.M)) != 1:
        sys.exit('extract_cone: %s must hold exactly one module' % path)
    if re.search(r'^\s*wire\s*\[', text, re.M):
        sys.exit('extract_cone: %s has bus wires, which are not read' % path)
    header = re.search(r'^\s*module\s+(\w+)', text, re.M)
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        pins = {pin: split_bits(net) for pin, net in CONNECTION.findall(body)}
        instances[name.lstrip('\\')] = (cell, pins)
    inputs = {}
    for match in re.finditer(r'^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;', text, re.M):
        high, low, name = match.groups()
        name = name.lstrip('\\')
        if high is None:
            inputs[name] = (name, None)
        else:
            for bit in range(int(low), int(high) + 1):
                inputs['%s[%d]' % (name, bit)] = (name, bit)
    return header.group(1), instances, inputs


# NAMES
def register_name(instance):
    """Drop the suffix that synthesis gives a register's cell."""
    return instance.split('$', 1)[0]


def port_of(name, scope):
    """Map a hierarchical bit name to a port and a bit, the last index being the bit."""
    if scope and name.startswith(scope + '.'):
        name = name[len(scope) + 1:]
    match = re.fullmatch(r'(.*?)\[(\d+)\]', name)
    base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
    base = re.sub(r'_*\W+_*', '_', base).strip('_')
    return base, bit


def find_instance(instances, name):
    if name in instances:
        return name
    found = [each for each in instances if register_name(each) == name]
    if len(found) != 1:
        sys.exit('extract_cone: %d cells match %s' % (len(found), name))
    return found[0]


# CONE
def build_drivers(instances, cells):
    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell not in cells:
            sys.exit('extract_cone: no library has cell %s (%s)' % (cell, name))
        for pin in cells[cell]['outputs']:
            bits = pins.get(pin, [])
            for position, net in enumerate(bits):
                drivers[net] = (name, pin, len(bits) - 1 - position if len(bits) > 1 else None)
    return drivers


def is_constant(net):
    return re.fullmatch(r"1'b[01]", net) is not None


def trace(start, instances, cells, drivers, inputs):
    """Walk back from a net to register outputs, macro outputs and ports."""
    gates, leaves, stack, seen = [], {}, [start], set()
    while stack:
        net = stack.pop()
        if net in seen or is_constant(net):
            continue
        seen.add(net)
        if net not in drivers:
            if net not in inputs:
                sys.exit('extract_cone: net %s has no driver' % net)
            leaves[net] = ('port', net, None)
            continue
        name, pin, bit = drivers[net]
        cell, pins = instances[name]
        library = cells[cell]
        if library['state']:
            if pin not in ('Q', 'QN'):
                sys.exit('extract_cone: %s/%s is not a flop output' % (name, pin))
            leaves[net] = ('register', name, pin)
        elif not library['outputs'][pin]:
            leaves[net] = ('macro', name, '%s[%d]' % (pin, bit) if bit is not None else pin)
        else:
            gates.append(name)
            for other, bits in pins.items():
                if other not in library['outputs']:
                    stack.extend(bits)
    return gates, leaves


# OUTPUT
def escaped(net):
    if net.startswith('\\'):
        return net + ' '
    return net if re.fullmatch(r'[A-Za-z_]\w*(\[\d+\])?', net) else '\\%s ' % net


def declare(ports):
    """Declare ports as vectors from their highest bit."""
    lines = []
    for name in sorted(ports):
        bits = ports[name]
        if bits == {None}:
            lines.append(name)
        elif None in bits:
            sys.exit('extract_cone: %s is both a vector and a bit' % name)
        else:
            lines.append('[%d:0] %s' % (max(bits), name))
    return lines


def main():
    parser = argparse.ArgumentParser(description='Cut the combinational cones of cell pins out of a flat netlist.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--module', required=True)
    parser.add_argument('--scope', default='', help='hierarchy dropped from the names of ports')
    parser.add_argument('--cone', action='append', required=True, metavar='PORT=CELL/PIN',
                        help='an output of the cut, for example next[0]=u_a.state_q[0]/D')
    parser.add_argument('-o', '--output', required=True)
    parser.add_argument('--summary')
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    top, instances, inputs = read_netlist(args.netlist)
    drivers = build_drivers(instances, cells)

    # CONES
    outputs, used, leaves, summary = {}, [], {}, []
    for request in args.cone:
        port, target = request.split('=', 1)
        instance, pin = target.rsplit('/', 1)
        instance = find_instance(instances, instance)
        cell, pins = instances[instance]
        if len(pins.get(pin, [])) != 1:
            sys.exit('extract_cone: %s/%s is not a single-bit pin' % (instance, pin))
        net = pins[pin][0]
        gates, cone_leaves = trace(net, instances, cells, drivers, inputs)
        outputs[port] = net
        used.extend(gate for gate in gates if gate not in used)
        leaves.update(cone_leaves)
        summary.append('%s = %s/%s (%s, net %s): %d cells, %d leaves'
                       % (port, instance, pin, cell, net, len(gates), len(cone_leaves)))

    # PORTS
    input_ports, output_ports, owners, wiring = {}, {}, {}, []
    for net, (kind, name, pin) in sorted(leaves.items()):
        if kind == 'port':
            base, bit = inputs[name]
        elif kind == 'register':
            base, bit = port_of(register_name(name), args.scope)
        else:
            base, bit = port_of('%s.%s' % (name, pin), args.scope)
        source = base if bit is None else '%s[%d]' % (base, bit)
        owner = register_name(name) if kind == 'register' else name
        if owners.setdefault(source, owner) != owner:
            sys.exit('extract_cone: %s and %s both map to port %s' % (owners[source], owner, source))
        input_ports.setdefault(base, set()).add(bit)
        summary.append('  leaf %-40s %s %s%s' % (source, kind, name, '' if pin is None else '/' + pin))
        if kind == 'port' and net == source:
            continue

        # A flop holds the register's value as the complement of QN, so such a leaf is driven inverted.
        inversion = '~' if kind == 'register' and pin == 'QN' else ''
        wiring.append('  assign %s = %s%s;' % (escaped(net), inversion, source))
    for port in outputs:
        base, bit = port_of(port, '')
        output_ports.setdefault(base, set()).add(bit)
    for base, bits in output_ports.items():
        if None not in bits and bits != set(range(max(bits) + 1)):
            sys.exit('extract_cone: output %s lacks some of its bits' % base)
    clash = set(input_ports) & set(output_ports)
    if clash:
        sys.exit('extract_cone: %s is both an input and an output' % ', '.join(sorted(clash)))

    # MODULE
    lines = ['// Cones of %s cut from %s.' % (', '.join(outputs), top)]
    declarations = ['  input %s' % line for line in declare(input_ports)]
    declarations += ['  output %s' % line for line in declare(output_ports)]
    lines.append('module %s (' % args.module)
    lines.append(',\n'.join(declarations))
    lines.append(');')
    nets = set(leaves) | set(outputs.values())
    for name in used:
        nets.update(bit for bits in instances[name][1].values() for bit in bits if not is_constant(bit))
    nets -= {net for net, (kind, name, pin) in leaves.items() if kind == 'port'}
    clash = {net.lstrip('\\') for net in nets} & (set(input_ports) | set(output_ports))
    if clash:
        sys.exit('extract_cone: nets %s have the names of ports' % ', '.join(sorted(clash)))
    lines.extend('  wire %s;' % escaped(net) for net in sorted(nets))
    lines.append('')
    lines.extend(wiring)
    lines.append('')
    for name in sorted(used):
        cell, pins = instances[name]
        connections = ', '.join('.%s(%s)' % (pin, escaped(bits[0]) if len(bits) == 1
                                             else '{%s}' % ', '.join(escaped(bit) for bit in bits))
                                for pin, bits in pins.items())
        plain = re.fullmatch(r'[A-Za-z_]\w*', name)
        lines.append('  %s %s (%s);' % (cell, name if plain else '\\%s ' % name, connections))
    lines.append('')
    lines.extend('  assign %s = %s;' % (port, escaped(net)) for port, net in outputs.items())
    lines.append('endmodule')
    with open(args.output, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    text = '\n'.join(summary) + '\n'
    if args.summary:
        with open(args.summary, 'w') as handle:
            handle.write(text)
    print('\n'.join(line for line in summary if not line.startswith('  leaf')))


if __name__ == '__main__':
    main()
