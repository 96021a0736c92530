import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402
from gate_netlist import NetlistError, fail, plain  # noqa: E402

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
TOP = "vercelli_sqrd"
CLOCK_PORTS = ("clk", "hclk")
TOLERANCE = 0.005
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Power of a routed layout by group and rail, from sign-off's power table.")
    parser.add_argument("layout", help="folder with the final layout's netlist and DEF (build/flow/final)")
    parser.add_argument("signoff", help="sign-off run folder of the level (power/, activity/, parasitics/, layout/, report.json)")
    parser.add_argument("--work", default="build/breakdown", help="folder for the timer run and registers.tsv")
    parser.add_argument("--threads", type=int, default=4)
    return parser.parse_args()


def need(path):
    if not os.path.isfile(path):
        fail(f"{path}: missing")
    return path


# INPUTS
def read_power_table(path):
    table = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            fail(f"{path}: header is {header}, expected {expected}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number}: {len(fields)} fields")
            try:
                values = [float(field) * 1e3 for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {number}: not a number")
            table[plain(fields[0])] = (fields[1], *values)
    if not table:
        fail(f"{path}: no instances")
    return table


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(path) as stream:
        for line in stream:
            found = ACTIVITY.match(line)
            if found:
                key = re.sub(r"\\(.)", r"\1", found.group(1))
                activity[key] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        fail(f"{path}: no pin activity")
    return activity


def pin_key(instance, pin):
    return f"{instance.replace('/', '.')}.{pin}"


# Supply of each instance from the special nets of the DEF: the power net its pins join.
def read_supplies(path):
    supply = {}
    kinds = {}
    inside = False
    net = None
    connections = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            found = re.match(r"\s*-\s+(\S+)(.*)", line)
            if found:
                net = found.group(1)
                connections = True
                line = found.group(2)
            use = re.search(r"\+\s+USE\s+(\w+)", line)
            if use:
                kinds[net] = use.group(1)
            # Connections come first; the wiring after the first '+' holds coordinate pairs.
            if not connections:
                continue
            head, plus, _ = line.partition("+")
            if plus:
                connections = False
            for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if instance not in ("PIN", "*"):
                    supply.setdefault(plain(instance), set()).add(net)
    if not supply:
        fail(f"{path}: no supply connections in SPECIALNETS")
    rails = {}
    for instance, nets in supply.items():
        powers = sorted(net for net in nets if kinds.get(net) != "GROUND")
        if len(powers) != 1:
            fail(f"{path}: {instance} joins the power nets {powers or 'none'}")
        rails[instance] = powers[0]
    return rails, sorted(net for net, kind in kinds.items() if kind == "POWER")


# CLOCK TREES
# Buffers and inverters from each clock port, and clock gates through their clock pin, as the
# project's clock check finds them. Each tree cell's sinks are the pins its output drives.
def clock_trees(connectivity):
    tree = {}
    for port in CLOCK_PORTS:
        net = connectivity.find(port)
        if net not in connectivity.loads:
            fail(f"clock port {port} drives nothing")
        pending = [net]
        while pending:
            net = pending.pop()
            for index, pin in connectivity.loads.get(net, []):
                cell = connectivity.cell_of(index)
                through = gate_netlist.is_buffer(cell) or gate_netlist.is_inverter(cell) or \
                    (cell.clock_gate and cell.pins[pin]["clock"])
                if not through or index in tree:
                    continue
                tree[index] = port
                for output in cell.outputs():
                    out = connectivity.pin_net[index].get(output)
                    if out is not None:
                        pending.append(out)
    return tree


# TIMER RUN
# Each register's power twice: with the workload's activity on all its pins, which must give
# sign-off's figure, and with its clock pin alone toggling. Every other pin keeps its duty,
# because the kit's clock pin power depends on the state of D, SE, SI and QN.
TIMER_SCRIPT = """source {root}/flow/settings/common.tcl
foreach lib [concat [corner_libs TT] $macro_libs] {{
    read_liberty $lib
}}
set_cmd_units -time ps -capacitance fF
read_db {odb}
sta::set_path_divider {divider}
read_spef {spef}
sta::set_path_divider /
set_driving_cell -lib_cell $buffer_cell -pin Y -input_transition_rise 0 -input_transition_fall 0 [all_inputs]
report_parasitic_annotation
source {activity}

set registers {{}}
foreach inst [sta::network_leaf_instances] {{
    set name [string map {{\\\\ {{}}}} [get_full_name $inst]]
    if {{[dict exists $pins_of $name]}} {{
        lappend registers $inst $name
    }}
}}
puts "REGISTERS [expr {{[llength $registers] / 2}}]"
set out [open {result} w]

# WORKLOAD ACTIVITY
foreach {{inst name}} $registers {{
    set activity [dict get $pins_of $name]
    foreach pin [get_pins -of_objects $inst] {{
        set port [get_property $pin lib_pin_name]
        if {{[dict exists $activity $port]}} {{
            sta::set_power_pin_activity $pin {{*}}[dict get $activity $port]
        }}
    }}
}}
foreach {{inst name}} $registers {{
    puts $out "full\\t$name\\t[join [sta::instance_power $inst [sta::cmd_scene]] \\t]"
}}

# CLOCK ALONE
foreach {{inst name}} $registers {{
    set activity [dict get $pins_of $name]
    foreach pin [get_pins -of_objects $inst] {{
        set port [get_property $pin lib_pin_name]
        if {{$port ne "CLK" && [dict exists $activity $port]}} {{
            sta::set_power_pin_activity $pin 0 [lindex [dict get $activity $port] 1]
        }}
    }}
}}
foreach {{inst name}} $registers {{
    set slew ""
    catch {{set slew [get_property [get_pins -of_objects $inst -filter "lib_pin_name == CLK"] slew_max]}}
    puts $out "clock\\t$name\\t[join [sta::instance_power $inst [sta::cmd_scene]] \\t]\\t$slew"
}}
close $out
puts "TIMER FINISHED"
"""


def run_timer(args, registers, work):
    odb = need(os.path.join(args.signoff, "layout", "final.odb"))
    spef = need(os.path.join(args.signoff, "parasitics", "TT.spef"))
    divider = None
    with open(spef) as stream:
        for line in stream:
            if line.startswith("*DIVIDER"):
                divider = line.split()[1]
                break
    if divider is None:
        fail(f"{spef}: no *DIVIDER")
    activity_file = os.path.join(work, "register_activity.tcl")
    with open(activity_file, "w") as stream:
        stream.write("set pins_of [dict create]\n")
        for name, pins in registers.items():
            entries = " ".join(f"{pin} {{{rate} {duty}}}" for pin, (rate, duty) in pins.items())
            stream.write(f"dict set pins_of {{{name}}} [dict create {entries}]\n")
    result = os.path.join(work, "register_power.tsv")
    script = os.path.join(work, "register_power.tcl")
    with open(script, "w") as stream:
        stream.write(TIMER_SCRIPT.format(root=os.path.abspath(ROOT), odb=os.path.abspath(odb),
                                         spef=os.path.abspath(spef), divider=divider,
                                         activity=os.path.abspath(activity_file),
                                         result=os.path.abspath(result)))
    log = os.path.join(work, "register_power.log")
    with open(log, "w") as stream:
        code = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", str(args.threads),
                               "-exit", script], stdout=stream, stderr=subprocess.STDOUT, cwd=work).returncode
    with open(log) as stream:
        text = stream.read()
    if code != 0 or "TIMER FINISHED" not in text:
        fail(f"the timer run failed, see {log}")
    unannotated = re.search(r"Found (\d+) unannotated drivers", text)
    if not unannotated:
        fail(f"{log}: no parasitic annotation count")
    full = {}
    clock = {}
    slews = []
    with open(result) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            values = [float(field) * 1e3 for field in fields[2:6]]
            if fields[0] == "full":
                full[fields[1]] = values
            else:
                clock[fields[1]] = values
                if len(fields) > 6 and fields[6]:
                    slews.append(float(fields[6]))
    missing = set(registers) - set(clock)
    if missing or set(registers) - set(full):
        fail(f"the timer found no power for {len(missing)} registers, such as {sorted(missing)[:3]}")
    return full, clock, int(unannotated.group(1)), slews


