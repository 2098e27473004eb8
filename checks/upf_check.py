#!/usr/bin/env python3
"""Both levels' power intent against their routed netlists, DEFs, the RTL clamps and the sign-off modes."""
import argparse
import os
import re
import sys

from design_views import (InputError, joined_supplies, kit_library, need, read_def, read_upf, read_verilog,
                          rtl_clamps, split_bus, strategy_for, supply_index, writable)

PARTITION = 'u_dma'
CLAMP_VALUE = {'clamp_and': '0', 'clamp_or': '1'}
SENSE = {'clamp_and': 'low', 'clamp_or': 'high'}

# supply states of each sign-off mode (Fennel-SCU interface, sections Standby and Test mode)
MODE_SUPPLIES = {
    'func': {'VDD': 'ON', 'VDD_SW': 'ON', 'VSS': 'GND'},
    'dma_off': {'VDD': 'ON', 'VDD_SW': 'OFF', 'VSS': 'GND'},
    'shift': {'VDD': 'ON', 'VDD_SW': 'ON', 'VSS': 'GND'},
}

# the strategy that the bad input leaves out
SPOILED_STRATEGY = 'iso_dma_high'


class Report:
    def __init__(self):
        self.lines = []
        self.faults = []

    def item(self, topic, ok, text):
        self.lines.append(f'{"PASS" if ok else "FAIL"} {topic}: {text}')
        if not ok:
            self.faults.append((topic, text))


def modes_of(toml_path):
    with open(need(toml_path)) as source:
        text = source.read()
    names = re.findall(r'^\[\[mode\]\]\s*\nname\s*=\s*"(\w+)"', text, flags=re.M)
    if not names:
        raise InputError(f'{toml_path}: no [[mode]] tables')
    return names


def supplies(report, level, intent, design, lef_supplies):
    """Supply ports and nets of the intent against the DEF's supply pins and special nets."""
    pins = {name for name, (_, use) in design.pins.items() if use in ('POWER', 'GROUND')}
    report.item(f'{level} supply ports', set(intent.supply_ports) == pins,
                f'UPF {", ".join(intent.supply_ports)}; DEF supply pins {", ".join(sorted(pins))}')
    report.item(f'{level} supply nets', set(intent.supply_nets) == set(design.special),
                f'UPF {", ".join(intent.supply_nets)}; DEF special nets {", ".join(sorted(design.special))}')
    joined = all(ports == [net] and ('PIN', net) in design.special.get(net, [])
                 for net, ports in intent.connections.items())
    report.item(f'{level} supply connections', joined and set(intent.connections) == set(intent.supply_nets),
                ', '.join(f'{net} to port {"/".join(ports)}' for net, ports in intent.connections.items()))
    if lef_supplies is not None:
        report.item(f'{level} abstract supply pins', set(lef_supplies) == pins,
                    f'LEF {", ".join(sorted(lef_supplies))}')
    for name, functions in intent.supply_sets.items():
        ok = set(functions) == {'power', 'ground'} and all(net in intent.supply_nets for net in functions.values())
        report.item(f'{level} supply set {name}', ok,
                    f'power {functions.get("power")}, ground {functions.get("ground")}')


def domain_cells(report, level, domain, intent, design, netlist, library, cells):
    """Every cell of a domain joins that domain's primary supply nets in the DEF."""
    supply_set = intent.supply_sets.get(intent.handles.get(f'{domain}.primary', ''), {})
    if not supply_set:
        report.item(f'{level} {domain}', False, 'no primary supply set')
        return
    index = supply_index(design)
    wrong, checked = [], 0
    for cell in cells:
        master = netlist.cells[cell]
        if cell not in design.components:
            wrong.append(f'{cell} not in the DEF')
            continue
        view = library.macros[master]
        if not view.supplies:
            continue
        checked += 1
        for pin, nets in joined_supplies(index, cell, view).items():
            expected = supply_set['power'] if view.supplies[pin] == 'POWER' else supply_set['ground']
            if nets != [expected]:
                wrong.append(f'{cell}/{pin} on {"/".join(nets) or "nothing"}')
    report.item(f'{level} {domain} cells', checked > 0 and not wrong,
                f'{checked} cells on {supply_set["power"]} and {supply_set["ground"]}'
                + (f'; {len(wrong)} not: {", ".join(wrong[:3])}' if wrong else ''))


