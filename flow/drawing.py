import re
import sys

import pya

DBU = 0.001
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")


class DrawingError(Exception):
    pass


# Settings are the -rd options of the calling script.
def setting(name, default=None):
    value = getattr(sys.modules["__main__"], name, default)
    if value is None:
        raise DrawingError(f"no setting {name} (-rd {name}=...)")
    return value


# LEF
# Each master's width, height and whether it is a macro.
def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                sizes[name] = [0.0, 0.0, False]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name][:2] = float(words[1]), float(words[3])
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                sizes[name][2] = True
    return sizes


# DEF
# Names keep the escapes of the netlist reader; they are dropped here so that names read as
# written in the RTL hierarchy (u_core/u_lane0/...).
def plain(name):
    return name.replace("\\", "")


def section(lines, start, name):
    for index in range(start, len(lines)):
        if lines[index].startswith(name + " "):
            end = index + 1
            while end < len(lines) and not lines[end].startswith("END " + name):
                end += 1
            if end == len(lines):
                raise DrawingError(f"no END {name}")
            return lines[index + 1:end], end
    return [], start


def read_def(path, sizes, connections=False):
    lines = open(path).read().split("\n")
    design = {"regions": {}, "groups": {}, "components": [], "nets": []}

    units = None
    for line in lines[:200]:
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = float(found.group(1))
        found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if found:
            design["die"] = [int(value) for value in found.groups()]
    if units is None or "die" not in design:
        raise DrawingError(f"{path}: no UNITS or DIEAREA")
    scale = 1.0 / units
    design["die"] = [value * scale for value in design["die"]]

    # REGIONS AND GROUPS
    body, _ = section(lines, 0, "REGIONS")
    for line in body:
        found = re.match(r"\s*- (\S+) (.*)", line)
        if found:
            corners = [float(value) * scale for value in re.findall(r"-?\d+", found.group(2).split("+")[0])]
            design["regions"][found.group(1)] = [corners[i:i + 4] for i in range(0, len(corners), 4)]
    body, _ = section(lines, 0, "GROUPS")
    for line in body:
        found = re.search(r"\+ REGION (\S+)", line)
        start = re.match(r"\s*- (\S+)", line)
        if start:
            group = start.group(1)
        if found:
            design["groups"][group] = found.group(1)

    # COMPONENTS
    body, end = section(lines, 0, "COMPONENTS")
    for line in body:
        found = re.match(r"\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if not found:
            continue
        name, master, _, x, y, orient = found.groups()
        if master not in sizes:
            raise DrawingError(f"{path}: no LEF size for {master}")
        width, height = sizes[master][:2]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0 = float(x) * scale
        y0 = float(y) * scale
        design["components"].append({
            "name": plain(name), "master": master, "block": sizes[master][2],
            "box": (x0, y0, x0 + width, y0 + height)})

    # NETS
    # Only the connections are read; wiring is not drawn.
    if connections:
        body, _ = section(lines, end, "NETS")
        members = None
        for line in body:
            stripped = line.strip()
            if stripped.startswith("- "):
                members = []
                design["nets"].append(members)
                words = stripped.split(None, 2)
                stripped = words[2] if len(words) > 2 else ""
            if members is None:
                continue
            head, plus, _ = stripped.partition("+")
            for component, _ in re.findall(r"\( (\S+) (\S+) \)", head):
                if component != "PIN":
                    members.append(plain(component))
            if plus or head.rstrip().endswith(";"):
                members = None
    return design


# VIEW
def new_view(font_size=0):
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-font-size", str(font_size))
    view.set_config("text-lazy-rendering", "false")
    view.set_config("no-stipple", "false")
    index = view.create_layout(True)
    layout = view.cellview(index).layout()
    layout.dbu = DBU
    top = layout.create_cell("PICTURE")
    view.select_cell(top.cell_index(), index)
    return view, layout, top


def add_layer(view, layout, number, name, fill=None, frame=None, width=1):
    layer = layout.layer(number, 0, name)
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.name = name
    node.frame_color = int((frame or fill or "#000000")[1:], 16)
    node.fill_color = int((fill or frame or "#000000")[1:], 16)
    node.dither_pattern = 0 if fill else 1
    node.width = width
    node.visible = True
    view.insert_layer(view.end_layers(), node)
    return layer


def box(x0, y0, x1, y1):
    return pya.Box(round(x0 / DBU), round(y0 / DBU), round(x1 / DBU), round(y1 / DBU))


def outline(boxes):
    region = pya.Region()
    for corners in boxes:
        region.insert(box(*corners))
    return region.merged()


# Labels are polygons from the built-in vector font, which scale with the picture but have
# capitals only; names of instances go in screen text, in the layer's colour.
def label(cell, layer, text, x, y, size, align="left", vertical=False):
    shapes = pya.TextGenerator.default_generator().text(text, DBU, size)
    bounds = shapes.bbox()
    if vertical:
        shapes.transform(pya.Trans(pya.Trans.R90))
        bounds = shapes.bbox()
    anchor_x = {"left": bounds.left, "centre": bounds.center().x, "right": bounds.right}[align]
    shapes.move(round(x / DBU) - anchor_x, round(y / DBU) - bounds.center().y)
    cell.shapes(layer).insert(shapes)


def text(cell, layer, string, x, y):
    shape = pya.Text(string, round(x / DBU), round(y / DBU))
    shape.valign = pya.VAlign.VAlignCenter
    cell.shapes(layer).insert(shape)


def save(view, path, window, width):
    height = round(width * (window[3] - window[1]) / (window[2] - window[0]))
    view.max_hier()
    view.save_image_with_options(path, width, height, 0, 2, 0, pya.DBox(*window), False)
