#!/usr/bin/env python3
"""Clamps on the partition's outputs in the routed top, held to the isolation strategies of the power intent."""
import argparse
import csv
import os
import re
import sys

from design_views import (InputError, cone, joined_supplies, kit_library, outline, overlaps, read_def, read_upf,
                          read_verilog, rtl_clamps, settle, split_bus, strategy_for, supply_index, writable)

PARTITION = 'u_dma'
CONTROLLER = 'u_power/'
TEST_MODE = 'test_mode'
ALWAYS_ON = 'VDD'
CLAMP_VALUE = {'and': 0, 'or': 1}
# the enable level that closes each kind of clamp
CLOSING = {'and': 0, 'or': 1}
SENSE = {'and': 'low', 'or': 'high'}
WRAPPER = {'clamp_and': 'and', 'clamp_or': 'or'}

# the output whose clamp the bad input removes
SPOILED_OUTPUT = 'dma2_rvalid'

COLUMNS = ['output', 'net', 'repeaters', 'clamp', 'master', 'clamp_value', 'enable_net', 'enable_register',
           'supply', 'strategy', 'upf_clamp_value', 'upf_signal', 'upf_sense', 'rtl_signal', 'status', 'fault']


def follow(netlist, library, net):
    """Loads that a net reaches through repeaters, and the repeaters on the way."""
    ends, repeaters, frontier, seen = [], [], [net], set()
    while frontier:
        current = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for cell, pin in netlist.loads.get(current, []):
            master = netlist.cells.get(cell)
            if cell and library.kind(master) == 'passive':
                continue
            repeater = library.repeater(master) if cell else None
            if repeater and pin == repeater[0] and repeater[1] in netlist.pins[cell]:
                repeaters.append(cell)
                frontier.append(netlist.pins[cell][repeater[1]])
            else:
                ends.append((cell, pin))
    return ends, repeaters


def enable_source(netlist, library, net, gate):
    """The controller register behind a clamp enable, its closing state, and a fault where it is not as required."""
    cells, leaves = cone(netlist, library, net)
    register, fault = enable_logic(netlist, library, net, gate, cells, leaves)
    return register, fault, cells + [cell for cell, _ in leaves if cell]


def enable_logic(netlist, library, net, gate, cells, leaves):
    registers = [(cell, pin) for cell, pin in leaves if cell and library.kind(netlist.cells[cell]) == 'sequential']
    others = [f'{cell}/{pin}' if cell else pin for cell, pin in leaves
              if (cell, pin) not in registers and (cell or pin != TEST_MODE)]
    if others:
        return '', f'enable also depends on {", ".join(sorted(others)[:3])}'
    if len(registers) != 1:
        return '', f'enable depends on {len(registers)} registers'
    register, pin = registers[0]
    if not register.startswith(CONTROLLER):
        return register, f'enable comes from {register}, outside the power controller'

    # the clamp must close in exactly one state of the register outside test mode, and open in test mode
    master = netlist.cells[register]
    closing = []
    for state in (0, 1):
        leaf = library.function(master, pin, {'IQ': state, 'IQN': 1 - state})
        for test in (0, 1):
            values = {netlist.pins[register][pin]: leaf, netlist.port_nets.get(TEST_MODE, TEST_MODE): test}
            closed = settle(netlist, library, cells, net, values) == CLOSING[gate]
            if closed and test:
                return register, 'test mode does not open the clamp'
            if closed:
                closing.append(state)
    if len(closing) != 1:
        return register, 'the register does not switch the clamp'
    cell = library.cells[master]
    reset = 0 if cell.clear and not cell.preset else 1 if cell.preset and not cell.clear else None
    if reset is not None and reset != closing[0]:
        return register, f'the clamp is open in the register\'s reset state ({reset})'
    note = ', its reset state' if reset is not None else ''
    return f'{register} (clamped while it holds {closing[0]}{note})', ''


def placed_on(design, index, library, netlist, cell, partition_box):
    """The supply nets of a top cell's power pins, and a fault if it is off the always-on supply."""
    if cell not in design.components:
        return '', f'{cell} is not in the DEF'
    master = netlist.cells[cell]
    joined = joined_supplies(index, cell, library.macros[master])
    power = [net for pin, nets in joined.items() if library.macros[master].supplies[pin] == 'POWER' for net in nets]
    box = outline(design, cell, library.macros)
    if box is None:
        return '', f'{cell} is not placed'
    if partition_box and overlaps(box, partition_box):
        return '/'.join(power), f'{cell} lies over the partition'
    if not power or set(power) != {ALWAYS_ON}:
        return '/'.join(power), f'{cell} is supplied from {"/".join(power) or "nothing"}'
    return ALWAYS_ON, ''


