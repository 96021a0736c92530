import csv
import json
import math
import os
import sys
import time
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import drawing  # noqa: E402

# COLOURS
# Ten steps from no drop to the specification's limit, and one beyond it.
SCALE = ["#313695", "#4575b4", "#74add1", "#abd9e9", "#e0f3f8",
         "#fee090", "#fdae61", "#f46d43", "#d73027", "#a50026"]
OVER_LIMIT = "#ff00ff"
WORST_COUNT = 10
SPACING = 5.0


class MapError(Exception):
    pass


# VOLTAGE FILES
def read_voltages(path, rail):
    if not os.path.isfile(path):
        raise MapError(f"{path}: no voltage file for {rail}")
    points = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        needed = {"Instance", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            raise MapError(f"{path}: header lacks {', '.join(sorted(needed - set(reader.fieldnames or [])))}")
        for row in reader:
            if None in row or None in row.values():
                raise MapError(f"{path} line {reader.line_num}: {len(reader.fieldnames)} fields expected")
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                raise MapError(f"{path} line {reader.line_num}: cannot read {row}") from None
            if not all(map(math.isfinite, (x, y, volts))):
                raise MapError(f"{path} line {reader.line_num}: not a finite number")
            points.append((x, y, volts, drawing.plain(row["Instance"] or ""), row.get("Terminal") or ""))
    if not points:
        raise MapError(f"{path}: no voltages")
    return points


# The worst load pins at least SPACING apart, so that the list names ten places rather than
# ten neighbours on one rail. Filler, decap and tap cells draw no current and are passed over.
def worst_points(points, count, physical):
    worst = []
    for point in sorted(points, key=lambda point: -point[5]):
        if not point[3] or point[3] in physical:
            continue
        if all(math.hypot(point[0] - other[0], point[1] - other[1]) >= SPACING for other in worst):
            worst.append(point)
        if len(worst) == count:
            break
    return worst


def circle(x, y, radius):
    corners = [drawing.pya.Point(round((x + radius * math.cos(step * math.pi / 12)) / drawing.DBU),
                                 round((y + radius * math.sin(step * math.pi / 12)) / drawing.DBU)) for step in range(24)]
    return drawing.pya.Polygon(corners)


def draw_rail(rail, points, worst, design, macros, sources, volts, limit, run, path, width):
    view, layout, top = drawing.new_view(font_size=0 if width <= 800 else 2)
    levels = [drawing.add_layer(view, layout, 10 + index, f"step {index}", fill=colour)
              for index, colour in enumerate(SCALE + [OVER_LIMIT])]
    die_layer = drawing.add_layer(view, layout, 1, "die", frame="#808080")
    macro_layer = drawing.add_layer(view, layout, 2, "macros", frame="#000000")
    fence_layer = drawing.add_layer(view, layout, 3, "fence", frame="#000000", width=2)
    bump_layer = drawing.add_layer(view, layout, 4, "bumps", fill="#ffffff", frame="#000000", width=2)
    mark_layer = drawing.add_layer(view, layout, 5, "worst", frame="#000000", width=2)
    text_layer = drawing.add_layer(view, layout, 6, "text", fill="#000000")

    # Text is set in pixels, so spacing follows the picture's scale.
    die = design["die"]
    die_width = die[2] - die[0]
    pixel = (die_width + 4) / width
    line = (12 if width <= 800 else 16) * pixel

    # DROP
    # The worst drop of the nodes in each bin, about three pixels wide.
    bin_size = 3 * pixel
    step = limit / len(SCALE)
    bins = {}
    for x, y, _, _, _, drop in points:
        key = (int((x - die[0]) // bin_size), int((y - die[1]) // bin_size))
        bins[key] = max(bins.get(key, 0.0), drop)
    regions = [drawing.pya.Region() for _ in levels]
    for (column, row), drop in bins.items():
        level = min(int(drop / step), len(SCALE))
        x0 = die[0] + column * bin_size
        y0 = die[1] + row * bin_size
        regions[level].insert(drawing.box(x0, y0, x0 + bin_size, y0 + bin_size))
    for layer, region in zip(levels, regions):
        top.shapes(layer).insert(region.merged())

    # OUTLINES
    top.shapes(die_layer).insert(drawing.box(*die))
    for macro in macros:
        top.shapes(macro_layer).insert(drawing.box(*macro["box"]))
        x0, y0, x1, y1 = macro["box"]
        drawing.label(top, text_layer, macro["name"].split("/")[1].removeprefix("u_"),
                      (x0 + x1) / 2, (y0 + y1) / 2, 3.0, "centre", vertical=True)
    for region in design["groups"].values():
        if len(design["regions"][region]) > 1:
            top.shapes(fence_layer).insert(drawing.outline(design["regions"][region]))

    # BUMPS AND WORST POINTS
    # Ranks are written from the last, so that the worst stays on top where points crowd.
    for x, y in sources:
        top.shapes(bump_layer).insert(circle(x, y, 4 * pixel))
    for rank, (x, y, _, _, _, _) in reversed(list(enumerate(worst, start=1))):
        top.shapes(mark_layer).insert(drawing.box(x - 2 * pixel, y - 2 * pixel, x + 2 * pixel, y + 2 * pixel))
    for rank, (x, y, _, _, _, _) in enumerate(worst, start=1):
        drawing.text(top, text_layer, str(rank), x + 4 * pixel, y + 4 * pixel)

    # TITLE
    first = worst[0]
    drawing.text(top, text_layer, f"{rail} static drop: worst {first[5] * 1e3:.2f} mV "
                 f"({100 * first[5] / volts:.2f}% of {volts:g} V)", die[0], die[3] + 2.2 * line)
    drawing.text(top, text_layer, f"run: {run}", die[0], die[3] + 1.1 * line)

    # SCALE
    bar_top = die[1] - 0.6 * line
    bar_step = 0.6 * die_width / (len(SCALE) + 1)
    for index, layer in enumerate(levels):
        x = die[0] + index * bar_step
        top.shapes(layer).insert(drawing.box(x, bar_top - 0.8 * line, x + bar_step, bar_top))
        if index < len(SCALE) and index % 2 == 0:
            drawing.text(top, text_layer, f"{index * step * 1e3:.1f}", x, bar_top - 1.5 * line)
    drawing.text(top, text_layer, f"mV, limit {limit * 1e3:.1f} ({100 * limit / volts:g}%)",
                 die[0] + (len(SCALE) + 1) * bar_step + 4 * pixel, bar_top - 0.4 * line)

    # WORST TEN
    list_top = bar_top - 2.8 * line
    for rank, (x, y, _, instance, terminal, drop) in enumerate(worst, start=1):
        name = f"{instance} {terminal}" if terminal else instance
        drawing.text(top, text_layer, f"{rank:2d}  {drop * 1e3:5.2f} mV  ({x:6.1f}, {y:6.1f})  {name}",
                     die[0], list_top - (rank - 1) * line)
    drawing.text(top, text_layer, f"Circles: bump feed points. Squares: worst ten places, {SPACING:g} um apart.",
                 die[0], list_top - len(worst) * line)
    window = (die[0] - 2, list_top - (len(worst) + 1) * line, die[2] + 2, die[3] + 3 * line)
    drawing.save(view, path, window, width)


# A run is named by its folder, the sign-off version in its report and the time of its files.
def run_name(ir_dir):
    folder = os.path.normpath(os.path.join(ir_dir, ".."))
    stamp = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(ir_dir)))
    report = os.path.join(folder, "report.json")
    if os.path.isfile(report):
        with open(report) as stream:
            return f"sign-off {json.load(stream).get('version', '')} in {folder}, {stamp}"
    return f"{folder}, {stamp}"


def main():
    ir_dir = drawing.setting("ir_dir")
    rails = drawing.setting("rails").split()
    ground = drawing.setting("ground").split()
    volts = float(drawing.setting("volts"))
    width = int(drawing.setting("width"))
    output = drawing.setting("output")
    with open(drawing.setting("limits"), "rb") as stream:
        limit = volts * tomllib.load(stream)["limits"]["ir_drop_pct"] / 100
    with open(drawing.setting("bumps"), "rb") as stream:
        bumps = tomllib.load(stream)["power"]["sources"]

    # Every rail is read before anything is written, so that a bad file leaves no maps.
    found = {}
    for rail in rails:
        points = read_voltages(os.path.join(ir_dir, f"{rail}.voltage.csv"), rail)
        found[rail] = [point + ((point[2] if rail in ground else volts - point[2]),) for point in points]
        if rail not in bumps:
            raise MapError(f"{drawing.setting('bumps')}: no feed points for {rail}")
    run = drawing.setting("run", "") or run_name(ir_dir)

    sizes = drawing.read_sizes(drawing.setting("lefs").split())
    design = drawing.read_def(drawing.setting("def_file"), sizes)
    macros = [component for component in design["components"] if component["block"]]
    physical = {component["name"] for component in design["components"]
                if component["master"].startswith(drawing.PHYSICAL_CELLS)}
    worst = {rail: worst_points(found[rail], WORST_COUNT, physical) for rail in rails}
    for rail in rails:
        if not worst[rail]:
            raise MapError(f"{rail}: no pin of a load cell in the voltage file")

    os.makedirs(output, exist_ok=True)
    for rail in rails:
        stem = os.path.join(output, f"ir_{rail.lower()}")
        sources = [(x, y) for _, x, y in bumps[rail]]
        draw_rail(rail, found[rail], worst[rail], design, macros, sources, volts, limit, run, stem + ".png", width)
        if drawing.setting("tables", "yes") == "yes":
            with open(stem + "_worst.csv", "w", newline="") as stream:
                writer = csv.writer(stream)
                writer.writerow(["rank", "instance", "terminal", "x_um", "y_um", "voltage_v", "drop_mv", "drop_pct"])
                for rank, (x, y, voltage, instance, terminal, drop) in enumerate(worst[rail], start=1):
                    writer.writerow([rank, instance, terminal, f"{x:.3f}", f"{y:.3f}", f"{voltage:.6f}",
                                     f"{drop * 1e3:.3f}", f"{100 * drop / volts:.3f}"])
        first = worst[rail][0]
        print(f"ir_maps: {rail} worst {first[5] * 1e3:.2f} mV at {first[3]} ({first[0]:.2f}, {first[1]:.2f}), "
              f"{len(found[rail])} pins, {stem}.png")


try:
    main()
except (MapError, drawing.DrawingError, OSError, KeyError) as error:
    print(f"ir_maps: {error}", file=sys.stderr)
    sys.exit(1)
