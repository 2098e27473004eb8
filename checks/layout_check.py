#!/usr/bin/env python3
"""TopMetal2 spacing of wide lines and the top's supply taps, on each level's final layout."""
import argparse
import os
import re
import sys

import klayout.db as db

# the kit's TM2.bR: lines wider than 5 um keep 5 um to TopMetal2 where they run side by side for over 50 um
WIDE = 5.0
SPACING = 5.0
RUN = 50.0
TAPS = {'VDD': 6, 'VDD_SW': 4}

# GDS layers of TopMetal2, as the flow's layer map writes them
TM2_DRAWING = (134, 0)
TM2_PIN = (134, 2)
TM2_FILL = (134, 22)
TM2_TEXT = (134, 25)


def final_layout(layout_dir, level):
    for name in ('final.gds', 'final.def', '5_place.def'):
        path = os.path.join(layout_dir, level, name)
        if os.path.exists(path):
            return path
    return None


def load(path, platform, kit, partition_lef):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if path.endswith('.def'):
        config = options.lefdef_config
        config.map_file = os.path.join(platform, 'sg13g2.map')
        config.lef_files = [os.path.join(platform, 'lef/sg13g2_tech.lef'), os.path.join(platform, 'lef/sg13g2_stdcell.lef'),
                            os.path.join(kit, 'sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef'),
                            os.path.join(kit, 'sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef')]
        if partition_lef and os.path.exists(partition_lef):
            config.lef_files = list(config.lef_files) + [partition_lef]
        config.read_lef_with_def = False
    layout.read(path, options)
    return layout


def region(layout, *layers):
    found = db.Region()
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is not None:
            found.insert(layout.top_cell().begin_shapes_rec(index))
    return found.merged()


def spacing_faults(layout, metal):
    """Edge pairs closer than SPACING over more than RUN, where one side belongs to a line wider than WIDE."""
    unit = layout.dbu
    half = int(round(WIDE / 2 / unit))
    wide = metal.sized(-half).sized(half) & metal
    pairs = metal.space_check(int(round(SPACING / unit)), False, db.Metrics.Projection, None,
                              int(round(RUN / unit)) + 1, None)
    faults = []
    for pair in pairs.each():
        touch = db.Region(pair.first.bbox().enlarged(1, 1)) + db.Region(pair.second.bbox().enlarged(1, 1))
        if not wide.interacting(touch).is_empty():
            faults.append(pair)
    return faults


def closest_wide_gap(layout, metal):
    """Smallest gap between a wide line and other TopMetal2 over a run of more than RUN, up to 4 times SPACING."""
    unit = layout.dbu
    half = int(round(WIDE / 2 / unit))
    wide = metal.sized(-half).sized(half) & metal
    pairs = metal.space_check(int(round(4 * SPACING / unit)), False, db.Metrics.Projection, None,
                              int(round(RUN / unit)) + 1, None)
    gaps = [pair.distance() * unit for pair in pairs.each()
            if not wide.interacting(db.Region(pair.first.bbox().enlarged(1, 1))
                                    + db.Region(pair.second.bbox().enlarged(1, 1))).is_empty()]
    return min(gaps) if gaps else None


def taps(layout, partition_box):
    """TopMetal2 pin shapes by the net named on them, and those of VDD_SW outside the partition."""
    pins = region(layout, TM2_PIN)
    texts = db.Texts()
    for layer in (TM2_TEXT, TM2_PIN):
        index = layout.find_layer(*layer)
        if index is not None:
            texts.insert(db.Texts(layout.top_cell().begin_shapes_rec(index)))
    counts, outside = {}, []
    for polygon in pins.each():
        names = {text.string for text in texts.each() if polygon.inside(text.position())
                 or polygon.bbox().contains(text.position())}
        for name in names:
            counts[name] = counts.get(name, 0) + 1
            if name == 'VDD_SW' and partition_box is not None and not polygon.bbox().inside(partition_box):
                outside.append(polygon.bbox())
    return counts, outside


def partition_box(layout, path=None, partition_lef=None):
    """Outline of u_dma: the instance in a GDS, or its DEF placement and LEF size."""
    if path is None or not path.endswith('.def'):
        for instance in layout.top_cell().each_inst():
            if instance.cell.name == 'fennel_dma':
                return instance.bbox()
        return None
    if not partition_lef or not os.path.exists(partition_lef):
        return None
    size = re.search(r'MACRO fennel_dma\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', open(partition_lef).read(), re.S)
    text = open(path).read()
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    placed = re.search(r'-\s+u_dma\s+fennel_dma\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)', text)
    if not (size and units and placed):
        return None
    scale = 1.0 / (int(units.group(1)) * layout.dbu)
    width, height = (float(value) * int(units.group(1)) for value in size.groups())
    if placed.group(3) in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    x, y = int(placed.group(1)), int(placed.group(2))
    return db.Box(int(x * scale), int(y * scale), int((x + width) * scale), int((y + height) * scale))


