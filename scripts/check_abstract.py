import argparse
import collections
import re
import sys

SHOWN = 5

NUMBER = r"(-?\d+(?:\.\d+)?)"
TOP = [
    (re.compile(r"VERSION \S+ ;"), None),
    (re.compile(r'BUSBITCHARS "\S+" ;'), None),
    (re.compile(r'DIVIDERCHAR "\S+" ;'), None),
    (re.compile(r"UNITS"), "units"),
    (re.compile(r"MACRO (\S+)"), "macro"),
    (re.compile(r"END LIBRARY"), "library_end"),
]
UNITS = [
    (re.compile(r"DATABASE MICRONS (\d+) ;"), "database"),
    (re.compile(r"END UNITS"), "end"),
]
MACRO = [
    (re.compile(r"FOREIGN \S+ " + NUMBER + " " + NUMBER + " ;"), "foreign"),
    (re.compile(r"CLASS BLOCK ;"), None),
    (re.compile(r"SIZE " + NUMBER + " BY " + NUMBER + " ;"), "size"),
    (re.compile(r"ORIGIN " + NUMBER + " " + NUMBER + " ;"), "origin"),
    (re.compile(r"SYMMETRY(?: X| Y| R90)+ ;"), None),
    (re.compile(r"PIN (\S+)"), "pin"),
    (re.compile(r"OBS"), "obs"),
    (re.compile(r"END (\S+)"), "end"),
]
PIN = [
    (re.compile(r"DIRECTION (INPUT|OUTPUT|INOUT|FEEDTHRU) ;"), None),
    (re.compile(r"USE (SIGNAL|POWER|GROUND|CLOCK|ANALOG|SCAN|RESET|TIEOFF) ;"), None),
    (re.compile(r"SHAPE \S+ ;"), None),
    (re.compile(r"ANTENNA[A-Z]+ " + NUMBER + r"(?: LAYER \S+)? ;"), None),
    (re.compile(r"PORT"), "port"),
    (re.compile(r"END (\S+)"), "end"),
]
SHAPES = [
    (re.compile(r"LAYER (\S+) ;"), "layer"),
    (re.compile(r"LAYER (\S+) DESIGNRULEWIDTH " + NUMBER + " ;"), "rule_layer"),
    (re.compile(r"RECT " + " ".join([NUMBER] * 4) + " ;"), "rect"),
    (re.compile(r"END"), "end"),
]


class LefError(Exception):
    pass