def states(report, intent, modes):
    """Port states and the power state table against the supply states of each mode."""
    for port in intent.supply_ports:
        report.item(f'port states {port}', port in intent.port_states,
                    ', '.join(f'{name} {value}' for name, value in intent.port_states.get(port, {}).items())
                    or 'none')
    table_ok = set(intent.pst_supplies) == set(intent.supply_ports) and all(
        len(vector) == len(intent.pst_supplies) and
        all(state in intent.port_states.get(port, {}) for port, state in zip(intent.pst_supplies, vector))
        for vector in intent.pst_states.values())
    report.item('power state table', table_ok and bool(intent.pst_states),
                f'supplies {" ".join(intent.pst_supplies)}; ' +
                ', '.join(f'{name} {" ".join(vector)}' for name, vector in intent.pst_states.items()))
    for mode in modes:
        wanted = MODE_SUPPLIES.get(mode)
        if wanted is None:
            report.item(f'mode {mode}', False, 'the sign-off configuration has a mode whose supply states are unknown')
            continue
        matching = [name for name, vector in intent.pst_states.items()
                    if dict(zip(intent.pst_supplies, vector)) == wanted]
        text = ', '.join(f'{port} {state}' for port, state in wanted.items())
        report.item(f'mode {mode}', len(matching) == 1,
                    f'{text}: power state {matching[0]}' if len(matching) == 1 else f'{text}: {len(matching)} states')

    # the rails share one voltage, which is why no level shifters are placed
    voltages = {port: values.get('ON') for port, values in intent.port_states.items() if 'ON' in values}
    shifting = [name for name, options in intent.level_shifters if '-no_shift' not in options]
    report.item('level shifters', len(set(voltages.values())) == 1 and not shifting,
                f'{", ".join(f"{port} {volts} V" for port, volts in voltages.items())}; '
                f'{len(intent.level_shifters)} strategies, {len(shifting)} that shift')


def isolation(report, intent, top, library, wrappers):
    """The isolation strategies against the clamp wrappers of the RTL and the partition's pins in the netlist."""
    outputs = library.outputs('fennel_dma')
    always_on = [port for port in intent.supply_ports
                 if all(dict(zip(intent.pst_supplies, vector)).get(port) not in ('OFF', None)
                        for vector in intent.pst_states.values())]
    for strategy in intent.isolation:
        users = {name: item for name, item in wrappers.items() if split_bus(item[1])[0] == strategy.signal}
        problems = []
        if strategy.domain not in intent.domains:
            problems.append(f'domain {strategy.domain} does not exist')
        if not strategy.elements and strategy.applies_to != 'outputs':
            problems.append(f'applies to the domain\'s {strategy.applies_to}, not its outputs')
        if strategy.location != 'parent':
            problems.append(f'location {strategy.location}')
        power = intent.supply_sets.get(strategy.supply, {}).get('power')
        if power not in always_on:
            problems.append(f'isolation supply {strategy.supply} ({power}) is not on in every power state')
        if not users:
            problems.append(f'no clamp wrapper of the RTL is enabled by {strategy.signal}')
        for name, (module, signal) in users.items():
            if CLAMP_VALUE[module] != strategy.clamp:
                problems.append(f'{name} ({module}) clamps to {CLAMP_VALUE[module]}, not {strategy.clamp}')
            if SENSE[module] != strategy.sense:
                problems.append(f'{name} ({module}) isolates on {SENSE[module]}, not {strategy.sense}')
        for element in strategy.elements:
            instance, _, pin = element.partition('/')
            if instance not in top.cells or (pin not in outputs and pin not in {split_bus(p)[0] for p in outputs}):
                problems.append(f'element {element} is no output pin in the netlist')
        report.item(f'isolation {strategy.name}', not problems,
                    f'clamp {strategy.clamp} on {strategy.signal} {strategy.sense}, supply {strategy.supply}, '
                    f'by {", ".join(sorted(users)) or "nothing"}' + (f'; {"; ".join(problems)}' if problems else ''))

    # every clamp wrapper of the RTL belongs to one strategy and stands in the netlist
    cells = {}
    for cell in top.cells:
        cells.setdefault(cell.split('/')[0], []).append(cell)
    for name, (module, signal) in sorted(wrappers.items()):
        covering = [s.name for s in intent.isolation if s.signal == split_bus(signal)[0]]
        count = sum(1 for cell in cells.get(name, []) if library.gate(top.cells[cell]))
        report.item(f'clamp {name}', len(covering) == 1 and count > 0,
                    f'{module} on {signal}, {count} clamp cells in the netlist, strategy '
                    f'{"/".join(covering) or "none"}')

    # each output is covered by exactly one strategy
    covered = [pin for pin in outputs if len(strategy_for(intent, PARTITION, pin)) == 1]
    report.item('outputs covered', len(covered) == len(outputs),
                f'{len(covered)} of {len(outputs)} outputs of {PARTITION} under exactly one strategy')


