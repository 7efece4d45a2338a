#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

import numpy
import klayout.db as db
import klayout.lay as lay

RAILS = ("VDD", "VSS")
OVERLOAD = 1.25
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BINS = 160
PIXELS = 640

# blue for no drop, red for the rail's worst pin
COLORS = ((0.0, 0x1a237e), (0.25, 0x1e88e5), (0.5, 0x43a047), (0.75, 0xfdd835), (1.0, 0xd32f2f))


class Unreadable(Exception):
    pass


def need(path):
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    return path


def supply_volts(script):
    with open(need(script)) as lines:
        for line in lines:
            found = re.match(r'set ::so::volts "([-\d.eE+]+)"', line)
            if found:
                return float(found[1])
    raise Unreadable(f"no supply voltage in {script}")


def solver_report(log):
    text = need(log).read_text(errors="replace")
    if "SCRIPT FINISHED" not in text or re.search(r"^Error", text, re.M):
        raise Unreadable(f"the solver did not finish cleanly ({log})")
    values = {}
    for key, label in (("supply", "Supply voltage"), ("worst", "Worstcase IR drop"), ("watts", "Total power")):
        found = re.search(rf"^{label}\s*:\s*([-\d.eE+]+)\s*[VW]\s*$", text, re.M)
        if found is None:
            raise Unreadable(f"no '{label}' line in {log}")
        values[key] = float(found[1])
    return values


