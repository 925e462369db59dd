#!/usr/bin/env python3
"""Summary of release 1.7's leveling from the tree stage's log (g125b/level.tcl's 'level:' lines): floor, target,
rebuilt branches, the options tried and chosen at every root, each branch's mean against the target after leveling,
and the spread on the estimates. With --table FILE it also writes one line a root (kind, name, own steps in order,
steps on its path, mean and error after leveling). Every 'level:' line must parse."""
import argparse
import collections
import re
import sys

PATTERNS = {
    "floor": re.compile(r"level: floor ([\d.]+) ps over (\d+) sinks in (\d+) branches \(limit ([\d.]+) ps\)$"),
    "target": re.compile(r"level: target ([\d.]+) ps, the mean of (\w+) (\S+) with no step$"),
    "latest": re.compile(r"level: latest branches with no step: (\w+) (\S+) ([\d.]+) ps$"),
    "percentile": re.compile(r"level: 90th percentile of (\d+) gated branch means ([\d.]+) ps, rebuild over ([\d.]+) ps$"),
    "rebuild": re.compile(r"level: rebuilt (\w+) (\S+): mean ([\d.]+) ps against the percentile ([\d.]+) ps, "
                          r"(\d+) buffers taken out, (\d+) registers on the gate$"),
    "rebuilt": re.compile(r"level: rebuilt (\S+) now ([\d.]+) ps$"),
    "too_big": re.compile(r"level: (\w+) (\S+) at ([\d.]+) ps has (\d+) registers, over (\d+) for a rebuild$"),
    "trial": re.compile(r"level: level (\d) round (\d+) (\w+) (\S+): none ([-+\d.]+), BUFx2 ([-+\d.]+), "
                        r"BUFx4 ([-+\d.]+), both ([-+\d.]+) ps; chosen (\w+)$"),
    "spread": re.compile(r"level: (\w+): (\d+) sinks, earliest ([\d.]+) ps \((\S+)\), latest ([\d.]+) ps \((\S+)\), "
                         r"spread ([\d.]+) ps on placement estimates$"),
    "branch": re.compile(r"level: (\w+): (\w+) (\S+) mean ([\d.]+) ps \(([-+\d.]+)\), (\d+) sinks, steps \{([^}]*)\}$"),
    "ends": re.compile(r"level: (\w+) (\S+) ends ([-+\d.]+) ps from the target$"),
    "outside": re.compile(r"level: (\d+) branches outside ([\d.]+) ps of the target$"),
    "mean": re.compile(r"level: core_clk mean arrival at (\w+) ([\d.]+) ps, midway between early and late$"),
    "reference": re.compile(r"level: reference register (\S+) at (\w+) ([\d.]+) ps midway between early and late "
                            r"\(late ([\d.]+) ps\)$"),
    "port": re.compile(r"level: port hold at fast (\w+) ([-+\d.]+) ps to (\S+)$"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="the tree stage's log of G125B=1 (build/g125b/VARIANT/cts/cts.log)")
    parser.add_argument("--table", help="file for one line a root")
    parser.add_argument("--label", default="", help="text for the table's first line, such as the run")
    args = parser.parse_args()
    try:
        lines = [line.rstrip("\n") for line in open(args.log) if line.startswith("level:")]
    except OSError as error:
        sys.exit(f"level_summary.py: cannot read {args.log}: {error}")
    found = collections.defaultdict(list)
    for line in lines:
        for name, pattern in PATTERNS.items():
            match = pattern.match(line)
            if match:
                found[name].append(match.groups())
                break
        else:
            sys.exit(f"level_summary.py: {args.log}: cannot parse '{line}'")
    for needed in ("floor", "target", "trial", "branch", "spread", "port", "reference"):
        if not found[needed]:
            sys.exit(f"level_summary.py: {args.log}: no '{needed}' line")
    out = []
    floor, sinks, branches, limit = found["floor"][0]
    out.append(f"floor {floor} ps over {sinks} sinks in {branches} branches (limit {limit} ps)")
    for kind, name, mean, percentile, buffers, registers in found["rebuild"]:
        now = dict(found["rebuilt"]).get(name, "?")
        out.append(f"rebuilt {kind} {name}: {mean} ps -> {now} ps ({buffers} buffers out, {registers} registers)")
    target, kind, name = found["target"][0]
    out.append(f"target {target} ps, set by {kind} {name}")
    chosen = collections.Counter()
    own_steps = collections.defaultdict(list)
    for level, round_, kind, name, none, x2, x4, both, pick in found["trial"]:
        chosen[(kind, pick)] += 1
        if pick != "none":
            own_steps[name].append(pick)
    kinds = sorted({kind for kind, _ in chosen})
    out.append("choices at all rounds by kind: " + "; ".join(
        f"{kind} " + ", ".join(f"{pick} {chosen[(kind, pick)]}" for pick in ("none", "BUFx2", "BUFx4", "both")
                               if chosen[(kind, pick)]) for kind in kinds))
    after = [row for row in found["branch"] if row[0] == "after"]
    if not after:
        sys.exit(f"level_summary.py: {args.log}: no branch lines after leveling")
    errors = collections.defaultdict(list)
    for _, kind, name, mean, error, count, steps in after:
        errors[kind].append(float(error))
    out.append("error after leveling by kind (ps): " + "; ".join(
        f"{kind} {len(values)} roots, {min(values):+.1f} to {max(values):+.1f}" for kind, values in sorted(errors.items())))
    for _, kind, name, mean, error, count, steps in after:
        if kind in ("tap", "lane", "unit", "group") or (kind == "unit" and not name.startswith("u_ingress")):
            out.append(f"  {kind} {name}: {mean} ps ({error}), steps on its path {{{steps}}}")
    for label, count, first, first_pin, last, last_pin, spread in found["spread"]:
        out.append(f"{label}: earliest {first} ps ({first_pin}), latest {last} ps ({last_pin}), spread {spread} ps")
    if found["outside"]:
        out.append(f"{found['outside'][-1][0]} branches outside {found['outside'][-1][1]} ps of the target")
    for corner, mean in found["mean"]:
        out.append(f"mean arrival at {corner} {mean} ps")
    for pin, corner, mid, late in found["reference"]:
        out.append(f"reference {pin} at {corner} {mid} ps (late {late} ps)")
    for port, slack, end in found["port"]:
        out.append(f"port hold at fast {port} {slack} ps to {end}")
    print("\n".join(out))
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(f"# generated by scripts/level_summary.py from {args.log}{(' of ' + args.label) if args.label else ''}\n")
            handle.write("# kind root own_steps path_steps mean_ps error_ps sinks\n")
            for _, kind, name, mean, error, count, steps in after:
                own = ",".join(own_steps.get(name, [])) or "none"
                path = ",".join(steps.split()) or "none"
                handle.write(f"{kind} {name} {own} {path} {mean} {error} {count}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
