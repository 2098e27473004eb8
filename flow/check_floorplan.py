#!/usr/bin/env python3
"""Hold the placed levels and the flow's settings to the floorplan and scan targets."""
import argparse
import copy
import json
import os
import re
import sys

# targets from the requirements and the floorplan plan
UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.01
CHANNEL_MIN = 40.0
ROW_MIN = 14.0
ORIENTATIONS = {'N', 'FN', 'S', 'FS'}
TOP_SIGNAL_LAYER = 'Metal5'
SIGNAL_LAYERS = {'Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5'}
CHAINS = 16
CHAIN_BALANCE = 0.05
TAPS = {'fennel_scu': {'VDD': 6, 'VDD_SW': 4}}
TM2_WIDE = 5.0
TM2_SPACING = 5.0
TM2_RUN = 50.0
SRAMS = ('RM_IHPSG13_1P_256x32_c2_bm_bist', 'RM_IHPSG13_2P_256x32_c2_bm_bist')
PLAIN_FLOPS = ('sg13g2_dfrbp_1', 'sg13g2_dfrbp_2', 'sg13g2_dfrbpq_1', 'sg13g2_dfrbpq_2')


class Report:
    def __init__(self, title):
        self.title = title
        self.counts = {'PASS': 0, 'FAIL': 0, 'SKIP': 0}
        self.failed = []

    def item(self, state, name, text):
        self.counts[state] += 1
        if state == 'FAIL':
            self.failed.append(name)
        print(f'{state} {self.title} {name}: {text}')

    def check(self, name, ok, text):
        self.item('PASS' if ok else 'FAIL', name, text)


