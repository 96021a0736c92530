import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drawing  # noqa: E402

# UNITS
# Colours by unit, always-on units in warm colours and switched units in cool ones.
UNITS = [
    ("always-on logic", "#f28e2b"),
    ("clamps", "#c9a300"),
    ("loader", "#b07aa1"),
    ("lane 0", "#1f4e79"),
    ("lane 1", "#4e79a7"),
    ("lane 2", "#76b7b2"),
    ("lane 3", "#a0cbe8"),
    ("bank crossbar", "#ff9da7"),
    ("reflector", "#59a14f"),
    ("scheduler", "#9c755f"),
    ("unloader", "#d37295"),
    ("output stream", "#e15759"),
    ("switched BIST", "#8cd17d"),
    ("clock tree", "#000000"),
    ("other switched", "#c8c8c8"),
    ("spare cells", "#ff00ff"),
]
CORE_UNITS = {
    "u_loader": "loader", "u_lane0": "lane 0", "u_lane1": "lane 1", "u_lane2": "lane 2",
    "u_lane3": "lane 3", "u_xbar": "bank crossbar", "u_reflector": "reflector",
    "u_scheduler": "scheduler", "u_unloader": "unloader", "u_out_stream": "output stream",
    "u_mbist_sw": "switched BIST",
}
MACRO_FILL = "#404040"
FENCE_COLOUR = "#000000"
BOX_COLOUR = "#0040ff"
SPARE_MARGIN = 0.8

# Nets with more pins than this (clocks, resets, scan enable) carry no unit.
UNIT_NET_PINS = 40


def named_unit(name):
    parts = name.split("/")
    if len(parts) == 2 and parts[1].startswith("spare_"):
        return "spare cells"
    if parts[0] == "u_aon":
        return "clamps" if len(parts) > 2 and parts[1] == "u_iso" else "always-on logic"
    if parts[0] == "u_core" and len(parts) > 2:
        return CORE_UNITS.get(parts[1])
    if parts[0].startswith(("clkbuf", "clkload")):
        return "clock tree"
    return None


# Synthesis leaves the combinational cells of the switched core without a hierarchical name, so
# each takes the unit that most of its neighbours through small nets already have.
def spread_units(cells, nets):
    neighbours = {name: [] for name in cells}
    for members in nets:
        if len(members) <= UNIT_NET_PINS:
            for member in members:
                if member in neighbours:
                    neighbours[member].extend(other for other in members if other != member)
    while True:
        found = {}
        for name, unit in cells.items():
            if unit is None:
                votes = Counter(cells[other] for other in neighbours[name]
                                if cells.get(other) not in (None, "clock tree"))
                if votes:
                    found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        cells.update(found)
    for name in cells:
        if cells[name] is None:
            cells[name] = "other switched"


def main():
    sizes = drawing.read_sizes(drawing.setting("lefs").split())
    design = drawing.read_def(drawing.setting("def_file"), sizes, connections=True)

    cells = {}
    macros = []
    for component in design["components"]:
        if component["block"]:
            macros.append(component)
        elif not component["master"].startswith(drawing.PHYSICAL_CELLS):
            cells[component["name"]] = named_unit(component["name"])
    spread_units(cells, design["nets"])
    counts = Counter(cells.values())

    # LAYERS
    view, layout, top = drawing.new_view()
    layers = {}
    for number, (unit, colour) in enumerate(UNITS, start=10):
        layers[unit] = drawing.add_layer(view, layout, number, unit, fill=colour)
    die_layer = drawing.add_layer(view, layout, 1, "die", frame="#808080")
    macro_layer = drawing.add_layer(view, layout, 2, "macros", fill=MACRO_FILL, frame="#000000")
    fence_layer = drawing.add_layer(view, layout, 3, "fence", frame=FENCE_COLOUR, width=2)
    box_layer = drawing.add_layer(view, layout, 4, "box", frame=BOX_COLOUR, width=2)
    macro_text = drawing.add_layer(view, layout, 5, "macro names", fill="#ffffff")
    text_layer = drawing.add_layer(view, layout, 6, "legend", fill="#000000")

    # PLACEMENT
    # Spare cells are drawn last, each with a margin of SPARE_MARGIN, so the clusters show.
    for component in design["components"]:
        unit = cells.get(component["name"])
        if unit and unit != "spare cells":
            top.shapes(layers[unit]).insert(drawing.box(*component["box"]))
    for component in design["components"]:
        if cells.get(component["name"]) == "spare cells":
            x0, y0, x1, y1 = component["box"]
            top.shapes(layers["spare cells"]).insert(
                drawing.box(x0 - SPARE_MARGIN, y0 - SPARE_MARGIN, x1 + SPARE_MARGIN, y1 + SPARE_MARGIN))
    for macro in macros:
        top.shapes(macro_layer).insert(drawing.box(*macro["box"]))
        x0, y0, x1, y1 = macro["box"]
        name = macro["name"].split("/")[1].removeprefix("u_")
        drawing.label(top, macro_text, name, (x0 + x1) / 2, (y0 + y1) / 2, 4.0, "centre", vertical=True)

    # OUTLINES
    die = design["die"]
    top.shapes(die_layer).insert(drawing.box(*die))
    for group, region in design["groups"].items():
        layer = fence_layer if len(design["regions"][region]) > 1 else box_layer
        top.shapes(layer).insert(drawing.outline(design["regions"][region]))

    # LEGEND
    # Below the die in four columns, units first, then the outlines.
    entries = [(unit, layers[unit]) for unit, _ in UNITS if counts[unit]]
    entries += [("macro", macro_layer)]
    entries += [(group, fence_layer if len(design["regions"][region]) > 1 else box_layer)
                for group, region in design["groups"].items()]
    die_width = die[2] - die[0]
    step_x = die_width / 4
    step_y = die_width / 48
    rows = (len(entries) + 3) // 4
    legend_top = die[1] - step_y
    for index, (text, layer) in enumerate(entries):
        x = die[0] + (index // rows) * step_x
        y = legend_top - (index % rows) * step_y
        swatch = step_y * 0.6
        top.shapes(layer).insert(drawing.box(x, y - swatch, x + swatch, y))
        drawing.label(top, text_layer, text, x + 1.6 * swatch, y - swatch / 2, 3.4)
    margin = die_width / 100
    window = (die[0] - margin, legend_top - rows * step_y - margin, die[2] + margin, die[3] + margin)
    output = drawing.setting("output")
    drawing.save(view, output, window, int(drawing.setting("width")))

    print(f"picture: {output}, {len(cells)} cells, {len(macros)} macros")
    for unit, _ in UNITS:
        if counts[unit]:
            print(f"picture: {unit:16} {counts[unit]:7d} cells")


try:
    main()
except (drawing.DrawingError, OSError) as error:
    print(f"picture: {error}", file=sys.stderr)
    sys.exit(1)
