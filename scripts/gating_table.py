"""Clock gates and flops of a netlist against the workload's activity.

Reads a flat netlist and the activity that the sign-off power step writes for that netlist (transitions per
second and duty of every pin), and prints, by unit, each clock gate with its flops and enable duty, and the
flops behind no gate with the share of cycles in which their output changes.
"""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
CLOCK_HZ = 1.0e9


def unit_of(name):
    match = re.match(r"(u_[a-z_]+)", name)
    return match.group(1) if match else "(top)"


def read_activity(path):
    activity = {}
    with open(path) as lines:
        for line in lines:
            match = ACTIVITY.match(line.strip())
            if not match:
                continue
            key = match.group(1).replace("\\", "")
            activity[key] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        sys.exit(f"{path}: no activity line read")
    return activity


def read_netlist(path):
    """Gates by the net that they drive, flops with the gate that clocks them, if any.

    A clock tree buffer or inverter between a gate and its flops is passed through.
    """
    text = open(path).read()
    gates = {}
    flops = []
    tree = {}
    for cell, name, body in INSTANCE.findall(text):
        name = name.lstrip("\\").strip()
        pins = {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(body)}
        if cell.startswith("ICG"):
            gates[pins.get("GCLK", "")] = (name, cell)
        elif re.match(r"(DFF|SDF|ASYNC)", cell):
            flops.append((name, cell, pins.get("CLK", "")))
        elif re.match(r"(BUF|INV|CKINV)", cell) and "A" in pins and "Y" in pins:
            tree[pins["Y"]] = pins["A"]
    if not flops:
        sys.exit(f"{path}: no flop read")
    resolved = []
    for name, cell, clock in flops:
        net = clock
        for _ in range(32):
            if net in gates or net not in tree:
                break
            net = tree[net]
        resolved.append((name, cell, net))
    return gates, resolved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("activity")
    parser.add_argument("--gates", help="write one line per clock gate to this file")
    args = parser.parse_args()

    activity = read_activity(args.activity)
    gates, flops = read_netlist(args.netlist)

    def rate(pin):
        if pin not in activity:
            sys.exit(f"no activity for {pin}")
        return activity[pin]

    # Flops behind each gate, and the free ones by unit
    behind = collections.defaultdict(list)
    free = collections.defaultdict(list)
    for name, cell, clock in flops:
        if clock in gates:
            behind[gates[clock][0]].append(name)
        else:
            output = "QN" if f"{name}.QN" in activity else "Q"
            free[unit_of(name)].append(rate(f"{name}.{output}")[0] / CLOCK_HZ)

    gate_rows = []
    for net, (gate, cell) in gates.items():
        duty = rate(f"{gate}.ENA")[1]
        members = behind.get(gate, [])
        units = collections.Counter(unit_of(name) for name in members)
        unit = units.most_common(1)[0][0] if units else "(none)"
        gate_rows.append((unit, gate, cell, len(members), duty))

    print("clock gates by unit (flop-weighted enable duty)")
    print(f"  {'unit':16s} {'gates':>6s} {'flops':>7s} {'duty':>6s}")
    by_unit = collections.defaultdict(list)
    for row in gate_rows:
        by_unit[row[0]].append(row)
    for unit in sorted(by_unit):
        rows = by_unit[unit]
        count = sum(row[3] for row in rows)
        duty = sum(row[3] * row[4] for row in rows) / count if count else 0.0
        print(f"  {unit:16s} {len(rows):6d} {count:7d} {duty:6.3f}")

    print("\nflops behind no gate (share of cycles in which the output changes)")
    print(f"  {'unit':16s} {'flops':>7s} {'changes':>8s}")
    for unit in sorted(free):
        values = free[unit]
        print(f"  {unit:16s} {len(values):7d} {sum(values) / len(values):8.3f}")
    total_free = sum(len(values) for values in free.values())
    total_gated = sum(row[3] for row in gate_rows)
    print(f"\nflops {total_free + total_gated}: behind a gate {total_gated}, behind none {total_free}")

    if args.gates:
        with open(args.gates, "w") as table:
            table.write("unit\tgate\tcell\tflops\tenable_duty\n")
            for row in sorted(gate_rows):
                table.write("\t".join(str(value) for value in row[:4]) + f"\t{row[4]:.4f}\n")


if __name__ == "__main__":
    main()
