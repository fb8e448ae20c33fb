import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from utilization import start_utilization_pct, utilization_pct  # noqa: E402

USAGE = "openroad -python -exit scripts/check_floorplan.py DATABASE [CONFIG]"

# Ports by prefix and the edge each one belongs on
EDGES = [
    ("pix_*", "west"),
    ("ec_*", "east"),
    ("cost_*", "south"),
    ("clk", "south"),
    ("rst_n", "south"),
    ("apb_*", "north"),
    ("pclk", "north"),
    ("presetn", "north"),
    ("test_mode", "north"),
    ("scan_en", "north"),
    ("scan_in*", "north"),
    ("scan_out*", "north"),
]

failures = []
notes = []


def fail(message):
    failures.append(message)


def note(message):
    notes.append(message)


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match and "$(" not in match.group(2):
                settings[match.group(1)] = match.group(2)
    return settings


def matches(name, pattern):
    if pattern.endswith("*"):
        return name.startswith(pattern[:-1])
    return name == pattern


def overlaps(box, left, bottom, right, top):
    return box.xMin() < right and box.xMax() > left and box.yMin() < top and box.yMax() > bottom


def routing_level(tech, name):
    return tech.findLayer(name).getRoutingLevel()


def via_bottom(box):
    via = box.getTechVia() or box.getBlockVia()
    return via.getBottomLayer()


# UTILIZATION AND OUTLINE
# The outline is frozen: 46% starting utilization gave it at the RTL freeze, and the die and core of the
# configuration keep it since, and the rows snap the core inside it. The netlist's own starting utilization is reported, not held to 46%.
def box_matches(box, values, micron):
    corners = [round(float(value) * micron) for value in values.split()]
    return [box.xMin(), box.yMin(), box.xMax(), box.yMax()] == corners


def check_outline(block, settings, micron):
    die = block.getDieArea()
    if not box_matches(die, settings["DIE_AREA"], micron):
        fail(f"die {die.dx() / micron:.3f} x {die.dy() / micron:.3f} um is not the frozen outline {settings['DIE_AREA']}")

    utilization = start_utilization_pct(block)
    if utilization is None:
        fail("the database holds no starting area (flow/die.tcl did not run)")
    else:
        note(f"starting utilization {utilization:.1f}% of the outline frozen at "
             f"{settings['FLOORPLAN_UTILIZATION']}%")

    ratio = die.dx() / die.dy()
    target_ratio = float(settings["FLOORPLAN_ASPECT_RATIO"])
    if abs(ratio / target_ratio - 1) > 0.01:
        fail(f"die {die.dx() / micron:.2f} x {die.dy() / micron:.2f} um is {ratio:.3f}:1, not {target_ratio}:1")
    else:
        note(f"die {die.dx() / micron:.2f} x {die.dy() / micron:.2f} um, {ratio:.3f}:1")

    note(f"utilization {utilization_pct(block)[0]:.1f}%")


# KEEP-OUT
def check_keepout(block, tech, settings, micron):
    die = block.getDieArea()
    size = round(float(settings["KEEPOUT_SIZE"]) * micron)
    reach = round((float(settings["KEEPOUT_SIZE"]) + float(settings["KEEPOUT_HALO"])) * micron)
    left = die.xMin()
    bottom = die.yMin()
    keepout = (left, bottom, left + size, bottom + size)
    halo = (left, bottom, left + reach, bottom + reach)
    top_level = routing_level(tech, "M7")

    def covers(box):
        return box.xMin() <= halo[0] and box.yMin() <= halo[1] and box.xMax() >= halo[2] and box.yMax() >= halo[3]

    if not any(covers(blockage.getBBox()) and not blockage.isSoft() for blockage in block.getBlockages()):
        fail("no hard placement blockage over the keep-out and its halo")
    blocked = {obstruction.getBBox().getTechLayer().getName()
               for obstruction in block.getObstructions() if covers(obstruction.getBBox())}
    for level in range(1, top_level + 1):
        name = f"M{level}"
        if name not in blocked:
            fail(f"no routing obstruction on {name} over the keep-out")

    for inst in block.getInsts():
        if inst.getPlacementStatus() != "NONE" and overlaps(inst.getBBox(), *keepout):
            fail(f"instance {inst.getName()} inside the keep-out")

    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    lowest = via_bottom(box)
                else:
                    lowest = box.getTechLayer()
                if lowest.getRoutingLevel() <= top_level and overlaps(box, *keepout):
                    fail(f"{net.getName()} has a {lowest.getName()} shape inside the keep-out")
                    break
        for layer, box in wire_shapes(net):
            if layer.getRoutingLevel() <= top_level and overlaps(box, *keepout):
                fail(f"net {net.getName()} is routed on {layer.getName()} inside the keep-out")
                break
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() <= top_level and overlaps(box, *keepout):
                    fail(f"pin {bterm.getName()} inside the keep-out")


