#!/usr/bin/env python3
"""List the state of fennel_scu by power domain, from the RTL or the final netlists, for the power-down testbench."""
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import INSTANCE, MODULE, PIN, clean  # noqa: E402

SWITCHED = 'u_dma'
TOP = 'fennel_scu'
PARTITION = 'fennel_dma'

# kit macro models: the behavioural core's instance, its arrays and its read data registers
MACROS = {
    'RM_IHPSG13_2P_256x32_c2_bm_bist': ('i_SRAM_2P_behavioral_bm_bist', ['mem_arr'], ['dr_a_r', 'dr_b_r']),
    'RM_IHPSG13_1P_256x32_c2_bm_bist': ('i_SRAM_1P_behavioral_bm_bist', ['memory'], ['dr_r']),
}

# clamp_pass bits of the RTL, in order, by clamp wrapper
CLAMP_GROUPS = ['u_clamp_link', 'u_clamp_scan', 'u_clamp_dma0', 'u_clamp_dma1', 'u_clamp_dma2', 'u_clamp_dma3',
                'u_clamp_mem']
CLAMP_CELL = re.compile(r'(u_clamp_\w+)[./]g_bit\[(\d+)\]\.u_cell$')
OUTPUT = re.compile(r'^\s*output\s+(?:logic\s+|wire\s+)?(\[[^\]]*\]\s*)?(\w+)', re.M)


class State:
    """Everything the include file names, as references from the testbench."""

    def __init__(self):
        self.switched_nets = []
        self.notifiers = []
        self.switched_variables = []
        self.switched_outputs = []
        self.switched_arrays = []
        self.switched_words = []
        self.always_on = []
        self.clamps = []
        self.outputs = []


def kit_state_cells(kit):
    """Sequential cells of the kit's models, each with the outputs of its state primitives."""
    text = open(f'{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v').read()
    cells = {}
    for name, body in MODULE.findall(text):
        nets = re.findall(r'^\s*ihp_(?:dff|latch)(?!\w*_err\b)\w*\s*\(\s*(\w+)\s*,', body, re.M)
        if nets and re.search(r'\breg\s+notifier\b', body):
            cells[name] = nets
    if not cells:
        sys.exit('state_registers: no sequential cells in the kit models')
    return cells


def reference(*parts):
    """A hierarchical reference, with escaped names closed by a space."""
    return '.'.join(p if re.fullmatch(r'[A-Za-z_]\w*', p) else f'\\{p} ' for p in parts)


def display(name):
    return re.sub(r'\$_[A-Z0-9_]+_$', '', clean(name))


def register_name(name):
    return re.sub(r'(\[\d+\])+$', '', name)


def add_macro(state, switched, path, name, master):
    core, arrays, words = MACROS[master]
    if switched:
        state.switched_arrays += [f'{path}.{core}.{array}' for array in arrays]
        state.switched_words += [f'{path}.{core}.{word}' for word in words]
    else:
        state.always_on += [(f'{display(name)}.{array}', f'{path}.{core}.{array}', 1) for array in arrays]
        state.always_on += [(f'{display(name)}.{word}', f'{path}.{core}.{word}', None) for word in words]


def add_cell(state, switched, path, name, nets):
    for net in nets:
        if switched:
            state.switched_nets.append(f'{path}.{net}')
        else:
            state.always_on.append((display(name), f'{path}.{net}', None))
    if switched:
        state.notifiers.append(f'{path}.notifier')


# ---------------------------------------------------------------------------------------------------------------
# RTL

def elaborate(files, kit):
    """The flattened design after proc, as yosys writes it in JSON."""
    libs = [f'{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib',
            f'{kit}/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib',
            f'{kit}/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib']
    with tempfile.TemporaryDirectory() as work:
        design = os.path.join(work, 'design.json')
        script = ''.join(f'read_liberty -lib {lib}; ' for lib in libs)
        script += f'read_slang --allow-use-before-declare --ignore-assertions {" ".join(files)} --top {TOP}; hierarchy -top {TOP}; proc; write_json {design}'
        result = subprocess.run(['yosys', '-q', '-p', script], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f'state_registers: yosys failed\n{result.stdout[-3000:]}{result.stderr[-3000:]}')
        return json.load(open(design))['modules'][TOP]


def path_of(name, item):
    hdlname = item.get('attributes', {}).get('hdlname')
    return '.'.join(hdlname.split()) if hdlname else name.lstrip('\\')


