#!/usr/bin/env python3
"""Mark the clock gates of a layout on its picture (flow/picture.tcl's image, 0.15 um a pixel with the die centred):
cyan for the SRAM gates, yellow for the bank gates of the lanes and the packer (u_bank_gate), red for the lane,
packer and skid gates. Writes the result with ImageMagick's convert,
resized for the README."""
import argparse
import re
import subprocess
import sys
from pathlib import Path

UM_PER_PIXEL = 0.15
SRAM_GATE = re.compile(r"u_(raw|coded)_clock_gate\.u_cell$")
BANK_GATE = re.compile(r"u_bank_gate")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--image", required=True, help="the layout's picture")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--bank-gates", action="store_true", help="the layout must have bank gates")
    args = parser.parse_args()

    text = Path(args.layout).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / dbu for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    gates = []
    for name, master, x, y in re.findall(r"- (\S+) (ICG\S+) \+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)", components):
        gates.append((name.replace("\\", ""), int(x) / dbu, int(y) / dbu))
    sram_gates = [gate for gate in gates if SRAM_GATE.search(gate[0])]
    if not sram_gates:
        sys.exit("gate_picture: no SRAM clock gates in the layout")
    bank_gates = [gate for gate in gates if BANK_GATE.search(gate[0])]
    if args.bank_gates and not bank_gates:
        sys.exit("gate_picture: no bank clock gates in the layout")

    size = subprocess.run(["identify", "-format", "%w %h", args.image], capture_output=True, text=True, check=True)
    width, height = (int(value) for value in size.stdout.split())
    margin_x = (width - (die[2] - die[0]) / UM_PER_PIXEL) / 2
    margin_y = (height - (die[3] - die[1]) / UM_PER_PIXEL) / 2
    draws = []
    for name, x, y in gates:
        px = margin_x + (x - die[0]) / UM_PER_PIXEL
        py = margin_y + (die[3] - y) / UM_PER_PIXEL
        if BANK_GATE.search(name):
            colour, radius = "yellow", 7
        else:
            colour, radius = ("cyan" if SRAM_GATE.search(name) else "red"), 14
        draws += ["-fill", colour, "-stroke", "black", "-strokewidth", "3",
                  "-draw", f"circle {px:.0f},{py:.0f} {px + radius:.0f},{py:.0f}"]
    subprocess.run(["convert", args.image, *draws, "-resize", f"{args.width}x", "-colors", "64", args.output],
                   check=True)
    print(f"gate_picture: {len(sram_gates)} SRAM gates, {len(bank_gates)} bank gates and "
          f"{len(gates) - len(sram_gates) - len(bank_gates)} other clock gates marked on {args.output}")


if __name__ == "__main__":
    main()
