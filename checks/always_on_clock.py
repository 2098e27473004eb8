#!/usr/bin/env python3
"""The always-on clk_sys tree of the routed top: its cells, their supply, and the partition's gated clock."""
import argparse
import csv
import os
import re
import sys

from design_views import (InputError, cone, joined_supplies, kit_library, outline, overlaps, read_def, read_verilog,
                          supply_index, writable)

CLOCK = 'clk_sys'
PARTITION = 'u_dma'
PARTITION_CLOCK = 'clk_sys'
CONTROLLER = 'u_power/'
TEST_MODE = 'test_mode'
ALWAYS_ON = 'VDD'
TAG_SRAM = 'RM_IHPSG13_1P_256x32_c2_bm_bist'

# the partition output that the bad input feeds straight from a partition input
SPOILED_THROUGH = ('cfg_quiesce', 'mem_error')

COLUMNS = ['cell', 'master', 'role', 'x', 'y', 'supply', 'over_partition', 'status', 'fault']


def passes(partition, library, port):
    """Partition outputs that a partition input reaches through logic alone, with the cells on the way."""
    outputs, cells, frontier, seen = set(), [], [partition.port_nets.get(port, port)], set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in partition.loads.get(net, []):
            if not cell:
                outputs.add(pin)
                continue
            master = partition.cells[cell]
            kind = library.kind(master)
            if kind == 'logic' or (kind == 'clock_gate' and pin == library.cells[master].clock_pin):
                cells.append(cell)
                frontier += [partition.pins[cell][p] for p in library.outputs(master) if p in partition.pins[cell]]
    return outputs, cells


class Trace:
    """The clk_sys tree from the clock port, with the sinks that it reaches."""

    def __init__(self, top, partition, library):
        self.nets = set()
        self.cells = set()
        self.sinks = []
        self.entries = []
        self.through = []
        self.data = []
        frontier = [top.port_nets.get(CLOCK, CLOCK)]
        while frontier:
            net = frontier.pop()
            if net in self.nets:
                continue
            self.nets.add(net)
            for cell, pin in top.loads.get(net, []):
                if not cell:
                    self.data.append(f'port {pin}')
                    continue
                master = top.cells[cell]
                kind = library.kind(master)
                if cell == PARTITION:
                    self.entries.append(pin)
                    outputs, inner = passes(partition, library, pin)
                    for output in outputs:
                        self.through.append((pin, output, len(inner)))
                        frontier.append(top.pins[cell].get(output, ''))
                elif kind == 'block':
                    self.sinks.append((cell, pin))
                elif kind == 'sequential':
                    if pin in library.cells[master].clocked_on:
                        self.sinks.append((cell, pin))
                    else:
                        self.data.append(f'{cell}/{pin}')
                elif kind == 'clock_gate' and pin != library.cells[master].clock_pin:
                    self.data.append(f'{cell}/{pin}')
                elif kind in ('logic', 'clock_gate'):
                    self.cells.add(cell)
                    frontier += [top.pins[cell][p] for p in library.outputs(master) if p in top.pins[cell]]

    def feeding(self, top, library, sinks):
        """Tree cells on the way from the clock port to the given sinks."""
        found, frontier = set(), [top.pins[cell][pin] for cell, pin in sinks]
        while frontier:
            net = frontier.pop()
            drivers = top.drivers.get(net, [])
            if len(drivers) != 1:
                continue
            cell, pin = drivers[0]
            if cell in found or cell not in self.cells:
                continue
            found.add(cell)
            frontier += [top.pins[cell][p] for p in library.inputs(top.cells[cell])
                         if top.pins[cell].get(p) in self.nets]
        return found


def placement(design, index, library, top, cell, partition_box):
    """Origin, supply and whether a top cell lies over the partition, with a fault where it is not always on."""
    if cell not in design.components:
        return None, '', False, 'not in the DEF'
    master = top.cells[cell]
    box = outline(design, cell, library.macros)
    if box is None:
        return None, '', False, 'not placed'
    joined = joined_supplies(index, cell, library.macros[master])
    power = sorted({net for pin, nets in joined.items() if library.macros[master].supplies[pin] == 'POWER'
                    for net in nets})
    over = bool(partition_box and overlaps(box, partition_box))
    faults = []
    if over:
        faults.append('lies over the partition')
    if power != [ALWAYS_ON]:
        faults.append(f'supplied from {"/".join(power) or "nothing"}')
    return box[:2], '/'.join(power), over, '; '.join(faults)


