import re
import sys

MACRO = re.compile(r"^\s*MACRO\s+(\S+)")
PIN = re.compile(r"^\s*PIN\s+(\S+)")
DIRECTION = re.compile(r"^\s*DIRECTION\s+(\S+)")
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+ |[^()\s]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\b")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")


def pin_directions(lef_paths):
    outputs = {}
    for path in lef_paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                found = MACRO.match(line)
                if found:
                    macro = found.group(1)
                    outputs.setdefault(macro, set())
                    continue
                found = PIN.match(line)
                if found:
                    pin = found.group(1)
                    continue
                found = DIRECTION.match(line)
                if found and macro and pin and found.group(1) == "OUTPUT":
                    outputs[macro].add(pin.split("[")[0])
    return outputs


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    modules = {}
    for found in re.finditer(r"^module\s+(\S+?)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        name, header, body = found.groups()
        instances = []
        for statement in body.split(";"):
            if PORT.match(statement) or re.match(r"^\s*(wire|assign)\b", statement):
                continue
            statement_match = STATEMENT.match(statement)
            if not statement_match:
                continue
            cell, instance, connections = statement_match.groups()
            pins = {pin: (net or "").strip() for pin, net in CONNECTION.findall(connections)}
            instances.append((cell, instance.strip(), pins))
        modules[name] = (set(re.findall(r"\b(\w+)\b", header)), instances)
    return modules


def plain(name):
    return name.lstrip("\\")


def reference(prefix, name):
    return prefix + (name + " " if name.startswith("\\") else name)


def classify(ports, instances, outputs, modules):
    loads = {}
    drives = {}
    for index, (cell, name, pins) in enumerate(instances):
        for pin, net in pins.items():
            if not net:
                continue
            if cell in outputs and pin in outputs[cell]:
                drives.setdefault(index, set()).add(net)
            else:
                loads.setdefault(net, set()).add(index)
    domain = {}
    for index, (cell, name, pins) in enumerate(instances):
        if plain(name).startswith("u_aon"):
            domain[index] = "aon"
        elif plain(name).startswith("u_core"):
            domain[index] = "sw"
    changed = True
    while changed:
        changed = False
        for index in range(len(instances)):
            if index in domain:
                continue
            for net in drives.get(index, ()):
                if net.split("[")[0].strip() in ports or any(domain.get(load) == "aon" for load in loads.get(net, ())):
                    domain[index] = "aon"
                    changed = True
                    break
    for index in range(len(instances)):
        domain.setdefault(index, "sw")
    return domain


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: check_iso_nets.py NETLIST OUTPUT LEF...")
    netlist_path, output_path = sys.argv[1:3]
    outputs = pin_directions(sys.argv[3:])
    modules = read_netlist(netlist_path)
    used = {cell for ports, instances in modules.values() for cell, name, pins in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        sys.exit("check_iso_nets: %d top modules in %s" % (len(tops), netlist_path))

    unknown = sorted(cell for cell in used if cell not in outputs and cell not in modules)
    if unknown:
        sys.exit("check_iso_nets: no LEF view of " + " ".join(unknown))

    # DOMAINS
    # A cell that the layout added under a name of its own is always-on when it drives an
    # always-on cell or a port, directly or through other added cells, as placement assigns.
    # Below the top, a module instance takes the domain of its name.
    forces = []
    watched = []
    pending = [(tops[0], "dut.", None)]
    while pending:
        module, prefix, inherited = pending.pop()
        ports, instances = modules[module]
        domain = classify(ports, instances, outputs, modules)
        for index, (cell, name, pins) in enumerate(instances):
            where = inherited or domain[index]
            if cell in modules:
                pending.append((cell, reference(prefix, name) + ".", where))
            elif where == "sw":
                for pin in sorted(outputs[cell]):
                    if pin in pins:
                        forces.append(reference(prefix, name) + "." + pin)
            elif SEQUENTIAL.match(cell):
                for pin in sorted(outputs[cell]):
                    watched.append((reference(prefix, name) + "." + pin, prefix[4:] + plain(name)))

    # FORCES AND WATCHED FLOPS
    if not forces or not watched:
        sys.exit("check_iso_nets: %d switched outputs and %d always-on flops found" % (len(forces), len(watched)))

    with open(output_path, "w") as out:
        out.write("// Generated by scripts/check_iso_nets.py from %s.\n" % netlist_path)
        out.write("localparam int AON_FLOPS = %d;\n" % len(watched))
        out.write("logic [AON_FLOPS-1:0] aon_q;\n")
        out.write("string aon_names [AON_FLOPS];\n")
        for bit, (pin, label) in enumerate(watched):
            out.write("assign aon_q[%d] = %s;\n" % (bit, pin))
        out.write("initial begin\n")
        for bit, (pin, label) in enumerate(watched):
            out.write('  aon_names[%d] = "%s";\n' % (bit, label.replace("\\", "\\\\")))
        out.write("end\n")
        out.write("localparam int CORE_NETS = %d;\n" % len(forces))
        out.write("task automatic force_core();\n")
        for force in forces:
            out.write("  force %s = 'x;\n" % force)
        out.write("endtask\n")
    print("check_iso_nets: %d switched cell outputs forced, %d always-on flops watched" % (len(forces), len(watched)))


main()