def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                yield via_bottom(box), box
            else:
                yield box.getTechLayer(), box


# PINS
def check_pins(block, tech, settings, micron):
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    above_keepout = die.yMin() + (float(settings["KEEPOUT_SIZE"]) + float(settings["KEEPOUT_HALO"])) * micron
    top_level = routing_level(tech, settings["MAX_ROUTING_LAYER"])
    pins = [bterm for bterm in block.getBTerms() if bterm.getSigType() == "SIGNAL"]
    if not any(bterm.getFirstPinPlacementStatus() != "NONE" for bterm in pins):
        note("pins not placed yet")
        return

    for bterm in pins:
        name = bterm.getName()
        wanted = next((edge for pattern, edge in EDGES if matches(name, pattern)), None)
        if wanted is None:
            fail(f"pin {name} has no edge in the floorplan")
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            fail(f"pin {name} is not placed")
            continue
        box = boxes[0]
        edges = set()
        if box.xMin() <= die.xMin():
            edges.add("west")
        if box.xMax() >= die.xMax():
            edges.add("east")
        if box.yMin() <= die.yMin():
            edges.add("south")
        if box.yMax() >= die.yMax():
            edges.add("north")
        centre_x = (box.xMin() + box.xMax()) / 2
        layer = box.getTechLayer()
        if edges != {wanted}:
            fail(f"pin {name} is on the {'/'.join(sorted(edges)) or 'inside'} edge, not {wanted}")
        elif name.startswith("pix_") and box.yMin() < above_keepout:
            fail(f"pin {name} is beside the keep-out")
        elif name.startswith("pix_") and layer.getName() not in ("M4", "M6"):
            fail(f"pin {name} is on {layer.getName()}, not M4 or M6")
        elif name.startswith("cost_") and centre_x <= middle:
            fail(f"pin {name} is west of the middle")
        elif name in ("clk", "rst_n") and abs(centre_x - middle) > 5 * micron:
            fail(f"pin {name} is {abs(centre_x - middle) / micron:.1f} um from the middle of the south edge")
        if layer.getRoutingLevel() > top_level:
            fail(f"pin {name} is on {layer.getName()}, above {settings['MAX_ROUTING_LAYER']}")


