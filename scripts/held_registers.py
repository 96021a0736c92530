import argparse
import csv
import json
import math
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402
from gate_netlist import NetlistError, fail  # noqa: E402

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
TOP = "vercelli_sqrd"

WIDTH_BINS = [(1, 1), (2, 3), (4, 7), (8, 15), (16, 31), (32, 63), (64, 127), (128, None)]

# Register names of synthesis whose cell type had an enable.
HELD_SUFFIX = re.compile(r"\$_(S?DFF|ADFF|DFFSR|ALDFF|SDFFC)E_")

# IDLE PIPELINE STAGES
# Registers that load every cycle but carry data only while their valid is set. The valid is
# a register of the unit; a stage is busy for the given number of cycles after each cycle
# that the valid is set (a reflector loop keeps its multipliers for eleven cycles).
PIPELINES = [
    ("u_core/u_reflector", "front multiplier, Booth rows", r"u_front_unit/rows[01]_q", "live[1]", 11),
    ("u_core/u_reflector", "front multiplier, operands", r"front_(a0|b0|a1|b1|offset)", "live[1]", 11),
    ("u_core/u_reflector", "v and w multipliers, Booth rows", r"u_[vw]_unit/rows[123]_q", "live[1]", 11),
    ("u_core/u_lane*", "dot product stages", r"(a_re|a_im|b_re|b_im|b_sum|b_coef_a|b_coef_ab|b_coef_ba"
     r"|dot_k[123]_(low|high)|term_re|term_im)", "dot_live[1]", 1),
    ("u_core/u_lane*", "update stages", r"(o_re|o_im|o_sum|o_coef_a|o_coef_ab|o_coef_ba|upd_k[123]_(low|high)"
     r"|prod_re|prod_im|out_re|out_im)", "upd_on[1]", 1),
    ("u_core/u_lane*", "norm stages", r"(n_re|n_im|sq_(re|im)_(low|high))", "upd_on[1]", 1),
    ("u_core/u_unloader", "read requests and output words", r"(rd_col|rd_row|read_row|row_d|r_addr|r_wdata"
     r"|q_addr|q_wdata)", "active", 1),
    ("u_core/u_out_stream", "arrival tag", r"arrive_tag", "rd_ce", 1),
]


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Held and always-loading registers by unit, from the RTL, and the hold multiplexers of a netlist.")
    parser.add_argument("netlist", help="synthesized netlist (build/flow/synth/vercelli_sqrd.v)")
    parser.add_argument("--source", default=ROOT, help="checkout whose design.json and RTL are counted (this one)")
    parser.add_argument("--registers", help="registers.tsv of power_groups.py, for the savings of clock gating")
    parser.add_argument("--work", default="build/breakdown", help="folder for the RTL database")
    return parser.parse_args()


def unit_of(path):
    parts = path.split("/")
    if parts[0] in ("u_core", "u_aon") and len(parts) > 2:
        # Synchronizers and reset synchronizers are counted together.
        return re.sub(r"^(u_aon/u_(sync|rst))_.*$", r"\1_*", "/".join(parts[:2]))
    if parts[0] in ("u_core", "u_aon"):
        return parts[0]
    return "top"


def bins(widths):
    counts = []
    for low, high in WIDTH_BINS:
        counts.append(sum(1 for width in widths if width >= low and (high is None or width <= high)))
    return counts


def bin_label(low, high):
    return f"{low}" if low == high else (f"{low}+" if high is None else f"{low}-{high}")


# RTL
# The RTL elaborated with its arrays turned into registers, and opt_dff finds each register's
# enable and synchronous reset. The design is then mapped to single-bit cells, so that the
# enable logic of each array word, built bit by bit, merges into one net. Registers are left
# out of the merge. Modules stay apart, so registers and enables keep the names of the module
# that declares them, and each register is counted once for each instance of its module.
MERGE = "opt_merge t:$_DFF* t:$_SDFF* t:$_ALDFF* %u %n"