def partition_clock(top, library, trace):
    """The cells from the partition's clock pin back to its clock gate, and a fault where the path is not as planned."""
    net = top.pins[PARTITION].get(PARTITION_CLOCK)
    if net is None:
        return [], '', f'{PARTITION}/{PARTITION_CLOCK} is not connected'
    path = []
    while True:
        drivers = top.drivers.get(net, [])
        if len(drivers) != 1 or not drivers[0][0]:
            return path, '', f'{PARTITION}/{PARTITION_CLOCK} traces back to {drivers[0][1] if drivers else "no driver"}'
        cell, pin = drivers[0]
        master = top.cells[cell]
        repeater = library.repeater(master)
        if repeater and cell != PARTITION:
            path.append(cell)
            net = top.pins[cell].get(repeater[0], '')
            continue
        if cell == PARTITION or library.kind(master) != 'clock_gate':
            return path, '', f'{PARTITION}/{PARTITION_CLOCK} is driven through {cell} ({master}), not a clock gate'
        break

    # the gate's clock comes from the tree, and its enables from the power controller and test mode
    gate = cell
    path.append(gate)
    clock_pin = library.cells[master].clock_pin
    if top.pins[gate].get(clock_pin) not in trace.nets:
        return path, gate, f'the clock of {gate} does not come from {CLOCK}'
    sources = set()
    for pin in library.inputs(master):
        if pin == clock_pin:
            continue
        _, leaves = cone(top, library, top.pins[gate].get(pin, ''))
        for cell, leaf in leaves:
            if cell and library.kind(top.cells[cell]) == 'sequential' and cell.startswith(CONTROLLER):
                sources.add(cell)
            elif cell or leaf != TEST_MODE:
                return path, gate, f'the enable {pin} of {gate} depends on {cell or leaf}'
    if not sources:
        return path, gate, f'{gate} is not enabled by the power controller'
    return path, f'{gate} ({", ".join(sorted(sources))})', ''


