#!/usr/bin/env python3
import argparse
import collections
import gzip
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

VTS = ("L", "R", "SL")
CORNERS = ("SS", "TT", "FF")
SLVT = "SL"
CAPACITANCE_SCALE = 1.12
SCALED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SEQUENTIAL_KINDS = ("flop", "latch", "clock gate", "state table")
ROOT = pathlib.Path(__file__).resolve().parent.parent

PLATFORM_QUERY = """
lassign $argv platform vts corners
source $platform
puts "dir\\t$platform_dir"
puts "tech\\t$tech_lef"
foreach vt $vts {
  foreach corner $corners {
    foreach lib [cell_libs $vt $corner] {
      puts "cell\\t$vt\\t$corner\\t$lib"
    }
  }
}
foreach lib [macro_libs] {
  puts "macro\\t$lib"
}
"""


class KitError(Exception):
    pass


def read_platform(platform, vts, corners):
    """The flow's own view of the kit, from its platform file."""
    if not os.path.isfile(platform):
        raise KitError(f"platform file {platform} is missing")
    result = subprocess.run(["tclsh", "/dev/stdin", platform, " ".join(vts), " ".join(corners)],
                            input=PLATFORM_QUERY, capture_output=True, text=True)
    if result.returncode:
        raise KitError(f"{platform} could not be read: {result.stderr.strip()}")
    found = {"cells": [], "macros": []}
    for line in result.stdout.splitlines():
        kind, *fields = line.split("\t")
        if kind == "dir":
            found["dir"] = fields[0]
        elif kind == "tech":
            found["tech_lef"] = fields[0]
        elif kind == "cell":
            found["cells"].append(tuple(fields))
        elif kind == "macro":
            found["macros"].append(fields[0])
        else:
            raise KitError(f"{platform} printed an unexpected line: {line}")
    return found


def inputs(args):
    """Every file that the update reads, in a fixed order."""
    platform = read_platform(args.platform, args.vts, args.corners)
    cells = [tuple(entry) for entry in args.lib] if args.lib else platform["cells"]
    for vt, corner, _ in cells:
        if vt not in VTS or corner not in CORNERS:
            raise KitError(f"a library is listed for flavour {vt} and corner {corner}, but the flavours are "
                           f"{', '.join(VTS)} and the corners {', '.join(CORNERS)}")
    return {
        "platform": platform,
        "cells": cells,
        "macros": platform["macros"],
        "tech_lef": args.tech_lef or platform["tech_lef"],
        "rules": args.rules or os.path.join(platform["dir"], "rcx_patterns.rules"),
        "layer_rc": args.layer_rc or os.path.join(platform["dir"], "setRC.tcl"),
    }


def read_text(path):
    if not os.path.isfile(path):
        raise KitError(f"input {path} is missing")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rb") as handle:
        return handle.read().decode("latin-1")


# liberty

STRING_OR_COMMENT = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/', re.S)
BLANK = {code: " " for code in range(256) if code != ord("\n")}
BRACE = re.compile(r"[{}]")
CELL = re.compile(r'^[ \t]*cell[ \t]*\([ \t]*"?([^"\s)]+)"?[ \t]*\)[ \t]*\{', re.M)
LIBRARY = re.compile(r'^[ \t]*library[ \t]*\([ \t]*"?([^"\s)]+)"?[ \t]*\)[ \t]*\{', re.M)
SEQUENTIAL = {
    "flop": re.compile(r"^[ \t]*ff(_bank)?[ \t]*\(", re.M),
    "latch": re.compile(r"^[ \t]*latch(_bank)?[ \t]*\(", re.M),
    "clock gate": re.compile(r"^[ \t]*clock_gating_integrated_cell[ \t]*:", re.M),
    "state table": re.compile(r"^[ \t]*statetable[ \t]*\(", re.M),
}
DIRECTION = re.compile(r'^[ \t]*direction[ \t]*:[ \t]*"?(\w+)"?', re.M)
FUNCTION = re.compile(r'^[ \t]*function[ \t]*:[ \t]*"([^"]*)"', re.M)
DRIVE = re.compile(r"^(.+?)(x\d+(p\d+)?|xp\d+)(DC|f)?$")


def masked(text):
    """The text with strings and comments blanked, so that braces and attributes are found by position."""
    return STRING_OR_COMMENT.sub(lambda match: match.group().translate(BLANK), text)