def rtl_registers(source, work, files):
    if not os.path.isfile(os.path.join(source, "design.json")):
        fail(f"{source}: no design.json")
    with open(os.path.join(source, "design.json")) as stream:
        design = json.load(stream)
    sources = [os.path.abspath(os.path.join(source, name)) for name in design["files"]]
    for path in sources:
        if not os.path.isfile(path):
            fail(f"{path}: missing")
    database = os.path.abspath(os.path.join(work, "rtl.json"))
    commands = [f"read_liberty -lib {path}" for path in files["LIBS"]]
    commands += [
        f"read_slang {' '.join(sources)} --top {TOP} --keep-hierarchy",
        f"hierarchy -top {TOP}",
        "proc",
        "opt_expr",
        "opt_clean",
        "memory -nomap",
        "memory_map",
        "opt_expr",
        "opt_clean",
        "opt_dff",
        "opt_clean",
        "techmap",
        "opt_expr -full",
        MERGE,
        "opt_clean",
        "opt_expr -full",
        MERGE,
        "opt_dff",
        MERGE,
        "opt_clean",
        f"write_json {database}",
    ]
    script = os.path.join(work, "rtl.ys")
    with open(script, "w") as stream:
        stream.write("\n".join(commands) + "\n")
    log = os.path.join(work, "rtl.log")
    with open(log, "w") as stream:
        code = subprocess.run(["yosys", "-s", script], stdout=stream, stderr=subprocess.STDOUT).returncode
    if code != 0 or not os.path.isfile(database):
        fail(f"yosys failed, see {log}")
    with open(database) as stream:
        modules = json.load(stream)["modules"]
    if TOP not in modules:
        fail(f"{database}: no module {TOP}")

    local = {name: module_registers(name, module) for name, module in modules.items()
             if not module.get("attributes", {}).get("blackbox")}
    registers = []
    condition_names = {}

    def walk(name, path):
        for register in local[name]:
            full = f"{path}{register['path']}"
            condition = None
            if register["condition"]:
                condition = tuple((port, f"{path}{bit}", polarity) for port, bit, polarity in register["condition"])
                for key, local_name in zip(condition, register["condition_names"]):
                    condition_names[key] = ("" if key[2] else "!") + path + local_name
            registers.append(dict(register, path=full, signal=f"{path}{register['signal']}",
                                  unit=unit_of(full), condition=condition))
        for cell_name, cell in modules[name]["cells"].items():
            if cell["type"] in local:
                walk(cell["type"], f"{path}{cell_name.lstrip(chr(92))}/")

    walk(TOP, "")
    if not registers:
        fail(f"{database}: no registers")
    return registers, condition_names


# Single-bit register cells of Yosys: $_DFF_, $_DFFE_, $_SDFF_, $_SDFFE_, $_SDFFCE_ and their
# asynchronous reset forms, with the polarities of clock, reset and enable in the name.
REGISTER_CELL = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|ALDFF|ALDFFE|DFFSR|DFFSRE)_([PN01]+)_$")


def module_registers(module_name, module):
    # Each bit's name: a public name that is not a port if there is one, else the shortest.
    ports = set(module.get("ports", {}))
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        rank = (name in ports, len(name))
        for position, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            label = name if len(net["bits"]) == 1 else f"{name}[{position}]"
            if bit not in names or rank < names[bit][0]:
                names[bit] = (rank, label, name)

    def label_of(bit):
        if isinstance(bit, int):
            return names[bit][1] if bit in names else f"${bit}"
        return str(bit)

    registers = []
    for cell in module["cells"].values():
        found = REGISTER_CELL.match(cell["type"])
        if not found:
            if re.match(r"^\$(a?l?s?dff|dlatch|sr)", cell["type"]) or re.match(r"^\$_(DLATCH|SR)", cell["type"]):
                fail(f"{module_name}: register cell {cell['type']} left unmapped")
            continue
        kind, polarities = found.groups()
        connections = cell["connections"]
        condition = []
        if "E" in connections:
            condition.append(("EN", str(connections["E"][0]), int(polarities[-1] == "P")))
            if kind == "SDFFE":
                # The reset overrides the enable, so it loads the register too.
                condition.append(("SRST", str(connections["R"][0]), int(polarities[1] == "P")))
        bit = connections["Q"][0]
        _, label, signal = names.get(bit, (None, f"${bit}", f"${bit}"))
        registers.append({
            "path": label,
            "signal": signal,
            "held": bool(condition),
            "condition": tuple(condition),
            "condition_names": [label_of(int(item[1]) if item[1].isdigit() else item[1]) for item in condition],
            "type": cell["type"],
        })
    return registers


