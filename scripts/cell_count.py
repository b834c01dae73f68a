#!/usr/bin/env python3
import json
import re
import sys

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")


def main():
    text = open(sys.argv[1]).read()
    report = json.loads(text[text.index("{"):])
    design = report.get("design") or next(iter(report["modules"].values()))
    types = design["num_cells_by_type"]
    area = design.get("area")
    flops = sum(count for name, count in types.items() if FLOP.match(name))
    gates = sum(count for name, count in types.items() if name.startswith("ICG"))
    macros = sum(count for name, count in types.items() if name.startswith("fakeram"))
    print(f"cells {design['num_cells']}")
    print(f"flops {flops}")
    print(f"clock_gates {gates}")
    print(f"macros {macros}")
    if area is not None:
        print(f"area_um2 {area:.1f}")
    for name, count in sorted(types.items(), key=lambda item: -item[1]):
        print(f"  {name} {count}")


if __name__ == "__main__":
    main()
