import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402
from gate_netlist import NetlistError, fail  # noqa: E402

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
TOP = "vercelli_sqrd"

# UNITS
# Rows of the table by domain. Each lane and each register file clock gate is a unit of its
# own, and a row adds them up.
SWITCHED_ROWS = ["lane", "reflector", "loader", "scheduler", "out_stream", "bank_xbar", "unloader", "mbist_sw",
                 "register file clock gates", "other switched logic"]
ALWAYS_ON_ROWS = ["in_writer", "ahb_slave", "power_seq", "mbist_aon", "iso_clamps", "synchronizers",
                  "other always-on logic"]

# The flat modules of the two domains and the instance names of their units. A name below a
# domain's instance is matched from its start; the first pattern that matches gives the unit.
DOMAINS = {
    "sqrd_core": ("u_core", "other switched logic", [
        (r"u_lane(\d+)/", "lane"),
        (r"u_reflector/", "reflector"),
        (r"u_loader/", "loader"),
        (r"u_scheduler/", "scheduler"),
        (r"u_out_stream/", "out_stream"),
        (r"u_xbar/", "bank_xbar"),
        (r"u_unloader/", "unloader"),
        (r"u_mbist_sw/", "mbist_sw"),
        (r"u_work\d+/u_macro$", "bank_xbar"),
        (r"u_work(\d+)/u_(read|write)_gate/", "register file clock gates"),
        (r"u_[rq]buf\d+/", "unloader"),
    ]),
    "sqrd_aon": ("u_aon", "other always-on logic", [
        (r"u_writer/", "in_writer"),
        (r"u_inbuf\d+/", "in_writer"),
        (r"u_ahb/", "ahb_slave"),
        (r"u_power/", "power_seq"),
        (r"u_mbist/", "mbist_aon"),
        (r"u_clk_gate/", "other always-on logic"),
        (r"u_tone_gate/", "other always-on logic"),
    ]),
}

# Modules that synthesis keeps inside a domain. Every cell of one counts with its unit.
KEPT = {"iso_clamps": "iso_clamps", "sync_2ff": "synchronizers", "rst_sync": "synchronizers"}

# Output ports of the two domains by the unit whose function they carry. A port counts as a
# register of that unit, so the inverters that synthesis puts behind QN count there too.
PORT_UNITS = {
    "sqrd_core": [
        (r"ld_\w+", "loader"),
        (r"drain_ack|busy|perf_\w+", "scheduler"),
        (r"bist_\w+", "mbist_sw"),
        (r"det_\w+", "out_stream"),
        (r"scan_out", "other switched logic"),
    ],
    "sqrd_aon": [
        (r"est_ready|ld_\w+", "in_writer"),
        (r"hreadyout|hrdata|hresp", "ahb_slave"),
        (r"pwr_sleep_ack", "power_seq"),
        (r"det_\w+", "iso_clamps"),
        (r"drain_req|rst_sw_n", "power_seq"),
        (r"core_run|perf_req|bist_req", "synchronizers"),
        (r"clk_sw|scan_out", "other always-on logic"),
    ],
}

NUMBERS = {4: "four", 5: "five"}
SYNTHESIS_GATE = re.compile(r"clockgate\$_\d+$")


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Standard cells, registers, clock gates and area by unit of a synthesized netlist.")
    parser.add_argument("netlist", help="synthesized netlist (build/flow/synth/vercelli_sqrd.v)")
    parser.add_argument("--corner", default="SS", help="Liberty corner whose areas are taken")
    return parser.parse_args()


# NETLIST
# Structural Verilog as synthesis writes it. Every statement has to be read, so that no cell
# is left out of the count unseen.
DECLARATION = re.compile(r"^(input|output|inout|wire)\b\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)")
REFERENCE = re.compile(r"^(?:\\(\S+)|([A-Za-z_][\w$]*))\s*(?:\[(\d+)(?::(\d+))?\])?$")
CONSTANT = re.compile(r"^(\d+)'[bdho][0-9a-fA-FxXzZ_]+$")
NAME = re.compile(r"^(?:\\\S+|[A-Za-z_][\w$]*)$")


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.ports = {}
        self.assigns = []
        self.instances = []


