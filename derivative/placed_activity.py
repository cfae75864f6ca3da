#!/usr/bin/env python3
"""Switching activity of a placed netlist from the simulator's SAIF trace.

The simulator folds most cell models into the chip and leaves their ports
out of the trace, so the nets of the chip instance are traced instead, and
each pin is given the activity of its net.
"""

import argparse
import re
import sys

PROBE = """module placed_activity_probe;
  string path;
  initial begin
    if (!$value$plusargs("saif=%s", path))
      path = "activity.saif";
    $dumpfile(path);
    $dumpvars;
  end
endmodule

bind {bench} placed_activity_probe activity_probe();
"""


# SAIF
SAIF_TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')


def read_saif(path):
    """Nested lists of the file's atoms, one list a parenthesis."""
    with open(path) as handle:
        text = re.sub(r'^\s*//[^\n]*', '', handle.read(), flags=re.M)
    stack = [[]]
    for match in SAIF_TOKEN.finditer(text):
        token = match.group(0)
        if token == '(':
            stack.append([])
        elif token == ')':
            if len(stack) < 2:
                raise ValueError(f'{path}: unbalanced parentheses')
            item = stack.pop()
            stack[-1].append(item)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1:
        raise ValueError(f'{path}: unbalanced parentheses')
    return stack[0][0]


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


def find_scope(node, path):
    """The INSTANCE list at path (names joined by /), or None."""
    if not path:
        return node
    for item in node:
        if isinstance(item, list) and item[:1] == ['INSTANCE'] and unescape(item[1]) == path[0]:
            return find_scope(item, path[1:])
    return None


def scope_nets(scope):
    """Name and state durations of every net traced in the scope itself."""
    nets = {}
    for item in scope:
        if not (isinstance(item, list) and item[:1] == ['NET']):
            continue
        for entry in item[1:]:
            states = {state[0]: int(state[1]) for state in entry[1:]}
            nets[unescape(entry[0])] = states
    return nets


def header_value(root, key):
    for item in root:
        if isinstance(item, list) and item[:1] == [key]:
            return ' '.join(item[1:])
    raise ValueError(f'the SAIF file has no {key}')


# NETLIST
VERILOG_TOKEN = re.compile(r'\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+\'[bhdo][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:]')
DECLARATIONS = {'input', 'output', 'inout', 'wire'}


def identifier(token):
    return token[1:] if token.startswith('\\') else token


def read_netlist(path):
    """Ports, nets and the pin connections of each cell of a flat netlist."""
    with open(path) as handle:
        text = re.sub(r'//[^\n]*|/\*.*?\*/', ' ', handle.read(), flags=re.S)
    tokens = VERILOG_TOKEN.findall(text)
    ranges = {}
    ports = []
    cells = []
    modules = 0
    position = 0
    while position < len(tokens):
        if tokens[position] == 'endmodule':
            position += 1
            continue
        end = tokens.index(';', position)
        body = tokens[position:end]
        position = end + 1
        kind = body[0]
        if kind == 'module':
            modules += 1
            if modules > 1:
                raise ValueError(f'{path}: more than one module, the netlist must be flat')
        elif kind in DECLARATIONS:
            bits = None
            names = body[1:]
            if names[:1] == ['[']:
                bits = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ',':
                    continue
                ranges[identifier(name)] = bits
                if kind != 'wire':
                    ports.append(identifier(name))
        elif kind == 'assign':
            raise ValueError(f'{path}: assign statements are not handled')
        else:
            cells.append((body[0], identifier(body[1]), body[2:]))

    def bit_names(name, bits):
        if bits is None:
            return [name]
        high, low = bits
        step = -1 if high >= low else 1
        return [f'{name}[{index}]' for index in range(high, low + step, step)]

    def expand(expression):
        """Nets of a connection, most significant bit first."""
        nets = []
        index = 0
        while index < len(expression):
            token = expression[index]
            if token in '{},':
                index += 1
            elif "'" in token:
                width = int(token.split("'")[0])
                nets.extend([None] * width)
                index += 1
            else:
                name = identifier(token)
                if expression[index + 1:index + 2] == ['[']:
                    close = expression.index(']', index)
                    select = expression[index + 2:close]
                    if len(select) == 1:
                        nets.append(f'{name}[{select[0]}]')
                    else:
                        nets.extend(bit_names(name, (int(select[0]), int(select[2]))))
                    index = close + 1
                else:
                    nets.extend(bit_names(name, ranges.get(name)))
                    index += 1
        return nets

    connections = []
    for cell, instance, body in cells:
        pins = []
        index = 1
        while index < len(body):
            if body[index] != '.':
                index += 1
                continue
            pin = body[index + 1]
            depth = 0
            start = index + 3
            end = start
            while True:
                if body[end] == '(':
                    depth += 1
                elif body[end] == ')':
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            nets = expand(body[start:end])
            if len(nets) == 1:
                pins.append((pin, nets[0]))
            else:
                for offset, net in enumerate(nets):
                    pins.append((f'{pin}[{len(nets) - 1 - offset}]', net))
            index = end + 1
        connections.append((cell, instance, pins))

    port_bits = [bit for port in ports for bit in bit_names(port, ranges[port])]
    return port_bits, connections