def read_lef(path, macro_name):
    """SIZE, pin shapes and OBS rectangles of one macro, in database units, from the statements
    that an abstract holds. Any other line is refused."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    scale = None
    macros = {}
    state, macro, pin, layer = "top", None, None, None
    library_end = False

    def coordinate(text, number):
        if scale is None:
            raise LefError(f"line {number}: a coordinate ahead of UNITS DATABASE MICRONS")
        value = float(text) * scale
        if abs(value - round(value)) > 1e-6:
            raise LefError(f"line {number}: {text} is off the database grid")
        return round(value)

    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        line = re.sub(r"\s+", " ", line)
        if not line:
            continue
        if library_end:
            raise LefError(f"line {number} after END LIBRARY: {raw.strip()}")
        table = {"top": TOP, "units": UNITS, "macro": MACRO, "pin": PIN, "port": SHAPES, "obs": SHAPES}[state]
        for pattern, action in table:
            match = pattern.fullmatch(line)
            if match:
                break
        else:
            raise LefError(f"line {number} not understood in {state}: {raw.strip()}")
        if action is None:
            continue
        if state == "top":
            if action == "units":
                state = "units"
            elif action == "macro":
                name = match.group(1)
                if name in macros:
                    raise LefError(f"line {number}: MACRO {name} twice")
                macro = {"name": name, "size": None, "origin": (0, 0), "pins": {}, "obs": None, "rule_widths": {}}
                macros[name] = macro
                state = "macro"
            else:
                library_end = True
        elif state == "units":
            if action == "database":
                scale = int(match.group(1))
            else:
                state = "top"
        elif state == "macro":
            if action == "foreign" or action == "origin":
                if coordinate(match.group(1), number) != 0 or coordinate(match.group(2), number) != 0:
                    raise LefError(f"line {number}: the origin is not at 0 0: {raw.strip()}")
            elif action == "size":
                macro["size"] = (coordinate(match.group(1), number), coordinate(match.group(2), number))
            elif action == "pin":
                pin = match.group(1)
                if pin in macro["pins"]:
                    raise LefError(f"line {number}: PIN {pin} twice")
                macro["pins"][pin] = []
                state = "pin"
            elif action == "obs":
                if macro["obs"] is not None:
                    raise LefError(f"line {number}: a second OBS in MACRO {macro['name']}")
                macro["obs"] = []
                layer = None
                state = "obs"
            else:
                if match.group(1) != macro["name"]:
                    raise LefError(f"line {number}: END {match.group(1)} in MACRO {macro['name']}")
                state = "top"
        elif state == "pin":
            if action == "port":
                layer = None
                state = "port"
            else:
                if match.group(1) != pin:
                    raise LefError(f"line {number}: END {match.group(1)} in PIN {pin}")
                state = "macro"
        else:
            if action == "layer":
                layer = match.group(1)
                if state == "obs":
                    macro["rule_widths"].setdefault(layer, set()).add(None)
            elif action == "rule_layer":
                if state != "obs":
                    raise LefError(f"line {number}: DESIGNRULEWIDTH in a pin: {raw.strip()}")
                layer = match.group(1)
                macro["rule_widths"].setdefault(layer, set()).add(coordinate(match.group(2), number))
            elif action == "rect":
                if layer is None:
                    raise LefError(f"line {number}: RECT ahead of LAYER")
                x0, y0, x1, y1 = (coordinate(match.group(index), number) for index in range(1, 5))
                shape = (layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if state == "port":
                    macro["pins"][pin].append(shape)
                else:
                    macro["obs"].append(shape)
            else:
                state = "pin" if state == "port" else "macro"

    if state != "top" or not library_end:
        raise LefError(f"the file ends inside {state if state != 'top' else 'the library'}, without END LIBRARY")
    if macro_name not in macros:
        raise LefError(f"no MACRO {macro_name}")
    macro = macros[macro_name]
    if macro["size"] is None:
        raise LefError(f"no SIZE in MACRO {macro_name}")
    if not macro["pins"]:
        raise LefError(f"no PIN in MACRO {macro_name}")
    if macro["obs"] is None:
        raise LefError(f"no OBS in MACRO {macro_name}")
    macro["scale"] = scale
    return macro


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--macro", default="fmi")
    parser.add_argument("--layers", default="M1,M2,M3,M4,M5,M6,M7", help="signal layers, each to be covered but for the pins")
    parser.add_argument("--reserved-layer", default="M7")
    parser.add_argument("--track-offset", type=float, default=0.016, help="first reserved track, um from the west edge")
    parser.add_argument("--track-pitch", type=float, default=0.064, help="um")
    parser.add_argument("--every", type=int, default=3, help="reserved tracks are every this many tracks")
    parser.add_argument("--clearance", type=float, default=0.048, help="open half width at a reserved track, um")
    parser.add_argument("--rule-width", type=float, default=0.032,
                        help="DESIGNRULEWIDTH that every OBS statement of the reserved layer must carry, um")
    args = parser.parse_args()

    try:
        import klayout.db as kdb
    except ImportError as error:
        print(f"check_abstract: FAIL could not run: the klayout module is missing ({error})")
        sys.exit(1)

    try:
        macro = read_lef(args.lef, args.macro)
    except (LefError, OSError) as error:
        print(f"check_abstract: FAIL {args.lef}: {error}")
        sys.exit(1)
    scale = macro["scale"]

    def dbu(value, name):
        scaled = value * scale
        if abs(scaled - round(scaled)) > 1e-6:
            print(f"check_abstract: FAIL --{name} {value} is off the database grid")
            sys.exit(1)
        return round(scaled)

    def um(value):
        return f"{value / scale:.3f}"

    def describe(region):
        boxes = sorted((polygon.bbox() for polygon in region.decompose_trapezoids_to_region().each()),
                       key=lambda box: (box.left, box.bottom))
        shown = ", ".join(f"({um(box.left)} {um(box.bottom)} {um(box.right)} {um(box.top)})" for box in boxes[:SHOWN])
        more = f" and {len(boxes) - SHOWN} more" if len(boxes) > SHOWN else ""
        return f"{region.area() / scale / scale:.4f} um2 in {len(boxes)} rectangles, first {shown}{more}"

    width, height = macro["size"]
    die = kdb.Region(kdb.Box(0, 0, width, height))
    offset = dbu(args.track_offset, "track-offset")
    step = dbu(args.track_pitch, "track-pitch") * args.every
    clearance = dbu(args.clearance, "clearance")
    if step <= 0 or clearance <= 0:
        print("check_abstract: FAIL the track pitch, every and clearance must be positive")
        sys.exit(1)
    strips = kdb.Region()
    x = offset
    count = 0
    while x <= width:
        strips.insert(kdb.Box(x - clearance, 0, x + clearance, height))
        x += step
        count += 1
    strips = strips.merged() & die

    print(f"check_abstract: {args.lef}, MACRO {args.macro} {um(width)} x {um(height)} um, {len(macro['pins'])} pins")
    print(f"check_abstract: {args.reserved_layer} left open at {count} reserved tracks, "
          f"x = {args.track_offset} + {args.track_pitch * args.every:.3f} k +/- {args.clearance} um")

    obs_counts = collections.Counter(shape[0] for shape in macro["obs"])
    pin_counts = collections.Counter(shape[0] for shapes in macro["pins"].values() for shape in shapes)
    print("check_abstract: OBS rectangles " + ", ".join(f"{name} {number}" for name, number in obs_counts.items()))
    print("check_abstract: pin shapes " + ", ".join(f"{name} {number}" for name, number in pin_counts.items()))

    faults = []
    layers = args.layers.split(",")
    if args.reserved_layer not in layers:
        faults.append(f"the reserved layer {args.reserved_layer} is not among the signal layers {args.layers}")
    if not any(name in layers for name in pin_counts):
        faults.append(f"no pin shape on {args.layers}")
    for name in layers:
        covered = kdb.Region()
        for shape in macro["obs"]:
            if shape[0] == name:
                covered.insert(kdb.Box(*shape[1:]))
        pins = kdb.Region()
        for shapes in macro["pins"].values():
            for shape in shapes:
                if shape[0] == name:
                    pins.insert(kdb.Box(*shape[1:]))
        open_area = die - covered - pins
        expected = strips if name == args.reserved_layer else kdb.Region()
        extra = open_area - expected
        closed = expected - open_area
        print(f"check_abstract: {name} OBS {obs_counts[name]} rectangles, pins {pin_counts[name]} shapes, "
              f"open {open_area.area() / scale / scale:.4f} um2, expected open {expected.area() / scale / scale:.4f} um2")
        if not extra.is_empty():
            faults.append(f"{name} is open outside the reserved tracks: {describe(extra)}")
        if not closed.is_empty():
            faults.append(f"{name} covers part of the reserved tracks: {describe(closed)}")

    rule_width = dbu(args.rule_width, "rule-width")
    marks = macro["rule_widths"].get(args.reserved_layer, set())
    shown = ", ".join("none" if mark is None else um(mark) for mark in sorted(marks, key=lambda mark: -1 if mark is None else mark))
    print(f"check_abstract: {args.reserved_layer} OBS DESIGNRULEWIDTH {shown or 'no statement'}, expected {args.rule_width}")
    if marks != {rule_width}:
        faults.append(f"{args.reserved_layer} OBS without DESIGNRULEWIDTH {args.rule_width} on every statement ({shown or 'no statement'})")

    for fault in faults:
        print(f"check_abstract: FAIL {fault}")
    if faults:
        sys.exit(1)
    print("check_abstract: PASS")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"check_abstract: FAIL could not run: {error!r}")
        sys.exit(1)
