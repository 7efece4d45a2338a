#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
import common
from common import CannotRun

NAME = "top_layer"
TOP_SIGNAL_LAYER = "Metal5"
LEFS = [common.FLOW_HOME / f"platforms/ihp-sg13g2/lef/{name}.lef"
        for name in ("sg13g2_tech", "sg13g2_stdcell", "sg13g2_io", "bondpad_70x70")]
LEFS += [common.SRAM_DIR / f"lef/{macro}.lef" for macro in common.SRAM_MACROS]

# runs in openroad -python
SCRIPT = r"""
import os
import odb

database = odb.dbDatabase.create()
source = os.environ["DATABASE"]
if source.endswith(".odb"):
    odb.read_db(database, source)
else:
    for lef in os.environ["LEFS"].split():
        odb.read_lef(database, lef)
    odb.read_def(database.getTech(), source)
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    raise SystemExit(f"no design in {source}")
block = chip.getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()

# metal and cut layers from Metal1 up
top = tech.findLayer(os.environ["TOP_SIGNAL_LAYER"])
if top is None:
    raise SystemExit(f"no layer {os.environ['TOP_SIGNAL_LAYER']} in the technology")
lowest = tech.findLayer("Metal1").getNumber()
layers = [layer for layer in tech.getLayers()
          if layer.getType() in ("ROUTING", "CUT") and layer.getNumber() >= lowest]
counts = {layer.getName(): {"wires": 0, "vias": 0, "special_wires": 0, "special_vias": 0, "length": 0, "nets": set()}
          for layer in layers}
above = {layer.getName() for layer in layers if layer.getNumber() > top.getNumber()}
high = {}


def cut_layer(via):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "CUT":
            return layer
    raise SystemExit(f"via {via.getName()} has no cut layer")


def count(net, layer, kind, box, length=0):
    name = layer.getName()
    if name not in counts:
        raise SystemExit(f"net {net.getName()} has {kind} on layer {name}")
    counts[name][kind] += 1
    counts[name]["length"] += length
    counts[name]["nets"].add(net.getName())
    if name in above and net.getName() not in high:
        high[net.getName()] = (name, kind, (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


signal_nets = 0
routed_nets = 0
supply_nets = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        supply_nets += 1
        continue
    signal_nets += 1
    routed = False

    # regular wiring
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        step = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(step):
                shape = step.shape
                routed = True
                if shape.isSegment():
                    count(net, shape.getTechLayer(), "wires", shape.getBox(), shape.getLength())
                elif shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    count(net, cut_layer(via), "vias", shape.getBox())
                else:
                    raise SystemExit(f"net {net.getName()} has a wire shape of type {shape.getType()}")

    # special wiring
    for special in net.getSWires():
        for box in special.getWires():
            routed = True
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                count(net, cut_layer(via), "special_vias", box)
            else:
                count(net, box.getTechLayer(), "special_wires", box, max(box.getDX(), box.getDY()))
    routed_nets += routed

# signal port pins above the routing layers, which are not wiring
pins = {}
for port in block.getBTerms():
    if port.getSigType() in ("POWER", "GROUND") or (port.getNet() and port.getNet().getSigType() in ("POWER", "GROUND")):
        continue
    for pin in port.getBPins():
        for box in pin.getBoxes():
            layer = box.getTechLayer()
            if layer is not None and layer.getName() in above:
                pins.setdefault(layer.getName(), set()).add(port.getName())

print(f"TOP_LAYER nets {signal_nets} {routed_nets} {supply_nets}")
for layer in layers:
    entry = counts[layer.getName()]
    print(f"TOP_LAYER layer {layer.getName()} {int(layer.getName() in above)} {entry['wires']} {entry['vias']} "
          f"{entry['special_wires']} {entry['special_vias']} {len(entry['nets'])} {entry['length'] / dbu:.1f}")
for name, ports in sorted(pins.items()):
    print(f"TOP_LAYER pins {name} {len(ports)}")
for net, (layer, kind, x, y) in sorted(high.items()):
    print(f"TOP_LAYER high {layer} {kind} {x:.3f} {y:.3f} {net}")
print("TOP_LAYER done")
"""

