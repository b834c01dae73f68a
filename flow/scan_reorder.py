import collections
import json
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

out = os.environ["FLOW_OUT"]
source = os.environ.get("FLOW_INPUT", "4_1_tree.odb")
started = time.time()

first_stage = re.compile(r"sync[^.]*\.stage1_q(\\\[\d+\\\])?_reg$")

tech = Tech()
design = Design(tech)
design.readDb(f"{out}/{source}")
block = design.getBlock()

with open(f"{out}/3_2_chains.json") as file:
    stitched = json.load(file)["chains"]

arrival = {}
with open(f"{out}/4_1_tree_arrival.txt") as file:
    for line in file:
        name, time_ps = line.split()
        arrival[name] = float(time_ps)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()] + list(net.getBTerms())


def single_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


def tail_sink(flop, end):
    # the pin that leads from the segment's last flop to what follows it (latch D or scan_out),
    # through any buffers that repair put on the way
    target = flop.findITerm("QN").getNet()
    pin = end
    for _ in range(50):
        net = pin.getNet()
        if net is None:
            break
        if net.getName() == target.getName():
            return pin
        source_pin = driver(net)
        if source_pin is None:
            break
        pin = single_input(source_pin.getInst())
        if pin is None:
            break
    sys.exit(f"scan_reorder: no path from {flop.getName()} to {end.getInst().getName() if isinstance(end, odb.dbITerm) else end.getName()}")


def where(flop):
    x, y = flop.getLocation()
    return (block.dbuToMicrons(x), block.dbuToMicrons(y))


def length(flops):
    points = [where(flop) for flop in flops]
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))


def ancestors(net):
    # the clock cells above a leaf net, from the root down
    path = []
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        source_pin = driver(net)
        if source_pin is None:
            break
        inst = source_pin.getInst()
        path.append(inst.getName())
        clock_input = inst.findITerm("A") or inst.findITerm("CLK")
        if clock_input is None:
            break
        net = clock_input.getNet()
    return tuple(reversed(path))


tree_paths = {}


def tree_path(flop):
    net = flop.findITerm("CLK").getNet()
    if net.getName() not in tree_paths:
        tree_paths[net.getName()] = ancestors(net)
    return tree_paths[net.getName()]


def reorder(flops):
    # Flops that share a leaf of the clock tree stand together, and leaves follow each other in the
    # order of the tree, so that a scan path between leaves leaves the common clock path as low in
    # the tree as it can. The clock paths below the point where launch and capture part take the
    # derates of opposite sides, which at the fast corner cost a scan path between far branches of
    # the tree more hold than the skew between them. Among the leaves of one buffer the later come
    # first, since a scan path holds when its capture flop is clocked no later than its launch flop.
    groups = collections.OrderedDict()
    for flop in flops:
        groups.setdefault(flop.findITerm("CLK").getNet().getName(), []).append(flop)
    ordered = sorted(groups.values(), key=lambda members: (
        tree_path(members[0])[:-1], -max(arrival[flop.getName()] for flop in members)))
    # inside a leaf, the nearest flop next, from where the chain stands
    result = []
    here = where(flops[0])
    for members in ordered:
        remaining = list(members)
        while remaining:
            nearest = min(remaining, key=lambda flop: abs(where(flop)[0] - here[0]) + abs(where(flop)[1] - here[1]))
            remaining.remove(nearest)
            result.append(nearest)
            here = where(nearest)
    return result


description = []
left = []
changed = 0
crossings_before = 0
wire_before = 0.0
late_before = 0
late_after = 0
late_ps = 10
wire_after = 0.0
crossings_after = 0
for entry in stitched:
    index = entry["chain"]
    names = entry["flops"]
    flops = [block.findInst(name) for name in names]
    if None in flops:
        sys.exit(f"scan_reorder: chain {index} names a flop that the database lacks")
    split = entry["latches"][-1]["after"] if entry["latches"] else 0
    head, segment = flops[:split], flops[split:]

    # what feeds the segment and what its last flop feeds; a latch only ever stands ahead of
    # the last segment, so that segment always ends at scan_out
    head_net = segment[0].findITerm("SI").getNet()
    port = block.findBTerm(entry["scan_out"])
    output = driver(port.getNet())
    end = single_input(output.getInst()) if output is not None else None
    if end is None:
        sys.exit(f"scan_reorder: {entry['scan_out']} has no buffer to hold on to")
    sink = tail_sink(segment[-1], end)

    new = reorder(segment)
    last = len(new) - 1
    while last > 0 and first_stage.search(new[last].getName()):
        last -= 1
    new.append(new.pop(last))

    def leaf(flop):
        return flop.findITerm("CLK").getNet().getName()

    crossings_before += sum(1 for a, b in zip(segment, segment[1:]) if leaf(a) != leaf(b))
    crossings_after += sum(1 for a, b in zip(new, new[1:]) if leaf(a) != leaf(b))
    late_before += sum(1 for a, b in zip(segment, segment[1:]) if arrival[b.getName()] > arrival[a.getName()] + late_ps)
    late_after += sum(1 for a, b in zip(new, new[1:]) if arrival[b.getName()] > arrival[a.getName()] + late_ps)
    wire_before += length(segment)
    wire_after += length(new)

    # relink
    net = head_net
    for flop in new:
        serial = flop.findITerm("SI")
        if serial.getNet() is None or serial.getNet().getName() != net.getName():
            if serial.getNet() is not None:
                left.append(serial.getNet())
            serial.disconnect()
            serial.connect(net)
            changed += 1
        net = flop.findITerm("QN").getNet()
    if sink.getNet().getName() != net.getName():
        left.append(sink.getNet())
        sink.disconnect()
        sink.connect(net)

    order = [flop.getName() for flop in head + new]
    description.append({**entry, "flops": order, "length": len(order), "inversions": len(order)})

# buffers that only fed the old scan paths
removed = 0
left = [net.getName() for net in left]
while left:
    net = block.findNet(left.pop())
    if net is None or loads(net):
        continue
    source_pin = driver(net)
    if source_pin is None or not re.match(r"^(BUF|INV|HB)", source_pin.getInst().getMaster().getName()):
        continue
    inst = source_pin.getInst()
    feed = single_input(inst).getNet()
    odb.dbInst_destroy(inst)
    odb.dbNet_destroy(net)
    removed += 1
    if feed is not None:
        left.append(feed.getName())

print(f"scan_reorder: {changed} scan inputs moved, {removed} buffers left without load removed")
print(f"scan_reorder: scan paths between clock leaves {crossings_before} before, {crossings_after} after")
print(f"scan_reorder: scan paths clocked more than {late_ps} ps later at capture {late_before} before, {late_after} after")
print(f"scan_reorder: scan wire estimate between flops {wire_before:.0f} um before, {wire_after:.0f} um after")
with open(f"{out}/4_2_chains.json", "w") as file:
    json.dump({"database": "4_2_chains.odb", "source": source, "chains": description}, file, indent=1)
design.writeDb(f"{out}/4_2_chains.odb")
print(f"scan_reorder: {time.time() - started:.0f} s")
