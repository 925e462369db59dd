#!/usr/bin/env python3
"""Writes the content hash of a stage's inputs, touching the file only when the hash changes."""
import hashlib
import os
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stage_hash.py OUTPUT [NAME=VALUE | FILE]..")
    output = sys.argv[1]
    lines = []
    for item in sys.argv[2:]:
        if "=" in item and not os.path.exists(item):
            lines.append(f"setting {item}")
            continue
        if not os.path.isfile(item):
            sys.exit(f"stage_hash.py: input {item} is missing")
        with open(item, "rb") as handle:
            lines.append(f"{hashlib.sha256(handle.read()).hexdigest()} {item}")
    text = "\n".join(lines) + "\n"
    if os.path.exists(output):
        with open(output) as handle:
            if handle.read() == text:
                return
    os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
    with open(output, "w") as handle:
        handle.write(text)
    print(f"stage_hash.py: {output} changed")


if __name__ == "__main__":
    main()
