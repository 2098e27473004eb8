#!/usr/bin/env python3
"""Manifest of the hand-off folder: each file with its level, kind, source and checksum."""
import argparse
import hashlib
import os
import subprocess
import sys

# kind and source of each file, by the end of its name
KINDS = [
    ('.gds', 'GDS', 'routed ECO stage (final.def) with the cells\' layouts'),
    ('.lef', 'abstract', 'views at the slow corner, from 10_eco.odb'),
    ('_slow.lib', 'timing model, slow corner', 'views, a session of its own, from 10_eco.odb'),
    ('_typ.lib', 'timing model, typical corner', 'views, a session of its own, from 10_eco.odb'),
    ('_fast.lib', 'timing model, fast corner', 'views, a session of its own, from 10_eco.odb'),
    ('_slow.spef', 'parasitics, slow corner (capacitance x1.12)', 'views, from 10_eco.odb'),
    ('_typ.spef', 'parasitics, typical corner', 'views, from 10_eco.odb'),
    ('_fast.spef', 'parasitics, fast corner (capacitance x0.88)', 'views, from 10_eco.odb'),
    ('_func.sdc', 'constraints, func', 'view_sdc.tcl on 10_eco.odb'),
    ('_dma_off.sdc', 'constraints, dma_off', 'view_sdc.tcl on 10_eco.odb'),
    ('_shift.sdc', 'constraints, shift', 'view_sdc.tcl on 10_eco.odb'),
    ('.upf', 'power intent', 'upf/ of the commit'),
    ('.v', 'netlist', 'view_sdc.tcl on 10_eco.odb'),
    ('isolation_report.csv', 'isolation: every partition output and its clamp', 'make isolation-check'),
    ('isolation_summary.txt', 'isolation summary', 'make isolation-check'),
    ('clock_tree_cells.csv', 'always-on clock tree cells and supplies', 'make always-on-clock-check'),
    ('always_on_clock_summary.txt', 'always-on clock summary', 'make always-on-clock-check'),
    ('.voltage.csv', 'static IR drop by node', 'sign-off ir check'),
]


def kind_of(name):
    for end, kind, source in KINDS:
        if name.endswith(end):
            return kind, source
    return None, None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--folder', required=True)
    parser.add_argument('--run', required=True)
    parser.add_argument('--expect', nargs='+', required=True, help='files that must be present, relative to the folder')
    args = parser.parse_args()

    commit = subprocess.run(['git', 'rev-parse', '--short', 'HEAD'], capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(['git', 'status', '--porcelain', '--untracked-files=no'], capture_output=True,
                           text=True).stdout.strip()
    if not commit:
        sys.exit('handoff manifest: no commit to name')
    commit_text = commit + (' with changes in the working tree' if dirty else '')

    missing = [name for name in args.expect if not os.path.isfile(os.path.join(args.folder, name))]
    if missing:
        sys.exit('handoff manifest: missing ' + ', '.join(missing))

    rows = []
    for root, _, files in os.walk(args.folder):
        for name in sorted(files):
            if name == 'MANIFEST.csv':
                continue
            path = os.path.join(root, name)
            relative = os.path.relpath(path, args.folder)
            kind, source = kind_of(name)
            if kind is None:
                sys.exit(f'handoff manifest: {relative} is of no known kind')
            rows.append((relative, kind, source, os.path.getsize(path), sha256(path)))

    with open(os.path.join(args.folder, 'MANIFEST.csv'), 'w') as out:
        out.write(f'# run {args.run}, commit {commit_text}\n')
        out.write('file,kind,source,bytes,sha256\n')
        for row in sorted(rows):
            out.write(','.join(f'"{field}"' if isinstance(field, str) and ',' in field else str(field)
                               for field in row) + '\n')
    print(f'handoff manifest: {len(rows)} files, run {args.run}, commit {commit_text}')


if __name__ == '__main__':
    main()