def check(netlist_path, def_path, upf_path, rtl_path, library, out_dir):
    top = read_verilog(netlist_path, library.macros).get('fennel_scu')
    if top is None:
        raise InputError(f'{netlist_path}: no module fennel_scu')
    top.connect(library.directions)
    if top.cells.get(PARTITION) != 'fennel_dma':
        raise InputError(f'{netlist_path}: no partition instance {PARTITION}')
    design = read_def(def_path)
    index = supply_index(design)
    partition_box = outline(design, PARTITION, library.macros)
    intent = read_upf(upf_path)
    wrappers = rtl_clamps(rtl_path)
    if not wrappers:
        raise InputError(f'{rtl_path}: no clamp wrappers')

    rows, enables, faults = [], {}, []
    outputs = library.outputs('fennel_dma')
    for pin in sorted(outputs, key=lambda p: (split_bus(p)[0], split_bus(p)[1] or 0)):
        net = top.pins[PARTITION].get(pin)
        if net is None:
            rows.append(dict(output=pin, status='open', fault='not connected at the top'))
            continue
        ends, repeaters = follow(top, library, net)
        row = dict(output=pin, net=net, repeaters=len(repeaters))
        problems = []
        clamps = [(cell, p) for cell, p in ends if cell and library.gate(top.cells[cell])]
        loose = [(cell, p) for cell, p in ends if (cell, p) not in clamps]
        if loose:
            where = ', '.join(f'port {p}' if not cell else f'{cell}/{p}' for cell, p in loose[:3])
            problems.append(f'reaches {where} without a clamp')
        if not clamps:
            problems.append('no clamp')
        for cell in repeaters:
            supply, fault = placed_on(design, index, library, top, cell, partition_box)
            if fault:
                problems.append(fault)

        described = []
        for cell, data_pin in clamps:
            master = top.cells[cell]
            gate = library.gate(master)
            enable_pin = next(p for p in library.inputs(master) if p != data_pin)
            enable_net = top.pins[cell].get(enable_pin, '')
            if (enable_net, gate) not in enables:
                register, fault, sources = enable_source(top, library, enable_net, gate)
                for source in sources:
                    fault = fault or placed_on(design, index, library, top, source, partition_box)[1]
                enables[(enable_net, gate)] = register, fault
            register, fault = enables[(enable_net, gate)]
            if fault:
                problems.append(f'{cell}: {fault}')
            supply, fault = placed_on(design, index, library, top, cell, partition_box)
            if fault:
                problems.append(fault)

            # the power intent for this output
            strategies = strategy_for(intent, PARTITION, pin)
            wrapper = cell.split('/')[0]
            module, signal = wrappers.get(wrapper, ('', ''))
            upf = dict(strategy='', upf_clamp_value='', upf_signal='', upf_sense='')
            if len(strategies) != 1:
                problems.append(f'{len(strategies)} isolation strategies cover it')
            else:
                strategy = strategies[0]
                upf = dict(strategy=strategy.name, upf_clamp_value=strategy.clamp, upf_signal=strategy.signal,
                           upf_sense=strategy.sense)
                if strategy.clamp != str(CLAMP_VALUE[gate]):
                    problems.append(f'{strategy.name} clamps to {strategy.clamp}, the cell to {CLAMP_VALUE[gate]}')
                if strategy.sense != SENSE[gate]:
                    problems.append(f'{strategy.name} isolates on {strategy.sense}, the {gate} cell on {SENSE[gate]}')
                if strategy.location != 'parent':
                    problems.append(f'{strategy.name} places its isolation at {strategy.location}, not parent')
                power = intent.supply_sets.get(strategy.supply, {}).get('power')
                if power != ALWAYS_ON:
                    problems.append(f'{strategy.name} isolates from {strategy.supply}, whose power is {power}')
                if not module:
                    problems.append(f'{cell} belongs to no clamp wrapper of the RTL')
                elif WRAPPER[module] != gate:
                    problems.append(f'{cell} is an {gate} cell inside {module} {wrapper}')
                elif split_bus(signal)[0] != strategy.signal:
                    problems.append(f'{wrapper} is enabled by {signal}, {strategy.name} names {strategy.signal}')
            described.append(dict(clamp=cell, master=master, clamp_value=CLAMP_VALUE[gate], enable_net=enable_net,
                                  enable_register=register, supply=supply, rtl_signal=signal, **upf))
        if len(clamps) > 1:
            problems.append(f'{len(clamps)} clamps')
        for item in described or [{}]:
            rows.append(dict(row, **item, status='FAIL' if problems else 'pass', fault='; '.join(problems)))
        if problems:
            faults.append((pin, problems))

    # elements that the strategies name must be outputs of the partition
    for strategy in intent.isolation:
        for element in strategy.elements:
            instance, _, pin = element.partition('/')
            names = {split_bus(p)[0] for p in outputs} | set(outputs)
            if instance != PARTITION or pin not in names:
                faults.append((element, [f'{strategy.name} names {element}, which is no output of {PARTITION}']))

    with open(os.path.join(out_dir, 'isolation_report.csv'), 'w', newline='') as report:
        writer = csv.DictWriter(report, fieldnames=COLUMNS)
        writer.writeheader()
        for row in rows:
            writer.writerow({key: row.get(key, '') for key in COLUMNS})
    return rows, faults, enables