def span(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def bits_of(text, module, where):
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            raise NetlistError(f"{where}: cannot read '{text[:60]}'")
        found = []
        for part in text[1:-1].split(","):
            found.extend(bits_of(part, module, where))
        return found
    constant = CONSTANT.match(text)
    if constant:
        return [None] * int(constant.group(1))
    reference = REFERENCE.match(text)
    if not reference:
        raise NetlistError(f"{where}: cannot read '{text[:60]}'")
    escaped, simple, high, low = reference.groups()
    name = escaped or simple
    if name not in module.widths:
        raise NetlistError(f"{where}: '{name}' is not declared")
    if high is not None:
        indices = span(int(high), int(low if low is not None else high))
    elif module.widths[name] is not None:
        indices = span(*module.widths[name])
    else:
        return [name]
    return [f"{name}[{index}]" for index in indices]


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    position = 0
    for found in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        if text[position:found.start()].strip():
            raise NetlistError(f"{path}: cannot read '{text[position:found.start()].strip()[:60]}'")
        position = found.end()
        module = Module(found.group(1))
        statements = [statement.strip() for statement in found.group(3).split(";")]
        where = f"{path} module {module.name}"

        # Declarations first, so that references can be expanded
        for statement in statements:
            declared = DECLARATION.match(statement)
            if not declared:
                continue
            kind, high, low, names = declared.groups()
            for name in names.split(","):
                name = name.strip()
                if not NAME.match(name):
                    raise NetlistError(f"{where}: cannot read '{statement[:60]}'")
                name = name.lstrip("\\")
                module.widths[name] = (int(high), int(low)) if high is not None else None
                if kind != "wire":
                    module.ports[name] = kind

        for statement in statements:
            if not statement or DECLARATION.match(statement):
                continue
            if statement.startswith("assign"):
                left, equals, right = statement[len("assign"):].partition("=")
                targets = bits_of(left, module, where) if equals else []
                sources = bits_of(right, module, where) if equals else []
                if not equals or len(targets) != len(sources):
                    raise NetlistError(f"{where}: cannot read '{statement[:60]}'")
                module.assigns.extend(zip(targets, sources))
                continue
            head = INSTANCE.match(statement)
            if not head:
                raise NetlistError(f"{where}: cannot read '{statement[:60]}'")
            cell, name, body = head.groups()
            if CONNECTION.sub("", body).replace(",", "").strip():
                raise NetlistError(f"{where}: cannot read the connections of {name}")
            pins = {pin: bits_of(net, module, where) if net else [] for pin, net in CONNECTION.findall(body)}
            module.instances.append((cell, name.lstrip("\\"), pins))
        modules[module.name] = module
    if text[position:].strip():
        raise NetlistError(f"{path}: cannot read '{text[position:].strip()[:60]}'")
    if not modules:
        raise NetlistError(f"{path}: no modules")
    return modules


# FLAT DESIGN
# Every leaf cell with its full name, the nets of its pins across the hierarchy, and the flat
# module or kept module that holds it.
class Design:
    def __init__(self, modules, cells):
        self.cells = cells
        self.parent = {}
        self.leaves = []
        if TOP not in modules:
            raise NetlistError(f"no module {TOP}")
        self.walk(modules, TOP, "", TOP)
        self.loads = defaultdict(list)
        self.outputs = []
        for index, (_, cell_name, pins, _) in enumerate(self.leaves):
            cell = cells[cell_name]
            outputs = []
            for pin, nets in pins.items():
                direction = cell.pins[pin]["direction"]
                for net in nets:
                    if net is None:
                        continue
                    if direction == "output":
                        outputs.append(self.find(net))
                    else:
                        self.loads[self.find(net)].append(index)
            self.outputs.append(outputs)
        self.domain_ports = {}
        for cell_name, instance, _ in modules[TOP].instances:
            if cell_name in DOMAINS:
                module = modules[cell_name]
                for name, kind in module.ports.items():
                    if kind == "output":
                        for bit in bits_of(name, module, cell_name):
                            self.domain_ports[self.find(f"{instance}/{bit}")] = (instance, port_unit(cell_name, name))

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def walk(self, modules, name, prefix, holder):
        module = modules[name]
        for target, source in module.assigns:
            if target is not None and source is not None:
                self.join(prefix + target, prefix + source)
        for cell_name, instance, pins in module.instances:
            if cell_name in modules:
                child = modules[cell_name]
                for port, nets in pins.items():
                    if port not in child.ports:
                        raise NetlistError(f"{prefix}{instance}: module {cell_name} has no port {port}")
                    inner = bits_of(port, child, cell_name)
                    if nets and len(nets) != len(inner):
                        raise NetlistError(f"{prefix}{instance}: port {port} takes {len(inner)} bits, "
                                           f"given {len(nets)}")
                    for outer, bit in zip(nets, inner):
                        if outer is not None:
                            self.join(f"{prefix}{instance}/{bit}", prefix + outer)
                inner_holder = cell_name if cell_name in KEPT or cell_name in DOMAINS else holder
                self.walk(modules, cell_name, f"{prefix}{instance}/", inner_holder)
                continue
            if holder == TOP:
                raise NetlistError(f"{instance}: cell outside the two domains")
            cell = self.cells.get(cell_name)
            if cell is None:
                raise NetlistError(f"{prefix}{instance}: cell {cell_name} is in no Liberty file and no module")
            for pin in pins:
                if pin not in cell.pins:
                    raise NetlistError(f"{prefix}{instance}: cell {cell_name} has no pin {pin}")
            nets = {pin: [None if net is None else prefix + net for net in bits] for pin, bits in pins.items()}
            self.leaves.append((prefix + instance, cell_name, nets, holder))


# UNIT OF A NAMED CELL
# Registers, clock gates and macros of a flat module by their names; cells of kept modules by
# their module. A lane unit carries its number.
def named_unit(name, holder):
    if holder in KEPT:
        return KEPT[holder]
    if holder not in DOMAINS:
        raise NetlistError(f"{name}: cells of module {holder} belong to no domain")
    instance, other, patterns = DOMAINS[holder]
    if not name.startswith(instance + "/"):
        raise NetlistError(f"{name}: not below {instance}")
    local = name[len(instance) + 1:]
    for pattern, unit in patterns:
        found = re.match(pattern, local)
        if found:
            if unit == "register file clock gates":
                return f"{unit} {found.group(1)}{found.group(2)}"
            return f"lane {found.group(1)}" if unit == "lane" else unit
    if "/" in local:
        raise NetlistError(f"{name}: no unit has the instance {local.split('/')[0]}")
    return other


def port_unit(module, port):
    for pattern, unit in PORT_UNITS[module]:
        if re.fullmatch(pattern, port):
            return unit
    raise NetlistError(f"{module}: no unit drives the port {port}")


def row_of(unit):
    if unit.startswith("register file clock gates"):
        return "register file clock gates"
    return "lane" if unit.startswith("lane ") else unit


# COUNT
def count(design, macros):
    cells = design.cells
    units = {}

    def bit(unit):
        return 1 << units.setdefault(unit, len(units))

    # Sinks: registers, clock gates, macros and cells of kept modules
    sink = {}
    gates = []
    for index, (name, cell_name, _, holder) in enumerate(design.leaves):
        cell = cells[cell_name]
        if holder in KEPT or cell.sequential or cell_name in macros:
            sink[index] = named_unit(name, holder)
            if cell.clock_gate and SYNTHESIS_GATE.search(name):
                gates.append(index)

    # A gate made by synthesis counts with the registers that its clock reaches through
    # buffers and inverters.
    for index in gates:
        found = Counter()
        pending = list(design.outputs[index])
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in design.loads.get(net, []):
                load_cell = cells[design.leaves[load][1]]
                if gate_netlist.is_buffer(load_cell) or gate_netlist.is_inverter(load_cell):
                    pending.extend(design.outputs[load])
                elif load_cell.sequential and not load_cell.clock_gate:
                    found[sink[load]] += 1
        if not found:
            raise NetlistError(f"clock gate {design.leaves[index][0]} clocks no register")
        sink[index] = found.most_common(1)[0][0]

    domain_of = [name.split("/")[0] for name, _, _, _ in design.leaves]
    port_bits = defaultdict(int)
    for net, (domain, unit) in design.domain_ports.items():
        port_bits[(domain, net)] |= bit(unit)
    sink_bits = {index: bit(unit) for index, unit in sink.items()}

    # Units that each combinational cell reaches, by a depth-first walk over its fan-out.
    # A loop through combinational cells adds nothing to the cells that close it.
    reach = {}
    for start in range(len(design.leaves)):
        if start in sink_bits or start in reach:
            continue
        stack = [(start, False)]
        while stack:
            index, expanded = stack.pop()
            if expanded:
                mask = 0
                for net in design.outputs[index]:
                    mask |= port_bits.get((domain_of[index], net), 0)
                    for load in design.loads.get(net, []):
                        if domain_of[load] == domain_of[index]:
                            mask |= sink_bits.get(load, 0) or reach.get(load, 0) or 0
                reach[index] = mask
                continue
            if index in reach:
                continue
            reach[index] = None
            stack.append((index, True))
            for net in design.outputs[index]:
                for load in design.loads.get(net, []):
                    if load not in sink_bits and load not in reach and domain_of[load] == domain_of[index]:
                        stack.append((load, False))

    # Shares
    names = sorted(units, key=units.get)
    totals = defaultdict(lambda: [0.0, 0.0, 0, 0])
    lone = 0
    for index, (name, cell_name, _, holder) in enumerate(design.leaves):
        if cell_name in macros:
            continue
        cell = cells[cell_name]
        if index in sink:
            entry = totals[sink[index]]
            entry[0] += 1
            entry[1] += cell.area
            entry[2] += cell.sequential and not cell.clock_gate
            entry[3] += index in gates
            continue
        mask = reach[index]
        reached = [names[position] for position in range(len(names)) if mask >> position & 1]
        if not reached:
            lone += 1
            reached = [DOMAINS[holder][1]]
        for unit in reached:
            totals[unit][0] += 1 / len(reached)
            totals[unit][1] += cell.area / len(reached)
    return totals, lone


def print_table(totals, lanes):
    rows = defaultdict(lambda: [0.0, 0.0, 0, 0])
    for unit, values in totals.items():
        for position, value in enumerate(values):
            rows[row_of(unit)][position] += value
    unknown = set(rows) - set(SWITCHED_ROWS) - set(ALWAYS_ON_ROWS)
    if unknown:
        raise NetlistError(f"units without a row: {sorted(unknown)}")

    def line(label, values):
        cells, area, registers, gates = values
        return f"{label:<27}{round(cells):>9,}{registers:>11,}{gates:>7,}{round(area):>9,}"

    print(f"{'unit':<27}{'cells':>9}{'registers':>11}{'gates':>7}{'um^2':>9}")
    whole = [0.0, 0.0, 0, 0]
    for part, labels in (("switched part", SWITCHED_ROWS), ("always-on part", ALWAYS_ON_ROWS)):
        sums = [0.0, 0.0, 0, 0]
        for label in labels:
            print(line(f"lane, {NUMBERS.get(lanes, lanes)}" if label == "lane" else label, rows[label]))
            sums = [total + value for total, value in zip(sums, rows[label])]
        print(line(part, sums))
        whole = [total + value for total, value in zip(whole, sums)]
    print(line("total", whole))


def main():
    args = parse_arguments()
    if not os.path.isfile(args.netlist):
        fail(f"{args.netlist}: missing")
    try:
        files = gate_netlist.kit_files(ROOT, args.corner)
        cells = gate_netlist.read_liberty(files["LIBS"])
        design = Design(read_netlist(args.netlist), cells)
        totals, lone = count(design, set(files["MACROS"]))
        lanes = sorted(round(values[0]) for unit, values in totals.items() if unit.startswith("lane "))
        print(f"{args.netlist}, areas at {args.corner}, SRAMs left out")
        print_table(totals, len(lanes))
    except NetlistError as error:
        fail(str(error))
    if lanes:
        print(f"each lane {lanes[0]:,} to {lanes[-1]:,} cells")
    print(f"combinational cells that reach no register, port or macro: {lone}")


if __name__ == "__main__":
    main()
