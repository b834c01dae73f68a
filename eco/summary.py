import argparse
import collections
import pathlib
import re
import sys

import odb

CORNERS = ("SS", "FF")
MODES = ("func", "shift")
CHECKS = ("setup", "hold")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")


class SummaryError(Exception):
    pass


def read_block(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, str(path)) is None:
        raise SummaryError(f"cannot read {path}")
    return database, database.getChip().getBlock()


def instances(block):
    """Name to (master, x, y, orientation, kind) for every instance."""
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            kind = "macro"
        elif master.getType() == "CORE_SPACER":
            kind = "fill"
        elif master.getType() == "CORE_WELLTAP":
            kind = "tap"
        else:
            kind = "cell"
        x, y = inst.getLocation()
        found[inst.getName()] = (master.getName(), x, y, inst.getOrient(), kind)
    return found


def port_shapes(block):
    shapes = {}
    for bterm in block.getBTerms():
        boxes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        shapes[bterm.getName()] = sorted(boxes)
    return shapes


def slack_lines(path, prefix=""):
    """(mode, corner, check) to (worst, tns) from the lines that eco/load.tcl writes."""
    if not path.is_file():
        raise SummaryError(f"missing report {path}")
    pattern = re.compile(rf"^{re.escape(prefix)}slack (\w+) (\w+) (\w+) worst (\S+) tns (\S+)$")
    found = {}
    for line in path.read_text().splitlines():
        match = pattern.match(line)
        if match:
            mode, corner, check, worst, tns = match.groups()
            found[(mode, corner, check)] = (float(worst), float(tns))
    if not found:
        raise SummaryError(f"{path} holds no slack line")
    return found


