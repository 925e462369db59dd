# deliberate test bug: removes spare groups from a layout, or moves one cell, so that a spare check must fail
"""Write a copy of a DEF without the cells of the spare groups whose names match a pattern (their tie nets keep
no driver), or with one named component moved by a few sites. The floorplan check must then fail on coverage,
and the ECO 2 figures must fail on a moved cell."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("output")
    parser.add_argument("--groups", help="regular expression of the group names to remove, e.g. 'g(2[0-9])_'")
    parser.add_argument("--move", help="name of a component to move 0.216 um to the right")
    args = parser.parse_args()

    text = open(args.layout).read()
    start, end = text.index("\nCOMPONENTS"), text.index("END COMPONENTS")
    head, body, tail = text[:start], text[start:end], text[end:]
    entries = body.split(";")
    kept, removed, moved = [], 0, 0
    for entry in entries:
        name = re.match(r"\s*-\s+(\S+)", entry)
        if name and args.groups and re.match(rf"spare_(?:{args.groups})", name.group(1)):
            removed += 1
            continue
        if name and args.move and name.group(1) == args.move:
            entry = re.sub(r"\( (-?\d+) (-?\d+) \)", lambda m: f"( {int(m.group(1)) + 216} {m.group(2)} )", entry, 1)
            moved += 1
        kept.append(entry)
    body = ";".join(kept)
    body = re.sub(r"COMPONENTS \d+ ;", f"COMPONENTS {len(kept) - 2} ;", body, 1)
    open(args.output, "w").write(head + body + tail)
    print(f"drop_spare_groups: {removed} spare cells removed, {moved} components moved, written to {args.output}")
    if not removed and not moved:
        raise SystemExit("drop_spare_groups: nothing matched")


if __name__ == "__main__":
    main()