KINDS = {"wires": "wire", "vias": "via", "special_wires": "special wire", "special_vias": "special via"}
NETS = re.compile(r"^TOP_LAYER nets (\d+) (\d+) (\d+)$")
LAYER = re.compile(r"^TOP_LAYER layer (\S+) ([01]) (\d+) (\d+) (\d+) (\d+) (\d+) ([\d.]+)$")
PINS = re.compile(r"^TOP_LAYER pins (\S+) (\d+)$")
HIGH = re.compile(r"^TOP_LAYER high (\S+) (\w+) (-?[\d.]+) (-?[\d.]+) (.+)$")


def check(options):
    source = Path(options.database).resolve()
    common.need_files(source)
    if source.suffix not in (".odb", ".def"):
        raise CannotRun(f"{source} is neither an OpenROAD database nor a DEF")
    lefs = [Path(lef).resolve() for lef in options.lef] if options.lef else LEFS
    if source.suffix == ".def":
        common.need_files(*lefs)
    work = common.work_folder(NAME, options.work)
    script = work / "top_layer.py"
    script.write_text(SCRIPT)
    environment = dict(os.environ, DATABASE=str(source), LEFS=" ".join(str(lef) for lef in lefs),
                       TOP_SIGNAL_LAYER=TOP_SIGNAL_LAYER)
    log = work / f"{source.stem}.log"
    text = common.run(["openroad", "-python", "-no_init", "-no_splash", script], log, options.timeout,
                      env=environment)

    lines = [line for line in text.splitlines() if line.startswith("TOP_LAYER ")]
    if "TOP_LAYER done" not in lines:
        raise CannotRun(f"the session stopped early (log {log})")
    unread = [line for line in lines if line != "TOP_LAYER done" and not any(
        pattern.match(line) for pattern in (NETS, LAYER, PINS, HIGH))]
    if unread:
        raise CannotRun(f"unread line '{unread[0]}' (log {log})")
    nets = [NETS.match(line) for line in lines if NETS.match(line)]
    layers = [LAYER.match(line).groups() for line in lines if LAYER.match(line)]
    if len(nets) != 1 or not layers:
        raise CannotRun(f"no net count or no layer table (log {log})")
    signal_nets, routed_nets, supply_nets = (int(value) for value in nets[0].groups())
    if signal_nets == 0:
        raise CannotRun(f"no signal net in {source}")
    if routed_nets == 0:
        raise CannotRun(f"none of the {signal_nets} signal nets in {source} is routed")
    if not any(flag == "1" for _, flag, *_ in layers):
        raise CannotRun(f"the technology has no layer above {TOP_SIGNAL_LAYER}")

    print(f"{source}: {signal_nets} signal nets, {routed_nets} of them routed; {supply_nets} supply nets not counted")
    print(f"  {'layer':10s} {'wires':>8s} {'vias':>8s} {'special':>8s} {'sp. vias':>8s} {'nets':>7s} {'length um':>11s}")
    shapes_above = 0
    for name, flag, wires, vias, special_wires, special_vias, net_count, length in layers:
        mark = "  above " + TOP_SIGNAL_LAYER if flag == "1" else ""
        print(f"  {name:10s} {wires:>8s} {vias:>8s} {special_wires:>8s} {special_vias:>8s} {net_count:>7s} {length:>11s}"
              f"{mark}")
        if flag == "1":
            shapes_above += int(wires) + int(vias) + int(special_wires) + int(special_vias)
    for line in lines:
        found = PINS.match(line)
        if found:
            print(f"{found[2]} signal ports have pins on {found[1]}, which are not wiring")
    offenders = [HIGH.match(line).groups() for line in lines if HIGH.match(line)]
    for layer, kind, x, y, net in offenders[:10]:
        print(f"problem: net {net} has a {KINDS[kind]} on {layer} at {x} {y} um")
    if len(offenders) > 10:
        print(f"problem: {len(offenders) - 10} more nets like these")
    print(f"{shapes_above} shapes of {len(offenders)} signal nets above {TOP_SIGNAL_LAYER}")
    return common.verdict(NAME, shapes_above == 0 and not offenders, str(shapes_above), "=0")


def main():
    parser = argparse.ArgumentParser(description=f"signal wires and vias above {TOP_SIGNAL_LAYER}")
    parser.add_argument("database", help="routed OpenROAD .odb, or a DEF read with the LEF files")
    parser.add_argument("--lef", action="append", help="LEF file for a DEF, repeated (default: the kit's tech, "
                        "cell, pad and SRAM LEF files)")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", help="work folder")
    options = parser.parse_args()
    common.main(NAME, "=0", lambda: check(options))


if __name__ == "__main__":
    main()