def library_cells(path, text):
    """The library name and each cell group: name, span of its lines, masked body and plain body."""
    blank = masked(text)
    library = LIBRARY.search(blank)
    if not library:
        raise KitError(f"{path}: no library group")
    closing, stack = {}, []
    for brace in BRACE.finditer(blank):
        if brace.group() == "{":
            stack.append(brace.start())
        elif not stack:
            raise KitError(f"{path}: unbalanced braces at offset {brace.start()}")
        else:
            opening = stack.pop()
            if len(stack) == 1:
                closing[opening] = brace.start()
    if stack:
        raise KitError(f"{path}: unbalanced braces, {len(stack)} groups left open")
    cells = []
    for match in CELL.finditer(blank):
        opening = match.end() - 1
        if opening not in closing:
            raise KitError(f"{path}: cell {match.group(1)} is not a group of the library")
        end = closing[opening] + 1
        if blank[end:end + 1] == "\n":
            end += 1
        cells.append({"name": match.group(1), "start": match.start(), "end": end,
                      "masked": blank[opening:end], "text": text[opening:end]})
    return library.group(1), cells


def kind_of(cell):
    for kind, pattern in SEQUENTIAL.items():
        if pattern.search(cell["masked"]):
            return kind
    directions = DIRECTION.findall(cell["masked"])
    inputs, outputs = directions.count("input"), directions.count("output")
    functions = [re.sub(r"[\s()]", "", function) for function in FUNCTION.findall(cell["text"])]
    if not inputs:
        return "tie"
    if inputs == 1 and outputs == 1 and len(functions) == 1:
        if re.fullmatch(r"!\w+", functions[0]):
            return "inverter"
        if re.fullmatch(r"\w+", functions[0]):
            return "buffer"
    return "logic"


def family_of(name):
    stem = re.sub(r"_ASAP7_75t_\w+$", "", name)
    match = DRIVE.match(stem)
    return match.group(1) if match else stem


def update_library(path, vt, corner, out):
    """Remove the banned cells of one library and write the rest unchanged."""
    text = read_text(path)
    library, cells = library_cells(path, text)
    if not cells:
        raise KitError(f"{path}: no cell found")
    suffix = f"_ASAP7_75t_{vt}"
    strangers = [cell["name"] for cell in cells if not cell["name"].endswith(suffix)]
    if strangers:
        raise KitError(f"{path}: {strangers[0]} does not belong to the {vt} flavour that the platform lists this library under")

    removed, kept = [], []
    for cell in cells:
        cell["kind"] = kind_of(cell)
        if cell["name"][:-len(suffix)].endswith("xp33"):
            cell["reason"] = "xp33"
            removed.append(cell)
        elif vt == SLVT and cell["kind"] in SEQUENTIAL_KINDS:
            cell["reason"] = "slvt_sequential"
            removed.append(cell)
        else:
            kept.append(cell)

    # every kind that the library held must keep a cell, except what the SLVT rule bans outright
    name = os.path.basename(path)
    before = {cell["kind"] for cell in cells}
    after = {cell["kind"] for cell in kept}
    for kind in sorted(before - after):
        if vt == SLVT and kind in SEQUENTIAL_KINDS:
            continue
        gone = [cell["name"] for cell in removed if cell["kind"] == kind]
        raise KitError(f"{name}: no {kind} left after the update, since every one ({', '.join(gone)}) is banned")
    left = [cell["name"] for cell in kept if vt == SLVT and cell["kind"] in SEQUENTIAL_KINDS]
    if left:
        raise KitError(f"{name}: SLVT sequential cell {left[0]} was kept")

    pieces, position = [], 0
    for cell in removed:
        pieces.append(text[position:cell["start"]])
        position = cell["end"]
    pieces.append(text[position:])
    note = (f"/* written by eco/kit_update.py from {path}: {len(removed)} cells removed "
            f"(xp33 drive strength, and SLVT sequential cells) */\n")
    target = os.path.join(out, "lib", re.sub(r"\.gz$", "", name))
    with open(target, "w", encoding="latin-1") as handle:
        handle.write(note + "".join(pieces))

    families_kept = {family_of(cell["name"]) for cell in kept}
    return target, {
        "source": path,
        "library": library,
        "vt": vt,
        "corner": corner,
        "cells_before": len(cells),
        "cells_after": len(kept),
        "removed": {reason: sum(cell["reason"] == reason for cell in removed) for reason in ("xp33", "slvt_sequential")},
        "removed_names": sorted(cell["name"] for cell in removed),
        "removed_kinds": dict(sorted(collections.Counter(cell["kind"] for cell in removed).items())),
        "cell_names": sorted(cell["name"] for cell in cells),
        "families_lost": sorted({family_of(cell["name"]) for cell in removed} - families_kept),
    }


