import os
import re
import sys

# statement boundaries: skip escaped names, strings, comments and attributes, which may hold a semicolon
TOKEN = re.compile(r'\\\S+|"(?:[^"\\]|\\.)*"|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|;', re.S)
NOISE = re.compile(r'//[^\n]*|/\*.*?\*/|\(\*.*?\*\)', re.S)
INSTANCE = re.compile(r'^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$', re.S)
PIN = re.compile(r'\.(\w+)\s*\(')
DECLARATION = re.compile(r'^(input|output|inout|wire|reg)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$', re.S)
ASSIGN = re.compile(r'^assign\s+(.*?)\s*=\s*(.*)$', re.S)

STDCELL_DIR = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7/verilog/stdcell')
FLAVOUR = re.compile(r'_ASAP7_75t_(L|R|SL)$')


class NetlistError(Exception):
    pass


def clean_net(text):
    text = text.strip()
    if text.startswith('\\'):
        return text.split()[0]
    return re.sub(r'\s+', '', text)


def split_nets(text):
    text = text.strip()
    if text.startswith('{') and text.endswith('}'):
        return [clean_net(part) for part in re.split(r',(?![^\[]*\])', text[1:-1]) if part.strip()]
    return [clean_net(text)]


# output pins of every cell, from the kit's own models
def output_pins():
    pins = {}
    for name in sorted(os.listdir(STDCELL_DIR)):
        if not re.match(r'asap7sc7p5t_\w+\.v$', name):
            continue
        with open(os.path.join(STDCELL_DIR, name)) as handle:
            text = NOISE.sub('', handle.read())
        for match in re.finditer(r'\bmodule\s+(\w+)\b(.*?)\bendmodule\b', text, re.S):
            outputs = set()
            for declaration in re.finditer(r'\boutput\b([^;]*);', match.group(2)):
                words = re.sub(r'\b(reg|wire)\b|\[[^\]]*\]', '', declaration.group(1))
                outputs.update(word.strip() for word in words.split(',') if word.strip())
            pins[FLAVOUR.sub('', match.group(1))] = outputs
    if not pins:
        raise NetlistError(f'no cell models under {STDCELL_DIR}')
    return pins


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins

    @property
    def base(self):
        return FLAVOUR.sub('', self.cell)

    def text(self):
        lines = []
        for pin, nets in self.pins.items():
            value = nets[0] if len(nets) == 1 else '{ ' + ' , '.join(nets) + ' }'
            lines.append(f'    .{pin}({value} )')
        return f'\n  {self.cell} {self.name} (\n' + ',\n'.join(lines) + '\n  )'


