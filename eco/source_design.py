"""Point the patched copy's design.json at the copy's own files.

signoff reads design files and runs the bench from the project root, so every path of the copy's
design.json is prefixed with the copy's folder, and the bench gets the copy's case folder as CASE_FOLDER.
"""
import json
import sys
from pathlib import Path


def main():
    copy = Path(sys.argv[1])
    design_file = copy / "design.json"
    design = json.loads(design_file.read_text())
    prefix = copy.as_posix().rstrip("/") + "/"

    def inside(path):
        if not (copy / path).exists():
            sys.exit(f"{path} is not in the patched copy")
        return prefix + path

    design["files"] = [inside(path) for path in design["files"]]
    design["inc"] = [inside(path) for path in design["inc"]]
    design["model"] = inside(design["model"])
    bench = design["bench"]
    bench["files"] = [inside(path) for path in bench["files"]]
    bench["inc"] = [inside(path) for path in bench["inc"]]
    bench["data"] = [inside(path) for path in bench["data"]]
    bench["defines"] = bench.get("defines", []) + [f'CASE_FOLDER="{prefix}tests/cases/"']
    design_file.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
