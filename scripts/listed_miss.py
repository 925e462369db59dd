#!/usr/bin/env python3
"""Passes a failed check's report as a listed miss: only while signoff/pending lists the key, and only when the
report's one failure is of the kind that the key names."""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--key", required=True, help="row of signoff/pending")
parser.add_argument("--report", required=True, help="the check's report")
parser.add_argument("--allowed", required=True, help="pattern that the report's one FAIL line must match")
parser.add_argument("--pending", default="signoff/pending")
args = parser.parse_args()

if not Path(args.report).is_file():
    sys.exit(f"listed_miss: FAIL, no report at {args.report}")
failures = [line for line in Path(args.report).read_text().splitlines() if line.startswith("FAIL")]
rows = Path(args.pending).read_text().splitlines() if Path(args.pending).is_file() else []
if not any(row.split()[:1] == [args.key] for row in rows):
    sys.exit(f"listed_miss: FAIL, {args.pending} does not list {args.key}")
if len(failures) != 1 or not re.search(args.allowed, failures[0]):
    sys.exit(f"listed_miss: FAIL, {args.report} has {len(failures)} failures that {args.key} does not cover: "
             f"{failures[:2]}")
print(f"listed_miss: listed miss {args.key}: {failures[0]}")