class Netlist:
    def __init__(self, path, top='llc_slice'):
        with open(path) as handle:
            text = handle.read()
        match = re.search(r'\bmodule\s+' + top + r'\b', text)
        if not match:
            raise NetlistError(f'no module {top} in {path}')
        header_end = text.index(';', match.end()) + 1
        body_end = text.find('endmodule', header_end)
        if body_end < 0:
            raise NetlistError(f'module {top} has no end in {path}')
        self.prefix = text[:header_end]
        self.suffix = text[body_end:]
        self.statements = []
        start = header_end
        for token in TOKEN.finditer(text, header_end, body_end):
            if token.group(0) == ';':
                self.statements.append(text[start:token.start()])
                start = token.end()
        self.tail = text[start:body_end]
        self.added_wires = []

        self.inputs = set()
        self.outputs = set()
        self.wires = set()
        self.instances = {}
        self.order = []
        self.assigns = []
        for index, raw in enumerate(self.statements):
            statement = NOISE.sub('', raw).strip()
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                self._declare(declaration)
                continue
            assign = ASSIGN.match(statement)
            if assign:
                left = split_nets(assign.group(1))
                right = split_nets(assign.group(2))
                if len(left) == len(right):
                    self.assigns.extend(zip(left, right))
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise NetlistError(f'unparsed statement: {statement[:120]}')
            pins = {}
            body = instance.group(3)
            for pin in PIN.finditer(body):
                depth = 1
                position = pin.end()
                while depth and position < len(body):
                    if body[position] == '\\':
                        while position < len(body) and not body[position].isspace():
                            position += 1
                        continue
                    depth += {'(': 1, ')': -1}.get(body[position], 0)
                    position += 1
                pins[pin.group(1)] = split_nets(body[pin.end():position - 1])
            cell = Instance(instance.group(1), instance.group(2), pins)
            self.instances[cell.name] = (index, cell)
            self.order.append(cell.name)

    def _declare(self, declaration):
        kind = declaration.group(1)
        names = [name.strip() for name in declaration.group(5).split(',') if name.strip()]
        bits = []
        for name in names:
            if declaration.group(2):
                high = int(declaration.group(3))
                low = int(declaration.group(4))
                step = -1 if high >= low else 1
                bits.extend(f'{name}[{i}]' for i in range(high, low + step, step))
            else:
                bits.append(name)
        {'input': self.inputs, 'output': self.outputs}.get(kind, self.wires).update(bits)

    # driver and loads of every net, an assign taken as a buffer
    def connectivity(self, outputs):
        drivers = {}
        loads = {}
        for name in self.order:
            cell = self.instances[name][1]
            for pin, nets in cell.pins.items():
                for bit, net in enumerate(nets):
                    if cell.base in outputs and pin in outputs[cell.base]:
                        drivers[net] = (name, pin, bit)
                    else:
                        loads.setdefault(net, []).append((name, pin, bit))
        for left, right in self.assigns:
            drivers[left] = ('assign', right, 0)
            loads.setdefault(right, []).append(('assign', left, 0))
        return drivers, loads

    def connect(self, name, pin, net):
        index, cell = self.instances[name]
        cell.pins[pin] = [net]
        self.statements[index] = cell.text()

    def add_instance(self, cell):
        self.statements.append(cell.text())
        self.instances[cell.name] = (len(self.statements) - 1, cell)
        self.order.append(cell.name)

    def add_wire(self, net):
        self.added_wires.append(net)
        self.wires.add(net)

    def write(self, path):
        declarations = ''.join(f'\n  wire {net};' for net in self.added_wires)
        with open(path, 'w') as handle:
            handle.write(self.prefix + declarations + ';'.join(self.statements) + ';' + self.tail + self.suffix)


def is_scan_flop(cell):
    return re.match(r'SDFHx\d$', cell.base) is not None


# buffers, inverters, hold buffers and lockup latches may sit between two flops of a chain
def is_link(cell):
    return re.match(r'(BUF|INV|CKINVDC|HB\d|DLL)', cell.base) is not None


# the scan flops of each chain in order from its scan_in port, and the scan_out port it ends at
def trace_chains(netlist):
    outputs = output_pins()
    drivers, loads = netlist.connectivity(outputs)
    chains = {}
    for port in sorted(netlist.inputs):
        match = re.match(r'scan_in\[(\d+)\]$', port)
        if not match:
            continue
        flops = []
        net = port
        while True:
            frontier = [net]
            reached = []
            seen = set()
            while frontier:
                current = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current in netlist.outputs and current.startswith('scan_out['):
                    reached.append(('port', current))
                for name, pin, _ in loads.get(current, []):
                    if name == 'assign':
                        frontier.append(pin)
                        continue
                    cell = netlist.instances[name][1]
                    if is_scan_flop(cell) and pin == 'SI':
                        reached.append(('flop', name))
                    elif is_link(cell) and pin in ('A', 'D'):
                        frontier.extend(nets[0] for out, nets in cell.pins.items() if out in outputs[cell.base])
            if len(reached) != 1:
                break
            kind, item = reached[0]
            if kind == 'port':
                chains[int(match.group(1))] = (flops, item)
                break
            if item in flops:
                break
            flops.append(item)
            net = netlist.instances[item][1].pins['QN'][0]
    return chains


def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)
