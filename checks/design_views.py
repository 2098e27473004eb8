"""Readers for the netlist, DEF, LEF, Liberty and UPF views that the power checks share."""
import os
import re


class InputError(Exception):
    """A view that is missing or holds a line that can't be read."""


def need(path):
    if not path or not os.path.isfile(path):
        raise InputError(f'missing input {path}')
    return path


def writable(folder, *inputs):
    """The output folder, refused where it lies inside a folder of inputs."""
    real = os.path.realpath(folder)
    for source in inputs:
        if real == os.path.realpath(source) or real.startswith(os.path.realpath(source) + os.sep):
            raise InputError(f'{folder} lies inside the inputs at {source}')
    os.makedirs(folder, exist_ok=True)
    return folder


def split_bus(name):
    match = re.match(r'^(.*)\[(\d+)\]$', name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.size = (0.0, 0.0)
        self.pins = {}
        self.supplies = {}

    def buses(self):
        """Bit indices of each bus pin, most significant first."""
        found = {}
        for pin in self.pins:
            base, index = split_bus(pin)
            if index is not None:
                found.setdefault(base, []).append(index)
        return {base: sorted(indices, reverse=True) for base, indices in found.items()}


def read_lef(paths, macros=None):
    macros = {} if macros is None else macros
    for path in paths:
        macro = pin = None
        direction = use = None
        with open(need(path)) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = macros.setdefault(words[1], Macro(words[1]))
                elif macro is None:
                    continue
                elif words[0] == 'SIZE' and pin is None:
                    try:
                        macro.size = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise InputError(f'{path}:{number}: unreadable SIZE line')
                elif words[0] == 'PIN':
                    pin, direction, use = words[1], 'INPUT', 'SIGNAL'
                elif pin is not None and words[0] == 'DIRECTION':
                    direction = words[1].rstrip(';')
                elif pin is not None and words[0] == 'USE':
                    use = words[1].rstrip(';')
                elif pin is not None and words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    if use in ('POWER', 'GROUND'):
                        macro.supplies[pin] = use
                    else:
                        macro.pins[pin] = direction
                    pin = None
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro.name:
                    macro = None
    return macros


# Liberty

class LibCell:
    def __init__(self, name):
        self.name = name
        self.sequential = False
        self.clock_gate = False
        self.functions = {}
        self.clock_pin = None
        self.clocked_on = set()
        self.clear = False
        self.preset = False


def read_liberty(path):
    """Cells with their output functions, and whether they hold state."""
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open(need(path)) as lib:
        for line in lib:
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', stripped)
            if match and cell is None:
                cell = cells.setdefault(match.group(1), LibCell(match.group(1)))
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', stripped)
                if match and pin is None:
                    pin, pin_depth = match.group(1), depth
                elif re.match(r'(ff|latch|statetable|ff_bank|latch_bank)\s*\(', stripped):
                    cell.sequential = True
                elif stripped.startswith('clock_gating_integrated_cell'):
                    cell.clock_gate = True
                elif re.match(r'(clocked_on|enable)\s*:', stripped) and pin is None:
                    cell.clocked_on |= set(re.findall(r'[A-Za-z_]\w*', stripped.split(':', 1)[1]))
                elif re.match(r'clear\s*:', stripped) and pin is None:
                    cell.clear = True
                elif re.match(r'preset\s*:', stripped) and pin is None:
                    cell.preset = True
                elif pin is not None:
                    match = re.match(r'(state_)?function\s*:\s*"([^"]*)"', stripped)
                    if match:
                        cell.functions[pin] = match.group(2)
                    elif re.match(r'clock_gate_clock_pin\s*:\s*true', stripped):
                        cell.clock_pin = pin
            depth += line.count('{') - line.count('}')
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    if not cells:
        raise InputError(f'{path}: no cells')
    return cells


def evaluate(function, values):
    """A Liberty function in three states: 1, 0, or None for unknown."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!*&+|^()']", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        if peek() == '!':
            take()
            value = unary()
            return None if value is None else 1 - value
        token = take()
        if token == '(':
            value = either()
            if take() != ')':
                raise InputError(f'unbalanced function {function}')
        elif token in ('0', '1'):
            value = int(token)
        elif token is not None and re.match(r'[A-Za-z_]', token):
            if token not in values:
                raise InputError(f'function {function} reads {token}, which has no value')
            value = values[token]
        else:
            raise InputError(f'unreadable function {function}')
        while peek() == "'":
            take()
            value = None if value is None else 1 - value
        return value

    def both():
        value = unary()
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', '^', ')', "'")):
            if peek() in ('*', '&'):
                take()
            other = unary()
            if value == 0 or other == 0:
                value = 0
            elif value is None or other is None:
                value = None
        return value

    def differ():
        value = both()
        while peek() == '^':
            take()
            other = both()
            value = None if value is None or other is None else value ^ other
        return value

    def either():
        value = differ()
        while peek() in ('+', '|'):
            take()
            other = differ()
            if value == 1 or other == 1:
                value = 1
            elif value is None or other is None:
                value = None
        return value

    result = either()
    if position != len(tokens):
        raise InputError(f'unreadable function {function}')
    return result


# Verilog netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=#]|\S")
CONSTANT = re.compile(r"^\d+'[bBhHdDoO]")


class Netlist:
    """One flat module: its port bits, cells and the bit nets on each cell pin."""

    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.vectors = {}
        self.drivers = {}
        self.loads = {}
        self.port_nets = {}

    def connect(self, directions):
        """Index drivers and loads by net; directions maps a master to its pin directions."""
        self.drivers, self.loads = {}, {}
        for port, direction in self.ports.items():
            net = self.port_nets.get(port, port)
            if direction == 'input':
                self.drivers.setdefault(net, []).append(('', port))
            else:
                self.loads.setdefault(net, []).append(('', port))
        for cell, pins in self.pins.items():
            master = self.cells[cell]
            if master not in directions:
                raise InputError(f'{self.name}: no view gives the pins of {master} ({cell})')
            for pin, net in pins.items():
                if CONSTANT.match(net):
                    continue
                direction = directions[master].get(pin)
                if direction is None:
                    raise InputError(f'{self.name}: {master} has no pin {pin} ({cell})')
                if direction == 'OUTPUT':
                    self.drivers.setdefault(net, []).append((cell, pin))
                else:
                    self.loads.setdefault(net, []).append((cell, pin))


def read_verilog(path, macros):
    """Flat modules of a netlist; macros gives the bit order of each master's bus pins."""
    with open(need(path)) as source:
        text = source.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    tokens = TOKEN.findall(text)
    if not tokens:
        raise InputError(f'{path}: empty netlist')
    modules = {}
    position = 0
    buses = {name: macro.buses() for name, macro in macros.items()}

    def fail(message):
        raise InputError(f'{path}: {message} near token {position} ({" ".join(tokens[position:position + 8])})')

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail('unexpected end')
        token = tokens[position]
        if expected is not None and token != expected:
            fail(f'expected {expected}')
        position += 1
        return token

    def name(token):
        return token[1:] if token.startswith('\\') else token

    def reference(module):
        """The bit nets of one expression, most significant first."""
        token = take()
        if token == '{':
            bits = []
            while True:
                bits += reference(module)
                token = take()
                if token == '}':
                    return bits
                if token != ',':
                    fail('expected , or }')
        if CONSTANT.match(token):
            width = int(token.split("'")[0])
            value = token.split("'")[1][1:]
            if token.split("'")[1][0] in 'bB' and len(value) == width:
                return [f"1'b{bit}" for bit in value]
            return [f"1'b0"] * width if set(value) <= {'0'} else fail(f'unsupported constant {token}')
        net = name(token)
        if tokens[position] == '[':
            take('[')
            high = int(take())
            if tokens[position] == ':':
                take(':')
                low = int(take())
                take(']')
                step = -1 if high >= low else 1
                return [f'{net}[{i}]' for i in range(high, low + step, step)]
            take(']')
            return [f'{net}[{high}]']
        if net in module.vectors:
            high, low = module.vectors[net]
            step = -1 if high >= low else 1
            return [f'{net}[{i}]' for i in range(high, low + step, step)]
        return [net]

    while position < len(tokens):
        take('module')
        module = Netlist(name(take()))
        declared = {}
        joins = []
        if tokens[position] == '(':
            while take() != ')':
                pass
        take(';')
        while True:
            token = take()
            if token == 'endmodule':
                break
            if token in ('input', 'output', 'inout', 'wire'):
                span = None
                if tokens[position] == '[':
                    take('[')
                    high = int(take())
                    take(':')
                    low = int(take())
                    take(']')
                    span = (high, low)
                while True:
                    net = name(take())
                    if span:
                        module.vectors[net] = span
                    if token != 'wire':
                        declared[net] = token
                    separator = take()
                    if separator == ';':
                        break
                    if separator != ',':
                        fail('expected , or ;')
                continue
            if token == 'assign':
                target = reference(module)
                take('=')
                source = reference(module)
                take(';')
                if len(target) != len(source):
                    fail('an assign of unequal widths')
                joins += zip(target, source)
                continue
            master = token
            if tokens[position] == '#':
                fail(f'parameters on {master} are not expected in a routed netlist')
            cell = name(take())
            take('(')
            pins = {}
            order = buses.get(master, {})
            while tokens[position] != ')':
                take('.')
                pin = name(take())
                take('(')
                bits = [] if tokens[position] == ')' else reference(module)
                take(')')
                if pin in order:
                    if len(bits) != len(order[pin]):
                        fail(f'{cell}.{pin} has {len(bits)} bits, the view of {master} {len(order[pin])}')
                    for index, bit in zip(order[pin], bits):
                        pins[f'{pin}[{index}]'] = bit
                elif len(bits) == 1:
                    pins[pin] = bits[0]
                elif bits:
                    fail(f'{cell}.{pin} is a bus that the view of {master} does not have')
                if tokens[position] == ',':
                    take(',')
            take(')')
            take(';')
            module.cells[cell] = master
            module.pins[cell] = pins
        for port, direction in declared.items():
            if port in module.vectors:
                high, low = module.vectors[port]
                step = -1 if high >= low else 1
                for index in range(high, low + step, step):
                    module.ports[f'{port}[{index}]'] = direction
            else:
                module.ports[port] = direction
        if joins:
            join_nets(module, joins)
        modules[module.name] = module
    return modules


def join_nets(module, joins):
    """Give the nets that assign statements join one name: a constant's, else a port's."""
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    def rank(net):
        return 2 if CONSTANT.match(net) else 1 if net in module.ports else 0

    for target, source in joins:
        first, second = root(target), root(source)
        if first == second:
            continue
        if rank(first) == rank(second) == 2:
            raise InputError(f'{module.name}: an assign joins the constants {first} and {second}')
        if rank(first) > rank(second):
            first, second = second, first
        parent[first] = second
    for pins in module.pins.values():
        for pin, net in pins.items():
            pins[pin] = root(net)
    module.port_nets = {port: root(port) for port in module.ports}


def pin_directions(macros):
    return {name: dict(macro.pins) for name, macro in macros.items()}


# DEF

class Def:
    def __init__(self):
        self.units = 1000
        self.components = {}
        self.special = {}
        self.pins = {}


def def_statements(path, wanted):
    """Statements of the named sections, each a list of words, up to the NETS section."""
    section = None
    words = []
    with open(need(path)) as source:
        for number, line in enumerate(source, 1):
            if section is None:
                head = line.split()
                if not head:
                    continue
                if head[0] == 'NETS':
                    yield 'NETS', head, number
                    return
                if head[0] in wanted and len(head) > 1:
                    section = head[0]
                elif head[0] == 'UNITS':
                    yield head[0], head, number
                continue
            stripped = line.strip()
            if stripped.startswith('END ') and stripped.split()[1] == section and not words:
                section = None
                continue
            words += stripped.split()
            if words and words[-1].endswith(';'):
                yield section, words, number
                words = []


def read_def(path):
    design = Def()
    complete = False
    for section, words, number in def_statements(path, ('COMPONENTS', 'SPECIALNETS', 'PINS')):
        try:
            if section == 'NETS':
                complete = True
            elif section == 'UNITS':
                design.units = int(words[3])
            elif section == 'COMPONENTS':
                name, master = words[1], words[2]
                place = None
                for index, word in enumerate(words):
                    if word in ('PLACED', 'FIXED', 'COVER'):
                        place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                design.components[name.replace('\\', '')] = (master, place)
            elif section == 'PINS':
                net = words[words.index('NET') + 1] if 'NET' in words else None
                use = words[words.index('USE') + 1] if 'USE' in words else 'SIGNAL'
                design.pins[words[1]] = (net, use)
            elif section == 'SPECIALNETS':
                net = words[1]
                end = words.index('+') if '+' in words else len(words)
                body = ' '.join(words[2:end]).rstrip(';')
                pairs = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', body)
                design.special[net] = [(inst.replace('\\', ''), pin) for inst, pin in pairs]
        except (IndexError, ValueError):
            raise InputError(f'{path}:{number}: unreadable {section} statement')
    if not design.components or not design.special or not complete:
        raise InputError(f'{path}: no COMPONENTS, no SPECIALNETS, or no NETS after them')
    return design


def supply_index(design):
    """Explicit and wildcard supply connections, for many look-ups."""
    explicit, wildcard = {}, {}
    for net, pairs in design.special.items():
        for inst, pin in pairs:
            if inst == 'PIN':
                continue
            if inst == '*':
                wildcard.setdefault(pin, []).append(net)
            else:
                explicit.setdefault((inst, pin), []).append(net)
    return explicit, wildcard


def joined_supplies(index, cell, master_view):
    explicit, wildcard = index
    return {pin: explicit.get((cell, pin)) or wildcard.get(pin, []) for pin in master_view.supplies}


def outline(design, cell, macros):
    """The placed box of a component in database units, or None where it is not placed."""
    master, place = design.components[cell]
    if place is None or master not in macros:
        return None
    width, height = (round(v * design.units) for v in macros[master].size)
    if place[2] in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return (place[0], place[1], place[0] + width, place[1] + height)


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


# UPF

class Strategy:
    def __init__(self, name, options):
        self.name = name
        self.domain = options.get('-domain', '')
        self.elements = options.get('-elements', '').split()
        self.clamp = options.get('-clamp_value', '')
        self.applies_to = options.get('-applies_to', 'both')
        self.signal = options.get('-isolation_signal', '')
        self.sense = options.get('-isolation_sense', 'high')
        self.location = options.get('-location', 'self')
        self.supply = options.get('-isolation_supply_set', options.get('-isolation_supply', ''))


class PowerIntent:
    def __init__(self):
        self.supply_ports = []
        self.supply_nets = []
        self.connections = {}
        self.domains = {}
        self.supply_sets = {}
        self.handles = {}
        self.port_states = {}
        self.pst_supplies = []
        self.pst_states = {}
        self.isolation = []
        self.level_shifters = []


def upf_commands(path):
    """Each command of a UPF file as a list of words, braces kept as one word."""
    with open(need(path)) as source:
        text = source.read()
    text = re.sub(r'\\\n', ' ', text)
    commands = []
    for number, line in enumerate(text.split('\n'), 1):
        line = line.strip()
        if not line or line.startswith('#'):
            continue
        words = re.findall(r'\{[^{}]*(?:\{[^{}]*\}[^{}]*)*\}|\S+', line)
        if line.count('{') != line.count('}'):
            raise InputError(f'{path}:{number}: unbalanced braces')
        commands.append((number, [w[1:-1].strip() if w.startswith('{') else w for w in words]))
    return commands


def options_of(words, flags=()):
    """Options of a command; repeated options are kept as a list."""
    options, position = {}, 0
    while position < len(words):
        word = words[position]
        alone = word in flags or position + 1 >= len(words) or words[position + 1].startswith('-')
        if word.startswith('-') and alone:
            options[word] = True
            position += 1
        elif word.startswith('-'):
            if word in options:
                previous = options[word]
                options[word] = (previous if isinstance(previous, list) else [previous]) + [words[position + 1]]
            else:
                options[word] = words[position + 1]
            position += 2
        else:
            raise InputError(f'unexpected word {word}')
    return options


KNOWN_UPF = {'upf_version', 'set_scope', 'create_power_domain', 'create_supply_port', 'create_supply_net',
             'connect_supply_net', 'create_supply_set', 'associate_supply_set', 'add_port_state', 'create_pst',
             'add_pst_state', 'set_isolation', 'set_level_shifter', 'set_retention', 'set_domain_supply_net'}


def read_upf(path):
    intent = PowerIntent()
    for number, words in upf_commands(path):
        command, rest = words[0], words[1:]
        if command not in KNOWN_UPF:
            raise InputError(f'{path}:{number}: command {command} is not read by this check')
        try:
            if command == 'create_power_domain':
                options = options_of(rest[1:], ('-include_scope',))
                intent.domains[rest[0]] = {'include_scope': '-include_scope' in options,
                                           'elements': options.get('-elements', '').split()}
            elif command == 'create_supply_port':
                intent.supply_ports.append(rest[0])
            elif command == 'create_supply_net':
                intent.supply_nets.append(rest[0])
            elif command == 'connect_supply_net':
                options = options_of(rest[1:])
                intent.connections[rest[0]] = options.get('-ports', '').split()
            elif command == 'create_supply_set':
                functions = options_of(rest[1:]).get('-function', [])
                functions = functions if isinstance(functions, list) else [functions]
                intent.supply_sets[rest[0]] = dict(f.split() for f in functions)
            elif command == 'associate_supply_set':
                intent.handles[options_of(rest[1:])['-handle']] = rest[0]
            elif command == 'add_port_state':
                states = options_of(rest[1:]).get('-state', [])
                states = states if isinstance(states, list) else [states]
                intent.port_states[rest[0]] = {s.split()[0]: s.split()[1] for s in states}
            elif command == 'create_pst':
                intent.pst_supplies = options_of(rest[1:])['-supplies'].split()
            elif command == 'add_pst_state':
                intent.pst_states[rest[0]] = options_of(rest[1:])['-state'].split()
            elif command == 'set_isolation':
                intent.isolation.append(Strategy(rest[0], options_of(rest[1:])))
            elif command == 'set_level_shifter':
                intent.level_shifters.append((rest[0], options_of(rest[1:], ('-no_shift',))))
        except (IndexError, KeyError, ValueError, AttributeError, TypeError, InputError) as fault:
            raise InputError(f'{path}:{number}: unreadable {command} ({fault})')
    return intent


def strategy_for(intent, instance, pin):
    """The isolation strategy that covers an output pin of an instance: one naming the pin before a domain-wide one."""
    domains = [name for name, domain in intent.domains.items() if instance in domain['elements']]
    named = [s for s in intent.isolation if f'{instance}/{pin}' in s.elements or
             f'{instance}/{split_bus(pin)[0]}' in s.elements]
    if named:
        return named
    return [s for s in intent.isolation
            if s.domain in domains and not s.elements and s.applies_to in ('outputs', 'both')]


# cell kinds

class Library:
    """Pin directions from the LEF views and behaviour from the Liberty view."""

    def __init__(self, macros, cells):
        self.macros = macros
        self.cells = cells
        self.directions = pin_directions(macros)
        self.known = {}

    def inputs(self, master):
        return [pin for pin, direction in self.macros[master].pins.items() if direction != 'OUTPUT']

    def outputs(self, master):
        return [pin for pin, direction in self.macros[master].pins.items() if direction == 'OUTPUT']

    def kind(self, master):
        cell = self.cells.get(master)
        if cell is None:
            return 'block'
        if cell.clock_gate:
            return 'clock_gate'
        if cell.sequential:
            return 'sequential'
        return 'logic' if cell.functions else 'passive'

    def function(self, master, pin, values):
        return evaluate(self.cells[master].functions[pin], values)

    def single(self, master, inputs):
        """Whether a cell is logic with one output and the given number of inputs."""
        return (self.kind(master) == 'logic' and len(self.cells[master].functions) == 1
                and len(self.inputs(master)) == inputs)

    def repeater(self, master):
        """(input, output, inverting) for a buffer, delay cell or inverter, else None."""
        if ('repeater', master) not in self.known:
            found = None
            if self.single(master, 1):
                (output, function), = self.cells[master].functions.items()
                pin = self.inputs(master)[0]
                low, high = evaluate(function, {pin: 0}), evaluate(function, {pin: 1})
                if (low, high) in ((0, 1), (1, 0)):
                    found = (pin, output, low == 1)
            self.known[('repeater', master)] = found
        return self.known[('repeater', master)]

    def gate(self, master):
        """'and' or 'or' for a two-input AND or OR cell, else None."""
        if ('gate', master) not in self.known:
            found = None
            if self.single(master, 2):
                (output, function), = self.cells[master].functions.items()
                first, second = self.inputs(master)
                table = [evaluate(function, {first: a, second: b}) for a in (0, 1) for b in (0, 1)]
                found = {(0, 0, 0, 1): 'and', (0, 1, 1, 1): 'or'}.get(tuple(table))
            self.known[('gate', master)] = found
        return self.known[('gate', master)]


def kit_library(kit, partition_lef):
    lefs = [os.path.join(kit, 'sg13g2_stdcell/lef/sg13g2_stdcell.lef'),
            os.path.join(kit, 'sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef'),
            os.path.join(kit, 'sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef'),
            partition_lef]
    macros = read_lef(lefs)
    cells = read_liberty(os.path.join(kit, 'sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib'))
    return Library(macros, cells)


def cone(netlist, library, net, limit=500):
    """Cells of the logic that drives a net, and its leaves: (cell, pin) of registers and blocks, ('', port)."""
    cells, leaves, frontier, seen = [], set(), [net], set()
    while frontier:
        if len(cells) > limit:
            leaves.add(('', f'more than {limit} cells of logic'))
            break
        current = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        drivers = netlist.drivers.get(current, [])
        if len(drivers) != 1:
            leaves.add(('', f'{len(drivers)} drivers on {current}'))
            continue
        cell, pin = drivers[0]
        if cell == '' or library.kind(netlist.cells[cell]) != 'logic':
            leaves.add((cell, pin))
            continue
        cells.append(cell)
        frontier += [netlist.pins[cell][p] for p in library.inputs(netlist.cells[cell]) if p in netlist.pins[cell]]
    return cells, leaves


def settle(netlist, library, cells, net, values):
    """The value of a net from the given leaf net values, through the cone cells."""
    known = dict(values)

    def value(current):
        if current in known:
            return known[current]
        if CONSTANT.match(current):
            return int(current[-1]) if current[-1] in '01' else None
        cell, pin = netlist.drivers[current][0]
        master = netlist.cells[cell]
        inputs = {p: value(netlist.pins[cell][p]) if p in netlist.pins[cell] else None for p in library.inputs(master)}
        known[current] = library.function(master, pin, inputs)
        return known[current]

    return value(net)


def rtl_clamps(path):
    """Clamp wrappers of the RTL top: instance, module and the signal on its enable."""
    with open(need(path)) as source:
        text = re.sub(r'//[^\n]*', '', source.read())
    found = {}
    for module, instance, body in re.findall(r'\b(clamp_and|clamp_or)\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*'
                                             r'\(((?:[^()]|\([^()]*\))*)\)\s*;', text):
        enable = 'pass' if module == 'clamp_and' else 'force_high'
        match = re.search(r'\.' + enable + r'\s*\(\s*([\w\[\]:]+)\s*\)', body)
        found[instance] = (module, match.group(1) if match else '')
    return found