def check(top_netlist, partition_netlist, def_path, library, out_dir):
    top = read_verilog(top_netlist, library.macros).get('fennel_scu')
    if top is None:
        raise InputError(f'{top_netlist}: no module fennel_scu')
    top.connect(library.directions)
    if top.cells.get(PARTITION) != 'fennel_dma':
        raise InputError(f'{top_netlist}: no partition instance {PARTITION}')
    if CLOCK not in top.ports:
        raise InputError(f'{top_netlist}: no clock port {CLOCK}')
    partition = read_verilog(partition_netlist, library.macros).get('fennel_dma')
    if partition is None:
        raise InputError(f'{partition_netlist}: no module fennel_dma')
    partition.connect(library.directions)
    design = read_def(def_path)
    index = supply_index(design)
    partition_box = outline(design, PARTITION, library.macros)
    if partition_box is None:
        raise InputError(f'{def_path}: the partition {PARTITION} is not placed')

    faults = []
    trace = Trace(top, partition, library)
    always_on = [(cell, pin) for cell, pin in trace.sinks if cell != PARTITION
                 and (library.kind(top.cells[cell]) == 'sequential' or top.cells[cell] == TAG_SRAM)]
    others = [(cell, pin) for cell, pin in trace.sinks if (cell, pin) not in always_on]
    tree = trace.feeding(top, library, always_on)
    registers = sum(1 for cell, _ in always_on if top.cells[cell] != TAG_SRAM)
    srams = len(always_on) - registers
    if not registers or srams != 12:
        faults.append(('tree', f'the tree reaches {registers} top registers and {srams} tag SRAMs, not 12'))
    for cell, pin in others:
        faults.append(('tree', f'{CLOCK} reaches {cell}/{pin} ({top.cells[cell]}), neither a register nor a tag SRAM'))
    for where in trace.data:
        faults.append(('tree', f'{CLOCK} reaches {where}, which is not a clock pin'))
    for entry in trace.entries:
        if entry != PARTITION_CLOCK:
            faults.append(('partition', f'{CLOCK} enters {PARTITION} at {entry}'))
    for inside, outside, count in trace.through:
        faults.append(('partition', f'{CLOCK} passes through {PARTITION} from {inside} to {outside} '
                                    f'({count} partition cells)'))

    # the partition's clock, back to its gate
    path, gate, fault = partition_clock(top, library, trace)
    if fault:
        faults.append(('partition clock', fault))

    # placement and supply of every cell that carries the always-on clock
    rows = []
    for role, cells in (('always-on tree', sorted(tree)), ('partition clock', path),
                        ('always-on sink', sorted({cell for cell, _ in always_on}))):
        for cell in cells:
            origin, supply, over, fault = placement(design, index, library, top, cell, partition_box)
            if fault:
                faults.append((cell, fault))
            rows.append(dict(cell=cell, master=top.cells[cell], role=role,
                             x=f'{origin[0] / design.units:.2f}' if origin else '',
                             y=f'{origin[1] / design.units:.2f}' if origin else '', supply=supply,
                             over_partition='yes' if over else 'no', status='FAIL' if fault else 'pass', fault=fault))
    over_partition = [cell for cell in design.components if cell != PARTITION
                      and outline(design, cell, library.macros) is not None
                      and overlaps(outline(design, cell, library.macros), partition_box)]

    # no always-on net runs in and out of the partition
    inputs = [pin for pin in library.inputs('fennel_dma') if pin in top.pins[PARTITION]]
    outputs = {top.pins[PARTITION][pin]: pin for pin in library.outputs('fennel_dma') if pin in top.pins[PARTITION]}
    checked = paths = 0
    for pin in inputs:
        net = top.pins[PARTITION][pin]
        if net in outputs:
            faults.append(('through', f'net {net} joins {PARTITION}/{pin} to {PARTITION}/{outputs[net]}'))
            continue
        if not any(cell != PARTITION for cell, _ in top.drivers.get(net, [])):
            continue
        checked += 1
        reached, inner = passes(partition, library, pin)
        for output in sorted(reached):
            paths += 1
            outside = [cell for cell, _ in top.loads.get(top.pins[PARTITION].get(output, ''), []) if cell != PARTITION]
            if outside:
                faults.append(('through', f'net {net} runs through {PARTITION} from {pin} to {output} '
                                          f'({len(inner)} partition cells) and on to {len(outside)} top loads'))

    with open(os.path.join(out_dir, 'clock_tree_cells.csv'), 'w', newline='') as report:
        writer = csv.DictWriter(report, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    figures = dict(tree=len(tree), reached=len(trace.cells), registers=registers, srams=srams, path=path, gate=gate,
                   over_partition=len(over_partition), inputs=checked, paths=paths, partition_box=partition_box,
                   units=design.units)
    return figures, faults


def summary(figures, faults, inputs):
    box = [value / figures['units'] for value in figures['partition_box']]
    lines = [f'always-on clock: {inputs}',
             f'{CLOCK} tree: {figures["reached"]} cells reached from the port, {figures["tree"]} of them on the way to '
             f'{figures["registers"]} top registers and {figures["srams"]} tag SRAMs',
             f'partition clock: {PARTITION}/{PARTITION_CLOCK} <- {" <- ".join(figures["path"]) or "nothing"}; '
             f'gate {figures["gate"] or "none"}',
             f'partition area ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}) um: '
             f'{figures["over_partition"]} top cells over it',
             f'{figures["inputs"]} partition inputs driven from the top, {figures["paths"]} paths through the '
             'partition to an output']
    for where, fault in faults[:20]:
        lines.append(f'FAIL {where}: {fault}')
    if len(faults) > 20:
        lines.append(f'... and {len(faults) - 20} more in the report')
    lines.append(f'always-on clock: {"FAIL" if faults else "PASS"}, {len(faults)} faults')
    return lines


def spoil(top_netlist, partition_netlist, def_path, library, out_dir):
    """Copies with a tree buffer moved onto VDD_SW, the partition's clock taken before its gate, and a feedthrough."""
    top = read_verilog(top_netlist, library.macros)['fennel_scu']
    top.connect(library.directions)
    partition = read_verilog(partition_netlist, library.macros)['fennel_dma']
    partition.connect(library.directions)
    trace = Trace(top, partition, library)
    planted = {}

    # the buffer that drives the first tag SRAM's clock, moved to the middle of the partition
    sram = sorted(cell for cell, _ in trace.sinks if top.cells[cell] == TAG_SRAM)[0]
    clock_net = next(top.pins[sram][pin] for cell, pin in trace.sinks if cell == sram)
    buffer = top.drivers[clock_net][0][0]
    if not re.match(r'^\w+$', buffer):
        raise InputError(f'the tree buffer {buffer} has a name that the copy can\'t move simply')
    design = read_def(def_path)
    box = outline(design, PARTITION, library.macros)
    x, y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
    with open(def_path) as source:
        text = source.read()
    line = re.search(r'^\s*- ' + re.escape(buffer) + r' .*$', text, flags=re.M)
    placed, moved = re.subn(r'(PLACED|FIXED) \( -?\d+ -?\d+ \)', f'PLACED ( {x} {y} )', line.group(0) if line else '')
    if line:
        text = text[:line.start()] + placed + text[line.end():]
    special = text.find('\nSPECIALNETS')
    head, joined = re.subn(r'(^\s*- VDD_SW( \( [^)]* \))*)', rf'\1 ( {buffer} VDD )', text[special:], count=1,
                           flags=re.M)
    text = text[:special] + head
    if moved != 1 or joined != 1:
        raise InputError(f'{buffer} could not be moved in the DEF copy')
    spoiled_def = os.path.join(out_dir, 'final.def')
    with open(spoiled_def, 'w') as copy:
        copy.write(text)
    planted[buffer] = f'{buffer} moved to ({x / design.units:.0f}, {y / design.units:.0f}) on VDD_SW'

    # the partition's clock pin joined to the net ahead of its gate
    path, gate, _ = partition_clock(top, library, trace)
    gate = path[-1]
    clock_pin = library.cells[top.cells[gate]].clock_pin
    ungated = top.pins[gate][clock_pin]
    with open(top_netlist) as source:
        text = source.read()
    text, rewired = re.subn(r'(\.' + PARTITION_CLOCK + r'\()' + re.escape(top.pins[PARTITION][PARTITION_CLOCK]) + r'\)',
                            rf'\g<1>{ungated})', text, count=1)
    if rewired != 1:
        raise InputError('the partition clock could not be rewired in the netlist copy')
    spoiled_top = os.path.join(out_dir, 'fennel_scu.v')
    with open(spoiled_top, 'w') as copy:
        copy.write(text)
    planted['partition clock'] = f'{PARTITION}/{PARTITION_CLOCK} on {ungated}, ahead of {gate}'

    # a partition output driven by a buffer from a partition input
    source_pin, output = SPOILED_THROUGH
    driver, driver_pin = partition.drivers[output][0]
    with open(partition_netlist) as source:
        text = source.read()
    name = driver if re.match(r'^\w+$', driver) else '\\' + driver
    pattern = (r'(^\s*\w+\s+' + re.escape(name) + r'\s*\((?:(?!\);).)*?\.' + driver_pin + r'\()'
               + re.escape(output) + r'\)')
    text, cut = re.subn(pattern, r'\g<1>spoiled_open)', text, count=1, flags=re.M | re.S)
    buffer_text = f' sg13g2_buf_1 spoiled_through (.A({source_pin}),\n    .X({output}));\nendmodule'
    text, added = re.subn(r'^endmodule', buffer_text, text, count=1, flags=re.M)
    if cut != 1 or added != 1:
        raise InputError(f'the partition output {output} could not be rewired in the netlist copy')
    spoiled_partition = os.path.join(out_dir, 'fennel_dma.v')
    with open(spoiled_partition, 'w') as copy:
        copy.write(text)
    planted['through'] = f'{PARTITION}/{output} driven from {PARTITION}/{source_pin} by a buffer'
    return spoiled_top, spoiled_partition, spoiled_def, planted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--layout', default='build/layout')
    parser.add_argument('--kit', required=True)
    parser.add_argument('--out', default='build/checks/always_on_clock')
    parser.add_argument('--spoiled', action='store_true',
                        help='plant a tree buffer on VDD_SW, an ungated partition clock and a path through the '
                             'partition in copies, and pass only if all three are found')
    args = parser.parse_args()

    top_netlist = os.path.join(args.layout, 'fennel_scu', 'final.v')
    def_path = os.path.join(args.layout, 'fennel_scu', 'final.def')
    partition_netlist = os.path.join(args.layout, 'fennel_dma', 'final.v')
    partition_lef = os.path.join(args.layout, 'fennel_dma', 'fennel_dma.lef')
    planted = {}
    try:
        out_dir = writable(os.path.join(args.out, 'spoiled') if args.spoiled else args.out, args.layout)
        library = kit_library(args.kit, partition_lef)
        if args.spoiled:
            top_netlist, partition_netlist, def_path, planted = spoil(top_netlist, partition_netlist, def_path,
                                                                      library, out_dir)
            for text in planted.values():
                print(f'always-on clock: planted {text}')
        figures, faults = check(top_netlist, partition_netlist, def_path, library, out_dir)
    except InputError as fault:
        print(f'FAIL always-on clock: {fault}')
        sys.exit(2)

    lines = summary(figures, faults, f'{top_netlist}, {partition_netlist}, {def_path}')
    with open(os.path.join(out_dir, 'always_on_clock_summary.txt'), 'w') as text:
        text.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    print(f'always-on clock: cells in {os.path.join(out_dir, "clock_tree_cells.csv")}')
    if args.spoiled:
        missed = [key for key in planted if not any(where == key for where, _ in faults)]
        for key in missed:
            print(f'MISSED planted fault: {planted[key]}')
        print(f'always-on clock: {len(planted) - len(missed)} of {len(planted)} planted faults found')
        sys.exit(1 if missed else 0)
    sys.exit(1 if faults else 0)


if __name__ == '__main__':
    main()