# SYNTHESIZED NETLIST
# Hold multiplexers of every module, counted once for each instance of the module.
def netlist_holds(path, cells, macros):
    modules = gate_netlist.read_verilog(path)
    if TOP not in modules:
        fail(f"{path}: no module {TOP}")
    unknown = set()
    for module in modules.values():
        for cell, _, _ in module.instances:
            if cell not in cells and cell not in modules:
                unknown.add(cell)
    if unknown:
        fail(f"{path}: cells without Liberty or module: {sorted(unknown)[:5]}")

    instances = defaultdict(list)

    def walk(name, prefix):
        instances[name].append(prefix)
        for cell, instance, _ in modules[name].instances:
            if cell in modules:
                walk(cell, f"{prefix}{instance}/")

    walk(TOP, "")
    records = []
    registers = []
    area = 0.0
    for name, prefixes in instances.items():
        module = modules[name]
        area += len(prefixes) * sum(cells[cell].area for cell, _, _ in module.instances
                                    if cell in cells and cell not in macros)
        connectivity = gate_netlist.Connectivity(module, cells)
        holds = {register: (mux, own) for register, mux, own, _ in gate_netlist.hold_multiplexers(connectivity)}
        for index, (cell_name, instance, _) in enumerate(module.instances):
            cell = cells.get(cell_name)
            if cell is None or not cell.sequential or cell.clock_gate:
                continue
            for prefix in prefixes:
                registers.append((prefix + instance, index in holds))
        for register, (mux, own) in holds.items():
            mux_cell = connectivity.cell_of(mux)
            for prefix in prefixes:
                records.append({
                    "register": prefix + connectivity.name_of(register),
                    "mux": prefix + connectivity.name_of(mux),
                    "cell": mux_cell.name,
                    "area": mux_cell.area,
                    "inverted": all(own.values()),
                })
    return registers, records, area


