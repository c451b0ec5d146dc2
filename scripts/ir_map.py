import csv
import json
import os
import re
import sys
import tomllib
from pathlib import Path

import numpy as np
import klayout.db as db
import klayout.lay as lay

BINS_ACROSS = 150
LEVELS = 20
TICKS = 5
RAMP = [(0.0, 0x313695), (0.25, 0x74add1), (0.5, 0xffffbf), (0.75, 0xf46d43), (1.0, 0xa50026)]
OVER_LIMIT = 0x000000
INK = 0x202020
FEED = 0x00a000
IMAGE_WIDTH = 700

# signoff's bar where no limit file tightens it
DEFAULT_LIMIT_PCT = 5.0


def ramp_colour(share):
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            channels = [round(((low_rgb >> s) & 255) * (1 - t) + ((high_rgb >> s) & 255) * t) for s in (16, 8, 0)]
            return (channels[0] << 16) | (channels[1] << 8) | channels[2]
    return RAMP[-1][1]


def read_config(path):
    config = tomllib.loads(Path(path).read_text())
    variables = config.get("vars", {})
    includes = config.get("include", [])
    parts = [config] + [tomllib.loads(Path(name).read_text()) for name in ([includes] if isinstance(includes, str) else includes)]

    def expand(text):
        return re.sub(r"\$(\w+)", lambda m: variables.get(m.group(1), os.environ.get(m.group(1), m.group(0))), text)

    limits = [part["limits"]["ir_drop_pct"] for part in parts if "ir_drop_pct" in part.get("limits", {})]
    sources = {}
    corner = None
    macro_lefs = {}
    for part in parts:
        power = part.get("power", {})
        sources.update(power.get("sources", {}))
        corner = power.get("corner", corner)
        for macro in part.get("macro", []):
            if "lef" in macro:
                macro_lefs[macro["name"]] = expand(macro["lef"])
            else:
                macro_lefs.setdefault(macro["name"], None)
    return {
        "limit": min(limits) if limits else DEFAULT_LIMIT_PCT,
        "sources": sources,
        "corner": corner or "typical",
        "macro_lefs": macro_lefs,
    }


def macro_sizes(macro_lefs):
    kit_lefs = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    sizes = {}
    for name, lef in macro_lefs.items():
        path = Path(lef) if lef else kit_lefs / f"{name}.lef"
        if not path.is_file():
            sys.exit(f"ir_map: no LEF for macro {name} ({path})")
        found = re.search(rf"MACRO {re.escape(name)}\b.*?SIZE ([\d.]+) BY ([\d.]+)", path.read_text(), re.S)
        if not found:
            sys.exit(f"ir_map: {path} gives no size for {name}")
        sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_layout(def_path, sizes):
    units = None
    die = None
    blocks = {}
    with open(def_path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                die = [int(v) / units for v in re.findall(r"-?\d+", line)[:4]]
            elif line.startswith("END COMPONENTS"):
                break
            else:
                found = re.match(r"\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if found and found.group(2) in sizes:
                    width, height = sizes[found.group(2)]
                    if found.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(found.group(3)) / units, int(found.group(4)) / units
                    blocks[found.group(1).replace("\\", "")] = (x, y, x + width, y + height)
    if units is None or die is None:
        sys.exit(f"ir_map: {def_path} has no units or die area")
    return units, die, blocks


def read_run(run, net):
    script = (run / "ir" / f"{net}.tcl").read_text()
    volts = float(re.search(r'set ::so::volts "([\d.]+)"', script).group(1))
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]',
                       re.search(r"set ::so::sources (.*)", script).group(1))
    names, xs, ys, voltages = [], [], [], []
    with open(run / "ir" / f"{net}.voltage.csv") as stream:
        rows = csv.reader(stream)
        next(rows)
        for row in rows:
            names.append(row[0].replace("\\", ""))
            xs.append(float(row[3]))
            ys.append(float(row[4]))
            voltages.append(float(row[5]))
    voltages = np.array(voltages)
    # a ground net rises from 0 V, a supply net falls from the supply
    drop = voltages if np.median(voltages) < volts / 2 else volts - voltages
    return volts, boxes, names, np.array(xs), np.array(ys), drop


