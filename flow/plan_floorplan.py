#!/usr/bin/env python3
"""Outline and region sizes of both levels from the synthesized netlists."""
import argparse
import json
import re
import sys

ROW = 3.78
SITE = 0.48
UTILIZATION = 0.62
# Area that the clock tree and the repairs add to the scan netlist, the kit's usual 15 to 20%.
# The top's first placement grew by 35%, but that was the repairs' buffering against crosstalk,
# which the flow now leaves off there. Without it the top grew by 9% at placement and 20% to the
# routed level, the partition by 10% and 17% (run r17).
TREE_AND_REPAIR = {'fennel_dma': 0.20, 'fennel_scu': 0.20}
SCAN_TWINS = {
    'sg13g2_dfrbp_1': 'sg13g2_sdfrbp_1',
    'sg13g2_dfrbp_2': 'sg13g2_sdfrbp_2',
    'sg13g2_dfrbpq_1': 'sg13g2_sdfrbpq_1',
    'sg13g2_dfrbpq_2': 'sg13g2_sdfrbpq_2',
}

# Margins and bands of the top, in rows and sites. The registers and power controller
# fill about 6 um of the north band at 62%, and the clamps and port buffers about 18 um
# of the east strip; the rest is for repeaters, the north pins' buffers and the clamp
# enable. The band's rows are 38 um high, so that a VDD and a VSS strap of TopMetal2
# both cross them (see grid_scu.tcl). Every other top cell belongs in the west column.
CORE_MARGIN_ROWS = 2
CORE_MARGIN_SITES = 21
NORTH_BAND_ROWS = 12
EAST_STRIP_SITES = 84

# The outline is frozen at the freeze run's (r22): the die-area goals of both levels lock it
# (top 3713.76 x 2475.90 um, the partition's block 2978.88 um wide). Later netlists keep it, and
# the plan gives the utilization they reach in it; sized by the rule above, the netlists of the
# line collection move (r27) would need 9.28 mm2. The final layouts of run r25 measured a growth
# of 17% (partition) over the scan netlist, under the 20% assumed, and placed at 57.5% in a
# region planned at 62%, so the frozen outline has that room. Above MAX_UTILIZATION the plan
# fails rather than give a region that the router cannot finish.
FROZEN_DIE_HEIGHT = 2475.90
FROZEN_DMA_WIDTH = 2978.88
MAX_UTILIZATION = 0.66


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                name = words[1]
            elif name and len(words) >= 4 and words[0] == 'SIZE':
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def netlist_cells(path, top):
    """Count the leaf instances under module TOP of a gate netlist, through its hierarchy."""
    modules = {}
    module = None
    pattern = re.compile(r'^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(')
    for line in open(path):
        if line.startswith('module '):
            module = line.split()[1].split('(')[0]
            modules[module] = {}
            continue
        if line.startswith('endmodule'):
            module = None
            continue
        match = pattern.match(line) if module else None
        if match and match.group(1) not in ('input', 'output', 'inout', 'wire', 'assign', 'module'):
            modules[module][match.group(1)] = modules[module].get(match.group(1), 0) + 1
    if top not in modules:
        sys.exit(f'plan_floorplan: no module {top} in {path}')

    def flatten(name, seen):
        if name in seen:
            sys.exit(f'plan_floorplan: module {name} instantiates itself')
        counts = {}
        for master, count in modules[name].items():
            inner = flatten(master, seen | {name}) if master in modules and modules[master] else {master: 1}
            for leaf, number in inner.items():
                counts[leaf] = counts.get(leaf, 0) + count * number
        return counts

    return flatten(top, set())


def level_area(counts, sizes, skip, growth):
    cells = macros = scan_growth = 0.0
    flops = 0
    missing = []
    for master, count in counts.items():
        if master in skip:
            continue
        if master not in sizes:
            missing.append(master)
            continue
        width, height = sizes[master]
        if master.startswith('sg13g2_'):
            cells += count * width * height
        else:
            macros += count * width * height
        if master in SCAN_TWINS:
            flops += count
            twin_width, twin_height = sizes[SCAN_TWINS[master]]
            scan_growth += count * (twin_width * twin_height - width * height)
    if missing:
        sys.exit(f'plan_floorplan: no LEF size for {", ".join(sorted(missing))}')
    grown = (cells + scan_growth) * (1 + growth)
    return {'cells': round(cells), 'flops': flops, 'scan_growth': round(scan_growth),
            'tree_and_repair': growth, 'cells_grown': round(grown), 'macros': round(macros),
            'region_area': (grown + macros) / UTILIZATION}