def spoil(layout, metal, box):
    """Plant a 3 um line 2 um beside a wide line over 80 um, and move one VDD_SW tap off the partition."""
    unit = layout.dbu
    wide = metal.sized(-int(round(WIDE / 2 / unit))).sized(int(round(WIDE / 2 / unit))) & metal
    line = next(iter(wide.each())).bbox()
    horizontal = line.width() > line.height()
    gap, width, run = (int(round(value / unit)) for value in (2.0, 3.0, 80.0))
    if horizontal:
        planted = db.Box(line.left, line.top + gap, line.left + run, line.top + gap + width)
    else:
        planted = db.Box(line.right + gap, line.bottom, line.right + gap + width, line.bottom + run)
    drawing = layout.layer(*TM2_DRAWING)
    layout.top_cell().shapes(drawing).insert(planted)
    moved = False
    text_layer = layout.find_layer(*TM2_TEXT)
    pin_layer = layout.find_layer(*TM2_PIN)
    if text_layer is not None and pin_layer is not None and box is not None:
        for shape in layout.top_cell().shapes(text_layer).each():
            if shape.is_text() and shape.text_string == 'VDD_SW':
                shift = db.Trans(db.Vector(0, box.top - shape.text_pos.y + int(round(60.0 / unit))))
                shape.transform(shift)
                for pin in layout.top_cell().shapes(pin_layer).each():
                    if pin.bbox().contains(shape.text_pos - shift.disp):
                        pin.transform(shift)
                moved = True
                break
    return planted, moved


def check_level(level, path, args):
    partition_lef = os.path.join(args.layout, 'fennel_dma', 'fennel_dma.lef') if level == 'fennel_scu' else None
    layout = load(path, args.platform, args.kit, partition_lef)
    metal = region(layout, TM2_DRAWING, TM2_PIN, TM2_FILL)
    planted = moved = None
    box = partition_box(layout, path, partition_lef)
    if args.spoiled and level == 'fennel_scu':
        planted, moved = spoil(layout, metal, box)
        metal = region(layout, TM2_DRAWING, TM2_PIN, TM2_FILL)
    results = []

    faults = spacing_faults(layout, metal)
    unit = layout.dbu
    if faults:
        where = '; '.join(f'{pair.distance() * unit:.2f} um apart at ({pair.first.p1.x * unit:.1f}, '
                          f'{pair.first.p1.y * unit:.1f})' for pair in faults[:4])
        results.append(('tm2_spacing', False, f'{len(faults)} places where wide TopMetal2 comes within {SPACING} um '
                                              f'over more than {RUN} um: {where}'))
    elif metal.is_empty():
        results.append(('tm2_spacing', True, 'no TopMetal2 in this level'))
    else:
        gap = closest_wide_gap(layout, metal)
        closest = f', the closest {gap:.2f} um apart' if gap is not None else ''
        results.append(('tm2_spacing', True, f'{metal.count()} TopMetal2 shapes, wide lines at least {SPACING} um '
                                             f'from other TopMetal2 where they run side by side for over {RUN} um'
                                             f'{closest}'))

    if level == 'fennel_scu':
        counts, outside = taps(layout, box)
        text = ', '.join(f'{net} {counts.get(net, 0)} (target {count})' for net, count in TAPS.items())
        ok = all(counts.get(net, 0) == count for net, count in TAPS.items()) and counts.get('VSS', 0) > 0
        results.append(('supply_taps', ok, f'TopMetal2 taps: {text}, VSS {counts.get("VSS", 0)}'))
        if box is None:
            results.append(('vdd_sw_taps', False, 'the partition fennel_dma is not placed in the top'))
        else:
            results.append(('vdd_sw_taps', not outside,
                            f'{len(outside)} VDD_SW taps outside the partition' if outside else
                            f'every VDD_SW tap over the partition ({box.left * unit:.0f}, {box.bottom * unit:.0f}) '
                            f'to ({box.right * unit:.0f}, {box.top * unit:.0f})'))
    planted_faults = []
    if planted is not None:
        planted_faults.append('tm2_spacing')
    if moved:
        planted_faults.append('vdd_sw_taps')
    return results, planted_faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--layout', default='build/layout')
    parser.add_argument('--platform', required=True)
    parser.add_argument('--kit', required=True)
    parser.add_argument('--spoiled', action='store_true',
                        help='plant a spacing fault and a misplaced tap in the top, and pass only if both are found')
    args = parser.parse_args()

    failed, missed, unrun = 0, [], 0
    for level in ('fennel_dma', 'fennel_scu'):
        path = final_layout(args.layout, level)
        if path is None:
            print(f'FAIL {level}: no final.gds, final.def or 5_place.def in {os.path.join(args.layout, level)}')
            unrun += 1
            continue
        stage = 'final layout' if 'final' in os.path.basename(path) else 'placed DEF, as no routed layout exists yet'
        print(f'{level}: {path} ({stage})')
        results, planted = check_level(level, path, args)
        if args.spoiled and level == 'fennel_scu' and len(planted) != 2:
            print(f'FAIL {level}: the faults could not be planted')
            unrun += 1
        for name, ok, text in results:
            print(f'{"PASS" if ok else "FAIL"} {level} {name}: {text}')
            failed += 0 if ok else 1
        missed += [f'{level} {name}' for name in planted if all(ok or n != name for n, ok, _ in results)]
    if unrun:
        sys.exit(2)
    if args.spoiled:
        for item in missed:
            print(f'MISSED planted fault {item}')
        print(f'spoiled layout: {len(missed)} planted faults missed')
        sys.exit(1 if missed else 0)
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
