#!/usr/bin/env python3
"""The kit's full rule decks on windows cut from each level's final GDS.

Sign-off's DRC runs the kit's main deck on each whole layout and leaves the deck of extra rules out at
this size. This check cuts from each level's final GDS a band round every edge of every macro placed in
its top cell (the kit SRAMs, and at the top the partition; the partition's own macros are checked in the
partition's run, whose cell the top places unchanged). A band reaches IN um inside the edge and OUT um
outside it, so every macro corner, the gap between the backs of each pair and the row ends beside the
halos fall in one. The bands are cut in squares of TILE um, a window each, with a border of BORDER um,
wider than the decks' longest distance rule (LU.a and LU.b, 20 um), so that markers made by the cut lie
in the border only; they are not counted. The kit's DRC runner checks each window with its main deck
and its deck of extra rules (density off: no metal fill is drawn), the windows side by side, and every
marker that reaches a band of its window counts, once where two windows report it.

The check fails on any counted marker, and does not pass when the runner can't run, ends with an error
or leaves no report of either deck. --spoiled moves the upper macro of one back-to-back pair of each
level down to SPOILED_GAP above its lower one, cuts that seam alone and passes only if NW.b or M2.b
markers are found on it at both levels.
"""
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ET

import klayout.db as db

SRAMS = ('RM_IHPSG13_1P_256x32_c2_bm_bist', 'RM_IHPSG13_2P_256x32_c2_bm_bist')
PARTITION = 'fennel_dma'
PR_BOUNDARY = (189, 4)
IN = 3.0
OUT = 10.0
BORDER = 25.0
# The runner's words: its log of the extra rules, the decks' completion lines, and its report of violations,
# written as errors
EXTRA_LOG = re.compile(r'_sg13g2_maximal\.log$')
EXTRA_DONE = r'KLayout DRC run for maximum ruleSet completed'
MAIN_DONE = r"KLayout DRC run for tables '[^']*' completed"
FOUND = 'Violations were detected in the layout'
BENIGN = r'Violations were detected in the layout|Violated rules are|\|\s*=+\s*$'
SPOILED_RULES = ('NW.b', 'M2.b')
# the gap that the bad input leaves between the backs of one pair
SPOILED_GAP = 0.1
# processes of one runner, and threads of each deck (the runner hands its density threads to every deck);
# the windows run side by side, one a thread
DECK_PROCESSES = 1
# side of a window's square of bands
TILE = 400.0


def outline(layout, cell):
    """Box of a cell: its placement boundary where drawn, else its extent."""
    index = layout.find_layer(*PR_BOUNDARY)
    if index is not None:
        box = cell.dbbox_per_layer(index)
        if not box.empty():
            return box
    return cell.dbbox()


def macros(layout, top):
    """The kit SRAMs and the partition placed in the top cell, with their boxes in um.

    At the top the partition's own macros are left to the partition's run, which reads the same cell."""
    found = []
    for inst in top.each_inst():
        name = inst.cell.name
        if name in SRAMS or (name == PARTITION and top.name != PARTITION):
            found.append((name, inst, outline(layout, inst.cell).transformed(inst.dcplx_trans)))
    return found


def bands(box, die):
    """The four bands round one macro box, clipped to the die."""
    left, bottom, right, top = box.left, box.bottom, box.right, box.top
    pieces = [db.DBox(left - OUT, bottom - OUT, right + OUT, bottom + IN),
              db.DBox(left - OUT, top - IN, right + OUT, top + OUT),
              db.DBox(left - OUT, bottom + IN, left + IN, top - IN),
              db.DBox(right - IN, bottom + IN, right + OUT, top - IN)]
    return [piece & die for piece in pieces if not (piece & die).empty()]


def pairs(found):
    """Back-to-back pairs of kit SRAMs: same column, the gap between them under one halo."""
    result = []
    srams = [(index, box) for index, (name, _, box) in enumerate(found) if name in SRAMS]
    for i, (index_a, a) in enumerate(srams):
        for index_b, b in srams[i + 1:]:
            if abs(a.left - b.left) < 1e-3 and abs(a.right - b.right) < 1e-3:
                lower, upper = (a, b) if a.bottom < b.bottom else (b, a)
                if -1e-3 < upper.bottom - lower.top < 8.0:
                    result.append((index_a, index_b, lower, upper))
    return result


def tiles(cores, die, unit):
    """The bands cut into windows of at most TILE um a side, so that the runners share the work."""
    union = db.Region()
    for core in cores:
        union.insert(core.to_itype(unit))
    union.merge()
    result = []
    step = int(round(TILE / unit))
    box = union.bbox()
    for x in range(box.left, box.right, step):
        for y in range(box.bottom, box.top, step):
            piece = union & db.Region(db.Box(x, y, min(x + step, box.right), min(y + step, box.top)))
            if not piece.is_empty():
                result.append((f'tile_{x * unit:.0f}_{y * unit:.0f}', [p.bbox().to_dtype(unit) for p in piece.each()]))
    return result