def electrical(path, mode):
    match = re.search(rf"^electrical {mode} slew (\d+) capacitance (\d+)$", path.read_text(), re.M)
    if not match:
        raise SummaryError(f"{path} holds no electrical line")
    return int(match.group(1)), int(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the frozen database")
    parser.add_argument("--eco", required=True, help="the ECO's output folder")
    args = parser.parse_args()
    eco = pathlib.Path(args.eco)
    lines = [f"ECO of {args.start}, database {eco / '6_eco.odb'}", ""]

    # swaps
    swap_report = eco / "1_swap.txt"
    if not swap_report.is_file():
        raise SummaryError(f"missing report {swap_report}")
    swaps = [line.split()[1:] for line in swap_report.read_text().splitlines() if line.startswith("swapped ") and not line.startswith("swapped total")]
    lines.append("banned cells swapped")
    if swaps:
        lines += [f"  {old} to {new}: {count}" for old, new, count in swaps]
    else:
        lines.append("  none, the frozen database holds no banned cell")
    lines.append("")

    # cells against the frozen database
    _, start_block = read_block(args.start)
    start = instances(start_block)
    start_ports = port_shapes(start_block)
    _, eco_block = read_block(eco / "6_eco.odb")
    final = instances(eco_block)
    final_ports = port_shapes(eco_block)
    dbu = eco_block.getDbUnitsPerMicron()

    added = collections.Counter(final[name][0] for name in final.keys() - start.keys() if final[name][4] == "cell")
    removed = collections.Counter(start[name][0] for name in start.keys() - final.keys() if start[name][4] == "cell")
    resized = collections.Counter()
    flavour_only = 0
    moved = collections.Counter()
    largest_move = 0.0
    for name in start.keys() & final.keys():
        before, after = start[name], final[name]
        if before[4] == "fill":
            continue
        if before[0] != after[0]:
            resized[f"{before[0]} to {after[0]}"] += 1
            if FLAVOUR.sub("", before[0]) == FLAVOUR.sub("", after[0]):
                flavour_only += 1
        if before[1:4] != after[1:4]:
            moved[before[4]] += 1
            largest_move = max(largest_move, (abs(before[1] - after[1]) + abs(before[2] - after[2])) / dbu)
    cells = [entry for entry in final.values() if entry[4] == "cell"]
    slvt = sum(1 for entry in cells if entry[0].endswith("_ASAP7_75t_SL"))

    lines.append("repairs, the ECO database against the frozen one (taps, decap and filler aside)")
    lines.append(f"  cells added: {sum(added.values())}")
    lines += [f"    {master}: {count}" for master, count in sorted(added.items(), key=lambda item: (-item[1], item[0]))]
    lines.append(f"  cells removed: {sum(removed.values())}")
    lines += [f"    {master}: {count}" for master, count in sorted(removed.items(), key=lambda item: (-item[1], item[0]))]
    lines.append(f"  cells resized: {sum(resized.values())}, of which {flavour_only} change only the threshold flavour")
    lines.append(f"  cells: {len(cells)}, SLVT {slvt} ({100.0 * slvt / len(cells):.2f}%)")
    lines.append("")

    # slack
    before = {}
    after = {}
    global_route = {}
    for mode in MODES:
        before.update(slack_lines(eco / f"1_swap_{mode}.txt"))
        after.update(slack_lines(eco / f"6_eco_{mode}.txt"))
    global_route.update(slack_lines(eco / "2_1_func.txt", "global route "))
    global_route.update(slack_lines(eco / "2_repair.txt", "global route "))
    lines.append("worst slack and total negative slack in ps, on parasitics extracted with the raised capacitance")
    lines.append("  before: the frozen wires with the swaps; global route: the repair's own figure, changed nets")
    lines.append("  estimated; after: the routed ECO database")
    lines.append(f"  {'mode':6} {'corner':6} {'check':6} {'before':>18} {'global route':>18} {'after':>18}")
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                key = (mode, corner, check)
                if key not in before or key not in after:
                    raise SummaryError(f"no {mode} {check} slack at {corner}")
                cells_text = []
                for table in (before, global_route, after):
                    if key in table:
                        worst, tns = table[key]
                        cells_text.append(f"{worst:8.1f} / {tns:8.1f}")
                    else:
                        cells_text.append("not run")
                lines.append(f"  {mode:6} {corner:6} {check:6} " + " ".join(f"{text:>18}" for text in cells_text))
    for mode in MODES:
        slew_before, cap_before = electrical(eco / f"1_swap_{mode}.txt", mode)
        slew_after, cap_after = electrical(eco / f"6_eco_{mode}.txt", mode)
        lines.append(f"  {mode} slew violations {slew_before} before, {slew_after} after; capacitance {cap_before} before, {cap_after} after")
    lines.append("")

    # routing
    lines.append("routing")
    for stage in ("2_1_func", "2_repair"):
        match = re.search(r"^to route (\d+) nets$", (eco / f"{stage}.txt").read_text(), re.M)
        if not match:
            raise SummaryError(f"{stage}.txt does not say how many nets are left to route")
        lines.append(f"  after {stage}: {match.group(1)} nets without wires, for the detailed route")
    drc = eco / "3_route_drc.rpt"
    if not drc.is_file():
        raise SummaryError(f"missing router report {drc}")
    violations = len(re.findall(r"^violation type:", drc.read_text(), re.M))
    lines.append(f"  router violations left: {violations} (3_route_drc.rpt)")
    lines.append("")

    # the threshold trim after routing (eco/trim.tcl)
    trim = eco / "3_trim.txt"
    if not trim.is_file():
        raise SummaryError(f"missing trim report {trim}")
    text = trim.read_text()
    start_match = re.search(r"^before: setup worst (\S+) ps, hold worst (\S+) ps", text, re.M)
    rounds = re.findall(r"^round (\d+): setup worst (\S+) ps, hold worst (\S+) ps$", text, re.M)
    swapped_match = re.search(r"^swapped (\d+) cells$", text, re.M)
    guard_match = re.search(r"^(\d+) cells left alone for hold at FF \(less than (\S+) ps", text, re.M)
    if not start_match or not swapped_match or not guard_match:
        raise SummaryError(f"{trim} does not give the slack before the trim, the cells guarded and the cells swapped")
    setup_after, hold_after = (rounds[-1][1], rounds[-1][2]) if rounds else start_match.groups()
    lines.append("threshold trim on the routed extraction at SS (3_trim.txt, no wire changed)")
    lines.append(f"  setup worst {start_match.group(1)} ps before, {setup_after} after; hold worst "
                 f"{start_match.group(2)} before, {hold_after} after; {len(rounds)} rounds, "
                 f"{swapped_match.group(1)} cells swapped to a faster flavour, {guard_match.group(1)} cells "
                 f"with less than {guard_match.group(2)} ps of hold at FF left alone")
    lines.append("")

    # what moved
    fill_before = sum(1 for entry in start.values() if entry[4] == "fill")
    fill_after = sum(1 for entry in final.values() if entry[4] == "fill")
    ports_moved = sum(1 for name, shapes in start_ports.items() if final_ports.get(name) != shapes)
    lines.append("what moved")
    lines.append(f"  cells of the frozen database moved: {moved['cell']}, up to {largest_move:.2f} um")
    lines.append(f"  macros moved: {moved['macro']}, taps moved: {moved['tap']}, ports changed: {ports_moved}")
    lines.append(f"  fill and decap: {fill_before} before, {fill_after} after, placed again around the changes")

    (eco / "6_eco_report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except SummaryError as error:
        sys.exit(f"summary: {error}")