def pin_voltages(table):
    names, layers, places, volts = [], [], [], []
    with open(need(table), newline="") as lines:
        rows = csv.reader(lines)
        if next(rows, None) != HEADER:
            raise Unreadable(f"{table} does not start with the header {','.join(HEADER)}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(HEADER):
                raise Unreadable(f"{table} line {number}: {len(row)} fields")
            try:
                places.append((float(row[3]), float(row[4])))
                volts.append(float(row[5]))
            except ValueError:
                raise Unreadable(f"{table} line {number}: {','.join(row)}")
            names.append(row[0])
            layers.append(row[2])
    if not volts:
        raise Unreadable(f"{table} has no pins")
    return names, layers, numpy.array(places), numpy.array(volts)


def run_summary(run, config):
    report = json.loads(need(run / "report.json").read_text())
    figures = report.get("figures", {})
    if "workload_ns" not in figures:
        raise Unreadable(f"{run / 'report.json'} has no figure workload_ns")
    database = config["files"]["odb"]
    for name, value in config.get("vars", {}).items():
        database = database.replace(f"${name}", value)
    digest = report.get("inputs", {}).get(database)
    if digest is None:
        raise Unreadable(f"{run / 'report.json'} does not list the database {database}")
    return figures, database, digest


def die_edge(definition):
    units = None
    with open(need(definition)) as lines:
        for line in lines:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found[1])
            found = re.match(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", line)
            if found and units:
                if found[1] != found[2]:
                    raise Unreadable(f"{definition}: the die is not square")
                return int(found[1]) / units
            if line.startswith("COMPONENTS"):
                break
    raise Unreadable(f"no die area in {definition}")


def rail(run, net, die):
    names, layers, places, volts = pin_voltages(run / "ir" / f"{net}.voltage.csv")
    solver = solver_report(run / "ir" / f"{net}.log")
    nominal = supply_volts(run / "ir" / f"{net}.tcl")
    drops = numpy.abs(volts - solver["supply"])
    worst = int(numpy.argmax(drops))

    # the pins must give the solver's own worst drop, which it prints to three digits
    if abs(drops[worst] - solver["worst"]) > 0.01 * solver["worst"] + 1e-6:
        raise Unreadable(f"{net}: the worst pin drop {drops[worst]:.6f} V differs from the solver's "
                         f"{solver['worst']:.3e} V")

    edges = numpy.linspace(0.0, die, BINS + 1)
    column = numpy.clip(numpy.digitize(places[:, 0], edges) - 1, 0, BINS - 1)
    row = numpy.clip(numpy.digitize(places[:, 1], edges) - 1, 0, BINS - 1)
    grid = numpy.full((BINS, BINS), -1.0)
    numpy.maximum.at(grid, (row, column), drops)
    return {"net": net, "grid": grid, "worst": drops[worst], "nominal": nominal, "watts": solver["watts"],
            "place": places[worst], "layer": layers[worst], "instance": names[worst], "pins": len(volts)}


def label(shapes, layer, text, x, y, size):
    item = db.DText(text, db.DTrans(db.DVector(x, y)))
    item.size = size
    shapes(layer).insert(item)


def draw(result, sources, die, lines, image):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ir_map")
    outline = layout.layer(1, 0)
    marks = layout.layer(2, 0)
    words = layout.layer(3, 0)
    shapes = top.shapes

    shapes(outline).insert(db.DBox(0, 0, die, die))
    text_size = die / 45
    for number, (_, x, y) in enumerate(sources, start=1):
        shapes(marks).insert(db.DBox(x - 20, y - 20, x + 20, y + 20))
        label(shapes, words, f"{result['net']} pad {number}", x + 30, y + 30, text_size)
    x, y = result["place"]
    shapes(marks).insert(db.DBox(x - 12, y - 12, x + 12, y + 12))
    label(shapes, words, "worst", x + 20, y - 50, text_size)
    for index, line in enumerate(lines):
        label(shapes, words, line, 0, die + 40 + (len(lines) - 1 - index) * 1.6 * text_size, text_size)

    # scale bar below the die, labelled with the drop at full load
    bar_bottom = -0.09 * die
    bar_top = bar_bottom + die / 32
    shapes(outline).insert(db.DBox(0, bar_bottom, die / 2, bar_top))
    full_scale = result["worst"] * 1e3
    label(shapes, words, "0 mV", 0, bar_bottom - 1.4 * text_size, text_size)
    label(shapes, words, f"{full_scale:.2f} mV", die / 2 - 4 * text_size, bar_bottom - 1.4 * text_size, text_size)
    label(shapes, words, "drawn by scripts/ir_map.py", 0.6 * die, bar_bottom, text_size)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", f"{text_size}")
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)
    view.add_missing_layers()
    nodes = view.begin_layers()
    while not nodes.at_end():
        node = nodes.current()
        node.dither_pattern = 1
        node.frame_color = node.fill_color = 0x000000
        node.width = 2 if node.source.startswith("2/0") else 1
        nodes.next()

    mapping = lay.ImageDataMapping()
    mapping.clear_colormap()
    for value, color in COLORS:
        mapping.add_colormap_entry(value, color)

    cells = result["grid"]
    scaled = numpy.where(cells < 0, 0.0, cells / max(result["worst"], 1e-12))
    heat = lay.Image(BINS, BINS, [float(value) for value in scaled.ravel()])
    # bins without a pin stay white
    for index in numpy.flatnonzero(cells.ravel() < 0):
        heat.set_mask(int(index % BINS), int(index // BINS), False)
    heat.trans = db.DCplxTrans(die / BINS, 0, False, db.DVector(0, 0))
    heat.min_value = 0.0
    heat.max_value = 1.0
    heat.data_mapping = mapping
    heat.z_position = -1
    view.insert_image(heat)

    ramp = lay.Image(64, 4, [(index % 64) / 63 for index in range(256)])
    ramp.trans = db.DCplxTrans(die / 2 / 64, 0, False, db.DVector(0, bar_bottom))
    ramp.min_value = 0.0
    ramp.max_value = 1.0
    ramp.data_mapping = mapping
    ramp.z_position = -1
    view.insert_image(ramp)

    view.max_hier()
    view.zoom_box(db.DBox(-0.03 * die, -0.14 * die, 1.03 * die, die + 40 + (len(lines) + 0.5) * 1.6 * text_size))
    view.save_image(str(image), PIXELS, int(PIXELS * 1.17))


def main():
    parser = argparse.ArgumentParser(description="static drop of each core rail from a sign-off run's ir folder")
    parser.add_argument("--run", required=True, help="output folder of a signoff run that included ir")
    parser.add_argument("--config", default="signoff/lomond_pcp.toml")
    parser.add_argument("--images", default="doc/images")
    parser.add_argument("--label", default="", help="added to the title, for example the database's commit")
    options = parser.parse_args()

    run = Path(options.run)
    try:
        config = tomllib.loads(need(Path(options.config)).read_text())
        sources = config.get("power", {}).get("sources", {})
        figures, database, digest = run_summary(run, config)
        die = die_edge(run / "layout" / "final.def")
        results = [rail(run, net, die) for net in RAILS]
        for result in results:
            if len(sources.get(result["net"], [])) == 0:
                raise Unreadable(f"{options.config} gives no sources for {result['net']}")
    except (Unreadable, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as problem:
        print(f"ir_map: cannot draw: {problem}")
        return 1

    Path(options.images).mkdir(parents=True, exist_ok=True)
    origin = [f"signoff run {run.name} on {'/'.join(Path(database).parts[-2:])} (sha256 {digest[:8]})"]
    if options.label:
        origin.append(options.label)
    for result in results:
        net = result["net"]
        share = 100 * result["worst"] / result["nominal"]
        x, y = result["place"]
        where = f"x {x:.1f} y {y:.1f} um on {result['layer']}"
        lines = [f"{net} static drop at full load, {result['watts'] * 1e3:.2f} mW over {figures['workload_ns']:.0f} ns",
                 *origin,
                 f"worst {result['worst'] * 1e3:.2f} mV ({share:.3f}%) at {where}",
                 f"at {OVERLOAD} times full load {OVERLOAD * result['worst'] * 1e3:.2f} mV ({OVERLOAD * share:.3f}%)"]
        image = Path(options.images) / f"ir_{net.lower()}.png"
        draw(result, sources[net], die, lines, image)
        print(f"{net}: worst {result['worst'] * 1e3:.3f} mV ({share:.3f}% of {result['nominal']} V) at {where} "
              f"({result['instance']}), {OVERLOAD}x: {OVERLOAD * result['worst'] * 1e3:.3f} mV "
              f"({OVERLOAD * share:.3f}%), {result['pins']} pins, {result['watts'] * 1e3:.2f} mW in the solver; "
              f"{image} {image.stat().st_size // 1024} kB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