def check_corners(records):
    """A cell banned at one corner must be found, and banned, at every other corner of its flavour."""
    by_place = {}
    for record in records:
        by_place.setdefault((record["vt"], record["position"]), []).append(record)
    for (vt, _), group in by_place.items():
        for record in group:
            for other in group:
                missing = sorted(set(record["removed_names"]) - set(other["removed_names"]))
                if missing:
                    where = "found but not banned" if missing[0] in other["cell_names"] else "not found"
                    raise KitError(f"{missing[0]} is banned in {os.path.basename(record['source'])} ({record['corner']}) "
                                   f"but {where} in {os.path.basename(other['source'])} ({other['corner']})")


def check_expected(records, vts, corners):
    """Each flavour and corner must hold xp33 cells, and the SLVT libraries sequential cells, to remove."""
    for vt in vts:
        for corner in corners:
            group = [record for record in records if record["vt"] == vt and record["corner"] == corner]
            if not group:
                raise KitError(f"no {vt} library listed for {corner}")
            if not sum(record["removed"]["xp33"] for record in group):
                raise KitError(f"no xp33 cell found in the {vt} libraries of {corner}")
            if vt == SLVT and not sum(record["removed"]["slvt_sequential"] for record in group):
                raise KitError(f"no SLVT sequential cell found in the libraries of {corner}")


# extraction rules

NUMBER = r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?"
ROW = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*$")
HEADER_LINES = (
    re.compile(r"^Extraction Rules for OpenRCX\s*$"),
    re.compile(r"^DIAGMODEL (ON|OFF)\s*$"),
    re.compile(r"^LayerCount \d+\s*$"),
    re.compile(rf"^DensityRate( +{NUMBER})+\s*$"),
    re.compile(r"^(END )?DensityModel \d+\s*$"),
)
SECTION = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\s*$")
WIDTHS = re.compile(rf"^WIDTH Table (\d+) entries:( +{NUMBER})*\s*$")
TABLE = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) (\d+)( UNDER (\d+))?\s*$")
DIST = re.compile(rf"^DIST count (\d+) width {NUMBER}\s*$")


def routing_layers(tech_lef):
    """Routing layer names in order, which is how the rules number their metals."""
    text = read_text(tech_lef)
    layers = re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S)
    names = [name for name, body in layers if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M)]
    if not names:
        raise KitError(f"{tech_lef}: no routing layer found")
    return names


def scale_number(text):
    value = float(text)
    return "0" if value == 0 else format(value * CAPACITANCE_SCALE, ".9g")


