import argparse
import os
import pathlib
import re
import sys

import odb
from openroad import Design, Tech

FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY = FLOW_HOME / "platforms/asap7/lib/NLDM"
ROOT = pathlib.Path(__file__).resolve().parent.parent
MACROS = ["fakeram_256x128", "fakeram7_256x34", "fakeram7_256x32", "fakeram7_64x28"]

START_UTILIZATION = 46.0
SLVT_SHARE = 25.0
PERIOD_PS = 1000.0
ARRIVAL_SPREAD = 0.05
KEEPOUT_UM = 25.0
CU_INTERVAL = 1700
SIDES = {"pix_": "west", "ec_": "east", "cost_": "south", "apb_": "north", "scan_": "north", "pclk": "north",
         "presetn": "north", "test_mode": "north", "clk": "south", "rst_n": "south"}


def physical_only(master):
    return not any(term.getSigType() in ("SIGNAL", "CLOCK") for term in master.getMTerms())


def area_um2(block, inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / block.getDbUnitsPerMicron() ** 2


def overlaps(box, left, bottom, right, top):
    return box.xMin() < right and box.yMin() < top and box.xMax() > left and box.yMax() > bottom


# TARGETS

def utilization(block):
    core = block.getCoreArea()
    core_um2 = core.dx() * core.dy() / block.getDbUnitsPerMicron() ** 2
    start = odb.dbDoubleProperty_find(block, "start_area_um2")
    if start is None:
        return "no starting area recorded on the block", False
    start_pct = 100.0 * start.getValue() / core_um2
    final = sum(area_um2(block, inst) for inst in block.getInsts() if not physical_only(inst.getMaster()))
    final_pct = 100.0 * final / core_um2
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


def port_registers(design, spef, sdc):
    # The constraints hold the test inputs low only when this is set.
    design.evalTclString(f"set ::env(SIGNOFF_MODE) func; read_sdc {sdc}")
    if spef.exists():
        design.evalTclString(f"read_spef {spef}")
        parasitics = "SPEF"
    else:
        design.evalTclString(f"source {FLOW_HOME / 'platforms/asap7/setRC.tcl'}; estimate_parasitics -placement")
        parasitics = "placement estimate"
    design.evalTclString("set_propagated_clock [all_clocks]")

    # Registers behind the inputs and in front of the outputs, with their early and late clock arrivals in ps
    lines = design.evalTclString("""
      set search "find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1"
      set ports {pix_* ec_* cost_*}
      set pins {}
      foreach end [{*}$search -from [get_ports -filter "direction == input" $ports]] {
        lappend pins [get_property $end endpoint]
      }
      foreach end [{*}$search -to [get_ports -filter "direction == output" $ports]] {
        lappend pins [get_property $end startpoint]
      }
      set registers {}
      foreach pin $pins {
        set inst [$pin instance]
        if {[regexp {^(DFF|SDF)} [[$inst cell] name]]} {
          dict set registers [get_full_name $inst] [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
        }
      }
      set lines {}
      dict for {name clock_pin} $registers {
        lappend lines "[get_property $clock_pin arrival_min_rise] [get_property $clock_pin arrival_max_rise]"
      }
      join $lines \\n""").splitlines()
    if not lines:
        return "no port registers found", False

    # Each arrival is midway between the early and the late one, as the port budgets take it.
    arrivals = [sum(float(value) for value in line.split()) / 2 for line in lines]
    mean = sum(arrivals) / len(arrivals)
    spread = max(abs(arrival - mean) for arrival in arrivals)
    limit = ARRIVAL_SPREAD * PERIOD_PS
    text = (f"{len(arrivals)} port registers, insertion {min(arrivals):.0f} to {max(arrivals):.0f} ps, "
            f"mean {mean:.0f} ps, skew {max(arrivals) - min(arrivals):.0f} ps, worst {spread:.0f} ps from the mean "
            f"(at most {limit:.0f}), slow corner, {parasitics}")
    return text, spread <= limit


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
    parser.add_argument("--spef", type=pathlib.Path, help="6_final.spef beside the database by default")
    parser.add_argument("--sdc", type=pathlib.Path, default=ROOT / "constraints/func.sdc")
    args = parser.parse_args()
    spef = args.spef or args.odb.with_name("6_final.spef")

    # DATABASE
    tech = Tech()
    for group in ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]:
        for flavour in ["LVT", "RVT", "SLVT"]:
            found = sorted(LIBERTY.glob(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))
            if len(found) != 1:
                sys.exit(f"FAIL: expected one {group} {flavour} slow Liberty in {LIBERTY}, found {len(found)}")
            tech.readLiberty(str(found[0]))
    for macro in MACROS:
        tech.readLiberty(str(LIBERTY / f"{macro}.lib"))
    design = Design(tech)
    design.readDb(str(args.odb))
    block = design.getBlock()

    targets = [
        ("utilization", lambda: utilization(block)),
        ("slvt_share", lambda: slvt_share(block)),
        ("port_clock_arrival", lambda: port_registers(design, spef, args.sdc)),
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
