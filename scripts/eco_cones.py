#!/usr/bin/env python3
"""Changed register cones of a functional ECO, as a Tcl list for the ECO stage."""
import argparse
import hashlib
import re
import sys

sys.setrecursionlimit(100000)

CELL = re.compile(r'^\s*(\\?\S+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)')
DECLARATION = re.compile(r'^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;', re.M)
ASSIGN = re.compile(r'assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(.*?);', re.S)
OUTPUTS = {'Y', 'QN', 'Q', 'CON', 'SN', 'GCLK'}
KEYWORDS = {'input', 'output', 'wire', 'assign', 'module', 'endmodule'}


class Netlist:
    def __init__(self, path):
        text = re.sub(r'/\*.*?\*/', '', open(path).read(), flags=re.S)
        self.widths = {}
        for kind, msb, lsb, name in DECLARATION.findall(text):
            if msb:
                self.widths[name.strip()] = (int(msb), int(lsb))
        self.inputs = {bit for kind, msb, lsb, name in DECLARATION.findall(text) if kind == 'input'
                       for bit in self.bits(name)}
        body = text[text.index(');') + 2:]
        self.cells = {}
        for match in CELL.finditer(body):
            master, name, pins = match.groups()
            if master in KEYWORDS:
                continue
            connections = {}
            for pin, net in PIN.findall(pins):
                bits = self.bits(net)
                if len(bits) == 1:
                    connections[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        connections[f'{pin}[{index}]'] = bit
            self.cells[name.strip().lstrip('\\')] = (master, connections)
        self.alias = {}
        for left, right in ASSIGN.findall(body):
            for a, b in zip(self.bits(left), self.bits(right)):
                self.union(a, b)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUTS or pin.startswith('rd_out'):
                    self.driver[self.find(net)] = (name, pin)

    def bits(self, text):
        text = text.strip()
        if text.startswith('{'):
            return [bit for part in split_concat(text[1:-1]) for bit in self.bits(part)]
        if text in self.widths:
            msb, lsb = self.widths[text]
            step = -1 if msb >= lsb else 1
            base = text[1:] if text.startswith('\\') else text
            return [f'{base}[{i}]' for i in range(msb, lsb + step, step)]
        return [text[1:].strip() if text.startswith('\\') else text]

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.alias[a] = b

    def aliases(self, net):
        root = self.find(net)
        return {name for name in set(self.alias) | set(self.alias.values()) if self.find(name) == root} | {net}


def split_concat(text):
    return [part.strip() for part in text.split(',') if part.strip()]


def is_register(master):
    return 'DFF' in master.upper()


def is_leaf(master):
    return is_register(master) or master.startswith('fake') or master.startswith('ICG')


def signatures(netlist):
    memo = {}

    def signature(net):
        net = netlist.find(net)
        if net in memo:
            return memo[net]
        memo[net] = 'loop'
        source = netlist.driver.get(net)
        if source is None:
            result = 'in:' + net
        else:
            name, pin = source
            master, pins = netlist.cells[name]
            if is_leaf(master):
                result = f'reg:{name}.{pin}'
            else:
                inputs = ','.join(f'{p}={signature(n)}' for p, n in sorted(pins.items()) if p not in OUTPUTS)
                result = hashlib.sha1(f'{master}({inputs})'.encode()).hexdigest()
        memo[net] = result
        return result

    return {name: signature(pins.get('D', '')) for name, (master, pins) in netlist.cells.items() if is_register(master)}


def db_name(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--release-generic', required=True)
    parser.add_argument('--patched-generic', required=True)
    parser.add_argument('--patched-synth', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    # registers whose next state differs, from generic gates of both RTL versions
    release = Netlist(args.release_generic)
    patched = Netlist(args.patched_generic)
    before, after = signatures(release), signatures(patched)
    gone = sorted(set(before) - set(after))
    if gone:
        sys.exit(f'eco_cones: {len(gone)} registers of the release are gone, first {gone[0]}')
    new = sorted(set(after) - set(before))
    changed = sorted(name for name in before if before[name] != after[name])

    # the same registers in the mapped netlist, found through their output nets
    synth = Netlist(args.patched_synth)
    mapped = {}
    for name, (master, pins) in synth.cells.items():
        if is_register(master):
            mapped.setdefault(name.split('$')[0], []).append(name)
    targets = {}
    for generic_name in new + changed:
        q = patched.cells[generic_name][1]['Q']
        found = sorted({cell for alias in patched.aliases(q) for cell in mapped.get(alias, [])})
        if len(found) != 1:
            sys.exit(f'eco_cones: {generic_name} matches {len(found)} mapped registers: {found}')
        targets[found[0]] = 'new' if generic_name in new else 'changed'

    # fan-in cones down to registers, macros, clock gates and ports
    gates = {}
    leaves = {}
    through = {}

    def cone(net):
        net = synth.find(net)
        source = synth.driver.get(net)
        if source is None:
            if net not in synth.inputs:
                sys.exit(f'eco_cones: net {net} has no driver and is no input')
            leaves[net] = ('port', net, '')
            return
        name, pin = source
        master, pins = synth.cells[name]
        if is_leaf(master):
            leaves[net] = ('new' if targets.get(name) == 'new' else 'pin', name, pin)
            return
        if master.startswith('TIE'):
            sys.exit(f'eco_cones: cone reaches tie cell {name}')
        if master.startswith('BUF'):
            # buffers of the synthesis are left out, since the database has its own
            through[net] = synth.find(pins['A'])
            cone(pins['A'])
            return
        if name in gates:
            return
        gates[name] = (master, pins)
        for p, n in pins.items():
            if p not in OUTPUTS:
                cone(n)

    for name in targets:
        cone(synth.cells[name][1]['D'])
    clocks = {}
    for name, kind in targets.items():
        if kind == 'new':
            clock = synth.find(synth.cells[name][1]['CLK'])
            gate, pin = synth.driver[clock]
            if not synth.cells[gate][0].startswith('ICG'):
                sys.exit(f'eco_cones: {name} is clocked from {gate}, not a clock gate')
            clocks[name] = gate

    # nets of the patch: a leaf keeps its database name, every other net is new
    net_ids = {}
    def resolved(net):
        net = synth.find(net)
        while net in through:
            net = through[net]
        return net

    internal = {resolved(n) for _, pins in gates.values() for n in pins.values()}
    internal |= {resolved(synth.cells[t][1]['D']) for t in targets}
    for index, net in enumerate(sorted(internal - set(leaves))):
        net_ids[net] = f'eco_net_{index}'

    def reference(net):
        net = synth.find(net)
        while net in through:
            net = through[net]
        if net in leaves:
            kind, cell, pin = leaves[net]
            if kind == 'port':
                return ['port', cell, '']
            return [kind, db_name(cell), pin]
        return ['net', net_ids[net], '']

    with open(args.out, 'w') as out:
        out.write('# generated by scripts/eco_cones.py from the patched synthesis\n')
        out.write('set eco_registers {\n')
        for name, kind in sorted(targets.items()):
            d = reference(synth.cells[name][1]['D'])
            clock = db_name(clocks[name]) if kind == 'new' else ''
            out.write(f'  {{{kind} {tcl_word(db_name(name))} {synth.cells[name][0]} {{{" ".join(map(tcl_word, d))}}} '
                      f'{tcl_word(clock)}}}\n')
        out.write('}\n')
        out.write('set eco_gates {\n')
        for index, (name, (master, pins)) in enumerate(sorted(gates.items())):
            terms = []
            for pin, net in sorted(pins.items()):
                terms.append(f'{{{pin} {" ".join(map(tcl_word, reference(net)))}}}')
            out.write(f'  {{{tcl_word(name)} {master} {{{" ".join(terms)}}}}}\n')
        out.write('}\n')

    with open(args.report, 'w') as report:
        report.write(f'new registers {len(new)}\n')
        for name in sorted(t for t, k in targets.items() if k == 'new'):
            report.write(f'  {name}\n')
        report.write(f'changed registers {len(changed)}\n')
        for name in sorted(t for t, k in targets.items() if k == 'changed'):
            report.write(f'  {name}\n')
        report.write(f'cone gates {len(gates)}\n')
        kinds = {}
        for master, _ in gates.values():
            kinds[master] = kinds.get(master, 0) + 1
        for master in sorted(kinds):
            report.write(f'  {master} {kinds[master]}\n')
        report.write(f'leaves {len(leaves)}\n')
        for net, (kind, cell, pin) in sorted(leaves.items()):
            report.write(f'  {kind} {cell} {pin}\n')


if __name__ == '__main__':
    main()