# PIN ENTRIES
def saif_name(name):
    """A cell name in the form that the router's SAIF reader matches.

    The database keeps the flat names with the divider and the brackets
    escaped, and the reader drops one level of escapes before it looks.
    """
    return re.sub(r'([/\[\]])', r'\\\\\1', name)


def saif_pin(name):
    return re.sub(r'([\[\]])', r'\\\1', name)


def net_entry(name, states):
    fields = ' '.join(f'({state} {states[state]})' for state in ('T0', 'T1', 'TX', 'TC') if state in states)
    return f'({name} {fields} (IG 0))'


def write_pins(args):
    root = read_saif(args.saif)
    if root[:1] != ['SAIFILE']:
        raise ValueError(f'{args.saif}: not a SAIF file')
    scope = find_scope(root, args.scope.split('/'))
    if scope is None:
        raise ValueError(f'{args.saif}: no instance {args.scope}')
    nets = scope_nets(scope)
    ports, cells = read_netlist(args.netlist)

    pins = 0
    found = 0
    missing = set()
    with open(args.output, 'w') as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n')
        out.write(f'(TIMESCALE {header_value(root, "TIMESCALE")})\n(DURATION {header_value(root, "DURATION")})\n')
        names = args.scope.split('/')
        for depth, name in enumerate(names):
            out.write(' ' * depth + f'(INSTANCE {name}\n')
        indent = ' ' * len(names)
        out.write(indent + '(NET\n')
        for port in ports:
            pins += 1
            if port in nets:
                found += 1
                out.write(indent + ' ' + net_entry(saif_pin(port), nets[port]) + '\n')
            else:
                missing.add(port)
        out.write(indent + ')\n')
        for cell, instance, connections in cells:
            entries = []
            for pin, net in connections:
                if net is None:
                    continue
                pins += 1
                if net in nets:
                    found += 1
                    entries.append(net_entry(saif_pin(pin), nets[net]))
                else:
                    missing.add(net)
            if entries:
                out.write(indent + f'(INSTANCE {saif_name(instance)}\n')
                out.write(indent + ' (NET ' + ' '.join(entries) + ')\n')
                out.write(indent + ')\n')
        for depth in reversed(range(len(names))):
            out.write(' ' * depth + ')\n')
        out.write(')\n')

    share = found / pins if pins else 0.0
    print(f'pins {pins}, with a traced net {found} ({100 * share:.1f}%), untraced nets {len(missing)}')
    for net in sorted(missing)[:args.show]:
        print(f'untraced net {net}')
    if share < args.minimum:
        print(f'FAIL: {100 * share:.1f}% of the pins have a traced net, under {100 * args.minimum:.0f}%')
        return 1
    return 0


def write_probe(args):
    with open(args.output, 'w') as out:
        out.write(PROBE.replace('{bench}', args.bench))
    if args.config:
        with open(args.config, 'w') as out:
            out.write('`verilator_config\n')
            for path in args.untraced:
                out.write(f'tracing_off -file "{path}"\n')
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest='command', required=True)

    probe = commands.add_parser('probe', help='write the module that starts the trace')
    probe.add_argument('--bench', default='pgtrv_tb')
    probe.add_argument('--output', required=True)
    probe.add_argument('--config', help='simulator configuration that turns the trace off in the cell models')
    probe.add_argument('untraced', nargs='*', help='cell model files')
    probe.set_defaults(run=write_probe)

    pins = commands.add_parser('pins', help='turn traced nets into pin entries')
    pins.add_argument('--saif', required=True, help="the simulator's trace")
    pins.add_argument('--netlist', required=True, help='the netlist that was simulated')
    pins.add_argument('--scope', default='pgtrv_tb/dut', help='the chip instance in the trace')
    pins.add_argument('--output', required=True)
    pins.add_argument('--minimum', type=float, default=0.95, help='share of pins that must have a traced net')
    pins.add_argument('--show', type=int, default=20, help='untraced nets to list')
    pins.set_defaults(run=write_pins)

    args = parser.parse_args()
    try:
        return args.run(args)
    except (OSError, ValueError) as error:
        print(f'FAIL: {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
