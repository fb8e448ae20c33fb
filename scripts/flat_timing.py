import argparse
import collections
import os
import pathlib
import re
import sys

FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
MACROS = ["fakeram_256x128", "fakeram7_256x34", "fakeram7_256x32", "fakeram7_64x28"]
KEYWORDS = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri", "parameter"}


def kit_cells():
    names = set()
    for lef in sorted((FLOW_HOME / "platforms/asap7/lef").glob("asap7sc7p5t_28_*.lef")):
        names.update(re.findall(r"^MACRO\s+(\S+)", lef.read_text(), re.M))
    if not names:
        sys.exit(f"FAIL: no cell LEF of the kit under {FLOW_HOME}")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--top", default="ellsworth_plt")
    args = parser.parse_args()

    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", args.netlist.read_text(), flags=re.S)
    statements = re.sub(r"\bendmodule\b", ";", text).split(";")
    modules = []
    masters = collections.Counter()
    for statement in statements:
        words = statement.split()
        if not words or words[0] in KEYWORDS:
            continue
        if words[0] == "module":
            modules.append(words[1].split("(")[0])
        elif len(words) >= 2 and "(" in statement:
            masters[words[0]] += 1
        else:
            sys.exit(f"FAIL: statement not understood: {statement.strip()[:80]}")

    # LEVELS
    print(f"levels: 1 ({args.top}, no hardened blocks)")
    print(f"joined: {args.netlist}, modules {' '.join(modules) or 'none'}")

    # INSTANCES
    cells = kit_cells()
    kit = sum(count for master, count in masters.items() if master in cells)
    macros = {master: masters[master] for master in MACROS if masters[master]}
    others = sorted(master for master in masters if master not in cells and master not in MACROS)
    listed = " ".join(f"{master} {count}" for master, count in macros.items())
    print(f"instances: {kit} kit cells, {sum(macros.values())} macros ({listed}), {len(others)} other masters "
          f"{' '.join(others[:10])}")

    flat = modules == [args.top] and kit > 0 and not others
    print("flat timing: PASS" if flat else "flat timing: FAIL")
    return 0 if flat else 1


if __name__ == "__main__":
    sys.exit(main())
