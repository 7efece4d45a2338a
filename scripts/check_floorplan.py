# openroad -python scripts/check_floorplan.py PLACED.odb [flow/config.mk]
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import odb

UTILIZATION = (53.0, 1.5)
KEEP_OUT_PINS = 10.0
KEEP_OUT_OTHER = 5.0
CHAIN_LENGTH = 1100
CHAINS = {"core_clk": 8, "adc_clk": 1, "ring_clk": 1}
CHAIN_SPREAD = 0.01
TOP_SIGNAL_LAYER = "Metal5"

failures = []
section = None


def begin(key):
    """Start the checks whose misses signoff/pending may list under this key."""
    global section
    section = key
    return len(failures)


def fail(message):
    failures.append((section, message))


def passed(message, since):
    if len(failures) == since:
        print(f"ok: {message}")
    for key, text in failures[since:]:
        print(f"{'PENDING' if key in pending else 'FAIL'} {key}: {text}")


pending = set()
if Path("signoff/pending").is_file():
    pending = {line.split()[0] for line in Path("signoff/pending").read_text().splitlines() if line.strip() and ":" not in line.split()[0]}


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
settings = dict(re.findall(r"^export (\w+) \??= (.*)$", Path(sys.argv[2] if len(sys.argv) > 2 else "flow/config.mk").read_text(), re.M))


def microns(value):
    return value / dbu


def box(item):
    shape = item.getBBox()
    return [microns(shape.xMin()), microns(shape.yMin()), microns(shape.xMax()), microns(shape.yMax())]


def centre(item):
    x0, y0, x1, y1 = box(item)
    return (x0 + x1) / 2, (y0 + y1) / 2


instances = list(block.getInsts())
macros = [inst for inst in instances if inst.getMaster().getType() == "BLOCK"]
cells = [inst for inst in instances if inst.getMaster().isCore() and not inst.getMaster().getName().startswith("sg13g2_fill_")]
pads = [inst for inst in instances if inst.getMaster().getType().startswith("PAD") and inst.getMaster().getName().startswith("sg13g2_IOPad")]

# utilization: cells and macros over the core
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells + macros)
utilization = 100.0 * area / (core.dx() * core.dy())
target, band = UTILIZATION
start = begin("floorplan_utilization")
if abs(utilization - target) > band:
    fail(f"utilization {utilization:.1f}% is outside {target} +/- {band}%")
if abs(core.dx() - core.dy()) > dbu:
    fail(f"core is {microns(core.dx()):.1f} by {microns(core.dy()):.1f} um, not square")
unplaced = [inst.getName() for inst in cells if not inst.isPlaced()]
if unplaced:
    fail(f"{len(unplaced)} cells are not placed, such as {unplaced[:3]}")
passed(f"utilization {utilization:.1f}% (target {target} +/- {band}%) of a {microns(core.dx()):.1f} um square core, die {microns(die.dx()):.0f} um", start)


# macros: the history SRAMs face north (MX), the line buffers south (R0), the reference east toward the column
def signal_edge(inst):
    """The edge of the placed macro that its signal pins lie on, read from the pins themselves."""
    x0, y0, x1, y1 = box(inst)
    distances = Counter()
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        px, py = centre(iterm)
        distances[min((py - y0, "south"), (y1 - py, "north"), (px - x0, "west"), (x1 - px, "east"))[1]] += 1
    return distances.most_common(1)[0][0] if distances else None


def band_of(name):
    found = re.search(r"u_band_?\[?(\d)", name)
    return int(found[1]) if found else None


roles = {"RM_IHPSG13_1P_64x64_c2_bm_bist": ("u_hist", "history", "MX", "north"),
         "RM_IHPSG13_1P_512x64_c2_bm_bist": ("u_line", "line buffer", "R0", "south"),
         "RM_IHPSG13_1P_256x16_c2_bm_bist": ("u_ref", "reference", "R90", "east")}
found = defaultdict(dict)
start = begin("floorplan_macros")
for inst in macros:
    master = inst.getMaster().getName()
    if master not in roles or roles[master][0] not in inst.getName():
        fail(f"macro {inst.getName()} ({master}) has no place in the plan")
        continue
    part, role, orientation, edge = roles[master]
    found[role][band_of(inst.getName())] = inst
    if inst.getOrient() != orientation or signal_edge(inst) != edge:
        fail(f"{role} {inst.getName()} is {inst.getOrient()} with pins facing {signal_edge(inst)}, not {orientation} facing {edge}")
counts = {role: len(members) for role, members in found.items()}
if counts != {"history": 4, "line buffer": 4, "reference": 1}:
    fail(f"found {counts} SRAMs, not 4 history, 4 line buffers and 1 reference")
