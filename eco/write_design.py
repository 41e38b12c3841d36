#!/usr/bin/env python3
"""ECO design description"""

import argparse
import json
import pathlib
import sys


def inside(copy, path):
    return f"{copy}/{path}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="the patched copy's design.json")
    parser.add_argument("copy", help="the patched copy, relative to the project's root")
    parser.add_argument("output")
    arguments = parser.parse_args()

    design = json.loads(pathlib.Path(arguments.source).read_text())
    copy = arguments.copy.rstrip("/")

    # Point every source, bench and model path into the copy
    design["files"] = [inside(copy, path) for path in design["files"]]
    design["inc"] = [inside(copy, path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [inside(copy, path) for path in bench["files"]]
    bench["inc"] = [inside(copy, path) for path in bench["inc"]]
    bench["data"] = [inside(copy, path) for path in bench["data"]]
    for key in ("spec", "model"):
        design[key] = inside(copy, design[key])
    design["flow"]["config"] = inside(copy, design["flow"]["config"])
    design["flow"]["sdc"] = [inside(copy, path) for path in design["flow"]["sdc"]]

    # Give each run the copy's case folder
    cases = [path for path in bench["data"] if path.endswith("tests/cases")]
    if len(cases) != 1:
        sys.exit(f"write_design: expected one tests/cases folder in the bench data, found {bench['data']}")
    bench["plusargs"] = [f"{entry} +cases={cases[0]}" for entry in bench["plusargs"]]

    # Check that every named file is inside the copy and exists
    named = design["files"] + bench["files"] + bench["data"] + [design["spec"], design["model"]]
    missing = [path for path in named if not pathlib.Path(path).exists()]
    if missing:
        sys.exit(f"write_design: missing in the copy: {' '.join(missing)}")
    outside = [path for path in named if not path.startswith(copy + "/")]
    if outside:
        sys.exit(f"write_design: outside the copy: {' '.join(outside)}")

    pathlib.Path(arguments.output).write_text(json.dumps(design, indent=2) + "\n")
    print(f"write_design: {arguments.output} names {len(design['files'])} RTL files and "
          f"{len(bench['plusargs'])} runs inside {copy}")


if __name__ == "__main__":
    main()
