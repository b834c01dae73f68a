import argparse
import collections
import runpy
import sys

SUPPLIES = ("VDD", "VSS")
SHOWN = 10


def describe(path, edit=None):
    """Macros, and every special wire, via and pin shape of the supply nets."""
    import odb

    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        raise RuntimeError(f"cannot read {path}")
    block = database.getChip().getBlock()
    if edit:
        runpy.run_path(edit, init_globals={"block": block, "tech": database.getTech(), "database": database})

    def um(value):
        return f"{block.dbuToMicrons(value):.4f}"

    def box(rect):
        return f"({um(rect.xMin())} {um(rect.yMin())}) ({um(rect.xMax())} {um(rect.yMax())})"

    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            x, y = inst.getLocation()
            macros[inst.getName()] = f"{inst.getMaster().getName()} at ({um(x)} {um(y)}) {inst.getOrient()}"
    if not macros:
        raise RuntimeError(f"{path} holds no macro")

    grid, vias = {}, {}
    for name in SUPPLIES:
        net = block.findNet(name)
        if net is None:
            raise RuntimeError(f"{path} has no net {name}")
        shapes = collections.Counter()
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    x, y = sbox.getViaXY()
                    shapes[f"via {via.getName()} at ({um(x)} {um(y)})"] += 1
                    vias[via.getName()] = " ".join(sorted(f"{part.getTechLayer().getName()} {box(part)}" for part in via.getBoxes()))
                else:
                    shapes[f"{sbox.getTechLayer().getName()} {sbox.getWireShapeType()} {box(sbox)}"] += 1
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for part in bpin.getBoxes():
                    shapes[f"pin {bterm.getName()} {part.getTechLayer().getName()} {box(part)}"] += 1
        if not shapes:
            raise RuntimeError(f"{path}: net {name} has no special wire")
        grid[name] = shapes
    return {"database": path, "macros": macros, "grid": grid, "vias": vias}


def compare(frozen, eco):
    faults = []
    for name in sorted(frozen["macros"].keys() | eco["macros"].keys()):
        was, now = frozen["macros"].get(name), eco["macros"].get(name)
        if was is None:
            faults.append(f"macro {name} ({now}) is not in the frozen database")
        elif now is None:
            faults.append(f"macro {name} ({was}) of the frozen database is missing")
        elif was != now:
            faults.append(f"macro {name} was {was}, is {now}")

    for net in SUPPLIES:
        was, now = frozen["grid"][net], eco["grid"][net]
        for words, extra in (("missing from the ECO database", was - now), ("added in the ECO database", now - was)):
            if extra:
                shapes = sorted(extra.elements())
                noun = "shape" if len(shapes) == 1 else "shapes"
                faults.append(f"{net}: {len(shapes)} {noun} {words}, such as {shapes[0]}")
                faults.extend(f"{net}: {words}: {shape}" for shape in shapes[1:SHOWN])
        print(f"check_frozen_grid: {net}: {sum(was.values())} special shapes in the frozen database, {sum(now.values())} in the ECO database")

    for name in sorted(frozen["vias"].keys() & eco["vias"].keys()):
        if frozen["vias"][name] != eco["vias"][name]:
            faults.append(f"via {name} was {frozen['vias'][name]}, is {eco['vias'][name]}")
    print(f"check_frozen_grid: {len(frozen['macros'])} macros in the frozen database, {len(eco['macros'])} in the ECO database")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen", help="the frozen database")
    parser.add_argument("eco", help="the ECO database")
    parser.add_argument("--edit", help="a Python file that changes the ECO database after it is read")
    args = parser.parse_args()

    frozen = describe(args.frozen)
    eco = describe(args.eco, args.edit)
    faults = compare(frozen, eco)
    for fault in faults:
        print(f"check_frozen_grid: FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"check_frozen_grid: PASS macros and the {' and '.join(SUPPLIES)} grid of {args.eco} are those of {args.frozen}")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"check_frozen_grid: FAIL could not run: {error!r}")
        sys.exit(1)