passed("nine SRAMs with history MX (pins north), line buffers R0 (pins south), reference R90 (pins east)", start)

# one column of stacked strips, four pair bands from the south, the reference west of the column at mid-height
core_x0, core_y0, core_x1, core_y1 = (microns(core.xMin()), microns(core.yMin()), microns(core.xMax()), microns(core.yMax()))
band_height = (core_y1 - core_y0) / 4
start = begin("floorplan_column")
strips = list(found["history"].values()) + list(found["line buffer"].values())
column_x0 = column_x1 = core_x0
if not strips:
    fail("there is no SRAM column")
else:
    lefts = {round(box(inst)[0], 3) for inst in strips}
    if len(lefts) != 1:
        fail(f"the history and line-buffer SRAMs stand at {sorted(lefts)}, not in one column")
    column_x0 = min(box(inst)[0] for inst in strips)
    column_x1 = max(box(inst)[2] for inst in strips)
    for number, inst in sorted(found["history"].items()):
        bottom = core_y0 + number * band_height
        if not bottom <= box(inst)[1] <= bottom + 10:
            fail(f"history {number} is not at the bottom of band {number}")
    for number, inst in sorted(found["line buffer"].items()):
        top = core_y0 + (number + 1) * band_height
        if not top - 10 <= box(inst)[3] <= top:
            fail(f"line buffer {number} is not at the top of band {number}")
        if number in found["history"]:
            street = box(inst)[1] - box(found["history"][number])[3]
            if not 150 <= street <= 230:
                fail(f"the street of band {number} is {street:.0f} um, not about 190 um")
    for inst in found["reference"].values():
        x0, y0, x1, y1 = box(inst)
        if x1 > column_x0 or abs((y0 + y1) / 2 - (core_y0 + core_y1) / 2) > band_height / 4:
            fail("the reference SRAM is not west of the column at mid-height")
passed(f"column from x {column_x0 - core_x0:.0f} to {column_x1 - core_x0:.0f} um of the core, bands of {band_height:.0f} um", start)



# keep-outs: no cell within 10 um of a macro's pin edge or 5 um of its other edges
def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


start = begin("floorplan_keepouts")
for inst in macros:
    x0, y0, x1, y1 = box(inst)
    edge = signal_edge(inst)
    reach = {side: KEEP_OUT_PINS if side == edge else KEEP_OUT_OTHER for side in ("west", "south", "east", "north")}
    zone = (x0 - reach["west"], y0 - reach["south"], x1 + reach["east"], y1 + reach["north"])
    intruders = [cell.getName() for cell in cells if cell.isPlaced() and overlaps(box(cell), zone)]
    if intruders:
        fail(f"{len(intruders)} cells in the keep-out of {inst.getName()}, such as {intruders[:3]}")
passed("no cell in the keep-out of any SRAM", start)


# pads: sides and order
def pad_of_port(name):
    port = block.findBTerm(name)
    if port is None or port.getNet() is None:
        return None
    owners = [iterm.getInst() for iterm in port.getNet().getITerms() if iterm.getInst().getMaster().getType().startswith("PAD")]
    return owners[0] if len(owners) == 1 else None


def side(inst):
    x, y = centre(inst)
    size = microns(die.dx())
    return min((y, "south"), (size - y, "north"), (x, "west"), (size - x, "east"))[1]


def along(inst):
    x, y = centre(inst)
    return x if side(inst) in ("south", "north") else y


def in_order(names, edge, rising=True):
    placed = [pad_of_port(name) for name in names]
    missing = [name for name, inst in zip(names, placed) if inst is None]
    if missing:
        fail(f"ports without a pad: {missing}")
        return []
    wrong = [name for name, inst in zip(names, placed) if side(inst) != edge]
    if wrong:
        fail(f"{wrong} are not on the {edge} edge")
    positions = [along(inst) for inst in placed]
    if positions != sorted(positions, reverse=not rising):
        fail(f"{names[0]} to {names[-1]} are not in order along the {edge} edge")
    return positions


die_size = microns(die.dx())
start = begin("floorplan_pads")
south = in_order([f"adc_data[{bit}]" for bit in range(7)], "south", rising=False)
if south and (max(south) > die_size / 2 or (strips and max(south) > column_x0)):
    fail("the south converter pads reach past the west half or under the SRAM column")
in_order([f"adc_data[{bit}]" for bit in range(7, 12)] + ["adc_frame", "adc_clk"] + [f"adc_data[{bit}]" for bit in range(12, 24)], "west")
east = [f"out_data[{bit}]" for bit in range(12)]
in_order(east, "east")
outputs = sorted([pad_of_port(name) for name in east + ["out_clk", "out_frame", "out_valid"] if pad_of_port(name)], key=along)
rank = [inst.getName() for inst in outputs].index(pad_of_port("out_clk").getName()) if pad_of_port("out_clk") else -1
if not 5 <= rank <= len(outputs) - 6:
    fail(f"out_clk is pad {rank + 1} of {len(outputs)} outputs on the east edge, not in the middle")