def snap(value, step):
    return round(round(value / step) * step, 3)


def solve(dma, scu):
    margin_x = CORE_MARGIN_SITES * SITE
    margin_y = CORE_MARGIN_ROWS * ROW
    north = NORTH_BAND_ROWS * ROW
    east = EAST_STRIP_SITES * SITE

    def layout(die_height):
        die_height = snap(die_height, ROW)
        die_width = snap(1.5 * die_height, SITE)
        core_width = die_width - 2 * margin_x
        core_height = die_height - 2 * margin_y
        dma_height = core_height - north
        dma_core_height = dma_height - 2 * margin_y
        dma_width = snap(dma['region_area'] / dma_core_height + 2 * margin_x, SITE)
        top_area = core_width * core_height - dma_width * dma_height
        return die_width, die_height, core_width, core_height, dma_width, dma_height, top_area

    low, high = 200.0, 20000.0
    for _ in range(60):
        middle = (low + high) / 2
        if layout(middle)[-1] < scu['region_area']:
            low = middle
        else:
            high = middle
    sized = layout(high)
    die_width, die_height, core_width, core_height, dma_width, dma_height, top_area = layout(FROZEN_DIE_HEIGHT)
    dma_width = FROZEN_DMA_WIDTH
    top_area = core_width * core_height - dma_width * dma_height
    dma_x = snap(margin_x + core_width - east - dma_width, SITE)
    dma_core = (dma_width - 2 * margin_x) * (dma_height - 2 * margin_y)
    dma_utilization = (dma['cells_grown'] + dma['macros']) / dma_core
    scu_utilization = (scu['cells_grown'] + scu['macros']) / top_area
    for name, value in (('partition', dma_utilization), ('top', scu_utilization)):
        if value > MAX_UTILIZATION:
            sys.exit(f'plan_floorplan: the {name} needs {value:.3f} of its region in the frozen outline, '
                     f'above {MAX_UTILIZATION}')
    return {
        'row_height': ROW, 'site_width': SITE, 'utilization_target': UTILIZATION,
        'die_width': die_width, 'die_height': die_height,
        'core_margin_x': margin_x, 'core_margin_y': margin_y,
        'north_band': north, 'east_strip': east,
        'dma_x': dma_x, 'dma_y': margin_y, 'dma_width': dma_width, 'dma_height': round(dma_height, 3),
        'west_width': round(dma_x - margin_x, 3),
        'dma_planned_utilization': round(dma_utilization, 4),
        'scu_planned_utilization': round(scu_utilization, 4),
        'sized_die_area': round(sized[0] * snap(sized[1], ROW)),
        'fennel_dma': dma, 'fennel_scu': scu,
    }


def write_if_changed(path, text):
    try:
        if open(path).read() == text:
            return
    except FileNotFoundError:
        pass
    with open(path, 'w') as out:
        out.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--dma', required=True, help='netlist of fennel_dma')
    parser.add_argument('--scu', required=True, help='netlist of fennel_scu')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--json', required=True)
    parser.add_argument('--tcl', required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    dma = level_area(netlist_cells(args.dma, 'fennel_dma'), sizes, set(), TREE_AND_REPAIR['fennel_dma'])
    scu = level_area(netlist_cells(args.scu, 'fennel_scu'), sizes, {'fennel_dma'}, TREE_AND_REPAIR['fennel_scu'])
    plan = solve(dma, scu)

    lines = [f'# written by flow/plan_floorplan.py from {args.dma} and {args.scu}\n']
    for key, value in plan.items():
        if isinstance(value, float):
            lines.append(f'set plan({key}) {value:.3f}\n')
        elif not isinstance(value, dict):
            lines.append(f'set plan({key}) {value}\n')
    # A plan that comes out as before is not written again, so that a new netlist of the same
    # size does not lay out both levels again.
    write_if_changed(args.json, json.dumps(plan, indent=2))
    write_if_changed(args.tcl, ''.join(lines))
    print(f"die {plan['die_width']} x {plan['die_height']} um, partition {plan['dma_width']} x {plan['dma_height']} um "
          f"at {plan['dma_x']}, planned utilization {plan['dma_planned_utilization']:.3f} (partition) "
          f"{plan['scu_planned_utilization']:.3f} (top)")


if __name__ == '__main__':
    main()
