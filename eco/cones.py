import json
import re
import sys

USAGE = "python3 eco/cones.py RELEASE.json NEW.json PLAN.tcl"

# Registers, clock gates and macros end a cone. Everything else in a synthesized netlist is combinational.
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|fakeram)")


class Netlist:
    def __init__(self, path):
        with open(path) as source:
            modules = json.load(source)["modules"]
        tops = [module for module in modules.values() if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            sys.exit(f"{path}: {len(tops)} top modules")
        self.module = tops[0]
        self.cells = self.module["cells"]
        self.drivers = {}
        for name, port in self.module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.drivers[bit] = ("port", name, index if len(port["bits"]) > 1 else -1)
        for name, cell in self.cells.items():
            for pin, direction in cell["port_directions"].items():
                if direction == "output":
                    for bit in cell["connections"][pin]:
                        self.drivers[bit] = ("cell", name, pin)
        self.registers = {name for name, cell in self.cells.items() if cell["type"].startswith("DFF")}

    def bit(self, cell, pin):
        bits = self.cells[cell]["connections"][pin]
        if len(bits) != 1:
            sys.exit(f"{cell}/{pin} has {len(bits)} bits")
        return bits[0]

    # The combinational cells behind a bit, up to registers, clock gates, macros, ports and constants
    def cone(self, start):
        cells, leaves, seen, stack = [], set(), set(), [start]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if isinstance(bit, str):
                leaves.add(("constant", bit, ""))
                continue
            driver = self.drivers.get(bit)
            if driver is None:
                sys.exit(f"bit {bit} has no driver")
            kind, name, pin = driver
            if kind == "port" or SEQUENTIAL.match(self.cells[name]["type"]):
                leaves.add(driver)
                continue
            if name not in cells:
                cells.append(name)
            cell = self.cells[name]
            for input_pin, direction in cell["port_directions"].items():
                if direction == "input":
                    stack.extend(cell["connections"][input_pin])
        return cells, leaves


# Bits of the new netlist that the release's netlist already computes, found by structure: a register or
# port of the same name, or a cell of the same type on equal inputs. Those bits are read from the layout
# instead of being built again.
class Matcher:
    def __init__(self, release, new):
        self.release, self.new = release, new
        self.equal = {"0": "0", "1": "1"}
        for name in new.registers & release.registers:
            for pin in ("QN",):
                self.equal[new.bit(name, pin)] = release.bit(name, pin)
        for name, port in new.module["ports"].items():
            if name in release.module["ports"]:
                for bit, other in zip(port["bits"], release.module["ports"][name]["bits"]):
                    self.equal[bit] = other
        self.index = {}
        for name, cell in release.cells.items():
            if not SEQUENTIAL.match(cell["type"]):
                self.index[self.key(cell, cell["connections"])] = name

    # Cells compare by function, whatever their drive strength and threshold flavour. The inputs of AND,
    # OR, NAND, NOR, XOR and XNOR gates are interchangeable.
    @staticmethod
    def key(cell, connections):
        function = re.sub(r"x(p?[0-9]+)(p[0-9]+)?_ASAP7_75t_[A-Z]+$", "", cell["type"])
        inputs = [(pin, tuple(connections[pin])) for pin, direction in cell["port_directions"].items()
                  if direction == "input"]
        if re.match(r"^(AND|OR|NAND|NOR|XOR|XNOR)[0-9]$", function):
            inputs = [("", bits) for _, bits in inputs]
        return (function, tuple(sorted(inputs)))

    def match(self, bit):
        if bit in self.equal:
            return self.equal[bit]
        driver = self.new.drivers.get(bit)
        if driver is None or driver[0] != "cell":
            return None
        cell = self.new.cells[driver[1]]
        if SEQUENTIAL.match(cell["type"]):
            return None
        mapped = {}
        for pin, direction in cell["port_directions"].items():
            if direction == "input":
                bits = [self.match(each) for each in cell["connections"][pin]]
                if None in bits:
                    return None
                mapped[pin] = bits
        if cell["type"].startswith("BUF"):
            self.equal[bit] = mapped["A"][0]
            return self.equal[bit]
        other = self.index.get(self.key(cell, mapped))
        if other is None:
            return None
        for pin, direction in cell["port_directions"].items():
            if direction == "output":
                for mine, theirs in zip(cell["connections"][pin], self.release.cells[other]["connections"][pin]):
                    self.equal[mine] = theirs
        return self.equal.get(bit)


def tcl(word):
    return "{" + str(word) + "}"


def main():
    if len(sys.argv) != 4:
        sys.exit(USAGE)
    release, new = Netlist(sys.argv[1]), Netlist(sys.argv[2])

    # CHANGED REGISTERS
    # The registers that the new netlist adds, and every register whose next state reads one of them
    # Registers that synthesis left with generated names are paired by count only, and no changed cone
    # may read one of them.
    generated = re.compile(r"^_[0-9]+_$")
    release_named = {name for name in release.registers if not generated.match(name)}
    new_named = {name for name in new.registers if not generated.match(name)}
    if len(release.registers) - len(release_named) != len(new.registers) - len(new_named):
        sys.exit("the netlists differ in their registers with generated names")
    added = sorted(new_named - release_named)
    dropped = sorted(release_named - new_named)
    if dropped:
        sys.exit(f"the new netlist drops {len(dropped)} registers, such as {dropped[:3]}")
    if not added:
        sys.exit("the new netlist adds no register")
    cones = {name: new.cone(new.bit(name, "D")) for name in new.registers}
    readers = sorted(name for name in new_named - set(added)
                     if any(kind == "cell" and leaf in added for kind, leaf, _ in cones[name][1]))
    if any(generated.match(name) for name in new.registers - new_named
           if any(kind == "cell" and leaf in added for kind, leaf, _ in cones[name][1])):
        sys.exit("a register with a generated name reads a new register")
    for name in readers:
        if release.cells[name]["type"] != new.cells[name]["type"]:
            sys.exit(f"{name} changes its cell")

    # Each new register shares its clock in the new netlist with registers of the release
    neighbours = {}
    for name in added:
        clock = new.bit(name, "CLK")
        found = sorted(other for other in new_named - set(added) if new.bit(other, "CLK") == clock)
        if not found:
            sys.exit(f"{name} shares its clock with no register of the release")
        neighbours[name] = found

    # PLAN
    # One Tcl list per object, read by eco/palette_size.tcl. Bits are named by their number in the new
    # netlist; a leaf bit is an existing pin of the layout.
    lines = ["# Written by eco/cones.py from the release's and the new RTL's synthesized netlists"]
    for name in added:
        lines.append(f"register {tcl(name)} {tcl(new.cells[name]['type'])} {new.bit(name, 'D')} "
                     f"{new.bit(name, 'QN')} {tcl(' '.join(neighbours[name]))}")
    for name in readers:
        lines.append(f"reader {tcl(name)} {new.bit(name, 'D')}")
    # Cells to build: those of the changed cones that the release does not already compute
    matcher = Matcher(release, new)
    cells = []
    for name in added + readers:
        for cell in cones[name][0]:
            outputs = [bit for pin, direction in new.cells[cell]["port_directions"].items()
                       if direction == "output" for bit in new.cells[cell]["connections"][pin]]
            if cell not in cells and any(matcher.match(bit) is None for bit in outputs):
                cells.append(cell)
    built = {bit for cell in cells for pin, direction in new.cells[cell]["port_directions"].items()
             if direction == "output" for bit in new.cells[cell]["connections"][pin]}
    needed = {new.bit(name, "D") for name in added + readers}
    for cell in cells:
        for pin, direction in new.cells[cell]["port_directions"].items():
            if direction == "input":
                needed.update(new.cells[cell]["connections"][pin])
    new_outputs = {new.bit(name, "QN"): name for name in added}
    leaves = 0
    for bit in sorted(needed - built - set(new_outputs), key=str):
        theirs = matcher.match(bit)
        if theirs is None:
            sys.exit(f"bit {bit} is neither built nor found in the release")
        leaves += 1
        if isinstance(theirs, str):
            lines.append(f"constant {bit} {theirs}")
            continue
        kind, name, pin = release.drivers[theirs]
        if kind == "port":
            port = name if pin < 0 else f"{name}[{pin}]"
            lines.append(f"port {bit} {tcl(port)}")
        elif generated.match(name) and name in release.registers:
            sys.exit(f"a changed cone reads {name}, which has a generated name")
        else:
            lines.append(f"pin {bit} {tcl(name)} {pin}")
    for name in cells:
        cell = new.cells[name]
        pins = " ".join(f"{pin} {bits[0]}" for pin, bits in sorted(cell["connections"].items()))
        lines.append(f"cell {tcl(cell['type'])} {tcl(pins)}")
    with open(sys.argv[3], "w") as plan:
        plan.write("\n".join(lines) + "\n")
    print(f"{len(added)} new registers, {len(readers)} readers, {len(cells)} cells to build, {leaves} leaves")
    print("new: " + " ".join(added))
    print("readers: " + " ".join(readers))


main()