north = in_order(["core_clk", "rst_n", "fire", "ring_clk", "ring_din", "ring_dout", "test_mode", "scan_en"], "north")
if north and strips and max(north) > column_x0:
    fail("the north signal pads reach past the west floor")

supplies = Counter((inst.getMaster().getName().replace("sg13g2_IOPad", ""), side(inst)) for inst in pads if inst.getMaster().getType() == "PAD_POWER")
planned = {"west": {"Vdd": 1, "Vss": 1, "IOVdd": 1, "IOVss": 1}, "south": {"Vdd": 1, "Vss": 1, "IOVdd": 1, "IOVss": 1},
           "east": {"Vdd": 1, "Vss": 1, "IOVdd": 2, "IOVss": 2}, "north": {"Vdd": 2, "Vss": 2}}
for edge, kinds in planned.items():
    for kind in ("Vdd", "Vss", "IOVdd", "IOVss"):
        if supplies[(kind, edge)] != kinds.get(kind, 0):
            fail(f"{supplies[(kind, edge)]} {kind} pads on the {edge} edge, planned {kinds.get(kind, 0)}")
for edge in planned:
    row = sorted((inst for inst in pads if side(inst) == edge), key=along)
    for left, right in zip(row, row[1:]):
        touching = (box(right)[0] <= box(left)[2]) if edge in ("south", "north") else (box(right)[1] <= box(left)[3])
        if touching and "PAD_POWER" in (left.getMaster().getType(), right.getMaster().getType()):
            fail(f"supply pad abuts another pad with no filler: {left.getName()}, {right.getName()}")
passed(f"{len(pads)} pads on their planned sides, in order, supply pads apart from their neighbours", start)

# routing layers: the flow's settings and any wiring already in the database
start = begin("routing_layers")
if settings.get("MAX_ROUTING_LAYER") != TOP_SIGNAL_LAYER or settings.get("MIN_ROUTING_LAYER") not in ("Metal1", "Metal2"):
    fail(f"the flow routes signals on {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, not within Metal1 to {TOP_SIGNAL_LAYER}")
top = database.getTech().findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
high = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while (step := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer() if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                                               odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT) else None
        if layer is not None and layer.getRoutingLevel() > top:
            high.add(net.getName())
            break
if high:
    fail(f"{len(high)} signal nets are wired above {TOP_SIGNAL_LAYER}, such as {sorted(high)[:3]}")
passed(f"signals routed on {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}", start)


# scan: every flip-flop is a scan flop on one chain of its own clock and edge
def clock_domain_of_flops():
    domains = {}
    for clock in CHAINS:
        pad = pad_of_port(clock)
        start = [(iterm.getNet(), "rise") for iterm in pad.getITerms() if iterm.getMTerm().getName() == "p2c" and iterm.getNet()] if pad else []
        seen, nets = set(), start
        while nets:
            net, edge = nets.pop()
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                pin = iterm.getMTerm().getName()
                if re.match(r"sg13g2_s?df", master) and pin == "CLK":
                    domains[inst.getName()] = (clock, edge)
                elif re.match(r"sg13g2_(buf|inv|s?lgcp)_", master) or (re.match(r"sg13g2_mux2_", master) and pin in ("A0", "A1")):
                    if pin in ("GATE", "SCE"):
                        continue
                    turned = {"rise": "fall", "fall": "rise"}[edge] if master.startswith("sg13g2_inv_") else edge
                    nets += [(out.getNet(), turned) for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]
    return domains


def pad_output(port):
    pad = pad_of_port(port)
    return next((iterm.getNet() for iterm in pad.getITerms() if iterm.getMTerm().getName() == "p2c"), None) if pad else None


def through_buffers(net):
    """The net and every net that buffers or delay cells repeat it on."""
    found, nets = [], [net]
    while nets:
        current = nets.pop()
        found.append(current)
        for iterm in current.getITerms():
            if iterm.isInputSignal() and re.match(r"sg13g2_(buf|dlygate)", iterm.getInst().getMaster().getName()):
                nets += [out.getNet() for out in iterm.getInst().getITerms() if out.isOutputSignal() and out.getNet()]
    return found


start = begin("scan_flops")
flops = [inst for inst in cells if re.match(r"sg13g2_s?df", inst.getMaster().getName())]
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("sg13g2_sdf")]
if plain:
    fail(f"{len(plain)} flip-flops are not scan flops, such as {plain[:3]}")