def scale_rules(path, layers):
    """Capacitance columns (coupling and fringe) of every table of M1 to M7 scaled, resistance kept."""
    lines = read_text(path).splitlines()
    out = []
    entries = {layer: 0 for layer in SCALED_LAYERS}
    tables = {layer: 0 for layer in SCALED_LAYERS}
    metals = section = widths = None
    index = 0

    def fault(number, why):
        shown = lines[number].strip() if number < len(lines) else "end of file"
        raise KitError(f"{path}: line {number + 1}: {why}: {shown!r}")

    while index < len(lines):
        line = lines[index]
        out.append(line)
        index += 1
        count = re.match(r"^LayerCount (\d+)", line)
        if count:
            metals = int(count.group(1))
            if metals != len(layers):
                fault(index - 1, f"the technology has {len(layers)} routing layers")
            continue
        if any(pattern.match(line) for pattern in HEADER_LINES):
            section = widths = None
            continue
        if not line.strip():
            continue
        if SECTION.match(line):
            section, widths = int(SECTION.match(line).group(1)), None
            continue
        width_table = WIDTHS.match(line)
        if width_table:
            widths = int(width_table.group(1))
            if len(line.split(":", 1)[1].split()) != widths:
                fault(index - 1, f"{widths} widths stated")
            continue
        table = TABLE.match(line)
        if not table:
            fault(index - 1, "unparsed line")
        metal, model = int(table.group(1)), table.group(2)
        if metals is None or widths is None or metal != section:
            fault(index - 1, "table outside its section")
        if not 1 <= metal <= metals:
            fault(index - 1, f"metal {metal} is not a routing layer")
        layer = layers[metal - 1]
        scaled = layer in SCALED_LAYERS and model != "RESOVER"

        # one DIST block a width
        for _ in range(widths):
            dist = DIST.match(lines[index]) if index < len(lines) else None
            if not dist:
                fault(index, "table without its DIST line")
            rows = int(dist.group(1))
            out.append(lines[index])
            for number in range(index + 1, index + 1 + rows):
                if number >= len(lines) or not ROW.match(lines[number]):
                    fault(number, "unparsed line")
                row = lines[number].split()
                if scaled:
                    entries[layer] += sum(float(value) != 0 for value in row[1:3])
                    row[1], row[2] = scale_number(row[1]), scale_number(row[2])
                out.append(" ".join(row))
            index += 1 + rows
            if index >= len(lines) or lines[index].strip() != "END DIST":
                fault(index, f"table of {rows} rows not closed by END DIST")
            out.append(lines[index])
            index += 1
            if scaled and rows:
                tables[layer] += 1
    if metals is None:
        raise KitError(f"{path}: no LayerCount line")
    for layer in SCALED_LAYERS:
        if layer not in layers[:metals]:
            raise KitError(f"{path}: the technology has no layer {layer}")
        if not entries[layer]:
            raise KitError(f"{path}: {layer} has no capacitance entry to scale")
    return "\n".join(out) + "\n", {"tables": tables, "entries": entries}


# layer RC

FLAGS = ("-signal", "-clock", "-data")


