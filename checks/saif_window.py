#!/usr/bin/env python3
"""Activity of one design scope over a window, as the difference of two SAIF dumps that both start at zero."""
import argparse
import re
import sys

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')
COUNTS = ('T0', 'T1', 'TX', 'TZ', 'TB', 'TC', 'IG')


def parse(path):
    stack = [[]]
    text = re.sub(r'//[^\n]*', '', open(path).read())
    for token in TOKEN.findall(text):
        if token == '(':
            stack.append([])
        elif token == ')':
            node = stack.pop()
            stack[-1].append(node)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        sys.exit(f'saif_window: unbalanced parentheses in {path}')
    return next(node for node in stack[0] if isinstance(node, list))


def find(node, path):
    """The INSTANCE node at a path of instance names below the file's root."""
    for name in path:
        node = next((child for child in node if isinstance(child, list) and len(child) > 1
                     and child[0] == 'INSTANCE' and child[1] == name), None)
        if node is None:
            return None
    return node


def counts(instance, prefix=''):
    """Toggle counts of every net below an instance, by path."""
    found = {}
    for child in instance[2:]:
        if not isinstance(child, list):
            continue
        if child[0] == 'NET':
            for net in child[1:]:
                found[prefix + net[0]] = {entry[0]: int(entry[1]) for entry in net[1:] if entry[0] in COUNTS}
        elif child[0] == 'INSTANCE':
            found.update(counts(child, prefix + child[1] + '/'))
    return found


def write(path, instance, before, after, duration, name):
    def emit(node, prefix, depth):
        pad = ' ' * depth
        lines = [f'{pad}(INSTANCE {name if depth == 1 else node[1]}']
        for child in node[2:]:
            if not isinstance(child, list):
                continue
            if child[0] == 'NET':
                lines.append(f'{pad} (NET')
                for net in child[1:]:
                    key = prefix + net[0]
                    late, early = after[key], before.get(key, {})
                    values = ' '.join(f'({field} {late[field] - early.get(field, 0)})' for field in COUNTS
                                      if field in late)
                    lines.append(f'{pad}  ({net[0]} {values})')
                lines.append(f'{pad} )')
            elif child[0] == 'INSTANCE':
                lines += emit(child, prefix + child[1] + '/', depth + 1)
        lines.append(f'{pad})')
        return lines

    header = ['(SAIFILE', '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DIVIDER / )', '(TIMESCALE 1ps)',
              f'(DURATION {duration})']
    with open(path, 'w') as out:
        out.write('\n'.join(header + emit(instance, '', 1) + [')']) + '\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--before', required=True, help='dump from zero to the window start')
    parser.add_argument('--after', required=True, help='dump from zero to the window end')
    parser.add_argument('--scope', required=True, help='instance path, such as activity_dump/bench/dut')
    parser.add_argument('--from-ns', type=int, required=True)
    parser.add_argument('--to-ns', type=int, required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    path = args.scope.split('/')
    early_root, late_root = parse(args.before), parse(args.after)
    early, late = find(early_root, path), find(late_root, path)
    if early is None or late is None:
        sys.exit(f'saif_window: no instance {args.scope} in both dumps')
    before, after = counts(early), counts(late)
    missing = [key for key in after if key not in before]
    if len(missing) > len(after) // 100:
        sys.exit(f'saif_window: {len(missing)} nets of the window end are not in the window start dump')
    duration = (args.to_ns - args.from_ns) * 1000
    write(args.out, late, before, after, duration, path[-1])
    toggles = sum(after[key].get('TC', 0) - before.get(key, {}).get('TC', 0) for key in after)
    print(f'saif_window: {len(after)} nets of {args.scope}, {toggles} toggles in {args.to_ns - args.from_ns} ns')


if __name__ == '__main__':
    main()
