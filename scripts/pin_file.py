import sys

import odb

USAGE = "openroad -python -exit scripts/pin_file.py DATABASE RELEASE OUTPUT"

if len(sys.argv) != 4:
    sys.exit(USAGE)
path, release, output = sys.argv[1:]

database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
if micron % 1000:
    sys.exit(f"{path} has {micron} database units per um, which three decimals do not hold")

# One shape per signal pin, written as its corners in um
lines = []
for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if len(boxes) != 1:
        sys.exit(f"pin {bterm.getName()} has {len(boxes)} shapes, not one")
    if bterm.getFirstPinPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "FIXED", "COVER"):
        sys.exit(f"pin {bterm.getName()} is not placed")
    box = boxes[0]
    corners = " ".join(f"{value / micron:.3f}" for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    lines.append(f"{bterm.getName()} {box.getTechLayer().getName()} {corners}")

if not lines:
    sys.exit(f"{path} has no signal pins")
with open(output, "w") as pins:
    pins.write(f"# Pins of release {release}: name, layer and the corners of its shape in um.\n")
    pins.write(f"# Written by scripts/pin_file.py from that release's database.\n")
    pins.write("\n".join(lines) + "\n")
print(f"{output}: {len(lines)} pins from {path}")