def summary(rows, faults, enables, inputs):
    lines = [f'isolation: {inputs}']
    groups = {}
    for row in rows:
        wrapper = row.get('clamp', '').split('/')[0] or '(none)'
        groups.setdefault(wrapper, []).append(row)
    lines.append(f'{"clamp group":<14} {"outputs":>7} {"master":<16} {"value":>5}  {"strategy":<13} {"signal":<12} '
                 f'enable register')
    for wrapper, members in sorted(groups.items()):
        masters = sorted({r.get('master', '') for r in members})
        values = sorted({str(r.get('clamp_value', '')) for r in members})
        strategies = sorted({r.get('strategy', '') for r in members})
        signals = sorted({r.get('rtl_signal', '') for r in members})
        registers = sorted({str(r.get('enable_register', '')).split(' ')[0] for r in members})
        lines.append(f'{wrapper:<14} {len(members):>7} {"/".join(masters):<16} {"/".join(values):>5}  '
                     f'{"/".join(strategies):<13} {"/".join(signals):<12} {", ".join(registers)}')
    outputs = len({r['output'] for r in rows})
    clamps = len({r['clamp'] for r in rows if r.get('clamp')})
    repeated = sum(1 for r in rows if r.get('repeaters'))
    lines.append(f'{outputs} partition outputs, {clamps} clamp cells, {len(enables)} enable nets, '
                 f'{repeated} outputs with repeaters between the pin and the clamp')
    for where, problems in faults[:20]:
        lines.append(f'FAIL {where}: {"; ".join(problems)}')
    if len(faults) > 20:
        lines.append(f'... and {len(faults) - 20} more in the report')
    lines.append(f'isolation: {"FAIL" if faults else "PASS"}, {len(faults)} outputs or elements with faults')
    return lines


def spoil(netlist_path, library, out_path):
    """A copy of the netlist with the clamp of one output removed and the partition pin wired to the port."""
    top = read_verilog(netlist_path, library.macros)['fennel_scu']
    top.connect(library.directions)
    net = top.pins[PARTITION][SPOILED_OUTPUT]
    ends, _ = follow(top, library, net)
    clamps = [cell for cell, _ in ends if cell and library.gate(top.cells[cell])]
    if len(clamps) != 1:
        raise InputError(f'the clamp of {SPOILED_OUTPUT} can\'t be found to remove')
    clamp = clamps[0]
    port = top.pins[clamp][library.outputs(top.cells[clamp])[0]]
    with open(netlist_path) as source:
        text = source.read()
    text, removed = re.subn(r'^\s*\w+\s+\\' + re.escape(clamp) + r'\s+\([^;]*\);\n', '', text, count=1, flags=re.M)
    pattern = r'(\.' + re.escape(SPOILED_OUTPUT) + r'\()' + re.escape(net) + r'\)'
    text, rewired = re.subn(pattern, rf'\g<1>{port})', text, count=1)
    if removed != 1 or rewired != 1:
        raise InputError(f'the clamp {clamp} could not be taken out of the copy')
    with open(out_path, 'w') as copy:
        copy.write(text)
    return clamp, port


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--layout', default='build/layout')
    parser.add_argument('--kit', required=True)
    parser.add_argument('--upf', default='upf/fennel_scu.upf')
    parser.add_argument('--rtl', default='rtl/fennel_scu.sv')
    parser.add_argument('--out', default='build/checks/isolation')
    parser.add_argument('--spoiled', action='store_true',
                        help=f'remove the clamp of {SPOILED_OUTPUT} from a copy of the netlist, and pass only if '
                             'the check finds it')
    args = parser.parse_args()

    netlist = os.path.join(args.layout, 'fennel_scu', 'final.v')
    def_path = os.path.join(args.layout, 'fennel_scu', 'final.def')
    partition_lef = os.path.join(args.layout, 'fennel_dma', 'fennel_dma.lef')
    try:
        out_dir = writable(os.path.join(args.out, 'spoiled') if args.spoiled else args.out, args.layout)
        library = kit_library(args.kit, partition_lef)
        if args.spoiled:
            copy = os.path.join(out_dir, 'final.v')
            clamp, port = spoil(netlist, library, copy)
            print(f'isolation: spoiled copy {copy} has no {clamp}, so u_dma/{SPOILED_OUTPUT} drives {port} directly')
            netlist = copy
        rows, faults, enables = check(netlist, def_path, args.upf, args.rtl, library, out_dir)
    except InputError as fault:
        print(f'FAIL isolation: {fault}')
        sys.exit(2)

    lines = summary(rows, faults, enables, f'{netlist}, {def_path}, {args.upf}, {args.rtl}')
    with open(os.path.join(out_dir, 'isolation_summary.txt'), 'w') as text:
        text.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    print(f'isolation: report in {os.path.join(out_dir, "isolation_report.csv")}')
    if args.spoiled:
        found = any(where == SPOILED_OUTPUT for where, _ in faults)
        print(f'isolation: the removed clamp was {"found" if found else "MISSED"}')
        sys.exit(0 if found else 1)
    sys.exit(1 if faults else 0)


if __name__ == '__main__':
    main()