def check(args, upf_top, upf_partition, library):
    report = Report()
    top_netlist = os.path.join(args.layout, 'fennel_scu', 'final.v')
    partition_netlist = os.path.join(args.layout, 'fennel_dma', 'final.v')
    top = read_verilog(top_netlist, library.macros).get('fennel_scu')
    partition = read_verilog(partition_netlist, library.macros).get('fennel_dma')
    if top is None or partition is None:
        raise InputError('the routed netlists lack fennel_scu or fennel_dma')
    top.connect(library.directions)
    top_def = read_def(os.path.join(args.layout, 'fennel_scu', 'final.def'))
    partition_def = read_def(os.path.join(args.layout, 'fennel_dma', 'final.def'))
    top_intent = read_upf(upf_top)
    partition_intent = read_upf(upf_partition)
    wrappers = rtl_clamps(args.rtl)
    top_modes = modes_of(os.path.join(args.signoff, 'fennel_scu.toml'))
    partition_modes = modes_of(os.path.join(args.signoff, 'fennel_dma.toml'))
    report.lines.append(f'upf: {upf_top} and {upf_partition} against {top_netlist}, {partition_netlist}, '
                        f'both final.def, {args.rtl} and the modes of {args.signoff}')

    # supplies
    supplies(report, 'fennel_scu', top_intent, top_def, None)
    supplies(report, 'fennel_dma', partition_intent, partition_def, library.macros['fennel_dma'].supplies)

    # domains and their elements
    elements = set()
    for name, domain in top_intent.domains.items():
        missing = [e for e in domain['elements'] if e not in top.cells]
        elements |= set(domain['elements'])
        scope = 'the top scope' if domain['include_scope'] else ''
        listed = ', '.join(f'{e} ({top.cells.get(e, "missing")})' for e in domain['elements'])
        report.item(f'fennel_scu domain {name}', not missing and (domain['include_scope'] or domain['elements']),
                    ' and '.join(part for part in (scope, listed) if part))
    owners = {e: name for name, domain in top_intent.domains.items() for e in domain['elements']}
    scoped = [name for name, domain in top_intent.domains.items() if domain['include_scope']]
    if len(scoped) != 1:
        report.item('fennel_scu scope', False, f'{len(scoped)} domains include the top scope')
    else:
        domain_cells(report, 'fennel_scu', scoped[0], top_intent, top_def, top, library,
                     [cell for cell in top.cells if cell not in elements])
    for element, name in owners.items():
        if element in top.cells:
            domain_cells(report, 'fennel_scu', name, top_intent, top_def, top, library, [element])
    if top.cells.get(PARTITION) != partition.name:
        report.item('partition', False, f'{PARTITION} is {top.cells.get(PARTITION)}, not {partition.name}')
    partition_domains = [name for name, domain in partition_intent.domains.items() if domain['include_scope']]
    report.item('fennel_dma domains', len(partition_domains) == 1 and len(partition_intent.domains) == 1,
                f'{", ".join(partition_intent.domains)} over the top scope')
    if len(partition_domains) == 1:
        partition.connect(library.directions)
        domain_cells(report, 'fennel_dma', partition_domains[0], partition_intent, partition_def, partition, library,
                     list(partition.cells))
        own = partition_intent.supply_sets.get(partition_intent.handles.get(f'{partition_domains[0]}.primary', ''), {})
        parent = top_intent.supply_sets.get(top_intent.handles.get(f'{owners.get(PARTITION, "")}.primary', ''), {})
        report.item('levels agree', own == parent,
                    f'the partition\'s primary supply {own} and the top\'s for {PARTITION} {parent}')
    report.item('fennel_dma isolation', not partition_intent.isolation,
                f'{len(partition_intent.isolation)} strategies in the partition, which is clamped by its parent')

    # power states
    states(report, top_intent, top_modes)
    for mode in partition_modes:
        wanted = {port: MODE_SUPPLIES.get(mode, {}).get(port) for port in partition_intent.supply_ports}
        ok = all(state in partition_intent.port_states.get(port, {}) for port, state in wanted.items())
        report.item(f'fennel_dma mode {mode}', ok, ', '.join(f'{port} {state}' for port, state in wanted.items()))

    # isolation
    isolation(report, top_intent, top, library, wrappers)
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--layout', default='build/layout')
    parser.add_argument('--kit', required=True)
    parser.add_argument('--upf', default='upf')
    parser.add_argument('--rtl', default='rtl/fennel_scu.sv')
    parser.add_argument('--signoff', default='signoff')
    parser.add_argument('--out', default='build/checks/upf')
    parser.add_argument('--spoiled', action='store_true',
                        help=f'leave {SPOILED_STRATEGY} out of a copy of the top UPF, and pass only if the check fails')
    args = parser.parse_args()

    upf_top = os.path.join(args.upf, 'fennel_scu.upf')
    upf_partition = os.path.join(args.upf, 'fennel_dma.upf')
    try:
        out_dir = writable(os.path.join(args.out, 'spoiled') if args.spoiled else args.out, args.layout, args.upf)
        library = kit_library(args.kit, os.path.join(args.layout, 'fennel_dma', 'fennel_dma.lef'))
        if args.spoiled:
            with open(upf_top) as source:
                text = source.read()
            text, count = re.subn(r'^set_isolation ' + SPOILED_STRATEGY + r'\b(?:[^\n]*\\\n)*[^\n]*\n', '', text,
                                  flags=re.M)
            if count != 1:
                raise InputError(f'{upf_top} has no strategy {SPOILED_STRATEGY} to leave out')
            upf_top = os.path.join(out_dir, 'fennel_scu.upf')
            with open(upf_top, 'w') as copy:
                copy.write(text)
            print(f'upf: spoiled copy {upf_top} leaves out {SPOILED_STRATEGY}')
        report = check(args, upf_top, upf_partition, library)
    except (InputError, OSError) as fault:
        print(f'FAIL upf: {fault}')
        sys.exit(2)

    report.lines.append(f'upf: {"FAIL" if report.faults else "PASS"}, {len(report.faults)} faults')
    with open(os.path.join(out_dir, 'upf_report.txt'), 'w') as text:
        text.write('\n'.join(report.lines) + '\n')
    print('\n'.join(report.lines))
    if args.spoiled:
        found = any(topic == 'clamp u_clamp_idle' for topic, _ in report.faults)
        print(f'upf: the missing clamp strategy was {"found" if found else "MISSED"}')
        sys.exit(0 if found else 1)
    sys.exit(1 if report.faults else 0)


if __name__ == '__main__':
    main()