def read_register_table(path):
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        needed = {"register", "clock_pin_mw", "leaf_mw", "loads_min", "high", "hold_mux", "hold_mux_mw",
                  "hold_probability"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            fail(f"{path}: header lacks {sorted(needed - set(reader.fieldnames or []))}")
        rows = list(reader)
    if not rows:
        fail(f"{path}: no registers")
    for row in rows:
        try:
            for key in ("clock_pin_mw", "leaf_mw", "loads_min", "high", "hold_mux_mw"):
                row[key] = float(row[key])
            row["hold_probability"] = float(row["hold_probability"]) if row["hold_probability"] else None
        except ValueError:
            fail(f"{path}: cannot read the row of {row['register']}")
    return rows


def print_table(header, rows, widths):
    print("".join(f"{text:<{width}}" if position == 0 else f"{text:>{width}}"
                  for position, (text, width) in enumerate(zip(header, widths))))
    for values in rows:
        print("".join(f"{text:<{width}}" if position == 0 else f"{text:>{width}}"
                      for position, (text, width) in enumerate(zip(values, widths))))


def main():
    args = parse_arguments()
    if not os.path.isfile(args.netlist):
        fail(f"{args.netlist}: missing")
    os.makedirs(args.work, exist_ok=True)
    table = read_register_table(args.registers) if args.registers else None
    try:
        files = gate_netlist.kit_files(ROOT, "TT")
        cells = gate_netlist.read_liberty(files["LIBS"])
        registers, condition_names = rtl_registers(args.source, args.work, files)
        netlist_registers, holds, cell_area = netlist_holds(args.netlist, cells, set(files["MACROS"]))
    except NetlistError as error:
        fail(str(error))

    # HELD REGISTERS BY UNIT
    units = sorted({register["unit"] for register in registers})
    groups = defaultdict(Counter)
    loaded = Counter()
    held = Counter()
    for register in registers:
        if register["held"]:
            groups[register["unit"]][register["condition"]] += 1
            held[register["unit"]] += 1
        else:
            loaded[register["unit"]] += 1
    netlist_count = Counter(unit_of(name) for name, _ in netlist_registers)

    print(f"RTL REGISTERS {len(registers)} bits, {sum(held.values())} held, {sum(loaded.values())} loading every cycle; "
          f"the synthesized netlist has {len(netlist_registers)} registers")
    header = ["unit", "bits", "netlist", "held", "groups", "in 4+"] + [bin_label(*limits) for limits in WIDTH_BINS] + ["loaded"]
    widths = [22, 7, 8, 7, 7, 7] + [7] * len(WIDTH_BINS) + [8]
    rows = []
    for unit in units:
        sizes = list(groups[unit].values())
        rows.append([unit, held[unit] + loaded[unit], netlist_count.get(unit, 0), held[unit], len(sizes),
                     sum(size for size in sizes if size >= 4)] + bins(sizes) + [loaded[unit]])
    all_sizes = [size for unit in units for size in groups[unit].values()]
    rows.append(["total", len(registers), len(netlist_registers), sum(held.values()), len(all_sizes),
                 sum(size for size in all_sizes if size >= 4)] + bins(all_sizes) + [sum(loaded.values())])
    print("Bins count enable groups by width; 'in 4+' counts the held bits in groups of four or more.")
    print_table(header, rows, widths)

    print()
    print("WIDEST ENABLE GROUPS BY SIGNAL (signals of equal width and enable count once)")
    members = defaultdict(Counter)
    for register in registers:
        if register["held"]:
            members[(register["unit"], register["condition"])][register["signal"]] += 1
    shapes = Counter()
    for (unit, condition), signals in members.items():
        size = sum(signals.values())
        words = [("enable " if key[0] == "EN" else "reset ") + condition_names[key].replace(unit + "/", "")
                 for key in condition if "$" not in condition_names[key]]
        signals = " ".join(sorted({re.sub(r"\[\d+\]", "[*]", signal.replace(unit + "/", "")) for signal in signals}))
        shape = (size, re.sub(r"u_lane\d", "u_lane*", unit), signals, re.sub(r"\[\d+\]", "[*]", ", ".join(words)))
        shapes[shape] += 1
    for (size, unit, signals, enable), repeats in sorted(shapes.items(), key=lambda item: -item[0][0] * item[1])[:30]:
        print(f"{size:6d} x{repeats:<4d} {unit:<22} {signals[:56]}{' (' + enable + ')' if enable else ''}")

    print()
    print("REGISTERS LOADING EVERY CYCLE, BY SIGNAL (8 bits or more; lanes once)")
    signals = Counter((register["unit"], register["signal"]) for register in registers
                      if not register["held"] and not re.match(r"u_core/u_lane[1-9]", register["unit"]))
    for (unit, signal), size in sorted(signals.items()):
        if size >= 8:
            print(f"{size:6d}  {unit:<22} {signal.replace(unit + '/', '')}")

    # HOLD MULTIPLEXERS
    print()
    held_names = [name for name, _ in netlist_registers if HELD_SUFFIX.search(name)]
    with_mux = {record["register"] for record in holds}
    print(f"HOLD MULTIPLEXERS in {args.netlist}: {len(holds)} cells, {sum(record['area'] for record in holds):.2f} um^2 "
          f"of {cell_area:.2f} um^2 in standard cells; "
          f"{len(held_names)} registers have an enable in their synthesis name, "
          f"{sum(1 for name in held_names if name in with_mux)} of them a hold multiplexer")
    by_unit = defaultdict(list)
    for record in holds:
        by_unit[unit_of(record["register"])].append(record)
    rows = []
    for unit in sorted(by_unit) + ["total"]:
        records = holds if unit == "total" else by_unit[unit]
        enabled = [record for record in records if HELD_SUFFIX.search(record["register"])]
        area = sum(record["area"] for record in records)
        rows.append([unit, len(records), f"{area:.2f}", len(enabled), f"{sum(record['area'] for record in enabled):.2f}",
                     len(records) - len(enabled), sum(1 for record in records if record["inverted"])])
    print("Cells of registers with an enable in their name are hold multiplexers proper; the others feed a")
    print("register's own value back through other logic (counters, flags). 'QN' counts cells that take QN directly.")
    print_table(["unit", "cells", "um^2", "enabled", "um^2", "other", "QN"], rows, [22, 8, 10, 9, 10, 7, 7])
    kinds = Counter(record["cell"] for record in holds)
    print("cells: " + ", ".join(f"{cell} {count}" for cell, count in kinds.most_common(8)))

    if table:
        savings(args.registers, table)


# SAVINGS OF CLOCK GATING
# A held register gated by its enable saves its clock pin power and its share of the leaf
# buffer in every cycle that it holds. The estimate takes the hold multiplexer's probability
# of passing the stored value; the bound takes every cycle in which the output did not
# toggle as held.
def savings(path, rows):
    # Clock pin and leaf buffer power of every register, by unit and kind.
    print()
    print(f"REGISTER CLOCK POWER BY UNIT, from {path} (mW, clock pin and leaf buffer share)")
    kinds = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for row in rows:
        entry = kinds[unit_of(row["register"])]
        clock = row["clock_pin_mw"] + row["leaf_mw"]
        entry[0] += 1
        entry[1] += row["clock_pin_mw"]
        entry[2] += row["leaf_mw"]
        entry[3 if row["hold_mux"] else 4] += clock
    table = []
    for unit in sorted(kinds) + ["total"]:
        entry = [sum(values) for values in zip(*kinds.values())] if unit == "total" else kinds[unit]
        table.append([unit, entry[0], f"{entry[1]:.3f}", f"{entry[2]:.3f}", f"{entry[3]:.3f}", f"{entry[4]:.3f}"])
    print_table(["unit", "registers", "pins", "leaf", "held", "loaded"], table, [22, 10, 9, 9, 9, 9])

    by_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for row in rows:
        if not row["hold_mux"]:
            continue
        unit = unit_of(row["register"])
        clock = row["clock_pin_mw"] + row["leaf_mw"]
        entry = by_unit[unit]
        entry[0] += 1
        entry[1] += clock
        if row["hold_probability"] is not None:
            entry[2] += clock * row["hold_probability"]
        if not math.isnan(row["loads_min"]):
            entry[3] += clock * (1.0 - row["loads_min"])
        entry[4] += row["hold_mux_mw"]
    print()
    print(f"GATING HELD REGISTERS, from {path} (mW)")
    table = []
    totals = [0, 0.0, 0.0, 0.0, 0.0]
    for unit in sorted(by_unit):
        count, clock, estimate, bound, mux = by_unit[unit]
        table.append([unit, count, f"{clock:.3f}", f"{estimate:.3f}", f"{bound:.3f}", f"{mux:.3f}"])
        for position, value in enumerate((count, clock, estimate, bound, mux)):
            totals[position] += value
    table.append(["total", totals[0]] + [f"{value:.3f}" for value in totals[1:]])
    print_table(["unit", "registers", "clock", "saved", "at most", "muxes"], table, [22, 10, 9, 9, 9, 9])
    print("clock: clock pin and leaf buffer share; saved: times the hold probability; at most: times the"
          " cycles without an output toggle; muxes: power of the hold multiplexers")

    print()
    print("IDLE PIPELINE STAGES (mW)")
    table = []
    for unit_pattern, label, pattern, valid, span in PIPELINES:
        unit_regex = re.compile("^" + re.escape(unit_pattern).replace(r"\*", r"[^/]*") + "/")
        stage = re.compile(r"^(" + pattern + r")(\[\d+\])*\$")
        found = [row for row in rows if unit_regex.match(row["register"])
                 and stage.match(row["register"][unit_regex.match(row["register"]).end():])]
        valid_regex = re.compile(r"/" + re.escape(valid) + r"\$")
        valids = [row for row in rows if unit_regex.match(row["register"]) and
                  valid_regex.search(row["register"]) and row["register"].count("/") == unit_pattern.count("/") + 1]
        if not found or not valids:
            fail(f"pipeline '{label}' of {unit_pattern}: {len(found)} registers, {len(valids)} valid registers")
        busy = min(1.0, span * sum(row["high"] for row in valids) / len(valids))
        clock = sum(row["clock_pin_mw"] + row["leaf_mw"] for row in found)
        loads = sum(row["loads_min"] for row in found) / len(found)
        table.append([f"{unit_pattern} {label}", len(found), valid, f"{busy:.3f}", f"{loads:.3f}",
                      f"{clock:.3f}", f"{clock * (1.0 - busy):.3f}"])
    print_table(["stage", "bits", "valid", "busy", "toggles", "clock", "saved"], table, [58, 6, 13, 7, 9, 8, 8])
    print("busy: the valid's duty times its span; toggles: output toggles a cycle, the mean over the bits")


if __name__ == "__main__":
    main()