def unpacked_dimensions(memory, name):
    """Unpacked dimensions of an array, counted in its declaration in the source file."""
    source = memory.get('attributes', {}).get('src', '').split('|')[0]
    match = re.match(r'(.*):\d+\.\d+', source)
    path = os.path.join('rtl', os.path.basename(match.group(1))) if match else ''
    if not os.path.exists(path):
        path = os.path.normpath(match.group(1)) if match else ''
    if not os.path.exists(path):
        sys.exit(f'state_registers: no source file for the array {name}')
    variable = re.escape(name.split('.')[-1])
    for line in open(path):
        declared = re.search(r'^\s*(logic|bit|reg)\b[^;]*?\b' + variable + r'\s*((\[[^\]]*\]\s*)+)[;,=]', line)
        if declared:
            return declared.group(2).count('[')
    sys.exit(f'state_registers: no declaration of {name} in {path}')


def rtl_state(files, kit):
    module = elaborate(files, kit)
    cells = kit_state_cells(kit)
    state = State()

    names = {}
    for name, net in module['netnames'].items():
        if name.startswith('$'):
            continue
        path = path_of(name, net)
        for bit in net['bits']:
            # the deepest name is the variable itself, the others are ports that carry it upwards
            if isinstance(bit, int) and (bit not in names or path.count('.') > names[bit].count('.')):
                names[bit] = path
    registers = set()
    unnamed = 0
    for cell in module['cells'].values():
        if 'ff' in cell['type'] or 'latch' in cell['type']:
            for bit in cell['connections']['Q']:
                if bit in names and '$' in names[bit]:
                    # a temporary of an unnamed block, which holds nothing from one cycle to the next
                    continue
                if bit in names:
                    registers.add(names[bit])
                else:
                    unnamed += 1
    if unnamed:
        sys.exit(f'state_registers: {unnamed} register bits have no name')
    for path in sorted(registers):
        if path.startswith(SWITCHED + '.'):
            state.switched_variables.append(f'dut.{path}')
        else:
            state.always_on.append((path, f'dut.{path}', None))
    for name, memory in sorted(module['memories'].items()):
        path = path_of(name, memory)
        if path.startswith(SWITCHED + '.'):
            state.switched_arrays.append(f'dut.{path}')
        else:
            state.always_on.append((path, f'dut.{path}', unpacked_dimensions(memory, path)))

    for name, cell in sorted(module['cells'].items()):
        path = path_of(name, cell)
        switched = path.startswith(SWITCHED + '.')
        if cell['type'] in MACROS:
            add_macro(state, switched, f'dut.{path}', path, cell['type'])
        elif cell['type'] in cells:
            add_cell(state, switched, f'dut.{path}', path, cells[cell['type']])
        if CLAMP_CELL.match(path):
            state.clamps.append((path, f'dut.{path}.X'))

    partition = next((f for f in files if os.path.basename(f) == f'{PARTITION}.sv'), None)
    if partition is None:
        sys.exit(f'state_registers: {PARTITION}.sv is not among the RTL files')
    header = open(partition).read().split(');', 1)[0]
    state.switched_outputs = [f'dut.{SWITCHED}.{name}' for _, name in OUTPUT.findall(header)]
    state.outputs = [(name, len(port['bits'])) for name, port in module['ports'].items()
                     if port['direction'] == 'output']
    return state


# ---------------------------------------------------------------------------------------------------------------
# netlists

def netlist_modules(paths):
    modules = {}
    for path in paths:
        for name, body in MODULE.findall(open(path).read()):
            modules[name] = body
    for name in (TOP, PARTITION):
        if name not in modules:
            sys.exit(f'state_registers: no module {name} in the netlists')
    return modules


def instances(body):
    for master, name, pins in INSTANCE.findall(body):
        if master not in ('module', 'input', 'output', 'wire', 'assign'):
            yield master, name.strip(), pins


def output_ports(body):
    ports = []
    for match in re.finditer(r'^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+|\\\S+)\s*;', body, re.M):
        width = abs(int(match.group(1)) - int(match.group(2))) + 1 if match.group(1) else 1
        ports.append((clean(match.group(3)), width))
    return ports


def netlist_state(paths, kit, patched, spoil):
    modules = netlist_modules(paths)
    cells = kit_state_cells(kit)
    state = State()

    top = modules[TOP]
    partitions = [name for master, name, _ in instances(top) if master == PARTITION]
    if partitions != [SWITCHED]:
        sys.exit(f'state_registers: the top holds {partitions} of {PARTITION}, not exactly {SWITCHED}')

    # the partition: every state cell and macro is on VDD_SW
    for master, name, _ in instances(modules[PARTITION]):
        path = reference('dut', SWITCHED, clean(name))
        if master in MACROS:
            add_macro(state, True, path, name, master)
        elif master in cells:
            add_cell(state, True, path, name, cells[master])
    state.switched_outputs = [reference('dut', SWITCHED, name) for name, _ in output_ports(modules[PARTITION])]

    # the top: every state cell and macro is always on
    clamp_enables = {}
    for master, name, pins in instances(top):
        path = reference('dut', clean(name))
        if master in MACROS:
            add_macro(state, False, path, name, master)
        elif master in cells:
            add_cell(state, False, path, name, cells[master])
        clamp = CLAMP_CELL.match(clean(name))
        if clamp:
            state.clamps.append((clean(name), f'{path}.X'))
            connections = dict(PIN.findall(pins))
            if clamp.group(2) == '0':
                clamp_enables[clamp.group(1)] = connections.get('B', '').strip()
    state.outputs = output_ports(top)
    missing = [group for group in CLAMP_GROUPS if not clamp_enables.get(group)]
    if missing:
        sys.exit(f'state_registers: no clamp cells of {missing} in the top netlist')

    write_patched(modules, clamp_enables, patched, spoil)
    return state


