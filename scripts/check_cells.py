import argparse
import json
import re
import runpy
import sys

# the specification's corrected plan of placed cells, and its Vt mix
PLANNED_CELLS = 63500
PLANNED_TOLERANCE = 0.10
SLVT_MAX_SHARE = 0.35

SLVT = re.compile(r"_ASAP7_75t_SL$")

# where each placed cell came from, by the name that the step gives it
ORIGINS = (
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("clock tree", re.compile(r"^(clkbuf_|clkload\d|delaybuf_|clk_reg_delay_|clkdelay_)")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("scan", re.compile(r"^(scan_|test_mode_buffer$)")),
    ("repair", re.compile(r"^(place|rebuffer|wire|load_slew|split|max_length|max_cap|gain|fanout)\d+$")),
)
KINDS = ("cells", "slvt", "unplaced", "taps", "fillers", "decaps", "macros")


def kind_of(master):
    name = master.getName()
    if master.isBlock():
        return "macros"
    if master.getType() == "CORE_WELLTAP" or name.startswith("TAPCELL"):
        return "taps"
    if name.startswith("FILLER"):
        return "fillers"
    if name.startswith("DECAP"):
        return "decaps"
    return "cells"


def describe(path, edit=None):
    """Count the instances of a placed or final database by kind."""
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    if edit:
        runpy.run_path(edit, init_globals={"block": block, "design": design})

    found = {kind: 0 for kind in KINDS}
    found["database"] = path
    found["unplaced_example"] = None
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = kind_of(master)
        if kind != "cells":
            found[kind] += 1
        elif not inst.isPlaced():
            found["unplaced"] += 1
            found["unplaced_example"] = found["unplaced_example"] or inst.getName()
        else:
            found["cells"] += 1
            if SLVT.search(master.getName()):
                found["slvt"] += 1
            origin = next((label for label, pattern in ORIGINS if pattern.search(inst.getName())), "synthesis")
            found.setdefault("origins", {}).setdefault(origin, 0)
            found["origins"][origin] += 1
    return found


def check(found):
    faults = []
    cells = found["cells"]
    print(f"check_cells: {found['database']}")
    print(f"check_cells: placed cells {cells}, counting every standard cell but taps, fillers and decaps")
    print(f"check_cells: taps {found['taps']}, fillers {found['fillers']}, decaps {found['decaps']}, "
          f"macros {found['macros']}, none of them counted")

    origins = found.get("origins", {})
    if origins:
        print("check_cells: by origin " + ", ".join(f"{label} {count}" for label, count in sorted(origins.items())))

    if found["unplaced"]:
        faults.append(f"{found['unplaced']} standard cells are not placed, such as {found['unplaced_example']}")
    low = round(PLANNED_CELLS * (1 - PLANNED_TOLERANCE))
    high = round(PLANNED_CELLS * (1 + PLANNED_TOLERANCE))
    offset = (cells - PLANNED_CELLS) / PLANNED_CELLS
    print(f"check_cells: size {cells} against the planned {PLANNED_CELLS} within {PLANNED_TOLERANCE:.0%} "
          f"({low} to {high}), {offset:+.1%}")
    if cells > high:
        faults.append(f"placed cells {cells} above {high}, {offset:+.1%} from the planned {PLANNED_CELLS}")
    elif cells < low:
        faults.append(f"placed cells {cells} below {low}, {offset:+.1%} from the planned {PLANNED_CELLS}")

    share = found["slvt"] / cells if cells else 0.0
    print(f"check_cells: SLVT {found['slvt']} of {cells} placed cells, {share:.2%} against at most {SLVT_MAX_SHARE:.0%}")
    if not cells:
        faults.append("no placed standard cell found")
    elif share > SLVT_MAX_SHARE:
        faults.append(f"SLVT share {share:.2%} above {SLVT_MAX_SHARE:.0%} ({found['slvt']} of {cells} cells)")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?")
    parser.add_argument("--case", help="counts in JSON in place of a database")
    parser.add_argument("--edit", help="a Python file that changes the database after it is read")
    parser.add_argument("--describe", help="write the counts taken from the database")
    args = parser.parse_args()
    if args.case:
        with open(args.case) as handle:
            found = json.load(handle)
        found.setdefault("database", args.case)
    elif args.database:
        found = describe(args.database, args.edit)
    else:
        sys.exit("check_cells: name a database or a case")
    if args.describe:
        with open(args.describe, "w") as handle:
            json.dump(found, handle, indent=1)

    faults = check(found)
    for fault in faults:
        print(f"check_cells: FAIL {fault}")
    if faults:
        sys.exit(1)
    print("check_cells: PASS")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"check_cells: FAIL could not run: {error!r}")
        sys.exit(1)
