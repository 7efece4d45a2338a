# openroad -python scripts/clock_tree_image.py DATABASE IMAGE [SIZE]
# core_clk's tree as straight lines from each clock cell to the clock cells it drives, coloured by the driver: tree
# buffers blue, the balance's delay cells red, clock gates green; gates and delay cells are marked, register and SRAM
# clock pins are grey dots, SRAMs and pads outlines. A routed net on a non-default rule (the trunk) is drawn along
# its wire in dark blue instead.
import struct
import sys
import zlib

import numpy
import odb

COLOURS = {"trunk": (10, 20, 110), "tree": (40, 90, 200), "delay": (220, 30, 30), "gate": (20, 150, 60), "sink": (150, 150, 150),
           "macro": (90, 90, 90), "pad": (170, 170, 170)}


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def kind_of(inst):
    master = inst.getMaster().getName()
    if inst.getName().startswith("clkdelay_"):
        return "delay"
    if master.startswith("sg13g2_slgcp"):
        return "gate"
    if master.startswith(("sg13g2_buf", "sg13g2_inv")):
        return "tree"
    if master.startswith("sg13g2_IOPad"):
        return "pad"
    return None


# the segments of a routed wire, as pairs of image points
def wire_segments(wire, point):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    segments = []
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return segments
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = (decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext())[:2]
            if last is not None:
                segments.append((point(*last), point(x, y)))
            last = (x, y)


def main():
    database, image = sys.argv[1], sys.argv[2]
    size = int(sys.argv[3]) if len(sys.argv) > 3 else 800
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = (size - 1) / max(die.dx(), die.dy())
    pixels = numpy.full((size, size, 3), 255, dtype=numpy.uint8)

    def point(x, y):
        return int((x - die.xMin()) * scale), size - 1 - int((y - die.yMin()) * scale)

    def line(start, end, colour):
        (x0, y0), (x1, y1) = start, end
        steps = max(abs(x1 - x0), abs(y1 - y0), 1)
        xs = numpy.linspace(x0, x1, steps + 1).round().astype(int)
        ys = numpy.linspace(y0, y1, steps + 1).round().astype(int)
        pixels[ys.clip(0, size - 1), xs.clip(0, size - 1)] = colour

    def outline(box, colour):
        (x0, y0), (x1, y1) = point(box.xMin(), box.yMin()), point(box.xMax(), box.yMax())
        for start, end in (((x0, y0), (x1, y0)), ((x1, y0), (x1, y1)), ((x1, y1), (x0, y1)), ((x0, y1), (x0, y0))):
            line(start, end, colour)

    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            outline(inst.getBBox(), COLOURS["macro"])
        elif inst.getMaster().getName().startswith("sg13g2_IOPad"):
            outline(inst.getBBox(), COLOURS["pad"])

    # walk core_clk from its port through pads, buffers, delay cells and gates
    port = block.findBTerm("core_clk")
    if port is None or port.getNet() is None:
        sys.exit("clock_tree_image: no core_clk port in " + database)
    nets = [port.getNet()]
    seen = set()
    lines = []
    routes = []
    sinks = []
    marks = []
    while nets:
        net = nets.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        routed = net.getNonDefaultRule() is not None and net.getWire() is not None
        if routed:
            routes.extend(wire_segments(net.getWire(), point))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            kind = kind_of(inst)
            if kind is None:
                sinks.append(point(*inst.getLocation()))
                continue
            if driver is not None and not routed:
                origin = driver.getInst().getLocation()
                lines.append((point(*origin), point(*inst.getLocation()), kind_of(driver.getInst()) or "tree"))
            if kind in ("gate", "delay"):
                marks.append((point(*inst.getLocation()), kind))
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    nets.append(output.getNet())
    for x, y in sinks:
        pixels[max(y - 1, 0):y + 1, max(x - 1, 0):x + 1] = COLOURS["sink"]
    for start, end in routes:
        for offset in (0, 1):
            line((start[0] + offset, start[1]), (end[0] + offset, end[1]), COLOURS["trunk"])
    for order in ("tree", "gate", "delay", "pad"):
        for start, end, kind in lines:
            if kind == order:
                line(start, end, COLOURS[kind])
    for (x, y), kind in marks:
        pixels[max(y - 2, 0):y + 3, max(x - 2, 0):x + 3] = COLOURS[kind]
    write_png(image, pixels)
    counts = {kind: sum(1 for line_ in lines if line_[2] == kind) for kind in ("tree", "gate", "delay")}
    print(f"clock_tree_image: {len(seen)} core_clk nets, {len(sinks)} sinks, {counts['tree']} tree, "
          f"{counts['gate']} gate and {counts['delay']} delay-chain branches and {len(routes)} trunk wire segments "
          f"drawn into {image}")


main()
