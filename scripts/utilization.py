import odb


def physical_only(master):
    return not any(term.getSigType() in ("SIGNAL", "CLOCK") for term in master.getMTerms())


# Utilization as the specification defines it, and as sign-off reports it: the placed instances other than
# fill and decap cells (standard cells, tap and tie cells, macros) over the core area.
def utilization_pct(block):
    micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_um2 = core.dx() * core.dy() / micron ** 2
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in block.getInsts()
               if inst.getPlacementStatus() != "NONE" and not inst.getMaster().isFiller())
    return 100.0 * used / micron ** 2 / core_um2, core_um2


def start_utilization_pct(block):
    start = odb.dbDoubleProperty_find(block, "start_area_um2")
    if start is None:
        return None
    core = block.getCoreArea()
    return 100.0 * start.getValue() * block.getDbUnitsPerMicron() ** 2 / (core.dx() * core.dy())
