#!/usr/bin/env python3
"""Trace the scan chains of a level's netlist and write the scan shift testbench's include file."""
import argparse
import re
import sys

REPEATERS = {'sg13g2_buf_': ('A', 'X', False), 'sg13g2_dlygate': ('A', 'X', False), 'sg13g2_inv_': ('A', 'Y', True)}
# the top's clamps are AND gates that test mode holds open
CLAMP = 'sg13g2_and2_'
SCAN_FLOP = 'sg13g2_sdf'

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)')
ASSIGN = re.compile(r'^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;', re.M)
MODULE = re.compile(r'^module\s+(\w+)\b(.*?)^endmodule', re.M | re.S)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


class Netlist:
    def __init__(self, text):
        self.masters = {}
        self.pins = {}
        self.loads = {}
        self.aliases = {}
        for master, name, body in INSTANCE.findall(text):
            if master in ('module', 'input', 'output', 'wire', 'assign'):
                continue
            name = clean(name)
            self.masters[name] = master
            self.pins[name] = {}
            for pin, net in PIN.findall(body):
                if net.startswith('{'):
                    # a block's bus pin, most significant bit first
                    bits = [clean(bit) for bit in net.strip('{}').split(',')]
                    for index, bit in enumerate(reversed(bits)):
                        self.pins[name][f'{pin}[{index}]'] = bit
                else:
                    self.pins[name][pin] = clean(net)
            for pin, net in self.pins[name].items():
                self.loads.setdefault(net, []).append((name, pin))
        for target, source in ASSIGN.findall(text):
            self.aliases.setdefault(clean(source), []).append(clean(target))

    def following(self, net):
        """Scan inputs, ports and instance pins that a net reaches through repeaters, with their inversion."""
        found, frontier, seen = [], [(net, False)], set()
        while frontier:
            current, inverted = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current != net and re.match(r'scan_out\[\d+\]$', current):
                found.append(('port', current, inverted))
            for alias in self.aliases.get(current, ()):
                found.append(('port', alias, inverted))
                frontier.append((alias, inverted))
            for inst, pin in self.loads.get(current, ()):
                master = self.masters[inst]
                repeater = next((r for prefix, r in REPEATERS.items() if master.startswith(prefix)), None)
                if repeater and pin == repeater[0]:
                    frontier.append((self.pins[inst][repeater[1]], inverted ^ repeater[2]))
                elif master.startswith(CLAMP) and pin == 'A':
                    frontier.append((self.pins[inst]['X'], inverted))
                elif master.startswith(SCAN_FLOP) and pin == 'SCD':
                    found.append(('flop', inst, inverted))
                elif not master.startswith('sg13g2_'):
                    found.append(('block', (inst, pin), inverted))
        return found


def trace(levels, level, start, end_port):
    """Flops of the chain from net start to the port end_port, crossing into a block where one is met."""
    netlist = levels[level]
    flops, inverted, net = [], False, start
    while True:
        steps = [s for s in netlist.following(net) if s[0] != 'port' or s[1] == end_port]
        # a macro's functional pins on the way are no part of the chain
        steps = [s for s in steps if s[0] != 'block' or (netlist.masters[s[1][0]] in levels
                                                        and s[1][1].startswith('scan_in['))]
        steps = [s for s in steps if s[0] != 'port' or not any(t[0] != 'port' for t in steps)] or steps
        steps = list({(kind, str(where)): (kind, where, flips) for kind, where, flips in steps}.values())
        if len(steps) != 1:
            kinds = ', '.join(f'{kind} {where}' for kind, where, _ in steps[:4]) or 'nothing'
            raise ValueError(f'after {len(flops)} flops the chain of {level} reaches {kinds}')
        kind, where, flips = steps[0]
        inverted ^= flips
        if kind == 'port':
            return flops, inverted
        if kind == 'flop':
            flops.append(where)
            net = netlist.pins[where]['Q']
            continue
        inst, pin = where
        master = netlist.masters[inst]
        match = re.match(r'scan_in\[(\d+)\]$', pin)
        if master not in levels or not match:
            raise ValueError(f'the chain of {level} enters {inst}/{pin}, which is no scan input of a known block')
        inner, inner_inverted = trace(levels, master, f'scan_in[{match.group(1)}]', f'scan_out[{match.group(1)}]')
        flops += [f'{inst}::{flop}' for flop in inner]
        inverted ^= inner_inverted
        net = netlist.pins[inst][f'scan_out[{match.group(1)}]']


