import argparse
import pathlib
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from utilization import physical_only, start_utilization_pct, utilization_pct  # noqa: E402


START_UTILIZATION = 46.0
SLVT_SHARE = 25.0
KEEPOUT_UM = 25.0
CU_INTERVAL = 1700
SIDES = {"pix_": "west", "ec_": "east", "cost_": "south", "apb_": "north", "scan_": "north", "pclk": "north",
         "presetn": "north", "test_mode": "north", "clk": "south", "rst_n": "south"}


def overlaps(box, left, bottom, right, top):
    return box.xMin() < right and box.yMin() < top and box.xMax() > left and box.yMax() > bottom


# TARGETS

def utilization(block):
    start_pct = start_utilization_pct(block)
    if start_pct is None:
        return "no starting area recorded on the block", False
    final_pct, core_um2 = utilization_pct(block)
    passed = abs(start_pct - START_UTILIZATION) <= 1.0 and final_pct < 100.0
    text = f"start {start_pct:.1f}% (target {START_UTILIZATION:.0f}%), final {final_pct:.1f}%"
    text += f" of the {core_um2:.0f} um2 core"
    return text, passed


def slvt_share(block):
    cells = [inst.getMaster().getName() for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not physical_only(inst.getMaster())]
    if not cells:
        return "no standard cells", False
    slvt = sum(name.endswith("_SL") for name in cells)
    share = 100.0 * slvt / len(cells)
    return f"{share:.1f}% SLVT ({slvt} of {len(cells)} cells, at most {SLVT_SHARE:.0f}%)", share <= SLVT_SHARE


def shape_layers(shape, block_via):
    if shape.isVia():
        via = shape.getTechVia() or block_via()
        return {via.getBottomLayer().getName(), via.getTopLayer().getName()}
    return {shape.getTechLayer().getName()}


def keepout(block):
    die = block.getDieArea()
    reach = int(KEEPOUT_UM * block.getDbUnitsPerMicron())
    region = (die.xMin(), die.yMin(), die.xMin() + reach, die.yMin() + reach)
    signal_layers = {f"M{index}" for index in range(1, 8)}
    found = []

    # CELLS AND PINS
    for inst in block.getInsts():
        if overlaps(inst.getBBox(), *region):
            found.append(f"cell {inst.getName()}")
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() in signal_layers and overlaps(box, *region):
                    found.append(f"pin {bterm.getName()}")
    for fill in block.getFills():
        if fill.getTechLayer().getName() in signal_layers and overlaps(fill.getRect(), *region):
            found.append("metal fill")

    # WIRES
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if shape_layers(box, box.getBlockVia) & signal_layers and overlaps(box, *region):
                    found.append(f"special wire of {net.getName()}")
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if shape_layers(shape.shape, shape.shape.getVia) & signal_layers and \
                        overlaps(shape.shape.getBox(), *region):
                    found.append(f"wire of {net.getName()}")

    text = f"{len(found)} cells or M1 to M7 shapes in the {KEEPOUT_UM:.0f} x {KEEPOUT_UM:.0f} um southwest corner"
    if found:
        text += ", first " + ", ".join(sorted(set(found))[:3])
    return text, not found


def pin_sides(block):
    die = block.getDieArea()
    names = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() in ("SIGNAL", "CLOCK")]
    wrong = []
    for name in names:
        expected = next((side for prefix, side in SIDES.items() if name == prefix or
                         (prefix.endswith("_") and name.startswith(prefix))), None)
        boxes = [box for pin in block.findBTerm(name).getBPins() for box in pin.getBoxes()]
        if expected is None or not boxes:
            wrong.append(f"{name} {'unplaced' if expected else 'unexpected'}")
            continue
        box = boxes[0]
        distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                     "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
        side = min(distances, key=distances.get)
        if side != expected:
            wrong.append(f"{name} {side}")
    text = f"{len(names) - len(wrong)} of {len(names)} pins on their edges"
    if wrong:
        text += ", wrong " + ", ".join(wrong[:4])
    return text, bool(names) and not wrong


def cu_interval(log):
    figures = [int(value) for value in re.findall(r"FIGURE cu_interval_cycles (\d+)", log.read_text())]
    if not figures:
        return f"no line FIGURE cu_interval_cycles in {log}", False
    return f"{max(figures)} cycles, worst of {len(figures)} (at most {CU_INTERVAL})", max(figures) <= CU_INTERVAL


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", type=pathlib.Path)
    parser.add_argument("bench_log", type=pathlib.Path)
    args = parser.parse_args()

    # DATABASE
    tech = Tech()
    design = Design(tech)
    design.readDb(str(args.odb))
    block = design.getBlock()

    targets = [
        ("utilization", lambda: utilization(block)),
        ("slvt_share", lambda: slvt_share(block)),
        ("keepout", lambda: keepout(block)),
        ("pin_sides", lambda: pin_sides(block)),
        ("cu_interval", lambda: cu_interval(args.bench_log)),
    ]
    failed = False
    for name, check in targets:
        try:
            text, passed = check()
        except Exception as error:
            text, passed = f"could not run: {type(error).__name__} {error}", False
        print(f"{name:19} {'PASS' if passed else 'FAIL'}  {text}")
        failed = failed or not passed
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