def spoil(layout, top):
    """Move the upper macro of the first pair in the top cell down to SPOILED_GAP above its lower one; returns the seam."""
    found = macros(layout, top)
    for _, _, lower, upper in pairs(found):
        gap = upper.bottom - lower.top
        if gap < SPOILED_GAP + 1e-3:
            continue
        for _, inst, box in found:
            if box == upper:
                inst.transform(db.DTrans(0, -(gap - SPOILED_GAP)))
                return db.DBox(lower.left, lower.top - 1.0, lower.right, lower.top + 1.0)
    return None


def cut(layout, top, cores, die, name, path):
    """Write the union of the cores with their borders as one cell, clipped from the top cell."""
    windows = db.Region()
    unit = layout.dbu
    for core in cores:
        windows.insert((core.enlarged(BORDER, BORDER) & die).to_itype(unit))
    windows.merge()
    boxes = []
    for polygon in windows.each():
        for piece in db.Region(polygon).decompose_trapezoids_to_region().each():
            boxes.append(piece.bbox())
    clipped = layout.multi_clip(top.cell_index(), boxes)
    holder = layout.create_cell(name)
    for index in clipped:
        holder.insert(db.CellInstArray(index, db.Trans()))
    options = db.SaveLayoutOptions()
    options.select_cell(holder.cell_index())
    layout.write(path, options)
    return windows.area() * unit * unit


def markers(run_dir):
    """Every marker of every report the runner wrote: (report, rule, box in um)."""
    found = []
    reports = sorted(name for name in os.listdir(run_dir) if name.endswith('.lyrdb'))
    number = re.compile(r'-?\d+(?:\.\d+)?(?:e-?\d+)?')
    for name in reports:
        root = ET.parse(os.path.join(run_dir, name)).getroot()
        items = root.find('items')
        for item in (items if items is not None else []):
            rule = (item.findtext('category') or '').strip().strip("'")
            values = item.find('values')
            coords = []
            for value in (values if values is not None else []):
                text = value.text or ''
                body = text.split(':', 1)[1] if ':' in text else text
                coords += [float(v) for v in number.findall(body)]
            if len(coords) < 2:
                raise ValueError(f'{name}: a marker of {rule} has no coordinates: {ET.tostring(item)[:200]!r}')
            xs, ys = coords[0::2], coords[1::2]
            found.append((name, rule, db.DBox(min(xs), min(ys), max(xs), max(ys))))
    return reports, found


def prepare(level, gds, args, work):
    """Cut the level's windows; returns (jobs, notes, spoiled seam, failures)."""
    failures = []
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    die = top.dbbox()
    seam = None
    if args.spoiled:
        seam = spoil(layout, top)
        if seam is None:
            failures.append('no back-to-back pair with a gap in the top cell to spoil')
            return [], [], None, failures
    found = macros(layout, top)
    if not found:
        failures.append('no macro found in the top cell')
        return [], [], None, failures
    notes = [f'{len(found)} macros ({", ".join(sorted(set(name for name, _, _ in found)))})']
    for _, _, lower, upper in pairs(found):
        notes.append(f'pair gap {upper.bottom - lower.top:.3f} um at x {lower.left:.2f} to {lower.right:.2f}, '
                     f'y {lower.top:.2f}')
    # the spoiled run cuts the planted seam alone
    cores = [seam.enlarged(OUT, IN)] if seam is not None else [band for _, _, box in found for band in bands(box, die)]
    todo = tiles(cores, die, layout.dbu)
    jobs = []
    area = 0.0
    for name, window in todo:
        path = os.path.join(work, name, 'windows.gds')
        os.makedirs(os.path.dirname(path), exist_ok=True)
        cell = f'DRC_WINDOWS_{name}'
        area += cut(layout, top, window, die, cell, path)
        jobs.append((level, name, cell, path, window, layout.dbu))
    notes.append(f'{len(cores)} bands in {len(todo)} windows of up to {TILE:.0f} um with a {BORDER:.0f} um border, '
                 f'{area / 1e6:.3f} mm2 cut, in {work}')
    return jobs, notes, seam, failures