# MACROS
def check_macros(block, settings, micron):
    core = block.getCoreArea()
    rows = list(block.getRows())
    site = rows[0].getSite()
    row_origin = min(row.getOrigin()[1] for row in rows)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    by_master = {}
    for inst in macros:
        by_master.setdefault(inst.getMaster().getName(), []).append(inst)
    for group in by_master.values():
        group.sort(key=lambda inst: (inst.getBBox().xMin(), inst.getBBox().yMin()))

    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"macro {name} is {inst.getPlacementStatus()}, not fixed")
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            fail(f"macro {name} leaves the core")
        if (box.xMin() - core.xMin()) % site.getWidth() or (box.yMin() - row_origin) % site.getHeight():
            fail(f"macro {name} is off the placement grid")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            if overlaps(first.getBBox(), second.getBBox().xMin(), second.getBBox().yMin(),
                        second.getBBox().xMax(), second.getBBox().yMax()):
                fail(f"macros {first.getName()} and {second.getName()} overlap")

    counts = {"fakeram_256x128": 2, "fakeram7_256x34": 4, "fakeram7_256x32": 2, "fakeram7_64x28": 2}
    for master, count in counts.items():
        if len(by_master.get(master, [])) != count:
            fail(f"{len(by_master.get(master, []))} {master} macros, not {count}")
            return

    def orient(inst, wanted):
        if inst.getOrient() != wanted:
            fail(f"macro {inst.getName()} ({inst.getMaster().getName()}) is {inst.getOrient()}, not {wanted}")

    die = block.getDieArea()
    buffers = by_master["fakeram_256x128"]
    banks = by_master["fakeram7_256x34"]
    maps = by_master["fakeram7_256x32"]
    predictors = by_master["fakeram7_64x28"]
    keepout_top = die.yMin() + (float(settings["KEEPOUT_SIZE"]) + float(settings["KEEPOUT_HALO"])) * micron

    # CU buffer pair, pins facing across the channel, east of the ingest column and above the keep-out
    orient(buffers[0], "MY")
    orient(buffers[1], "R0")
    column = core.xMin() + float(settings["INGEST_COLUMN_WIDTH"]) * micron
    for inst in buffers:
        if inst.getBBox().xMin() < column:
            fail(f"CU buffer {inst.getName()} reaches into the ingest column")
        if inst.getBBox().yMin() < keepout_top:
            fail(f"CU buffer {inst.getName()} is not above the keep-out")
    channel = (buffers[1].getBBox().xMin() - buffers[0].getBBox().xMax()) / micron
    if abs(channel - float(settings["MACRO_CHANNEL_WIDTH"])) > 0.5:
        fail(f"CU buffer channel is {channel:.2f} um, not {settings['MACRO_CHANNEL_WIDTH']}")

    # Histogram east of the CU buffer, pins east towards the array
    buffer_east = max(inst.getBBox().xMax() for inst in buffers)
    map_west = min(inst.getBBox().xMin() for inst in maps)
    for inst in banks:
        orient(inst, "MY")
        if inst.getBBox().xMin() < buffer_east or inst.getBBox().xMax() > map_west:
            fail(f"histogram bank {inst.getName()} is not between the CU buffer and the index map")
    histogram_east = max(inst.getBBox().xMax() for inst in banks)

    # Index map east of the array, pins west, with room for the run unit
    for inst in maps:
        orient(inst, "R0")
        if inst.getBBox().xMin() < (die.xMin() + die.xMax()) / 2:
            fail(f"index map {inst.getName()} is west of the middle")
        if die.xMax() - inst.getBBox().xMax() < float(settings["RUN_COLUMN_WIDTH"]) * micron:
            fail(f"index map {inst.getName()} leaves less than {settings['RUN_COLUMN_WIDTH']} um for the run unit")

    # Predictor pair north of the array, pins facing each other
    orient(predictors[0], "MY")
    orient(predictors[1], "R0")
    array_north = max(inst.getBBox().yMax() for inst in banks + maps)
    for inst in predictors:
        box = inst.getBBox()
        centre = (box.xMin() + box.xMax()) / 2
        if box.yMin() < array_north or not histogram_east <= centre <= map_west:
            fail(f"predictor {inst.getName()} is not north of the array")