def write_patched(modules, clamp_enables, patched, spoil):
    """Both netlists in one file, the top with the clamp enable seen at each group's first clamp as clamp_pass."""
    # The shared harness reads dut.clamp_pass, which has no net of that name in a flat netlist. The wire only
    # observes the nets on the clamps' enable pins and drives nothing.
    top = modules[TOP]
    enables = ', '.join(clamp_enables[group] + (' ' if clamp_enables[group].startswith('\\') else '')
                        for group in reversed(CLAMP_GROUPS))
    top = top.rstrip() + f'\n  wire [{len(CLAMP_GROUPS) - 1}:0] clamp_pass = {{{enables}}};\n'

    # Spoiled: the clamps of cl_type and of DMA port 2's rdata never close. Both are data beside a valid, so the
    # power-up after reset goes as usual, but in standby the close store's head_update loads the unknown type,
    # and the unknown rdata reaches the block's outputs.
    if spoil:
        partition_pins = dict(PIN.findall(next(pins for master, name, pins in instances(top) if master == PARTITION)))
        # A port buffer and hold delay cells may stand between a clamp and its output, and hold cells between a
        # partition pin and its clamp, so an output is followed back, and a partition pin forward, through
        # buffers and delay cells to its clamp.
        buffer_input = {}
        buffer_outputs = {}
        for master, name, pins in instances(top):
            connections = {pin: clean(net) for pin, net in PIN.findall(pins)}
            if master.startswith(('sg13g2_buf_', 'sg13g2_dlygate')) and 'X' in connections and 'A' in connections:
                buffer_input[connections['X']] = connections['A']
                buffer_outputs.setdefault(connections['A'], []).append(connections['X'])
        cl_type = set()
        for net in (clean(net) for net in partition_pins['cl_type'].strip('{}').split(',')):
            todo = [net]
            while todo:
                net = todo.pop()
                if net not in cl_type:
                    cl_type.add(net)
                    todo += buffer_outputs.get(net, [])
        cl_type_bits = len(partition_pins['cl_type'].strip('{}').split(','))
        rdata = set()
        for bit in range(64):
            net = f'dma2_rdata[{bit}]'
            while net not in rdata and net in buffer_input:
                rdata.add(net)
                net = buffer_input[net]
            rdata.add(net)
        opened = 0
        for master, name, pins in instances(top):
            connections = {pin: clean(net) for pin, net in PIN.findall(pins)}
            if CLAMP_CELL.match(clean(name)) and (connections.get('A') in cl_type
                                                   or connections.get('X', '') in rdata):
                top, hit = re.subn(r'(' + re.escape(name) + r'\s*\([^;]*?\.B\()[^()]*?(\s*\))', r"\g<1>1'b1\g<2>",
                                   top, count=1, flags=re.S)
                opened += hit
        if opened != cl_type_bits + 64:
            sys.exit(f'state_registers: {opened} clamps of cl_type and dma2_rdata found in the top netlist, not {cl_type_bits + 64}')
    with open(patched, 'w') as out:
        for name, body in modules.items():
            out.write(f'module {name}{top if name == TOP else body}endmodule\n\n')


# ---------------------------------------------------------------------------------------------------------------
# include file