domains = clock_domain_of_flops()
unreached = len(flops) - len(domains)
if unreached:
    fail(f"{unreached} flip-flops are clocked by none of {', '.join(CHAINS)}")
passed(f"all {len(flops)} flip-flops are scan flops in the domains of {', '.join(CHAINS)}", start)

# Chain k runs from the adc_data[k] pad to input A1 of u_scan_mux_k, through the scan inputs of its flops. Chains
# 0 to 7 hold core_clk flops, chain 8 the adc_clk flops with the falling-edge ones first and chain 9 the ring_clk flops.
start = begin("scan_chains")
shifted_by = defaultdict(list)
enable_nets = {net.getName() for net in through_buffers(pad_output("scan_en"))} if pad_output("scan_en") else set()
for inst in flops:
    scan_in = inst.findITerm("SCD").getNet()
    if scan_in is None:
        fail(f"{inst.getName()} has no scan input")
    else:
        shifted_by[scan_in.getName()].append(inst)
    enable = inst.findITerm("SCE").getNet()
    if enable is None or enable.getName() not in enable_nets:
        fail(f"{inst.getName()} is not enabled by scan_en")
planned = ["core_clk"] * CHAINS["core_clk"] + ["adc_clk"] * CHAINS["adc_clk"] + ["ring_clk"] * CHAINS["ring_clk"]
on_chain = Counter()
lengths = defaultdict(list)
for number, clock in enumerate(planned):
    net = pad_output(f"adc_data[{number}]")
    mux = block.findInst(f"u_scan_mux_{number}.u_cell")
    if net is None or mux is None or mux.findITerm("A1").getNet() is None:
        fail(f"chain {number} has no scan input pad or no connection at u_scan_mux_{number}")
        continue
    end = mux.findITerm("A1").getNet().getName()
    members = []
    while len(members) <= len(flops):
        reached = through_buffers(net)
        following = [inst for each in reached for inst in shifted_by.get(each.getName(), [])]
        if end in [each.getName() for each in reached] or len(following) != 1:
            break
        members.append(following[0])
        net = following[0].findITerm("Q").getNet()
        if net is None:
            break
    if net is None or end not in [each.getName() for each in through_buffers(net)]:
        fail(f"chain {number} breaks after {len(members)} flops instead of reaching u_scan_mux_{number}")
    on_chain.update(inst.getName() for inst in members)
    kinds = [domains.get(inst.getName(), ("none", "none")) for inst in members]
    if any(kind[0] != clock for kind in kinds):
        fail(f"chain {number} is planned for {clock} but holds flops of {sorted({kind[0] for kind in kinds} - {clock})}")
    edges = [kind[1] for kind in kinds]
    if edges != sorted(edges, key=lambda edge: edge != "fall"):
        fail(f"chain {number} has a rising-edge flop ahead of a falling-edge one")
    if len(members) > CHAIN_LENGTH:
        fail(f"chain {number} holds {len(members)} flops, more than {CHAIN_LENGTH}")
    if members and ".stage1" in members[-1].getName():
        fail(f"chain {number} ends on the synchronizer stage {members[-1].getName()}")
    for first, second in zip(members, members[1:]):
        if ".stage1" in first.getName() and not any(iterm.getInst().getName() == second.getName() and iterm.getMTerm().getName() == "D"
                                                   for iterm in first.findITerm("Q").getNet().getITerms()):
            fail(f"synchronizer stage {first.getName()} shifts into {second.getName()}, which is not its second stage")
    lengths[clock].append(len(members))
missing = [inst.getName() for inst in flops if on_chain[inst.getName()] != 1]
if missing:
    fail(f"{len(missing)} flops are on no chain or on several, such as {missing[:3]}")
core = lengths["core_clk"]
if core and max(core) - min(core) > CHAIN_SPREAD * max(core):
    fail(f"core_clk chains range from {min(core)} to {max(core)} flops")
passed(", ".join(f"{clock} chains of {'/'.join(str(length) for length in lengths[clock])} flops" for clock in CHAINS)
       + f", at most {CHAIN_LENGTH}", start)

# A pending row must name a miss that still stands.
OWNED = {"floorplan_utilization", "floorplan_macros", "floorplan_column", "floorplan_keepouts", "floorplan_pads", "routing_layers",
         "scan_flops", "scan_chains"}
missed = {key for key, _ in failures}
stale = sorted(pending & OWNED - missed)
for key in stale:
    print(f"FAIL {key}: passes, so its row in signoff/pending must go")
standing = len([key for key, _ in failures if key not in pending]) + len(stale)
held = len([key for key, _ in failures if key in pending])
print(f"check_floorplan: {standing} failures, {held} pending")
sys.exit(1 if standing else 0)