def lef_macros(paths):
    """Size and, for each pin, its layers from LEF files."""
    macros = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                name = words[1]
                macros[name] = {'size': None, 'pins': {}, 'use': {}}
            elif name and words[0] == 'SIZE':
                macros[name]['size'] = (float(words[1]), float(words[3]))
            elif name and words[0] == 'PIN':
                pin = words[1]
                macros[name]['pins'][pin] = set()
            elif name and pin and words[0] == 'USE':
                macros[name]['use'][pin] = words[1]
            elif name and pin and words[0] == 'LAYER':
                macros[name]['pins'][pin].add(words[1])
            elif name and pin and words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def parse_def(path):
    text = open(path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [float(v) / units for v in re.search(r'DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)', text).groups()]
    rows = []
    for match in re.finditer(r'^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+)', text, re.M):
        x, y, count, step = (float(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    components = {}
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    for match in re.finditer(r'^\s*- (\S+) (\S+)(.*?);', section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r'\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)', rest)
        components[name] = {
            'master': master,
            'status': place.group(1) if place else 'UNPLACED',
            'x': float(place.group(2)) / units if place else None,
            'y': float(place.group(3)) / units if place else None,
            'orient': place.group(4) if place else None,
        }
    pins = {}
    section = text[text.index('\nPINS'):text.index('END PINS')]
    for match in re.finditer(r'^\s*- (\S+) \+ NET (\S+)(.*?);', section, re.M | re.S):
        name, net, rest = match.groups()
        use = re.search(r'\+ USE (\S+)', rest)
        ports = []
        for port in re.finditer(r'\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)\s*'
                                r'\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)', rest):
            layer = port.group(1)
            x1, y1, x2, y2, px, py = (float(v) / units for v in port.groups()[1:7])
            ports.append({'layer': layer, 'box': (px + x1, py + y1, px + x2, py + y2)})
        pins[name] = {'net': net, 'use': use.group(1) if use else 'SIGNAL', 'ports': ports}
    nets = {}
    if '\nNETS' in text:
        section = text[text.index('\nNETS'):text.index('END NETS')]
        for match in re.finditer(r'^\s*- (\S+)(.*?);', section, re.M | re.S):
            nets[match.group(1)] = re.findall(r'\( (\S+) (\S+) \)', match.group(2))
    shapes = []
    if '\nSPECIALNETS' in text:
        section = text[text.index('\nSPECIALNETS'):text.index('END SPECIALNETS')]
        for match in re.finditer(r'^\s*- (\S+)(.*?);', section, re.M | re.S):
            net = match.group(1)
            for wire in re.finditer(r'(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \S+)? \( (\S+) (\S+) \) \( (\S+) (\S+) \)',
                                    match.group(2)):
                layer, width = wire.group(1), float(wire.group(2)) / units
                x1, y1 = float(wire.group(3)) / units, float(wire.group(4)) / units
                x2 = x1 if wire.group(5) == '*' else float(wire.group(5)) / units
                y2 = y1 if wire.group(6) == '*' else float(wire.group(6)) / units
                half = width / 2
                if y1 == y2:
                    box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                else:
                    box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                shapes.append({'net': net, 'layer': layer, 'box': box})
    return {'die': die, 'rows': rows, 'components': components, 'pins': pins, 'nets': nets, 'shapes': shapes}


def footprint(component, macros):
    width, height = macros[component['master']]['size']
    if component['orient'] in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return (component['x'], component['y'], component['x'] + width, component['y'] + height)


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(a, b, slack=1e-3):
    return a[0] < b[2] - slack and b[0] < a[2] - slack and a[1] < b[3] - slack and b[1] < a[3] - slack


def pin_edge(component):
    """Edge that a kit SRAM's pins face: its bottom edge, turned with the macro."""
    return 'top' if component['orient'] in ('S', 'FS') else 'bottom'


def settings_values(path):
    values = {}
    for match in re.finditer(r'^set (\w+) (\{[^}]*\}|\S+)', open(path).read(), re.M):
        values[match.group(1)] = match.group(2).strip('{}')
    return values


def check_level(report, level, layout, plan, macros, settings):
    die = layout['die']
    margin_x, margin_y = plan['core_margin_x'], plan['core_margin_y']
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    components = layout['components']

    # placement state
    unplaced = [name for name, c in components.items() if c['status'] == 'UNPLACED']
    report.check('placed', not unplaced, f'{len(unplaced)} instances unplaced' if unplaced else
                 f'all {len(components)} instances placed')
    if unplaced:
        return None

    blocks = {name: c for name, c in components.items()
              if c['master'] in SRAMS or c['master'] == 'fennel_dma'}
    cells = {name: c for name, c in components.items() if name not in blocks}

    # utilization of the region
    cell_area = sum(area(footprint(c, macros)) for c in cells.values())
    if level == 'fennel_dma':
        region = area(core)
        macro_area = sum(area(footprint(c, macros)) for c in blocks.values())
        planned = plan['dma_planned_utilization']
    else:
        partition = [c for c in blocks.values() if c['master'] == 'fennel_dma']
        region = area(core) - sum(area(footprint(c, macros)) for c in partition)
        macro_area = sum(area(footprint(c, macros)) for c in blocks.values() if c['master'] != 'fennel_dma')
        planned = plan['scu_planned_utilization']
    placed = (cell_area + macro_area) / region
    report.check('utilization_planned', abs(planned - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f'{planned:.1%} planned with scan, tree and repair, target {UTILIZATION:.0%}')
    report.check('utilization_placed', placed <= UTILIZATION + UTILIZATION_TOLERANCE,
                 f'{placed:.1%} as placed over a region of {region / 1e6:.3f} mm2')

    # macros: orientation, inside the core, no overlaps
    for name, c in sorted(blocks.items()):
        box = footprint(c, macros)
        inside = box[0] >= core[0] - 1e-3 and box[1] >= core[1] - 1e-3 and box[2] <= core[2] + 1e-3 \
            and box[3] <= core[3] + 1e-3
        report.check(f'macro/{name}', c['orient'] in ORIENTATIONS and inside and c['status'] in ('FIRM', 'FIXED'),
                     f"{c['master']} {c['orient']} {c['status']} at ({box[0]:.2f}, {box[1]:.2f})"
                     f"{'' if inside else ', outside the core'}")

    # channels between macros
    pair_gap = float(settings['macro_pair_gap'])
    names = sorted(blocks)
    worst = None
    faults = []
    for i, a_name in enumerate(names):
        a = footprint(blocks[a_name], macros)
        for b_name in names[i + 1:]:
            b = footprint(blocks[b_name], macros)
            if overlap(a, b):
                faults.append(f'{a_name} overlaps {b_name}')
                continue
            x_shared = min(a[2], b[2]) - max(a[0], b[0])
            y_shared = min(a[3], b[3]) - max(a[1], b[1])
            if x_shared > 0:
                lower, upper = (a_name, b_name) if a[1] < b[1] else (b_name, a_name)
                gap = footprint(blocks[upper], macros)[1] - footprint(blocks[lower], macros)[3]
                facing = pin_edge(blocks[lower]) == 'top' or pin_edge(blocks[upper]) == 'bottom'
                if blocks[lower]['master'] == 'fennel_dma' or blocks[upper]['master'] == 'fennel_dma':
                    facing = True
            elif y_shared > 0:
                gap = max(a[0], b[0]) - min(a[2], b[2])
                facing = blocks[a_name]['master'] == 'fennel_dma' or blocks[b_name]['master'] == 'fennel_dma'
            else:
                continue
            # the backs of a pair stand the pair gap apart, not closer: abutted, the kit's
            # macros break its NWell and Metal2 spacing rules
            if abs(gap - pair_gap) < 1e-3 and not facing:
                continue
            if worst is None or gap < worst[0]:
                worst = (gap, a_name, b_name)
            if gap < CHANNEL_MIN - 1e-3:
                faults.append(f'{gap:.2f} um between {a_name} and {b_name}'
                              f'{", pins facing" if facing else f", backs not {pair_gap} um apart"}')
    text = '; '.join(faults[:5]) if faults else (
        f'narrowest {worst[0]:.2f} um ({worst[1]}, {worst[2]})' if worst else 'no neighbouring macros')
    report.check('channels', not faults, text)

    # halos: no cell within the halo, no row piece under the limit
    halo = float(settings['macro_halo'])
    intruders = []
    for c_name, c in cells.items():
        box = footprint(c, macros)
        for b_name, b in blocks.items():
            keep = footprint(b, macros)
            keep = (keep[0] - halo + 1e-3, keep[1] - halo + 1e-3, keep[2] + halo - 1e-3, keep[3] + halo - 1e-3)
            if overlap(box, keep):
                intruders.append(f'{c_name} in the halo of {b_name}')
                break
    report.check('halos', not intruders, '; '.join(intruders[:5]) if intruders else
                 f'no cell within {halo} um of a macro')
    short = [row for row in layout['rows'] if row[2] - row[0] < ROW_MIN - 1e-3]
    report.check('rows', not short, f'{len(short)} row pieces under {ROW_MIN} um' if short else
                 f'{len(layout["rows"])} row pieces, none under {ROW_MIN} um')

    # pin sides
    wrong = []
    height = die[3] - die[1]
    for name, pin in layout['pins'].items():
        if pin['use'] in ('POWER', 'GROUND'):
            continue
        expected = expected_side(level, name)
        for port in pin['ports']:
            side = edge_of(port['box'], die)
            if side != expected[0]:
                wrong.append(f'{name} on the {side} edge, not {expected[0]}')
            elif expected[1] is not None:
                middle = (port['box'][1] + port['box'][3]) / 2
                low, high = expected[1]
                if not low * height <= middle - die[1] <= high * height:
                    wrong.append(f'{name} outside its half of the {side} edge')
    report.check('pin_sides', not wrong, '; '.join(wrong[:5]) if wrong else
                 f'{sum(1 for p in layout["pins"].values() if p["use"] == "SIGNAL")} signal pins on their edges')

    # routing layers: settings, signal pins
    top_layer = settings['signal_layers'].split('-')[-1]
    report.check('signal_layers', top_layer == TOP_SIGNAL_LAYER,
                 f"flow routes signals on {settings['signal_layers']}")
    high = [f"{name} on {port['layer']}" for name, pin in layout['pins'].items()
            if pin['use'] == 'SIGNAL' for port in pin['ports'] if port['layer'] not in SIGNAL_LAYERS]
    report.check('pin_layers', not high, '; '.join(high[:5]) if high else 'signal pins on Metal1 to Metal5')

    # supply pins and taps
    supplies = {name: pin for name, pin in layout['pins'].items() if pin['use'] in ('POWER', 'GROUND')}
    if level == 'fennel_dma':
        layers = {port['layer'] for pin in supplies.values() for port in pin['ports']}
        report.check('supply_pins', set(supplies) == {'VDD_SW', 'VSS'} and layers == {'TopMetal1'},
                     f"{', '.join(sorted(supplies))} on {', '.join(sorted(layers))}")
    else:
        counts = {name: sum(1 for port in pin['ports'] if port['layer'] == 'TopMetal2')
                  for name, pin in supplies.items()}
        ok = all(counts.get(net, 0) == count for net, count in TAPS[level].items()) and 'VSS' in counts
        report.check('supply_taps', ok, ', '.join(f'{net} {count}' for net, count in sorted(counts.items())) +
                     ' TopMetal2 taps')

    # TopMetal2 spacing of wide lines
    report_tm2(report, layout)

    # scan: every flop swapped, chains once stitched
    return check_scan(report, level, layout)


def expected_side(level, name):
    """Edge of a signal pin and, on the west edge of the top, the share of its height."""
    if re.match(r'(dma[0-3]_|mem_)', name) and not name.startswith('mem_error'):
        return ('east', None)
    if level == 'fennel_scu':
        if name.startswith('core0_'):
            return ('west', (0.0, 0.5))
        if name.startswith('core1_'):
            return ('west', (0.5, 1.0))
        return ('north', None)
    if re.match(r'(lk_|fwd_|cl_|evchk)', name):
        return ('west', None)
    return ('north', None)


def edge_of(box, die):
    distances = {
        'west': box[0] - die[0], 'east': die[2] - box[2],
        'south': box[1] - die[1], 'north': die[3] - box[3],
    }
    return min(distances, key=distances.get)


def report_tm2(report, layout):
    lines = [s for s in layout['shapes'] if s['layer'] == 'TopMetal2']
    lines += [{'net': name, 'layer': 'TopMetal2', 'box': port['box']}
              for name, pin in layout['pins'].items() for port in pin['ports'] if port['layer'] == 'TopMetal2']
    faults = []
    for i, a in enumerate(lines):
        for b in lines[i + 1:]:
            wide = min(a['box'][2] - a['box'][0], a['box'][3] - a['box'][1]) > TM2_WIDE or \
                min(b['box'][2] - b['box'][0], b['box'][3] - b['box'][1]) > TM2_WIDE
            if not wide or overlap(a['box'], b['box']):
                continue
            x_run = min(a['box'][2], b['box'][2]) - max(a['box'][0], b['box'][0])
            y_run = min(a['box'][3], b['box'][3]) - max(a['box'][1], b['box'][1])
            if x_run > TM2_RUN:
                gap = max(a['box'][1], b['box'][1]) - min(a['box'][3], b['box'][3])
            elif y_run > TM2_RUN:
                gap = max(a['box'][0], b['box'][0]) - min(a['box'][2], b['box'][2])
            else:
                continue
            if 0 < gap < TM2_SPACING:
                faults.append(f"{a['net']} and {b['net']} {gap:.2f} um apart at "
                              f"({a['box'][0]:.1f}, {a['box'][1]:.1f})")
    report.check('tm2_spacing', not faults, '; '.join(faults[:5]) if faults else
                 f'{len(lines)} TopMetal2 shapes, wide lines at least {TM2_SPACING} um apart over {TM2_RUN} um')


def check_scan(report, level, layout):
    """Scan flops and the level's own chains; returns the chain lengths, or None before stitching."""
    components = layout['components']
    flops = {name for name, c in components.items() if c['master'].startswith('sg13g2_sdf')}
    plain = [name for name, c in components.items() if c['master'] in PLAIN_FLOPS]
    report.check('scan_flops', not plain, f'{len(plain)} flops without scan' if plain else
                 f'{len(flops)} scan flops, no plain flop')
    pin_net = {}
    for net, connections in layout['nets'].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    masters = {name: c['master'] for name, c in components.items()}

    def through(inst, pin):
        """Output pin and inversion of a buffer, delay cell or inverter, for the repair's repeaters."""
        master = masters.get(inst, '')
        if pin == 'A' and master.startswith(('sg13g2_buf_', 'sg13g2_dlygate')):
            return 'X', False
        if pin == 'A' and master.startswith('sg13g2_inv_'):
            return 'Y', True
        return None, False

    def source(net):
        """The net behind the repeaters that drive this one, if the polarity holds."""
        inverted = False
        for _ in range(100):
            drivers = [inst for inst, pin in layout['nets'].get(net, ()) if pin in ('X', 'Y')
                       and through(inst, 'A')[0] == pin]
            if not drivers:
                return None if inverted else net
            inverted ^= through(drivers[0], 'A')[1]
            net = pin_net.get((drivers[0], 'A'))
        return None

    def loads(net):
        """Pins that a net reaches through repeaters with its polarity."""
        found, frontier, seen = [], [(net, False)], set()
        while frontier:
            current, inverted = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in layout['nets'].get(current, ()):
                out, flips = through(inst, pin)
                if out:
                    frontier.append((pin_net.get((inst, out)), inverted ^ flips))
                elif not inverted:
                    found.append((inst, pin))
        return found

    enables = [name for name in flops if source(pin_net.get((name, 'SCE'))) != 'scan_en']
    report.check('scan_enable', not enables, f'{len(enables)} scan flops off scan_en, such as {enables[0]}'
                 if enables else 'every scan flop on scan_en, directly or through buffers')
    looped = [name for name in flops if source(pin_net.get((name, 'SCD'))) == pin_net.get((name, 'Q'))]
    if len(looped) == len(flops):
        report.item('SKIP', 'chain_paths', f'not judged: the chains are not stitched yet, every scan input of '
                    f'the {len(flops)} flops loops to its own Q')
        return None

    # each chain from scan_in[i] through scan flops to scan_out[i]
    chains = {}
    faults = []
    on_chain = set()
    for name, pin in sorted(layout['pins'].items()):
        match = re.match(r'scan_in\[(\d+)\]$', name)
        if not match:
            continue
        chain = []
        net = pin['net']
        while True:
            following = [inst for inst, pin_name in loads(net) if pin_name == 'SCD' and inst in flops]
            if not following or following[0] in on_chain:
                break
            chain.append(following[0])
            on_chain.add(following[0])
            net = pin_net.get((following[0], 'Q'))
        if not chain:
            continue
        end = f'scan_out[{match.group(1)}]'
        if ('PIN', end) not in loads(net):
            faults.append(f'the chain from {name} does not end at {end}')
        if 'stage_1' in chain[-1]:
            faults.append(f'the chain from {name} ends on a synchronizer\'s first stage, {chain[-1]}')
        chains[name] = len(chain)
    missing = len(flops) - len(on_chain)
    if missing:
        faults.append(f'{missing} scan flops on no chain')
    lengths = sorted(chains.values())
    report.check('chain_paths', not faults, '; '.join(faults[:5]) if faults else
                 f'{len(chains)} chains of {lengths[0]} to {lengths[-1]} flops hold all {len(flops)} scan flops')
    return lengths


def spoil(layout, level):
    """A copy with one planted fault of each kind that the checks look for."""
    bad = copy.deepcopy(layout)
    planted = []
    blocks = [name for name, c in sorted(bad['components'].items()) if c['master'] in SRAMS]
    first, second = bad['components'][blocks[0]], bad['components'][blocks[1]]
    first['orient'] = 'E'
    planted.append('macro/' + blocks[0])
    second['y'] = first['y'] + 10.0
    second['x'] = first['x'] + 5.0
    planted.append('channels')
    cell = next(name for name, c in sorted(bad['components'].items()) if c['master'].startswith('sg13g2_'))
    bad['components'][cell]['x'] = first['x'] + 1.0
    bad['components'][cell]['y'] = first['y'] - 2.0
    planted.append('halos')
    port = next(name for name in sorted(bad['pins']) if name.startswith('dma0_'))
    for item in bad['pins'][port]['ports']:
        width = item['box'][2] - item['box'][0]
        item['box'] = (bad['die'][0], item['box'][1], bad['die'][0] + width, item['box'][3])
    planted.append('pin_sides')
    plain = next(name for name, c in sorted(bad['components'].items()) if c['master'].startswith('sg13g2_sdfrbpq_1'))
    bad['components'][plain]['master'] = 'sg13g2_dfrbpq_1'
    planted.append('scan_flops')
    return bad, planted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--plan', required=True)
    parser.add_argument('--settings', required=True)
    parser.add_argument('--kit', required=True)
    parser.add_argument('--platform', required=True)
    parser.add_argument('--partition-lef', required=True)
    parser.add_argument('--dma', required=True, help='placed DEF of fennel_dma')
    parser.add_argument('--scu', required=True, help='placed DEF of fennel_scu')
    parser.add_argument('--spoiled', action='store_true',
                        help='check copies with planted faults instead, and pass only if each is found')
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    settings = settings_values(args.settings)
    macros = lef_macros([os.path.join(args.platform, 'lef/sg13g2_stdcell.lef')] +
                        [os.path.join(args.kit, f'sg13g2_sram/lef/{sram}.lef') for sram in SRAMS] +
                        [args.partition_lef])
    missing = [name for name, macro in macros.items() if macro['size'] is None]
    if missing:
        sys.exit(f'check_floorplan: no size for {", ".join(missing)}')

    results = []
    chains = []
    for level, path in (('fennel_dma', args.dma), ('fennel_scu', args.scu)):
        layout = parse_def(path)
        planted = []
        if args.spoiled:
            layout, planted = spoil(layout, level)
        report = Report(f'{level} (spoiled)' if args.spoiled else level)
        chains.append(check_level(report, level, layout, plan, macros, settings))
        missed = [name for name in planted if not any(f == name or f.startswith(name) for f in report.failed)]
        results.append((report, missed))

    # chains of both levels together
    report = Report('both levels')
    if None in chains:
        report.item('SKIP', 'chains', 'not judged until both levels are stitched')
    else:
        lengths = sorted(chains[0] + chains[1])
        spread = lengths[-1] / lengths[0] - 1
        report.check('chains', len(lengths) == CHAINS and spread <= CHAIN_BALANCE,
                     f'{len(lengths)} chains ({len(chains[0])} in the partition, {len(chains[1])} at the top) '
                     f'of {lengths[0]} to {lengths[-1]} flops, {spread:.1%} apart, target {CHAINS} within '
                     f'{CHAIN_BALANCE:.0%}')
    results.append((report, []))

    passed = sum(report.counts['PASS'] for report, _ in results)
    failed = sum(report.counts['FAIL'] for report, _ in results)
    skipped = sum(report.counts['SKIP'] for report, _ in results)
    if args.spoiled:
        missed = [f'{report.title} {name}' for report, names in results for name in names]
        for line in missed:
            print(f'MISSED planted fault {line}')
        print(f'spoiled copies: {failed} checks failed as they should, {len(missed)} planted faults missed')
        sys.exit(1 if missed else 0)
    print(f'{passed} passed, {failed} failed, {skipped} skipped')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
