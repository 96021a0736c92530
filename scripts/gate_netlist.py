import gzip
import os
import re
import subprocess
import sys


class NetlistError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# KIT FILES
# The same Liberty and LEF lists as the flow, from its settings, at one corner.
def kit_files(root, corner):
    script = f"""
        source flow/settings/common.tcl
        puts "LIBS [concat [corner_libs {corner}] $macro_libs]"
        puts "LEFS [concat [list $tech_lef] $cell_lefs $macro_lefs]"
        puts "MACROS $macro_names"
    """
    result = subprocess.run(["tclsh"], input=script, cwd=root, capture_output=True, text=True)
    if result.returncode != 0:
        raise NetlistError(f"flow/settings/common.tcl: {result.stderr.strip()}")
    files = {}
    for line in result.stdout.splitlines():
        key, _, rest = line.partition(" ")
        files[key] = rest.split()
    for key in ("LIBS", "LEFS", "MACROS"):
        if not files.get(key):
            raise NetlistError(f"flow/settings/common.tcl gave no {key.lower()}")
    for path in files["LIBS"] + files["LEFS"]:
        if not os.path.isfile(path):
            raise NetlistError(f"{path}: missing")
    return files


# LIBERTY
# Only what the scripts use: area, pin directions and functions, clock pins, and whether a
# cell holds state or gates a clock. Attributes of timing and power groups are skipped.
class Cell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.pins = {}
        self.sequential = False
        self.clock_gate = False

    def outputs(self):
        return [pin for pin, info in self.pins.items() if info["direction"] == "output"]

    def inputs(self):
        return [pin for pin, info in self.pins.items() if info["direction"] == "input"]


LIBERTY_ITEM = re.compile(
    r'^\s*(?:(cell|pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{'
    r'|(area|direction|function|clock|clock_gating_integrated_cell)\s*:\s*"?([^";\n]*?)"?[ \t]*;?[ \t]*$'
    r'|(ff|latch|statetable)\s*\()',
    re.M)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        cell = None
        pin = None
        found = 0
        for match in LIBERTY_ITEM.finditer(text):
            group, name, attribute, value, state = match.groups()
            if group == "cell":
                cell = cells.setdefault(name, Cell(name))
                pin = None
                found += 1
            elif cell is None:
                continue
            elif group in ("pin", "bus"):
                pin = cell.pins.setdefault(name, {"direction": None, "function": None, "clock": False})
            elif state:
                cell.sequential = True
            elif attribute == "area":
                cell.area = float(value)
            elif attribute == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif pin is not None and attribute == "direction":
                pin["direction"] = value
            elif pin is not None and attribute == "function":
                pin["function"] = value
            elif pin is not None and attribute == "clock":
                pin["clock"] = value == "true"
        if not found:
            raise NetlistError(f"{path}: no cells read")
    for cell in cells.values():
        if cell.area is None or not cell.pins:
            raise NetlistError(f"Liberty cell {cell.name} has no area or no pins")
    return cells


# Boolean functions of Liberty: ! and ' negate, * & and juxtaposition are AND, + | are OR,
# ^ is XOR. The result is a function of a dict of pin values.
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            inner = factor()
            node = lambda values: not inner(values)
        elif token == "(":
            node = expression()
            if take() != ")":
                raise NetlistError(f"function '{text}': unbalanced parentheses")
        elif token in ("0", "1"):
            node = (lambda constant: lambda values: constant)(token == "1")
        elif token and re.match(r"[A-Za-z_]", token):
            node = (lambda name: lambda values: values[name])(token)
        else:
            raise NetlistError(f"function '{text}': unexpected '{token}'")
        while peek() == "'":
            take()
            node = (lambda inner: lambda values: not inner(values))(node)
        return node

    def exclusive():
        node = factor()
        while peek() == "^":
            take()
            right = factor()
            node = (lambda left, right: lambda values: left(values) != right(values))(node, right)
        return node

    def product():
        node = exclusive()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            right = exclusive()
            node = (lambda left, right: lambda values: left(values) and right(values))(node, right)
        return node

    def expression():
        node = product()
        while peek() in ("+", "|"):
            take()
            right = product()
            node = (lambda left, right: lambda values: left(values) or right(values))(node, right)
        return node

    result = expression()
    if position != len(tokens):
        raise NetlistError(f"function '{text}': trailing '{' '.join(tokens[position:])}'")
    return result