def spoil(text, netlist, first, second):
    """Swap the scan inputs of two flops, one in each of two chains, in the netlist text."""
    def scan_input(flop):
        return netlist.pins[flop]['SCD']
    swaps = {first: scan_input(second), second: scan_input(first)}
    for flop, net in swaps.items():
        pattern = re.compile(r'(\b\w+\s+' + re.escape('\\' + flop if not re.match(r'^\w+$', flop) else flop) +
                             r'\s*\((?:(?!\);).)*?\.SCD\()\s*(\\\S+\s|[^()\s]+)\s*\)', re.S)
        replacement = ('\\' + net + ' ') if not re.match(r'^[\w\[\]]+$', net) else net
        text, count = pattern.subn(lambda m: m.group(1) + replacement + ')', text, count=1)
        if count != 1:
            sys.exit(f'scan_chains: could not rewire {flop}')
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--top', required=True, help='level whose ports the testbench drives')
    parser.add_argument('--netlist', action='append', required=True, help='netlist of a level, top first')
    parser.add_argument('--include', required=True)
    parser.add_argument('--spoil', help='write a copy of the first netlist here with two scan inputs swapped')
    args = parser.parse_args()

    texts = [open(path).read() for path in args.netlist]
    levels = {}
    for text in texts:
        for name, body in MODULE.findall(text):
            levels[name] = Netlist(body)
    if args.top not in levels:
        sys.exit(f'scan_chains: no module {args.top} in the netlists')
    top = levels[args.top]

    chains = []
    ports = sorted({int(m.group(1)) for net in top.loads for m in [re.match(r'scan_in\[(\d+)\]$', net)] if m})
    for index in ports:
        try:
            flops, inverted = trace(levels, args.top, f'scan_in[{index}]', f'scan_out[{index}]')
        except ValueError as fault:
            sys.exit(f'scan_chains: chain {index}: {fault}')
        chains.append((index, flops, inverted))
    if not chains:
        sys.exit(f'scan_chains: no scan input of {args.top} reaches a cell')
    total = sum(len(flops) for _, flops, _ in chains)
    print(f'scan_chains: {len(chains)} chains in {args.top}, {total} flops, lengths '
          f'{min(len(f) for _, f, _ in chains)} to {max(len(f) for _, f, _ in chains)}')

    width = max(index for index, _, _ in chains) + 1
    with open(args.include, 'w') as out:
        out.write('// Generated by checks/scan_chains.py from the netlist: chains of the level\n')
        out.write(f'localparam int WIDTH = {width};\n')
        out.write(f'localparam int CHAINS = {len(chains)};\n')
        out.write(f"localparam int PORT [CHAINS] = '{{{', '.join(str(i) for i, _, _ in chains)}}};\n")
        out.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(len(f)) for _, f, _ in chains)}}};\n")
        out.write(f"localparam bit INVERTED [CHAINS] = '{{{', '.join(str(int(v)) for _, _, v in chains)}}};\n")
        if args.top == 'fennel_dma':
            out.write('fennel_dma dut (.clk_sys(clk_sys), .rst_n(1\'b1), .test_mode(1\'b1), .scan_en(1\'b1), '
                      '.scan_in(scan_in), .scan_out(scan_out));\n')
        else:
            out.write('fennel_scu dut (.clk_sys(clk_sys), .rst_sys_n(1\'b1), .hclk(1\'b0), .hresetn(1\'b1), '
                      '.test_mode(1\'b1), .scan_en(1\'b1), .scan_in(scan_in), .scan_out(scan_out), '
                      '.pwr_good(1\'b1));\n')

    if args.spoil:
        # the flops at the same place of the first two chains of the first netlist's own level
        own = [(index, flops) for index, flops, _ in chains if '::' not in flops[0]]
        if len(own) < 2:
            sys.exit('scan_chains: fewer than two chains to swap between')
        place = min(len(own[0][1]), len(own[1][1])) // 2
        first, second = own[0][1][place], own[1][1][place]
        if '::' in first or '::' in second:
            sys.exit('scan_chains: the flops to swap lie in another level')
        with open(args.spoil, 'w') as out:
            out.write(spoil(texts[0], top, first, second))
        print(f'scan_chains: spoiled copy swaps the scan inputs of {first} (chain {own[0][0]}) and {second} '
              f'(chain {own[1][0]}), flop {place + 1} of each')


if __name__ == '__main__':
    main()