# TABLES
def row(label, values, total, width=38):
    cells = "".join(f"{value:10.3f}" for value in values)
    return f"{label:<{width}}{cells}{100 * values[0] / total:9.1f}%"


def main():
    args = parse_arguments()
    layout_netlist = need(os.path.join(args.layout, f"{TOP}.v"))
    layout_def = need(os.path.join(args.layout, f"{TOP}.def"))
    table_path = need(os.path.join(args.signoff, "power", "instances.tsv"))
    activity_path = need(os.path.join(args.signoff, "activity", "activity.tcl"))
    report_path = need(os.path.join(args.signoff, "report.json"))
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)

    try:
        files = gate_netlist.kit_files(ROOT, "TT")
        cells = gate_netlist.read_liberty(files["LIBS"])
        modules = gate_netlist.read_verilog(layout_netlist)
    except NetlistError as error:
        fail(str(error))
    if TOP not in modules or len(modules) != 1:
        fail(f"{layout_netlist}: expected the flat module {TOP} alone, found {sorted(modules)}")
    module = modules[TOP]
    unknown = sorted({cell for cell, _, _ in module.instances if cell not in cells})
    if unknown:
        fail(f"{layout_netlist}: cells without Liberty: {unknown[:5]}")
    connectivity = gate_netlist.Connectivity(module, cells)

    table = read_power_table(table_path)
    activity = read_activity(activity_path)
    rails, rail_names = read_supplies(layout_def)
    with open(report_path) as stream:
        report = json.load(stream)
    try:
        signoff_total = float(report["figures"]["power_mw"])
    except (KeyError, TypeError, ValueError):
        fail(f"{report_path}: no figures.power_mw")

    # INSTANCES
    # The table and the netlist must name the same instances with the same cells. Fill, tap
    # and decap cells are in the layout alone.
    names = {name: index for index, (_, name, _) in enumerate(module.instances)}
    extra = sorted(name for name in set(table) - set(names) if not PHYSICAL.match(table[name][0]))
    absent = sorted(set(names) - set(table))
    if extra or absent:
        fail(f"power table and netlist differ: only in the table {extra[:3]}, only in the netlist {absent[:3]}")
    for name, index in names.items():
        if table[name][0] != module.instances[index][0]:
            fail(f"{name}: {table[name][0]} in the power table, {module.instances[index][0]} in the netlist")
    for name in table:
        if name not in rails:
            fail(f"{name}: no supply in {layout_def}")

    tree = clock_trees(connectivity)
    macros = set(files["MACROS"])
    groups = {}
    registers = {}
    for index, (cell_name, name, _) in enumerate(module.instances):
        cell = cells[cell_name]
        if index in tree:
            group = "tree"
        elif cell_name in macros:
            group = "macro"
        elif cell.sequential:
            group = "register"
            registers[name] = index
        elif PHYSICAL.match(cell_name):
            group = "physical"
        elif gate_netlist.is_buffer(cell) or gate_netlist.is_inverter(cell):
            group = "buffer"
        else:
            group = "logic"
        groups[name] = group
    for name in set(table) - set(names):
        groups[name] = "physical"

    # REGISTER ACTIVITY
    register_pins = {}
    for name, index in registers.items():
        pins = {}
        for pin in connectivity.pin_net[index]:
            key = pin_key(name, pin)
            if key not in activity:
                fail(f"no activity for {key}")
            pins[pin] = activity[key]
        register_pins[name] = pins

    full, clock_only, unannotated, slews = run_timer(args, register_pins, args.work)

    # Sign-off's register figures must come back from this run, or its clock pin share is of
    # another setting.
    table_registers = sum(table[name][4] for name in registers)
    timer_registers = sum(full[name][3] for name in registers)
    register_error = abs(timer_registers - table_registers) / table_registers
    if register_error > TOLERANCE:
        fail(f"registers: {timer_registers:.3f} mW from the timer, {table_registers:.3f} mW in the power table")
    clock_pin = {}
    over = 0
    for name in registers:
        internal = table[name][1]
        share = clock_only[name][0]
        if share > internal * (1 + TOLERANCE) + 1e-9:
            over += 1
        clock_pin[name] = min(share, internal)

    # GROUPS BY RAIL
    columns = ["total"] + rail_names
    sums = {}

    def add(key, name, value):
        values = sums.setdefault(key, [0.0] * len(columns))
        values[0] += value
        values[columns.index(rails[name])] += value

    leaf_cells = 0
    for name, group in groups.items():
        total = table[name][4]
        if group == "tree":
            index = names[name]
            cell = connectivity.cell_of(index)
            add("tree", name, total)
            out = connectivity.pin_net[index].get(cell.outputs()[0])
            sinks = connectivity.loads.get(out, [])
            if any(connectivity.cell_of(sink).sequential and not connectivity.cell_of(sink).clock_gate
                   for sink, _ in sinks):
                add("tree leaf", name, total)
                leaf_cells += 1
            if cell.clock_gate:
                add("tree gates", name, total)
        elif group == "register":
            add("register clock", name, clock_pin[name])
            add("register other", name, total - clock_pin[name])
        elif group == "macro":
            add("macro", name, total)
            add(f"macro {name}", name, total)
        elif group in ("logic", "buffer"):
            add("logic", name, total)
            add(f"logic {group}", name, total)
        else:
            add("physical", name, total)

    count = {group: sum(1 for value in groups.values() if value == group) for group in set(groups.values())}
    gates = sum(1 for index in tree if connectivity.cell_of(index).clock_gate)
    empty = [0.0] * len(columns)
    parts = [sums.get(key, empty) for key in ("tree", "register clock", "register other", "logic", "macro", "physical")]
    totals = [sum(values) for values in zip(*parts)]
    total = totals[0]

    print(f"POWER {TOP}, corner TT, the workload's activity; {len(table)} instances, {unannotated} drivers without parasitics")
    print(f"{'group':<38}" + "".join(f"{column:>10}" for column in columns) + f"{'share':>10}")
    print(row(f"clock tree ({count.get('tree', 0)} cells)", sums["tree"], total))
    print(row(f"  leaf buffers ({leaf_cells})", sums.get("tree leaf", empty), total))
    print(row(f"  clock gates ({gates})", sums.get("tree gates", empty), total))
    print(row(f"register clock pins ({len(registers)})", sums["register clock"], total))
    print(row("registers, other", sums["register other"], total))
    print(row(f"combinational ({count.get('logic', 0) + count.get('buffer', 0)} cells)", sums["logic"], total))
    print(row(f"  buffers and inverters ({count.get('buffer', 0)})", sums.get("logic buffer", empty), total))
    print(row(f"  other logic ({count.get('logic', 0)})", sums.get("logic logic", empty), total))
    print(row(f"macros ({count.get('macro', 0)})", sums["macro"], total))
    for key in sorted(key for key in sums if key.startswith("macro ")):
        print(row(f"  {key[6:]}", sums[key], total))
    print(row(f"fill, tap and decap cells ({count.get('physical', 0)})", sums.get("physical", empty), total))
    print(row("total", totals, total))

    print()
    print(f"{'hierarchy':<38}{'mW':>10}")
    for label, prefix in (("u_core", "u_core/"), ("u_aon", "u_aon/")):
        print(f"{label:<38}{sum(table[name][4] for name in table if name.startswith(prefix)):10.3f}")
    print(f"{'top level':<38}{sum(table[name][4] for name in table if not name.startswith(('u_core/', 'u_aon/'))):10.3f}")

    print()
    print(f"CHECK registers {timer_registers:.3f} mW from the timer with the workload's activity, "
          f"{table_registers:.3f} mW in the power table ({100 * register_error:.2f}%)")
    print(f"CHECK {over} registers whose clock-only internal power exceeds their internal power in the table")
    if slews:
        print(f"CHECK clock pin slew at the registers: mean {sum(slews) / len(slews):.1f} ps, "
              f"{min(slews):.1f} to {max(slews):.1f} ps over {len(slews)} pins")
    difference = (total - signoff_total) / signoff_total
    verdict = "PASS" if abs(difference) <= TOLERANCE else "FAIL"
    print(f"CHECK groups {total:.3f} mW, sign-off total {signoff_total:.3f} mW, difference "
          f"{100 * difference:+.3f}% (limit {100 * TOLERANCE:.1f}%): {verdict}")
    print(f"CHECK sign-off's own clock figure {report['figures'].get('clock_power_mw', float('nan')):.3f} mW")

    write_registers(args, connectivity, registers, table, clock_pin, activity, tree, names, rails)
    if verdict != "PASS":
        sys.exit(1)