# SCAN CHAINS
def single_stage(master):
    inputs = [mterm for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL" and mterm.getIoType() == "INPUT"]
    outputs = [mterm for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL" and mterm.getIoType() == "OUTPUT"]
    return len(inputs) == 1 and len(outputs) == 1 and not master.isSequential() and not master.isBlock()


def scan_loads(net, scan_cell):
    # Scan inputs and scan outputs behind this net, through buffers and inverters
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getName().startswith("scan_out"):
                found.append(bterm)
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith(scan_cell) and iterm.getMTerm().getName() == "SI":
                found.append(inst)
            elif single_stage(inst.getMaster()):
                for output in inst.getITerms():
                    if output.isOutputSignal():
                        pending.append(output.getNet())
    return found


def check_chains(block, settings):
    scan_cell = settings["SCAN_FLOP_CELL"]
    flops = [inst for inst in block.getInsts()
             if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
             and not inst.getMaster().getName().startswith("ICG")]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith(scan_cell)]
    if plain:
        fail(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    scan_flops = [inst for inst in flops if inst.getMaster().getName().startswith(scan_cell)]
    stitched = [inst for inst in scan_flops if inst.findITerm("SI").getNet() is not None]
    if not stitched:
        note(f"{len(scan_flops)} scan flops, not stitched yet")
        return
    if len(stitched) != len(scan_flops):
        fail(f"{len(scan_flops) - len(stitched)} scan flops have no scan input")

    wanted = int(settings["SCAN_CHAINS"])
    lengths = []
    visited = set()
    for index in range(wanted):
        port = block.findBTerm(f"scan_in[{index}]")
        if port is None:
            fail(f"no port scan_in[{index}]")
            continue
        net = port.getNet()
        length = 0
        while True:
            loads = scan_loads(net, scan_cell)
            if len(loads) != 1:
                fail(f"chain {index} forks or stops after {length} flops ({len(loads)} scan loads)")
                break
            load = loads[0]
            if isinstance(load, odb.dbBTerm):
                if load.getName() != f"scan_out[{index}]":
                    fail(f"chain {index} ends on {load.getName()}")
                lengths.append(length)
                break
            if load.getId() in visited:
                fail(f"chain {index} meets {load.getName()} a second time")
                break
            visited.add(load.getId())
            length += 1
            net = load.findITerm("QN").getNet()

    if len(lengths) == wanted:
        if max(lengths) - min(lengths) > 1:
            fail(f"chains are unbalanced: {min(lengths)} to {max(lengths)} flops")
        else:
            note(f"{wanted} chains of {min(lengths)} to {max(lengths)} flops")
    if len(visited) != len(scan_flops):
        fail(f"chains hold {len(visited)} of {len(scan_flops)} scan flops")


# ROUTING LAYERS AND SUPPLIES
def check_layers(block, tech, settings):
    top_level = routing_level(tech, "M7")
    wanted = settings["MAX_ROUTING_LAYER"]
    if routing_level(tech, wanted) > top_level:
        fail(f"MAX_ROUTING_LAYER is {wanted}, above M7")
    if block.getMaxRoutingLayer() > top_level:
        fail(f"the database allows signal routing up to level {block.getMaxRoutingLayer()}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for layer, box in wire_shapes(net):
            if layer.getRoutingLevel() > top_level:
                fail(f"net {net.getName()} is routed on {layer.getName()}")
                break


def check_flavours(block, settings):
    cells = [inst.getMaster().getName() for inst in block.getInsts() if "_ASAP7_75t_" in inst.getMaster().getName()]
    cells = [name for name in cells if not name.startswith(("TAPCELL", "FILLER", "DECAP"))]
    fast = sum(1 for name in cells if name.endswith("_SL"))
    share = 100.0 * fast / max(len(cells), 1)
    limit = float(settings["SLVT_MAX_PERCENT"])
    if share > limit:
        fail(f"SLVT holds {share:.1f}% of the cells, over {limit:.0f}%")
    else:
        note(f"SLVT {share:.1f}% of {len(cells)} cells")


def check_supplies(block):
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != kind:
                fail(f"supply pin {inst.getName()}/{iterm.getMTerm().getName()} is not on a {kind.lower()} net")


def main():
    if len(sys.argv) not in (2, 3):
        print(f"usage: {USAGE}")
        sys.exit(2)
    default_config = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "config.mk")
    settings = read_settings(sys.argv[2] if len(sys.argv) == 3 else default_config)
    database = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
    if database is None:
        print(f"cannot read {sys.argv[1]}")
        sys.exit(2)
    block = database.getChip().getBlock()
    tech = database.getTech()
    micron = block.getDbUnitsPerMicron()

    checks = [
        lambda: check_outline(block, settings, micron),
        lambda: check_keepout(block, tech, settings, micron),
        lambda: check_pins(block, tech, settings, micron),
        lambda: check_macros(block, settings, micron),
        lambda: check_chains(block, settings),
        lambda: check_layers(block, tech, settings),
        lambda: check_flavours(block, settings),
        lambda: check_supplies(block),
    ]
    failed = 0
    for check in checks:
        before = len(failures)
        check()
        failed += len(failures) > before

    for line in notes:
        print(f"note: {line}")
    for line in failures:
        print(f"FAIL: {line}")
    print(f"floorplan: {len(checks) - failed} passed, {failed} failed")
    sys.exit(1 if failures else 0)


main()
