import collections
import os

from openroad import Design, Tech

out = os.environ["FLOW_OUT"]
tech = Tech()
design = Design(tech)
design.readDb(f"{out}/{os.environ['FLOW_INPUT']}")
block = design.getBlock()
layer = block.getTech().findLayer("M6")
pitch = layer.getPitch()


def um(value):
    return block.dbuToMicrons(value)


# the 64x256 macros stand in columns that share their x range
columns = collections.defaultdict(list)
for inst in block.getInsts():
    if inst.getMaster().getName() == "fakeram7_64x256":
        box = inst.getBBox()
        columns[(box.xMin(), box.xMax())].append(box)

# M6 runs across a column where a net's guide on M6 covers the column's middle
report = []
for (left, right), boxes in sorted(columns.items()):
    bottom = min(box.yMin() for box in boxes)
    top = max(box.yMax() for box in boxes)
    middle = (left + right) // 2
    tracks = (top - bottom) // pitch
    straps = 0
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.getTechLayer() == layer and shape.xMin() <= middle <= shape.xMax() and bottom <= shape.yMin() and shape.yMax() <= top:
                    straps += max(1, (shape.yMax() - shape.yMin() + pitch - 1) // pitch)
    crossing = 0
    for net in block.getNets():
        if net.isSpecial():
            continue
        for guide in net.getGuides():
            box = guide.getBox()
            if guide.getLayer() == layer and box.xMin() <= middle <= box.xMax() and box.yMax() > bottom and box.yMin() < top:
                crossing += max(1, (min(box.yMax(), top) - max(box.yMin(), bottom)) // (box.yMax() - box.yMin()))
                break
    usable = tracks - straps
    report.append(f"column x {um(left):.1f}-{um(right):.1f} um, y {um(bottom):.1f}-{um(top):.1f} um: "
                  f"{crossing} nets cross on M6, {tracks} tracks, {straps} under straps, "
                  f"{usable} left ({100.0 * crossing / max(usable, 1):.0f}% used)")
text = "\n".join(report) + "\n"
print(text, end="")
with open(f"{out}/5_1_grt_m6_columns.txt", "w") as handle:
    handle.write(text)
