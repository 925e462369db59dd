#!/usr/bin/env python3
"""Compares a built layout file with the MD5 sum that a record file holds for its revision.

A record file has lines 'MD5 REVISION' (comments start with #). The check fails on a missing file, a missing or
doubled record line, an unparsed line or a different sum, and passes only on the same sum.
"""
import argparse
import hashlib
import re
import sys
from pathlib import Path


def recorded(record, revision):
    sums = []
    for number, line in enumerate(Path(record).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = re.fullmatch(r"([0-9a-f]{32})\s+(\S+)", line.strip())
        if not match:
            raise ValueError(f"{record}:{number} is not 'MD5 REVISION': {line.strip()[:80]}")
        if match[2] == revision:
            sums.append(match[1])
    if len(sums) != 1:
        raise ValueError(f"{record} has {len(sums)} lines for {revision}, not one")
    return sums[0]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", required=True, help="file of recorded sums")
    parser.add_argument("--revision", required=True, help="revision name in the record (base, drop)")
    parser.add_argument("--file", required=True, help="the built file, a DEF")
    parser.add_argument("--what", required=True, help="what the file is, for the result line")
    args = parser.parse_args(argv)
    try:
        expected = recorded(args.record, args.revision)
        actual = hashlib.md5(Path(args.file).read_bytes()).hexdigest()
    except (OSError, ValueError) as error:
        print(f"md5: FAIL {args.what}: {error}")
        return 1
    if actual != expected:
        print(f"md5: FAIL {args.what}: {args.file} has md5 {actual}, the record {args.record} has {expected}")
        return 1
    print(f"md5: PASS {args.what}: {args.file} has the recorded md5 {actual} ({args.record})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
