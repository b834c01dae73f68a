import argparse
import collections
import re
import runpy
import sys

# a cell instance of a structural netlist: master, instance name, open parenthesis
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def masters_of_database(path, edit=None):
    """Instances by master of a database, after an optional edit."""
    import odb

    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        raise RuntimeError(f"cannot read {path}")
    block = database.getChip().getBlock()
    if edit:
        runpy.run_path(edit, init_globals={"block": block, "tech": database.getTech(), "database": database})
    found = collections.defaultdict(list)
    for inst in block.getInsts():
        found[inst.getMaster().getName()].append(inst.getName())
    return found


def masters_of_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//.*|/\*.*?\*/", "", handle.read(), flags=re.S)
    found = collections.defaultdict(list)
    for master, name in INSTANCE.findall(text):
        if master not in KEYWORDS:
            found[master].append(name)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="a database (.odb) or a structural netlist (.v)")
    parser.add_argument("--banned", required=True, help="the kit update's list of banned cells, one a line")
    parser.add_argument("--edit", help="a Python file that changes the database after it is read")
    args = parser.parse_args()

    with open(args.banned) as handle:
        banned = {line.strip() for line in handle if line.strip()}
    if not banned:
        raise RuntimeError(f"{args.banned} names no banned cell")
    if args.design.endswith(".odb"):
        found = masters_of_database(args.design, args.edit)
    elif args.edit:
        raise RuntimeError("an edit applies to a database only")
    else:
        found = masters_of_netlist(args.design)
    instances = sum(len(names) for names in found.values())
    if not instances:
        raise RuntimeError(f"no instance found in {args.design}")

    hits = {master: sorted(names) for master, names in found.items() if master in banned}
    count = sum(len(names) for names in hits.values())
    print(f"check_banned_cells: {args.design}: {instances} instances of {len(found)} masters, "
          f"against {len(banned)} banned cells of {args.banned}")
    for master, names in sorted(hits.items()):
        print(f"check_banned_cells: {master}: {len(names)}, such as {', '.join(names[:3])}")
    if count:
        noun = "instance" if count == 1 else "instances"
        print(f"check_banned_cells: FAIL {count} {noun} of banned masters: {', '.join(sorted(hits))}")
        sys.exit(1)
    print("check_banned_cells: PASS no instance of a banned master")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"check_banned_cells: FAIL could not run: {error!r}")
        sys.exit(1)
