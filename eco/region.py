import os
import re
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
import drawing  # noqa: E402

# COLOURS
CELL_FILL = "#d8d8d8"
SPARE_FILL = "#f4b6f4"
USED_FILL = "#ff00ff"
MACRO_FILL = "#404040"
LAYER_COLOURS = {"M2": "#1f77b4", "M3": "#2ca02c", "M4": "#d62728", "M5": "#9467bd",
                 "M6": "#8c564b", "M7": "#e377c2"}
WIRE_WIDTH = 0.08
MARGIN = 4.0


# Wiring of the named nets, as segments by layer (vias and patches left out), and the
# components on each of them.
def read_changed(path, names):
    wires = []
    members = {}
    lines = open(path).read().split("\n")
    body, _ = drawing.section(lines, 0, "NETS")
    current = None
    connections = False
    for line in body:
        stripped = line.strip()
        if stripped.startswith("- "):
            words = stripped.split(None, 2)
            current = drawing.plain(words[1])
            stripped = words[2] if len(words) > 2 else ""
            connections = True
        if current not in names:
            continue
        if connections:
            head, plus, _ = stripped.partition("+")
            members.setdefault(current, set()).update(
                drawing.plain(component) for component, _ in re.findall(r"\( (\S+) (\S+) \)", head)
                if component != "PIN")
            connections = not plus
        found = re.search(r"(?:ROUTED|NEW) (M\d+) (.*)", stripped)
        if not found:
            continue
        layer, rest = found.groups()
        last = None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest):
            x = last[0] if x == "*" else float(x) / 1000.0
            y = last[1] if y == "*" else float(y) / 1000.0
            if last is not None:
                wires.append((layer, last, (x, y)))
            last = (x, y)
    return wires, members


def main():
    names = {line.strip() for line in open(drawing.setting("nets")) if line.strip()}
    sizes = drawing.read_sizes(drawing.setting("lefs").split())
    design = drawing.read_def(drawing.setting("def_file"), sizes, connections=True)
    wires, members = read_changed(drawing.setting("def_file"), names)
    if not wires:
        raise drawing.DrawingError("no wiring found for the changed nets")

    # Spares in use are on a changed net other than their cluster's tie net
    used = set()
    for name, components in members.items():
        if not name.endswith("_tielo"):
            used.update(component for component in components if "/spare_" in component)

    xs = [point[0] for wire in wires for point in wire[1:]]
    ys = [point[1] for wire in wires for point in wire[1:]]
    window = (min(xs) - MARGIN, min(ys) - MARGIN, max(xs) + MARGIN, max(ys) + MARGIN)

    view, layout, top = drawing.new_view()
    cell_layer = drawing.add_layer(view, layout, 10, "cells", fill=CELL_FILL)
    spare_layer = drawing.add_layer(view, layout, 11, "spare cells", fill=SPARE_FILL)
    used_layer = drawing.add_layer(view, layout, 12, "spare cells in use", fill=USED_FILL)
    macro_layer = drawing.add_layer(view, layout, 13, "macros", fill=MACRO_FILL)
    wire_layers = {name: drawing.add_layer(view, layout, 20 + index, name, fill=colour)
                   for index, (name, colour) in enumerate(LAYER_COLOURS.items())}
    text_layer = drawing.add_layer(view, layout, 5, "legend", fill="#000000")

    for component in design["components"]:
        x0, y0, x1, y1 = component["box"]
        if x1 < window[0] or x0 > window[2] or y1 < window[1] or y0 > window[3]:
            continue
        if component["master"].startswith(drawing.PHYSICAL_CELLS):
            continue
        if component["block"]:
            layer = macro_layer
        elif component["name"] in used:
            layer = used_layer
        elif "/spare_" in component["name"]:
            layer = spare_layer
        else:
            layer = cell_layer
        top.shapes(layer).insert(drawing.box(*component["box"]))
    for layer, (x0, y0), (x1, y1) in wires:
        half = WIRE_WIDTH / 2
        top.shapes(wire_layers[layer]).insert(
            drawing.box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))

    # LEGEND
    width = window[2] - window[0]
    step = width / 30
    entries = [("cells", cell_layer), ("spare cells", spare_layer), ("spare cells in use", used_layer)]
    entries += [(f"{name} wiring of the changed nets", layer) for name, layer in wire_layers.items()]
    for index, (text, layer) in enumerate(entries):
        x = window[0] + (index % 3) * width / 3
        y = window[1] - (1 + index // 3) * step
        top.shapes(layer).insert(drawing.box(x, y - step * 0.6, x + step * 0.6, y))
        drawing.label(top, text_layer, text.upper(), x + step, y - step * 0.3, step * 0.5)
    rows = (len(entries) + 2) // 3
    picture = (window[0], window[1] - (rows + 1) * step, window[2], window[3])
    drawing.save(view, drawing.setting("output"), picture, int(drawing.setting("width")))
    print(f"region: {len(wires)} wire segments of {len(names)} nets, {len(used)} spare cells in use")


main()
