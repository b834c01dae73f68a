#!/usr/bin/env python3
"""Join flow/hold_probe.tcl's reports of one database in several modes and corners and count
the hold buffers that the final timing may no longer need.

A hold buffer counts as a candidate when, in every mode and corner given, the hold slack at its output
exceeds its own delay by more than the margin, so that the paths through it would keep that
margin without it. Buffers in series (one hold buffer driving another) share their paths, so
the chain estimate takes the least hold slack of a chain and removes its buffers, shortest
first, only while their summed delay stays inside it. Both figures are estimates from one
timing of the database as it stands: taking a buffer out changes its driver's load and the
wires, which only a new timing shows. The script reads and reports; it removes nothing.

Any unreadable report, unparsed line or buffer missing at a corner stops it with an error.
"""
import argparse
import re
import sys

LINE = re.compile(r"^(hold\d+) (\S+) (\S+) (-?\d+\.\d+) (-?\d+\.\d+) (-?\d+\.\d+)$")
UNTIMED = re.compile(r"^UNTIMED (hold\d+) (\S+) (\S+)$")
HEADER = re.compile(r"^# hold_probe (\S+) mode (\S+) corner (\S+) sdc (\S+) parasitics (\S+)$")


def read(path):
    try:
        text = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"hold_probe: cannot read {path}: {error}")
    if not text or not HEADER.match(text[0]):
        sys.exit(f"hold_probe: {path} has no hold_probe header")
    corner = "/".join(HEADER.match(text[0]).group(2, 3))
    timed, untimed = {}, {}
    for number, line in enumerate(text[1:], 2):
        if line.startswith("# "):
            continue
        match = LINE.match(line)
        if match:
            name, master, driver = match.group(1, 2, 3)
            hold, setup, delay = map(float, match.group(4, 5, 6))
            timed[name] = (master, driver, hold, setup, delay)
            continue
        match = UNTIMED.match(line)
        if match:
            untimed[match.group(1)] = match.group(2, 3)
            continue
        sys.exit(f"hold_probe: {path}:{number}: unparsed line: {line!r}")
    if not timed:
        sys.exit(f"hold_probe: {path} lists no timed hold buffer")
    return corner, timed, untimed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+", help="hold_probe reports, one a mode and corner")
    parser.add_argument("--margin", type=float, default=5.0, help="hold margin kept, ps")
    parser.add_argument("--setup-corner", default="func/SS", help="mode/corner whose setup slack names the near paths")
    parser.add_argument("--window", type=float, default=50.0, help="near the worst setup, ps")
    args = parser.parse_args()

    corners = {}
    for path in args.reports:
        corner, timed, untimed = read(path)
        if corner in corners:
            sys.exit(f"hold_probe: {corner} given twice")
        corners[corner] = (timed, untimed)
    names = None
    for corner, (timed, untimed) in corners.items():
        these = set(timed) | set(untimed)
        if names is not None and these != names:
            sys.exit(f"hold_probe: the reports name different hold buffers ({corner}: {len(these)}, others: {len(names)})")
        names = these
    if args.setup_corner not in corners:
        sys.exit(f"hold_probe: no report for {args.setup_corner}, whose setup names the near paths")

    # a buffer on no hold check in one mode counts by the modes whose checks reach it; one
    # that no hold check of any mode and corner reaches is listed
    untimed = set.intersection(*(set(u) for _, u in corners.values()))
    timed = sorted(names - untimed)
    print(f"hold buffers: {len(names)}; read in {', '.join(corners)}")
    print(f"on no hold check of any mode and corner given: {len(untimed)}")
    for name in sorted(untimed):
        master, driver = next(c[1][name] for c in corners.values() if name in c[1])
        print(f"  {name} ({master}), driven by {driver}")
    for corner, (timed_here, untimed_here) in corners.items():
        print(f"  {corner}: timed {len(timed_here)}, on no hold check {len(untimed_here)}")

    def checked(name):
        return [c for c in corners if name in corners[c][0]]

    def excess(name, corner):
        _, _, hold, _, delay = corners[corner][0][name]
        return hold - delay

    single = [n for n in timed if all(excess(n, c) > args.margin for c in checked(n))]
    print(f"hold slack above own delay + {args.margin:g} ps in every mode and corner that checks it: {len(single)} buffers")

    # chains: a hold buffer whose driver is another hold buffer
    parent = {}
    for n in timed:
        parent[n] = corners[checked(n)[0]][0][n][1]
    children = {}
    for name, driver in parent.items():
        if driver in parent:
            children.setdefault(driver, []).append(name)
    removable = 0
    chains = 0
    for head in (n for n in timed if parent[n] not in parent):
        chains += 1
        members, stack = [], [head]
        while stack:
            name = stack.pop()
            members.append(name)
            stack.extend(children.get(name, []))
        scenes = [c for c in corners if any(m in corners[c][0] for m in members)]
        slack = {c: min(corners[c][0][m][2] for m in members if m in corners[c][0]) for c in scenes}
        used = dict.fromkeys(scenes, 0.0)
        for name in sorted(members, key=lambda m: max(corners[c][0][m][4] for c in checked(m))):
            delay = {c: max(corners[c2][0][name][4] for c2 in checked(name) if c2.split("/")[1] == c.split("/")[1])
                     if any(c2.split("/")[1] == c.split("/")[1] for c2 in checked(name)) else 0.0 for c in scenes}
            if all(used[c] + delay[c] < slack[c] - args.margin for c in scenes):
                for c in scenes:
                    used[c] += delay[c]
                removable += 1
    print(f"chain estimate: {removable} buffers of {chains} chains could go with {args.margin:g} ps of hold kept in every mode and corner")

    setup = {n: corners[args.setup_corner][0][n][3] for n in timed if n in corners[args.setup_corner][0]}
    worst = min(setup.values())
    near = [n for n in setup if setup[n] < worst + args.window]
    print(f"within {args.window:g} ps of the worst setup slack at a hold buffer at {args.setup_corner} ({worst:.1f} ps): "
          f"{len(near)}, of which candidates: {len([n for n in near if n in single])}")
    for name in sorted(near, key=lambda n: setup[n])[:20]:
        row = " ".join(f"{c} hold {corners[c][0][name][2]:.1f} own {corners[c][0][name][4]:.1f}" for c in checked(name))
        print(f"  {name} setup {setup[name]:.1f} {row}{' candidate' if name in single else ''}")


if __name__ == "__main__":
    main()