def draw(png, title_lines, die, blocks, names, xs, ys, drop_pct, worst, limit, feed_points, feed_boxes, feed_label, volts):
    x0, y0, x1, y1 = die
    width = x1 - x0
    view = lay.LayoutView()
    view.create_layout(True)
    layout = view.cellview(0).layout()
    layout.dbu = 0.001
    top = layout.create_cell("IR_MAP")
    view.cellview(0).cell = top

    layers = {}

    def layer(key, colour, solid=True, frame_width=1):
        if key not in layers:
            index = layout.layer(len(layers) + 1, 0)
            layers[key] = index
            props = lay.LayerPropertiesNode()
            props.source = f"{len(layers)}/0@1"
            props.fill_color = colour
            props.frame_color = colour
            props.dither_pattern = 0 if solid else 1
            props.width = frame_width
            view.insert_layer(view.end_layers(), props)
        return layers[key]

    def level_of(pct):
        if pct > limit:
            return LEVELS
        return min(LEVELS - 1, int(pct / limit * LEVELS))

    def level_layer(level):
        colour = OVER_LIMIT if level == LEVELS else ramp_colour((level + 0.5) / LEVELS)
        return layer(("level", level), colour)

    def text(string, x, y, size):
        region = db.TextGenerator.default_generator().text(string, layout.dbu, size / 0.7)
        top.shapes(layer("ink", INK)).insert(region.moved(round(x / layout.dbu), round(y / layout.dbu)))

    # hardened blocks take the drop of their one node, and the cells the worst drop in each bin
    in_block = np.zeros(len(names), dtype=bool)
    for index, name in enumerate(names):
        if name in blocks:
            in_block[index] = True
            bx0, by0, bx1, by1 = blocks[name]
            top.shapes(level_layer(level_of(drop_pct[index]))).insert(db.DBox(bx0, by0, bx1, by1))
    step = width / BINS_ACROSS
    columns = np.clip(((xs - x0) / step).astype(int), 0, BINS_ACROSS - 1)
    rows = np.clip(((ys - y0) / step).astype(int), 0, int((y1 - y0) / step))
    bins = {}
    for column, row, pct in zip(columns[~in_block], rows[~in_block], drop_pct[~in_block]):
        key = (column, row)
        if pct > bins.get(key, -1.0):
            bins[key] = pct
    for (column, row), pct in bins.items():
        box = db.DBox(x0 + column * step, y0 + row * step, min(x1, x0 + (column + 1) * step), min(y1, y0 + (row + 1) * step))
        top.shapes(level_layer(level_of(pct))).insert(box)

    outline = layer("outline", INK, solid=False, frame_width=2)
    top.shapes(outline).insert(db.DBox(x0, y0, x1, y1))
    block_frame = layer("blocks", 0x606060, solid=False)
    for bx0, by0, bx1, by1 in blocks.values():
        top.shapes(block_frame).insert(db.DBox(bx0, by0, bx1, by1))

    # feed points as small squares, feed pins as their own boxes
    feed = layer("feed", FEED)
    mark = width / 120
    for x, y in feed_points:
        top.shapes(feed).insert(db.DBox(x - mark / 2, y - mark / 2, x + mark / 2, y + mark / 2))
    # A strap pin across the level would hide the row under it, so it is drawn as ticks at both edges.
    tick = width / 60
    for left, bottom, right, top_edge in feed_boxes:
        if right - left > 0.8 * width:
            top.shapes(feed).insert(db.DBox(x0 - tick, bottom, x0, top_edge).enlarged(0, width / 400))
            top.shapes(feed).insert(db.DBox(x1, bottom, x1 + tick, top_edge).enlarged(0, width / 400))
        elif top_edge - bottom > 0.8 * (y1 - y0):
            top.shapes(feed).insert(db.DBox(left, y0 - tick, right, y0).enlarged(width / 400, 0))
            top.shapes(feed).insert(db.DBox(left, y1, right, y1 + tick).enlarged(width / 400, 0))
        else:
            top.shapes(feed).insert(db.DBox(left, bottom, right, top_edge))

    # a ring round the worst node
    ring = width / 40
    top.shapes(outline).insert(db.DBox(xs[worst] - ring, ys[worst] - ring, xs[worst] + ring, ys[worst] + ring))

    # colour bar and its scale in percent of the supply, with the box for drops over the limit above it
    bar_left = x1 + width * 0.05
    bar_right = bar_left + width * 0.035
    box_height = (y1 - y0) * 0.8 / LEVELS
    for level in range(LEVELS):
        bottom = y0 + box_height * level
        top.shapes(level_layer(level)).insert(db.DBox(bar_left, bottom, bar_right, bottom + box_height))
    top.shapes(outline).insert(db.DBox(bar_left, y0, bar_right, y0 + box_height * LEVELS))
    over_bottom = y0 + box_height * (LEVELS + 1)
    top.shapes(level_layer(LEVELS)).insert(db.DBox(bar_left, over_bottom, bar_right, over_bottom + box_height * 2))
    size = width * 0.022
    for index in range(TICKS + 1):
        y = y0 + box_height * LEVELS * index / TICKS
        text(f"{limit * index / TICKS:.2f}", bar_right + width * 0.01, y - size / 2, size)
    text("over", bar_right + width * 0.01, over_bottom + box_height - size / 2, size)
    text(f"% of {volts:.2f} V", bar_left, over_bottom + box_height * 2 + size, size)

    # title above, legend of the feed below
    title_size = width * 0.026
    for line_number, line in enumerate(title_lines):
        text(line, x0, y1 + title_size * (1.0 + 1.7 * (len(title_lines) - 1 - line_number)), title_size)
    top.shapes(feed).insert(db.DBox(x0, y0 - size * 2.6, x0 + size, y0 - size * 1.6))
    text(feed_label, x0 + size * 1.6, y0 - size * 2.6, size)

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    frame = top.dbbox()
    frame = frame.enlarged(width * 0.04, width * 0.04)
    height = round(IMAGE_WIDTH * frame.height() / frame.width())
    view.resize(IMAGE_WIDTH, height)
    view.zoom_box(frame)
    view.save_image(str(png), IMAGE_WIDTH, height)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: ir_map.py SIGNOFF_RUN CONFIG OUT_DIR  (e.g. build/signoff/mre_slice signoff/mre_slice.toml doc/images)")
    run, config_path, out_dir = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
    report = json.loads((run / "report.json").read_text())
    level = report["name"]
    config = read_config(config_path)
    units, die, blocks = read_layout(run / "layout" / "final.def", macro_sizes(config["macro_lefs"]))
    power = report.get("figures", {}).get("power_mw")
    nets = sorted(path.name.split(".")[0] for path in (run / "ir").glob("*.voltage.csv"))
    if not nets:
        sys.exit(f"ir_map: {run}/ir holds no voltage file")
    out_dir.mkdir(parents=True, exist_ok=True)

    for net in nets:
        volts, boxes, names, xs, ys, drop = read_run(run, net)
        drop_pct = 100 * drop / volts
        worst = int(np.argmax(drop_pct))
        run_boxes = [tuple(int(v) / units for v in box[1:]) for box in boxes]
        if net in config["sources"]:
            # The picture shows the feed that the run used, so a configuration that has moved
            # since the run is reported rather than drawn.
            feed_points = [(x, y) for _, x, y in config["sources"][net]]
            run_points = [((left + right) / 2, (bottom + top_edge) / 2) for left, bottom, right, top_edge in run_boxes]
            if sorted((round(x, 2), round(y, 2)) for x, y in feed_points) != sorted((round(x, 2), round(y, 2)) for x, y in run_points):
                print(f"ir_map: {config_path} [power] sources.{net} differ from the feed of the run in {run}; drawing the run's")
                feed_points = run_points
            feed_boxes = []
            feed_label = f"{net} feed: {len(feed_points)} points under the bumps"
        else:
            feed_points = []
            feed_boxes = run_boxes
            layers = sorted({box[0] for box in boxes})
            feed_label = f"{net} feed: {len(feed_boxes)} supply pins on {', '.join(layers)}, straps marked at the edges"
        title_lines = [
            f"{level} {net}, static drop against a share limit of {config['limit']:g}%",
            f"worst {drop_pct[worst]:.3f}% ({1000 * drop[worst]:.2f} mV) at ({xs[worst]:.1f}, {ys[worst]:.1f}) um",
            f"{config['corner']}, {power:.1f} mW on the workload" if power is not None else config["corner"],
        ]
        png = out_dir / f"{level}_ir_{net}.png"
        draw(png, title_lines, die, blocks, names, xs, ys, drop_pct, worst, config["limit"], feed_points, feed_boxes, feed_label, volts)
        print(f"ir_map: {level} {net} worst {drop_pct[worst]:.3f}% of {volts} V at {names[worst]} ({xs[worst]:.1f}, {ys[worst]:.1f}) "
              f"against {config['limit']:g}%, {len(names)} nodes, {png}")


if __name__ == "__main__":
    main()