def write_include(path, state, source):
    lines = [f'// Generated by checks/state_registers.py from the {source}: state of fennel_scu by power domain', '']

    lines.append('task automatic force_switched_state();')
    lines += [f"  force {ref} = 1'bx;" for ref in state.switched_nets]
    lines += [f"  force {ref} = 'x;" for ref in state.switched_variables + state.switched_outputs]
    lines += ['endtask', '']

    # The kit's state primitives keep their value under a force, so each is upset through its timing-check
    # notifier before the release. It then comes back unknown, or reset where its reset is asserted.
    lines.append('task automatic release_switched_state();')
    lines += [f"  {ref} = ({ref} === 1'b0);" for ref in state.notifiers]
    lines.append('  #0;')
    lines += [f'  release {ref};' for ref in state.switched_nets + state.switched_variables + state.switched_outputs]
    lines += ['endtask', '']

    # Arrays can't be forced as a whole, so they are written unknown in every cycle of the off time.
    lines.append('task automatic clear_switched_arrays();')
    lines += [f"  {ref} = '{{default: 'x}};" for ref in state.switched_arrays]
    lines += [f"  {ref} = 'x;" for ref in state.switched_words]
    lines += ['endtask', '']

    # an array counts as unknown where any word of it is
    items = []
    for name, ref, dimensions in sorted(state.always_on):
        if dimensions is None:
            items.append((name, f'$isunknown({ref})'))
            continue
        indices = ', '.join(f'i{k}' for k in range(dimensions))
        word = ''.join(f'[i{k}]' for k in range(dimensions))
        lines += [f'function automatic bit array_unknown_{len(items)}();',
                  f'  foreach ({ref}[{indices}]) if ($isunknown({ref}{word})) return 1\'b1;',
                  "  return 1'b0;", 'endfunction', '']
        items.append((name, f'array_unknown_{len(items)}()'))

    lines += [f'localparam int SWITCHED_STATE_COUNT = {len(state.switched_nets) + len(state.switched_variables)};',
              f'localparam int SWITCHED_ARRAY_COUNT = {len(state.switched_arrays) + len(state.switched_words)};',
              f'localparam int SWITCHED_OUTPUT_COUNT = {len(state.switched_outputs)};',
              f'localparam int ALWAYS_ON_COUNT = {len(items)};',
              f'localparam int CLAMP_COUNT = {len(state.clamps)};',
              f'localparam int OUTPUT_COUNT = {len(state.outputs)};', '']

    # Registers are listed once by name, without their bit and word indices, in the order of their names.
    lines += ['bit always_on_known [ALWAYS_ON_COUNT];', 'int always_on_unknown_count;', 'string listed_name;', '',
              'function automatic void list_name(ref string text, input string name);',
              '  if (name != listed_name) text = {text, " ", name};', '  listed_name = name;', 'endfunction', '',
              'function automatic string snapshot_always_on();', '  string unknown = "";',
              '  always_on_unknown_count = 0;', '  listed_name = "";']
    for index, (name, ref) in enumerate(items):
        lines.append(f'  always_on_known[{index}] = !{ref};')
        lines.append(f'  if (!always_on_known[{index}]) begin always_on_unknown_count++; '
                     f'list_name(unknown, "{register_name(name)}"); end')
    lines += ['  return unknown;', 'endfunction', '']
    lines += ['function automatic string always_on_gone_unknown();', '  string found = "";', '  listed_name = "";']
    for index, (name, ref) in enumerate(items):
        lines.append(f'  if (always_on_known[{index}] && {ref}) list_name(found, "{register_name(name)}");')
    lines += ['  return found;', 'endfunction', '']

    lines.append('function automatic string unknown_outputs();')
    lines.append('  string found = "";')
    for name, _ in state.outputs:
        lines.append(f'  if ($isunknown({name})) found = {{found, " {name}"}};')
    lines += ['  return found;', 'endfunction', '']

    # one name per clamp wrapper, with the number of its unknown bits
    lines.append('function automatic string unknown_clamp_outputs();')
    lines += ['  string found = "";', '  int count;']
    groups = {}
    for name, ref in state.clamps:
        groups.setdefault(CLAMP_CELL.match(name).group(1), []).append(ref)
    for group, refs in groups.items():
        lines.append('  count = 0;')
        lines += [f'  if ($isunknown({ref})) count++;' for ref in refs]
        lines.append(f'  if (count != 0) found = {{found, $sformatf(" {group} (%0d of {len(refs)})", count)}};')
    lines += ['  return found;', 'endfunction']

    with open(path, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    return len(items)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--kit', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--netlist', action='append', default=[], help='a final netlist, one for each level')
    parser.add_argument('--patched', help='where the netlists are written with the clamp_pass wire')
    parser.add_argument('--spoil', action='store_true', help='leave the clamps of cl_type and dma2_rdata open')
    parser.add_argument('files', nargs='*', help='the RTL files')
    args = parser.parse_args()
    if args.netlist:
        if not args.patched:
            sys.exit('state_registers: --netlist needs --patched')
        state = netlist_state(args.netlist, args.kit, args.patched, args.spoil)
        source = 'final netlists'
    else:
        state = rtl_state(args.files, args.kit)
        source = 'RTL'
    if not state.switched_arrays or not state.clamps:
        sys.exit('state_registers: no staging macro or no clamp found')
    always_on = write_include(args.out, state, source)
    print(f'state_registers: {len(state.switched_nets) + len(state.switched_variables)} switched registers and '
          f'cells, {len(state.switched_arrays) + len(state.switched_words)} switched arrays and macro registers, '
          f'{len(state.switched_outputs)} partition outputs, {always_on} always-on registers and arrays, '
          f'{len(state.clamps)} clamps, {len(state.outputs)} block outputs')


if __name__ == '__main__':
    main()