# VERILOG NETLISTS
# Structural Verilog as synthesis and the router write it: one module after another, cell
# instances with named connections, wires and simple assigns. Escaped names lose their
# backslash, so they match the power table and the activity.
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.aliases = []


CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b\s*(\[(\d+):(\d+)\])?\s*(.*)$", re.S)


def net_names(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        names = []
        for part in text[1:-1].split(","):
            names.extend(net_names(part))
        return names
    if re.match(r"^\d+'[bhd]", text):
        return [None]
    return [plain(text).strip().replace(" ", "")]


def read_verilog(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for found in re.finditer(r"^\s*module\s+(\S+?)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", text, re.S | re.M):
        module = Module(found.group(1))
        for statement in found.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declared = DECLARATION.match(statement)
            if declared:
                kind, _, high, low, names = declared.groups()
                if kind != "wire":
                    for name in names.split(","):
                        module.ports[plain(name).strip()] = (kind, high and int(high), low and int(low))
                continue
            if statement.startswith("assign"):
                left, _, right = statement[len("assign"):].partition("=")
                module.aliases.append((net_names(left), net_names(right)))
                continue
            head = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not head:
                raise NetlistError(f"{path}: cannot read '{statement[:80]}'")
            cell, name, body = head.groups()
            pins = {pin: net_names(net) for pin, net in CONNECTION.findall(body)}
            module.instances.append((cell, plain(name).strip(), pins))
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no modules")
    return modules


# CONNECTIVITY
# Drivers and loads of each net bit of one module, by instance index. Assigned nets are joined
# under one name. Pins of cells that Liberty does not know (submodules) are left out.
class Connectivity:
    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.root = {}
        for left, right in module.aliases:
            for target, source in zip(left, right):
                if target and source and self.find(target) != self.find(source):
                    self.root[self.find(target)] = self.find(source)
        self.driver = {}
        self.loads = {}
        self.pin_net = []
        for index, (cell_name, _, pins) in enumerate(module.instances):
            cell = cells.get(cell_name)
            nets = {}
            for pin, names in pins.items():
                if cell is None or pin not in cell.pins:
                    continue
                direction = cell.pins[pin]["direction"]
                # A bus is connected most significant bit first.
                bits = [(pin, names[0])] if len(names) == 1 else \
                    [(f"{pin}[{len(names) - 1 - bit}]", name) for bit, name in enumerate(names)]
                for bit_pin, name in bits:
                    if name is None:
                        continue
                    net = self.find(name)
                    nets[bit_pin] = net
                    if direction == "output":
                        self.driver[net] = (index, bit_pin)
                    else:
                        self.loads.setdefault(net, []).append((index, bit_pin))
            self.pin_net.append(nets)

    def find(self, net):
        while net in self.root:
            net = self.root[net]
        return net

    def cell_of(self, index):
        return self.cells.get(self.module.instances[index][0])

    def name_of(self, index):
        return self.module.instances[index][1]


def is_buffer(cell):
    return cell is not None and re.match(r"^(BUF|HB)", cell.name) is not None


def is_inverter(cell):
    return cell is not None and cell.name.startswith("INV")


def register_outputs(cell):
    # The stored value appears on Q (function IQ) or inverted on QN (function IQN).
    found = {}
    for pin in cell.outputs():
        function = (cell.pins[pin]["function"] or "").replace(" ", "")
        if function in ("IQ", "IQN"):
            found[pin] = function == "IQN"
    return found


# The net and polarity that a net comes from through buffers and inverters.
def source_of(connectivity, net, limit=6):
    inverted = False
    inverters = 0
    for _ in range(limit):
        driver = connectivity.driver.get(net)
        if driver is None:
            break
        cell = connectivity.cell_of(driver[0])
        if not (is_buffer(cell) or is_inverter(cell)):
            break
        if is_inverter(cell):
            inverted = not inverted
            inverters += 1
        inputs = [connectivity.pin_net[driver[0]].get(pin) for pin in cell.inputs()]
        if len(inputs) != 1 or inputs[0] is None:
            break
        net = inputs[0]
    return net, inverted, inverters


# HOLD MULTIPLEXERS
# A cell whose output drives a register's D, through buffers only, and which takes that
# register's own output, directly or through one inverter (buffers aside). Each record gives
# the register, the cell, for each of the cell's pins that carries the register's value
# whether it is inverted with respect to the stored value, and the cell's output pin.
def hold_multiplexers(connectivity):
    found = []
    for index, (cell_name, _, _) in enumerate(connectivity.module.instances):
        cell = connectivity.cells.get(cell_name)
        if cell is None or not cell.sequential or cell.clock_gate or "D" not in cell.pins:
            continue
        nets = connectivity.pin_net[index]
        outputs = {nets[pin]: inverted for pin, inverted in register_outputs(cell).items() if pin in nets}
        if "D" not in nets or not outputs:
            continue
        net = nets["D"]
        for _ in range(6):
            driver = connectivity.driver.get(net)
            if driver is None or not is_buffer(connectivity.cell_of(driver[0])):
                break
            net = connectivity.pin_net[driver[0]].get(connectivity.cell_of(driver[0]).inputs()[0])
        if driver is None:
            continue
        mux = driver[0]
        mux_cell = connectivity.cell_of(mux)
        if mux_cell is None or mux_cell.sequential or is_buffer(mux_cell) or is_inverter(mux_cell):
            continue
        own = {}
        for pin in mux_cell.inputs():
            source, inverted, inverters = source_of(connectivity, connectivity.pin_net[mux].get(pin))
            if source in outputs and inverters <= 1:
                own[pin] = inverted != outputs[source]
        if own:
            found.append((index, mux, own, driver[1]))
    return found


# The probability that a hold multiplexer passes the stored value, with every other input
# traced back through buffers and inverters to its source net and taken as independent at
# the duty that duty_of gives for that net.
def hold_probability(connectivity, mux, own, output, duty_of, compiled):
    cell = connectivity.cell_of(mux)
    text = cell.pins[output]["function"]
    if not text:
        return None
    if text not in compiled:
        compiled[text] = compile_function(text)
    function = compiled[text]
    sources = {}
    for pin in cell.inputs():
        if pin in own:
            continue
        net = connectivity.pin_net[mux].get(pin)
        if net is None:
            return None
        source, inverted, _ = source_of(connectivity, net)
        sources.setdefault(source, []).append((pin, inverted))
    names = list(sources)
    duties = []
    for source in names:
        duty = duty_of(source)
        if duty is None:
            return None
        duties.append(duty)
    total = 0.0
    for code in range(1 << len(names)):
        weight = 1.0
        values = {}
        for position, source in enumerate(names):
            high = bool(code >> position & 1)
            weight *= duties[position] if high else 1.0 - duties[position]
            for pin, inverted in sources[source]:
                values[pin] = high != inverted
        if weight == 0.0:
            continue
        holds = True
        for stored in (False, True):
            for pin, inverted in own.items():
                values[pin] = stored != inverted
            if bool(function(values)) != stored:
                holds = False
                break
        if holds:
            total += weight
    return total


def fail(text):
    print(f"ERROR {text}", file=sys.stderr)
    sys.exit(1)
