# openroad -python scripts/views/check_lef.py ABSTRACT.lef FINAL.def TECH.lef [CELL.lef ...]
import sys
import traceback
from collections import Counter

import odb

NAME = "views_lef"
CELL = "lomond_pcp"


def shapes(boxes, dbu):
    found = Counter()
    for box in boxes:
        layer = box.getTechLayer()
        found[(layer.getName() if layer else "via", box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu,
               box.yMax() / dbu)] += 1
    return found


def check(abstract, def_file, tech_lef, cell_lefs):
    problems = []

    # abstract in a database of its own, with the kit's technology only
    view = odb.dbDatabase.create()
    odb.read_lef(view, tech_lef)
    odb.read_lef(view, abstract)
    master = view.findMaster(CELL)
    if master is None:
        raise RuntimeError(f"{abstract} holds no macro {CELL}")
    view_dbu = view.getTech().getDbUnitsPerMicron()

    # the final DEF, with every cell's view
    final = odb.dbDatabase.create()
    odb.read_lef(final, tech_lef)
    for lef in cell_lefs:
        odb.read_lef(final, lef)
    odb.read_def(final.getTech(), def_file)
    block = final.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # size
    die = block.getDieArea()
    die_size = ((die.xMax() - die.xMin()) / dbu, (die.yMax() - die.yMin()) / dbu)
    size = (master.getWidth() / view_dbu, master.getHeight() / view_dbu)
    origin = (master.getOrigin()[0] / view_dbu, master.getOrigin()[1] / view_dbu)
    print(f"size: abstract {size[0]:g} x {size[1]:g} um, DEF die {die_size[0]:g} x {die_size[1]:g} um")
    if size != die_size:
        problems.append(f"abstract size {size} is not the die {die_size}")
    if die.xMin() != 0 or die.yMin() != 0 or origin != (0.0, 0.0):
        problems.append(f"die starts at ({die.xMin() / dbu}, {die.yMin() / dbu}), abstract origin {origin}")

    # pins
    terms = {term.getName(): term for term in block.getBTerms()}
    pins = {term.getName(): term for term in master.getMTerms()}
    print(f"pins: abstract {len(pins)}, DEF {len(terms)}")
    for name in sorted(set(terms) - set(pins)):
        problems.append(f"pin {name} of the DEF is missing from the abstract")
    for name in sorted(set(pins) - set(terms)):
        problems.append(f"pin {name} of the abstract is not in the DEF")
    shape_count = 0
    for name in sorted(set(terms) & set(pins)):
        term = terms[name]
        pin = pins[name]
        if term.getIoType() != pin.getIoType():
            problems.append(f"pin {name}: direction {pin.getIoType()} in the abstract, {term.getIoType()} in the DEF")
        if term.getSigType() != pin.getSigType():
            problems.append(f"pin {name}: use {pin.getSigType()} in the abstract, {term.getSigType()} in the DEF")
        wanted = Counter()
        for bpin in term.getBPins():
            wanted += shapes(bpin.getBoxes(), dbu)
        drawn = Counter()
        for mpin in pin.getMPins():
            drawn += shapes(mpin.getGeometry(), view_dbu)
        shape_count += sum(drawn.values())
        if set(wanted) != set(drawn):
            missing = sorted(set(wanted) - set(drawn))
            extra = sorted(set(drawn) - set(wanted))
            problems.append(f"pin {name}: {len(missing)} DEF shapes missing (first {missing[:1]}), "
                            f"{len(extra)} shapes not in the DEF (first {extra[:1]})")
    print(f"pin shapes: {shape_count} in the abstract")

    # obstructions: every layer that the DEF routes on, over the core rows
    routed = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() is not None and not box.isVia():
                    routed.add(box.getTechLayer().getName())
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                    routed.add(decoder.getLayer().getName())
    rows = [row.getBBox() for row in block.getRows()]
    if not rows:
        raise RuntimeError(f"{def_file} has no rows")
    core = (min(row.xMin() for row in rows) / dbu, min(row.yMin() for row in rows) / dbu,
            max(row.xMax() for row in rows) / dbu, max(row.yMax() for row in rows) / dbu)
    blocked = {}
    for box in master.getObstructions():
        layer = box.getTechLayer()
        if layer is None:
            continue
        area = (box.xMin() / view_dbu, box.yMin() / view_dbu, box.xMax() / view_dbu, box.yMax() / view_dbu)
        blocked.setdefault(layer.getName(), []).append(area)
        if area[0] < 0 or area[1] < 0 or area[2] > size[0] or area[3] > size[1]:
            problems.append(f"obstruction {area} on {layer.getName()} leaves the die")
    print(f"DEF routing layers: {' '.join(sorted(routed))}")
    print(f"abstract obstructions: " + ", ".join(f"{layer} {len(areas)}" for layer, areas in sorted(blocked.items())))
    print(f"core rows span {core[0]:g} {core[1]:g} {core[2]:g} {core[3]:g} um")
    for layer in sorted(routed):
        covering = [area for area in blocked.get(layer, [])
                    if area[0] <= core[0] and area[1] <= core[1] and area[2] >= core[2] and area[3] >= core[3]]
        if not covering:
            problems.append(f"no obstruction on {layer} covers the core rows")
    if not routed:
        problems.append("the DEF has no routing")

    for problem in problems[:20]:
        print(f"problem: {problem}")
    if len(problems) > 20:
        print(f"problem: {len(problems) - 20} more")
    passed = not problems
    print(f"CHECK {NAME} {'PASS' if passed else 'FAIL'} {len(problems)} ==0")
    return 0 if passed else 1


def main():
    if len(sys.argv) < 4:
        print(f"usage: openroad -python {sys.argv[0]} ABSTRACT.lef FINAL.def TECH.lef [CELL.lef ...]")
        print(f"CHECK {NAME} FAIL none ==0")
        sys.exit(2)
    try:
        code = check(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:])
    except Exception:
        traceback.print_exc()
        print(f"{NAME}: crashed")
        print(f"CHECK {NAME} FAIL none ==0")
        code = 2
    sys.exit(code)


main()