# PER REGISTER
# The register's clock pin share, its leaf buffer's share (the buffer's power over its
# sinks), the fewest loads a cycle that its output toggles allow, and the probability that
# its hold multiplexer passes the stored value at the workload's duties.
def write_registers(args, connectivity, registers, table, clock_pin, activity, tree, names, rails):
    leaf_share = {}
    for index in tree:
        cell = connectivity.cell_of(index)
        out = connectivity.pin_net[index].get(cell.outputs()[0])
        sinks = connectivity.loads.get(out, [])
        for sink, _ in sinks:
            name = connectivity.name_of(sink)
            if name in registers:
                leaf_share[name] = table[connectivity.name_of(index)][4] / len(sinks)

    def duty_of(net):
        driver = connectivity.driver.get(net)
        key = pin_key(connectivity.name_of(driver[0]), driver[1]) if driver else net
        return activity.get(key, (None, None))[1]

    muxes = {}
    compiled = {}
    for register, mux, own, output in gate_netlist.hold_multiplexers(connectivity):
        probability = gate_netlist.hold_probability(connectivity, mux, own, output, duty_of, compiled)
        muxes[connectivity.name_of(register)] = (connectivity.name_of(mux), connectivity.cell_of(mux).name, probability)

    path = os.path.join(args.work, "registers.tsv")
    with open(path, "w") as stream:
        stream.write("register\tcell\trail\tclock\tclock_pin_mw\tother_mw\tleaf_mw\tclock_rate\t"
                     "loads_min\thigh\thold_mux\thold_mux_cell\thold_mux_mw\thold_probability\n")
        for name, index in sorted(registers.items()):
            cell = connectivity.cell_of(index)
            rate = activity[pin_key(name, "CLK")][0] / 2 if pin_key(name, "CLK") in activity else 0.0
            toggles = sum(activity.get(pin_key(name, pin), (0.0, 0.0))[0]
                          for pin in gate_netlist.register_outputs(cell))
            loads = min(1.0, toggles / rate) if rate > 0 else float("nan")
            high = [1.0 - activity[pin_key(name, pin)][1] if inverted else activity[pin_key(name, pin)][1]
                    for pin, inverted in gate_netlist.register_outputs(cell).items() if pin_key(name, pin) in activity]
            mux, mux_cell, probability = muxes.get(name, ("", "", None))
            mux_power = table[mux][4] if mux else 0.0
            clock_net = connectivity.pin_net[index].get("CLK")
            driver = connectivity.driver.get(clock_net)
            clock = tree.get(driver[0], "") if driver else ""
            stream.write(f"{name}\t{cell.name}\t{rails[name]}\t{clock}\t{clock_pin[name]:.6g}\t"
                         f"{table[name][4] - clock_pin[name]:.6g}\t{leaf_share.get(name, 0.0):.6g}\t{rate:.6g}\t"
                         f"{loads:.4f}\t{high[0] if high else float('nan'):.4f}\t{mux}\t{mux_cell}\t{mux_power:.6g}\t"
                         f"{'' if probability is None else f'{probability:.4f}'}\n")
    print(f"REGISTERS {len(registers)} written to {path}, {len(muxes)} with a hold multiplexer")


if __name__ == "__main__":
    main()
