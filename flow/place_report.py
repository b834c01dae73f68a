import collections
import json
import os
import re
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import settings

out = os.environ["FLOW_OUT"]
setup = settings.load("common", "place")

tech = Tech()
design = Design(tech)
design.readDb(f"{out}/3_place.odb")
block = design.getBlock()


def um(value):
    return block.dbuToMicrons(value)


def area(rect):
    return um(rect.xMax() - rect.xMin()) * um(rect.yMax() - rect.yMin())


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0) * max(height, 0)


core = block.getCoreArea()
by_master = collections.Counter()
cell_area = 0.0
tap_area = 0.0
macro_area = 0.0
boxes = []
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    size = area(box)
    if master.isBlock():
        macro_area += size
        continue
    by_master[master.getName()] += 1
    if master.getType() in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST") or master.getName().startswith("TAPCELL"):
        tap_area += size
        continue
    cell_area += size
    boxes.append((inst.getName(), (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())), size))

taps = sum(count for name, count in by_master.items() if name.startswith("TAPCELL"))
cells = sum(by_master.values()) - taps
flops = sum(count for name, count in by_master.items() if re.match(r"^(SDF|DFF)", name))
gates = sum(count for name, count in by_master.items() if name.startswith("ICG"))
buffers = sum(count for name, count in by_master.items() if re.match(r"^(BUF|INV|HB)", name))
report = {
    "cells": cells,
    "taps": taps,
    "flops": flops,
    "clock_gates": gates,
    "buffers_inverters": buffers,
    "cell_area_um2": round(cell_area, 1),
    "utilization": round((cell_area + tap_area + macro_area) / area(core), 4),
    "by_master": dict(by_master.most_common()),
}

# the read tags and snoop engine: the box of all their cells, and the box that holds
# the middle 90% of them in each direction, which stray port and repair cells do not stretch
group_pattern = " ".join(setup["group_pattern"])
pattern = re.compile(group_pattern)
macro_boxes = [(um(inst.getBBox().xMin()), um(inst.getBBox().yMin()), um(inst.getBBox().xMax()), um(inst.getBBox().yMax()))
               for inst in block.getInsts() if inst.getMaster().isBlock()]


def density(bound):
    bound_area = (bound[2] - bound[0]) * (bound[3] - bound[1])
    free = bound_area - sum(overlap(bound, box) for box in macro_boxes)
    inside = sum(size for _, box, size in boxes if box[0] >= bound[0] and box[2] <= bound[2] and box[1] >= bound[1] and box[3] <= bound[3])
    return round(bound_area, 1), round(inside / free, 4)


def middle(values):
    values = sorted(values)
    return values[int(0.05 * (len(values) - 1))], values[int(0.95 * (len(values) - 1))]


report["group"] = None
group = [(name, box, size) for name, box, size in boxes if pattern.search(name)]
if group:
    full = (min(box[0] for _, box, _ in group), min(box[1] for _, box, _ in group),
            max(box[2] for _, box, _ in group), max(box[3] for _, box, _ in group))
    low_x, high_x = middle([(box[0] + box[2]) / 2 for _, box, _ in group])
    low_y, high_y = middle([(box[1] + box[3]) / 2 for _, box, _ in group])
    core_box = (low_x, low_y, high_x, high_y)
    report["group"] = {
        "pattern": group_pattern,
        "cells": len(group),
        "cell_area_um2": round(sum(size for _, _, size in group), 1),
        "bbox_um": [round(value, 2) for value in full],
        "bbox_area_um2": density(full)[0],
        "bbox_density": density(full)[1],
        "middle_bbox_um": [round(value, 2) for value in core_box],
        "middle_bbox_area_um2": density(core_box)[0],
        "middle_bbox_density": density(core_box)[1],
    }

with open(f"{out}/3_place_cells.json", "w") as handle:
    json.dump(report, handle, indent=1)

print(f"placed cells {cells} (taps {taps} more), flops {flops}, clock gates {gates}, buffers and inverters {buffers}")
print(f"cell area {cell_area:.1f} um2, utilization {report['utilization']:.4f}")
if report["group"]:
    found = report["group"]
    print(f"group {found['pattern']}: {found['cells']} cells, {found['cell_area_um2']} um2")
    print(f"  bbox {found['bbox_um']} ({found['bbox_area_um2']} um2), density {found['bbox_density']:.3f}")
    print(f"  middle 90% bbox {found['middle_bbox_um']} ({found['middle_bbox_area_um2']} um2), density {found['middle_bbox_density']:.3f}")
else:
    print(f"group {group_pattern}: no cell matches")
for name, count in by_master.most_common(12):
    print(f"  {name} {count}")