def scale_layer_rc(path):
    """set_layer_rc of M1 to M7 and set_wire_rc with their capacitance scaled, resistance and vias kept."""
    out, scaled = [], {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            out.append(line)
            continue
        flags = [word for word in words[1:] if word in FLAGS]
        values = [word for word in words[1:] if word not in FLAGS]
        options = dict(zip(values[0::2], values[1::2]))
        if words[0] not in ("set_layer_rc", "set_wire_rc") or len(values) % 2 or not all(key.startswith("-") for key in options):
            raise KitError(f"{path}: line {number}: unparsed line: {line.strip()!r}")
        if words[0] == "set_layer_rc" and "-via" in options:
            out.append(line)
            continue
        if words[0] == "set_layer_rc":
            name = options.get("-layer")
            if name is None:
                raise KitError(f"{path}: line {number}: unparsed line: {line.strip()!r}")
            if name not in SCALED_LAYERS:
                out.append(line)
                continue
        elif "-layer" in options:
            # an estimate that follows a layer takes that layer's scaled value
            out.append(line)
            continue
        else:
            name = "wire " + " ".join(flag[1:] for flag in flags)
        if "-capacitance" not in options:
            raise KitError(f"{path}: line {number}: {name} has no capacitance to scale")
        capacitance = options["-capacitance"]
        out.append(line.replace(f"-capacitance {capacitance}", f"-capacitance {scale_number(capacitance)}", 1))
        scaled[name] = [float(capacitance), float(scale_number(capacitance))]
    missing = [layer for layer in SCALED_LAYERS if layer not in scaled]
    if missing:
        raise KitError(f"{path}: no set_layer_rc capacitance for {', '.join(missing)}")
    note = f"# written by eco/kit_update.py from {path}: capacitance of M1 to M7 and of the wire estimates x{CAPACITANCE_SCALE}\n"
    return note + "\n".join(out) + "\n", scaled


# update

def update(args):
    found = inputs(args)
    out = pathlib.Path(args.out)
    place = out.resolve()
    if place.is_relative_to(ROOT.resolve()) and not place.is_relative_to((ROOT / "build").resolve()):
        raise KitError(f"{out} lies inside the repository, outside build/")
    for path in [found["tech_lef"], found["rules"], found["layer_rc"]] + [entry[2] for entry in found["cells"]] + found["macros"]:
        if not os.path.isfile(path):
            raise KitError(f"input {path} is missing")
    if not found["cells"]:
        raise KitError("the platform lists no standard-cell library")

    if out.exists():
        shutil.rmtree(out)
    (out / "lib").mkdir(parents=True)

    records, lists, positions = [], {}, {}
    for vt, corner, path in found["cells"]:
        position = positions[(vt, corner)] = positions.get((vt, corner), -1) + 1
        target, record = update_library(path, vt, corner, str(out))
        record["position"] = position
        records.append(record)
        lists.setdefault(corner, []).append(target)
        print(f"kit_update: {os.path.basename(target)}: {record['cells_before']} cells, removed "
              f"{record['removed']['xp33']} xp33 and {record['removed']['slvt_sequential']} SLVT sequential, "
              f"{record['cells_after']} left")
    vts = sorted({record["vt"] for record in records}, key=VTS.index)
    corners = sorted({record["corner"] for record in records}, key=CORNERS.index)
    check_expected(records, vts, corners)
    check_corners(records)

    layers = routing_layers(found["tech_lef"])
    rules, rule_counts = scale_rules(found["rules"], layers)
    for corner in corners:
        (out / f"rcx_{corner}.rules").write_text(rules)
    layer_rc, layer_counts = scale_layer_rc(found["layer_rc"])
    (out / "setRC.tcl").write_text(layer_rc)
    for layer in SCALED_LAYERS:
        print(f"kit_update: {layer}: {rule_counts['entries'][layer]} capacitance entries in "
              f"{rule_counts['tables'][layer]} tables x{CAPACITANCE_SCALE}, layer RC "
              f"{layer_counts[layer][0]:g} to {layer_counts[layer][1]:g}")

    for corner in corners:
        (out / f"lib_{corner}.list").write_text("".join(f"{path}\n" for path in lists[corner] + found["macros"]))
    banned = sorted({name for record in records for name in record["removed_names"]})
    (out / "banned.txt").write_text("".join(f"{name}\n" for name in banned))
    totals = {reason: sum(record["removed"][reason] for record in records) for reason in ("xp33", "slvt_sequential")}
    summary = {
        "generator": "eco/kit_update.py",
        "capacitance_scale": CAPACITANCE_SCALE,
        "scaled_layers": list(SCALED_LAYERS),
        "removed_by_reason": totals,
        "banned_names": len(banned),
        "libraries": {os.path.basename(record["source"]): {key: record[key] for key in (
            "library", "vt", "corner", "cells_before", "cells_after", "removed", "removed_kinds", "removed_names", "families_lost")}
            for record in records},
        "rules": {"source": found["rules"], **rule_counts},
        "layer_rc": {"source": found["layer_rc"], "capacitance": layer_counts},
        "macro_libs": found["macros"],
    }
    (out / "removed.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"kit_update: {len(records)} libraries, {totals['xp33']} xp33 and {totals['slvt_sequential']} SLVT sequential "
          f"cells removed over all corners, {len(banned)} banned names")
    (out / "stamp").write_text(f"{len(records)} libraries, {len(banned)} banned names\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", help="the kit folder to write, outside the repository")
    parser.add_argument("--platform", default=os.path.relpath(ROOT / "flow" / "platform.tcl"), help="the flow's platform file")
    parser.add_argument("--vts", nargs="+", default=list(VTS), choices=VTS)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--lib", nargs=3, action="append", default=[], metavar=("VT", "CORNER", "PATH"),
                        help="a Liberty file in place of the platform's standard-cell list")
    parser.add_argument("--tech-lef", help="in place of the platform's technology LEF")
    parser.add_argument("--rules", help="in place of the platform's extraction rules")
    parser.add_argument("--layer-rc", help="in place of the platform's layer RC")
    parser.add_argument("--inputs", action="store_true", help="print the files that the update reads")
    args = parser.parse_args()
    if args.inputs:
        found = inputs(args)
        for path in [args.platform, found["tech_lef"], found["rules"], found["layer_rc"]] + [entry[2] for entry in found["cells"]] + found["macros"]:
            print(path)
        return
    if not args.out:
        parser.error("--out is needed")
    update(args)


if __name__ == "__main__":
    try:
        main()
    except KitError as error:
        print(f"kit_update: FAIL {error}")
        sys.exit(1)
    except OSError as error:
        print(f"kit_update: FAIL could not run: {error!r}")
        sys.exit(1)
