#!/usr/bin/env python3
"""Design file of an ECO revision: the patched copy's design file with its sources taken from the copy."""
import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("design", help="design file inside the patched copy")
parser.add_argument("copy", help="folder of the patched copy, from the project's root")
parser.add_argument("output")
args = parser.parse_args()

design = json.loads(Path(args.design).read_text())


def in_copy(path):
    moved = Path(args.copy) / path
    if not moved.exists():
        raise SystemExit(f"eco_design: {path} is not in the patched copy {args.copy}")
    return str(moved)


design["files"] = [in_copy(path) for path in design["files"]]
design["bench"]["files"] = [in_copy(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [in_copy(path) for path in design["bench"]["data"]]
design["model"] = in_copy(design["model"])
if (Path(args.copy) / design.get("spec", "")).is_file():
    design["spec"] = in_copy(design["spec"])

# The bench reads its vectors below the project's root, so each run is told the copy's folder
cases = in_copy("tests/cases")
design["bench"]["plusargs"] = [f"{entry} +cases={cases}/" for entry in design["bench"]["plusargs"]]
Path(args.output).parent.mkdir(parents=True, exist_ok=True)
Path(args.output).write_text(json.dumps(design, indent=2) + "\n")
