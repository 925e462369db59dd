#!/usr/bin/env python3
"""Writes a unified diff without the files named by --exclude."""
import argparse
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("patch")
parser.add_argument("--exclude", action="append", default=[], help="path as the diff names it after a/ or b/")
args = parser.parse_args()

lines = Path(args.patch).read_text().splitlines(keepends=True)
starts = [index for index, line in enumerate(lines)
          if line.startswith("--- ") and index + 1 < len(lines) and lines[index + 1].startswith("+++ ")]
starts = [index - 1 if index > 0 and lines[index - 1].startswith("diff ") else index for index in starts]
if not starts:
    sys.exit(f"patch_filter: {args.patch} holds no file header")
found = set()
output = lines[:starts[0]]
for number, start in enumerate(starts):
    end = starts[number + 1] if number + 1 < len(starts) else len(lines)
    header = start + 2 if lines[start].startswith("diff ") else start + 1
    path = lines[header][4:].split("\t")[0].strip()
    path = path[2:] if path.startswith("b/") else path
    if path in args.exclude:
        found.add(path)
        continue
    output += lines[start:end]
missing = set(args.exclude) - found
if missing:
    sys.exit(f"patch_filter: {args.patch} does not patch {', '.join(sorted(missing))}")
sys.stdout.write("".join(output))
