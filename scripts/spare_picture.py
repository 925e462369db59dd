#!/usr/bin/env python3
"""Mark the spare groups of a spare layout on its picture (flow/picture.tcl's image, 0.15 um a pixel with the die
centred): a circle on each group's centre, magenta for the dense groups, yellow for the plain ones, and a white
ring on the groups that hold spare flops. Writes the result with ImageMagick's convert, resized for the README."""
import argparse
import collections
import re
import subprocess
import sys
from pathlib import Path

UM_PER_PIXEL = 0.15


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--image", required=True, help="the layout's picture")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--prefix", default="spare_")
    args = parser.parse_args()

    text = Path(args.layout).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / dbu for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    groups = collections.defaultdict(list)
    flops = set()
    for name, master, x, y in re.findall(r"- (\S+) (\S+) \+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)", components):
        match = re.match(re.escape(args.prefix) + r"(g\d+_[^_]+)_", name)
        if not match:
            continue
        groups[match.group(1)].append((int(x) / dbu, int(y) / dbu))
        if master.startswith("DFF"):
            flops.add(match.group(1))
    if not groups:
        sys.exit("spare_picture: no spare groups in the layout")

    size = subprocess.run(["identify", "-format", "%w %h", args.image], capture_output=True, text=True, check=True)
    width, height = (int(value) for value in size.stdout.split())
    margin_x = (width - (die[2] - die[0]) / UM_PER_PIXEL) / 2
    margin_y = (height - (die[3] - die[1]) / UM_PER_PIXEL) / 2
    draws = []
    for group, cells in sorted(groups.items()):
        x = sum(c[0] for c in cells) / len(cells)
        y = sum(c[1] for c in cells) / len(cells)
        px = margin_x + (x - die[0]) / UM_PER_PIXEL
        py = margin_y + (die[3] - y) / UM_PER_PIXEL
        colour = "yellow" if re.match(r"g\d+_area\d+$", group) else "magenta"
        draws += ["-fill", colour, "-stroke", "black", "-strokewidth", "3",
                  "-draw", f"circle {px:.0f},{py:.0f} {px + 16:.0f},{py:.0f}"]
        if group in flops:
            draws += ["-fill", "none", "-stroke", "white", "-strokewidth", "8",
                      "-draw", f"circle {px:.0f},{py:.0f} {px + 30:.0f},{py:.0f}"]
    subprocess.run(["convert", args.image, *draws, "-resize", f"{args.width}x", "-colors", "64", args.output],
                   check=True)
    print(f"spare_picture: {len(groups)} groups marked ({len(flops)} with flops) on {args.output}")


if __name__ == "__main__":
    main()