def run(job, args):
    """Both decks on one window; returns (markers counted, markers in all, reports, failures)."""
    level, name, cell, path, cores, unit = job
    work = os.path.dirname(path)
    run_dir = os.path.join(work, 'run')
    shutil.rmtree(run_dir, ignore_errors=True)
    os.makedirs(run_dir)
    command = [args.python, os.path.join(args.decks, 'run_drc.py'), f'--path={path}', f'--topcell={cell}',
               f'--run_dir={run_dir}', f'--mp={DECK_PROCESSES}', '--no_density', '--density_thr=1']
    failures = []
    log_path = os.path.join(work, 'run_drc.log')
    with open(log_path, 'w') as log:
        log.write(' '.join(command) + '\n')
        log.flush()
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work).returncode
    # The runner exits with 1 where it finds violations, and a window always has some in its border.
    text = open(log_path).read()
    if status not in (0, 1) or (status == 1 and FOUND not in text):
        failures.append(f'{name}: the runner exited with {status} (see {log_path})')
    for line in text.splitlines():
        if re.search(r'\b(ERROR|Error|Traceback)\b', line) and not re.search(BENIGN, line):
            failures.append(f'{name}: runner log: {line.strip()[:200]}')
            break
    # each deck's own log ends with its completion line
    logs = [log for log in sorted(os.listdir(run_dir)) if log.endswith('.log') and not log.startswith('drc_run_')]
    extra = [log for log in logs if EXTRA_LOG.search(log)]
    main = [log for log in logs if not EXTRA_LOG.search(log)]
    for deck, found, done in (('extra rules', extra, EXTRA_DONE), ('main deck', main, MAIN_DONE)):
        if not found:
            failures.append(f'{name}: no log of the {deck}')
        for log in found:
            if not re.search(done, open(os.path.join(run_dir, log)).read()):
                failures.append(f'{name}: the {deck} did not complete ({log})')
    try:
        reports, items = markers(run_dir)
    except (ET.ParseError, ValueError) as error:
        return [], 0, [], failures + [f'{name}: a report could not be read: {error}']
    if not reports:
        failures.append(f'{name}: no report')
    core_region = db.Region()
    for core in cores:
        core_region.insert(core.to_itype(unit))
    core_region.merge()
    counted = [(report, rule, box) for report, rule, box in items
               if not db.Region(box.enlarged(0.001, 0.001).to_itype(unit)).interacting(core_region).is_empty()]
    return counted, len(items), reports, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--layout', default='build/layout')
    parser.add_argument('--decks', required=True, help="folder of the kit's run_drc.py")
    parser.add_argument('--out', default='build/checks/drc_windows')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--python', default=sys.executable)
    parser.add_argument('--spoiled', action='store_true')
    parser.add_argument('--levels', nargs='+', default=[PARTITION, 'fennel_scu'])
    args = parser.parse_args()

    out = os.path.abspath(args.out + ('_spoiled' if args.spoiled else ''))
    levels = args.levels
    unrun = []
    prepared = {}
    for level in levels:
        gds = os.path.join(args.layout, level, 'final.gds')
        if not os.path.exists(gds):
            unrun.append(f'{level}: no {gds}')
            continue
        work = os.path.join(out, level)
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        prepared[level] = prepare(level, os.path.abspath(gds), args, work)

    # the windows side by side
    jobs = [job for level in prepared for job in prepared[level][0]]
    with concurrent.futures.ThreadPoolExecutor(max(1, args.threads // DECK_PROCESSES)) as pool:
        results = dict(zip([(job[0], job[1]) for job in jobs], pool.map(lambda job: run(job, args), jobs)))

    failed = 0
    missed = []
    for level in levels:
        if level not in prepared:
            continue
        level_jobs, notes, seam, failures = prepared[level]
        counted = []
        total = 0
        seen = set()
        for job in level_jobs:
            job_counted, job_total, reports, job_failures = results[(level, job[1])]
            for report, rule, box in job_counted:
                key = (rule, round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))
                if key not in seen:
                    seen.add(key)
                    counted.append((report, rule, box))
            total += job_total
            failures = failures + job_failures
            notes.append(f'{job[1]}: {len(reports)} reports read, {job_total} markers, {len(job_counted)} in the bands')
        for note in notes:
            print(f'{level}: {note}')
        for failure in failures:
            print(f'FAIL {level}: {failure}')
        unrun += [f'{level}: {failure}' for failure in failures]
        rules = {}
        for _, rule, box in counted:
            rules.setdefault(rule, []).append(box)
        for rule, boxes in sorted(rules.items()):
            where = '; '.join(f'({b.center().x:.3f}, {b.center().y:.3f})' for b in boxes[:3])
            print(f'FAIL {level} {rule}: {len(boxes)} markers, at {where}{" and more" if len(boxes) > 3 else ""}')
        if not failures:
            print(f'{"PASS" if not counted else "FAIL"} {level}: {len(counted)} markers in the bands, '
                  f'{total - len(counted)} only in the border')
        failed += 1 if counted else 0
        if args.spoiled:
            hits = sorted(set(rule for _, rule, box in counted if rule in SPOILED_RULES and box.overlaps(seam)))
            print(f'{level}: planted seam found by {", ".join(hits) or "no rule"}')
            if not hits:
                missed.append(level)
    if unrun:
        print('NOT RUN: ' + '; '.join(unrun))
        sys.exit(2)
    if args.spoiled:
        print(f'spoiled layout: {len(missed)} planted faults missed')
        sys.exit(1 if missed else 0)
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
