import csv
import re
import sys

USAGE = "python3 scripts/pin_table.py ABSTRACT.lef OUTPUT.csv"

if len(sys.argv) != 3:
    sys.exit(USAGE)
path, output = sys.argv[1:]
with open(path) as abstract:
    text = abstract.read()

size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
if not size:
    sys.exit(f"{path}: no SIZE line")
width, height = float(size.group(1)), float(size.group(2))


def edge_and_position(left, bottom, right, top):
    tolerance = 0.001
    if abs(left) < tolerance:
        return "west", (bottom + top) / 2
    if abs(right - width) < tolerance:
        return "east", (bottom + top) / 2
    if abs(bottom) < tolerance:
        return "south", (left + right) / 2
    if abs(top - height) < tolerance:
        return "north", (left + right) / 2
    return None, None


# PINS
rows = []
for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
    name, body = match.group(1), match.group(2)
    use = re.search(r"^\s*USE\s+(\S+)\s*;", body, re.M)
    if use and use.group(1) in ("POWER", "GROUND"):
        continue
    direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", body, re.M)
    shapes = re.findall(r"^\s*LAYER\s+(\S+)\s*;\s*\n\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if not direction or len(shapes) != 1:
        sys.exit(f"{path}: pin {name} has no direction or not exactly one shape")
    layer, *box = shapes[0]
    edge, position = edge_and_position(*map(float, box))
    if edge is None:
        sys.exit(f"{path}: pin {name} is on no edge")
    rows.append((name, direction.group(1).lower(), edge, layer, f"{position:.3f}"))

if not rows:
    sys.exit(f"{path}: no signal pins")
order = {"west": 0, "south": 1, "east": 2, "north": 3}
rows.sort(key=lambda row: (order[row[2]], float(row[4])))
with open(output, "w", newline="") as table:
    writer = csv.writer(table, lineterminator="\n")
    writer.writerow(("Pin", "Direction", "Edge", "Layer", "Center along the edge (um)"))
    writer.writerows(rows)
print(f"{output}: {len(rows)} signal pins from {path}")
