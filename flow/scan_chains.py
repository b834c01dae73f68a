import json
import math
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

out = os.environ["FLOW_OUT"]
source = os.environ.get("FLOW_INPUT", "3_1_global.odb")
started = time.time()

chain_count = 12
scan_flop = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
first_stage = re.compile(r"sync[^.]*\.stage1_q(\\\[\d+\\\])?_reg$")
# clk_reg flops launch into clk_core flops only through this latch, see the lockup step below
lockup_master = "DLLx1_ASAP7_75t_L"
launch_clock = "clk_reg"
capture_clock = "clk_core"
two_opt_window = 40

tech = Tech()
design = Design(tech)
design.readDb(f"{out}/{source}")
block = design.getBlock()
db = design.getDb()


def center(shape):
    box = shape.getBBox()
    return (block.dbuToMicrons(box.xMin() + box.xMax()) / 2, block.dbuToMicrons(box.yMin() + box.yMax()) / 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(iterm):
    # walk back through clock buffers, inverters and clock gates to the clock port
    net = iterm.getNet()
    for _ in range(100):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        source_pin = driver(net)
        if source_pin is None:
            return None
        inst = source_pin.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
            continue
        inputs = [pin for pin in inst.getITerms() if pin.isInputSignal()]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


# scan flops by clock
flops = [inst for inst in block.getInsts() if scan_flop.match(inst.getMaster().getName())]
domain = {}
for flop in flops:
    domain[flop.getName()] = clock_port(flop.findITerm("CLK"))
unknown = [name for name, clock in domain.items() if clock not in (launch_clock, capture_clock)]
if unknown:
    sys.exit(f"scan_chains: {len(unknown)} scan flops on no known clock, first {unknown[0]}")
launch_flops = [flop for flop in flops if domain[flop.getName()] == launch_clock]
capture_flops = [flop for flop in flops if domain[flop.getName()] == capture_clock]
stage1 = {flop.getName() for flop in flops if first_stage.search(flop.getName())}
print(f"scan_chains: {len(flops)} scan flops, {len(launch_flops)} on {launch_clock}, "
      f"{len(capture_flops)} on {capture_clock}, {len(stage1)} synchronizer first stages")

# chain lengths
# Chain 0 takes every clk_reg flop ahead of its clk_core flops, so the chains change clock exactly once.
total = len(flops)
lengths = [total // chain_count + (1 if index < total % chain_count else 0) for index in range(chain_count)]
if len(launch_flops) >= lengths[0]:
    sys.exit(f"scan_chains: {len(launch_flops)} {launch_clock} flops do not fit in one chain of {lengths[0]}")

ports_in = [block.findBTerm(f"scan_in[{index}]") for index in range(chain_count)]
ports_out = [block.findBTerm(f"scan_out[{index}]") for index in range(chain_count)]
if None in ports_in or None in ports_out:
    sys.exit("scan_chains: scan_in or scan_out ports are missing")


def snake(members):
    # columns across the region, alternately upward and downward, from west to east
    points = [center(inst) for inst in members]
    west = min(x for x, _ in points)
    east = max(x for x, _ in points)
    south = min(y for _, y in points)
    north = max(y for _, y in points)
    area = max((east - west) * (north - south), 1.0)
    width = min(max(math.sqrt(3 * area / len(members)), 1.0), 20.0)

    def key(item):
        (x, y), _ = item
        column = int((x - west) / width)
        return (column, y if column % 2 == 0 else -y)

    return [inst for _, inst in sorted(zip(points, members), key=key)]


def shorten(members, start, end):
    # 2-opt moves inside a window, with both ends of the segment held in place
    points = [start] + [center(inst) for inst in members] + [end]
    order = list(range(len(points)))
    last = len(points) - 2
    improved = True
    passes = 0
    while improved and passes < 30:
        improved = False
        passes += 1
        for first in range(1, last):
            a = points[order[first - 1]]
            b = points[order[first]]
            for second in range(first + 1, min(first + two_opt_window, last) + 1):
                c = points[order[second]]
                d = points[order[second + 1]]
                if distance(a, c) + distance(b, d) < distance(a, b) + distance(c, d) - 1e-6:
                    order[first:second + 1] = reversed(order[first:second + 1])
                    b = points[order[first]]
                    improved = True
    return [members[index - 1] for index in order[1:-1]]


# regions
# Horizontal bands of equal flop count, south to north, because every chain starts at the
# south-west corner (scan_in) and ends at the south-east corner (scan_out).
capture_flops.sort(key=lambda inst: (center(inst)[1], center(inst)[0]))
targets = [lengths[0] - len(launch_flops)] + lengths[1:]
bands = []
taken = 0
for target in targets:
    bands.append(capture_flops[taken:taken + target])
    taken += target

chains = []
for index in range(chain_count):
    start = center(ports_in[index])
    end = center(ports_out[index])
    if index == 0:
        capture_order = snake(bands[0])
        launch_order = shorten(snake(launch_flops), start, center(capture_order[0]))
        capture_order = shorten(capture_order, center(launch_order[-1]), end)
        chains.append({"segments": [launch_order, capture_order]})
    else:
        chains.append({"segments": [shorten(snake(bands[index]), start, end)]})

# No chain ends on a synchronizer's first stage: its output would then leave the block
# without a second stage behind it.
for chain in chains:
    tail = chain["segments"][-1]
    position = len(tail) - 1
    while position > 0 and tail[position].getName() in stage1:
        position -= 1
    if position != len(tail) - 1:
        tail.append(tail.pop(position))
    if tail[-1].getName() in stage1:
        sys.exit(f"scan_chains: chain ends on {tail[-1].getName()}")

# stitching
ground = [net for net in block.getNets() if net.getSigType() == "GROUND"]
power = [net for net in block.getNets() if net.getSigType() == "POWER"]


def output_net(inst, pin):
    iterm = inst.findITerm(pin)
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"scan_{inst.getName()}_{pin}")
        iterm.connect(net)
    return net


def input_net(bterm):
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, bterm.getName())
        bterm.connect(net)
    return net


# The lockup latch is transparent while clk_reg is low and sits on the last clk_reg flop's own
# clock net. It holds that flop's new value until the falling edge, so the first clk_core flop
# keeps half a shift period of hold margin against any skew between the two clock trees, and
# the chain gains no shift stage.
lockup = db.findMaster(lockup_master)
if lockup is None:
    sys.exit(f"scan_chains: the database has no {lockup_master}")

removed = []
wire = 0.0
feeds = 0.0
description = []
for index, chain in enumerate(chains):
    net = input_net(ports_in[index])
    previous = center(ports_in[index])
    names = []
    latches = []
    for number, segment in enumerate(chain["segments"]):
        if number > 0:
            launcher = chain["segments"][number - 1][-1]
            latch = odb.dbInst_create(block, lockup, f"scan_lockup_{index}")
            x, y = launcher.getLocation()
            latch.setLocation(x + launcher.getMaster().getWidth(), y)
            latch.setOrient("R0")
            latch.setPlacementStatus("PLACED")
            latch.findITerm("D").connect(net)
            latch.findITerm("CLK").connect(launcher.findITerm("CLK").getNet())
            for pin, nets in (("VDD", power), ("VSS", ground)):
                if nets and latch.findITerm(pin) is not None:
                    latch.findITerm(pin).connect(nets[0])
            net = odb.dbNet_create(block, f"scan_lockup_{index}_q")
            latch.findITerm("Q").connect(net)
            latches.append({"name": latch.getName(), "after": len(names),
                            "clock": launch_clock, "master": lockup_master})
        for flop in segment:
            point = center(flop)
            step = distance(previous, point)
            wire += step
            if not names:
                feeds += step
            previous = point
            serial = flop.findITerm("SI")
            serial.disconnect()
            serial.connect(net)
            net = output_net(flop, "QN")
            names.append(flop.getName())

    # the RTL drives scan_out with a constant, through a buffer
    port = ports_out[index]
    old = port.getNet()
    port.disconnect()
    port.connect(net)
    step = distance(previous, center(port))
    wire += step
    feeds += step
    if old is not None and old.getName() != net.getName():
        removed.append(old)
    description.append({
        "chain": index,
        "scan_in": ports_in[index].getName(),
        "scan_out": port.getName(),
        "length": len(names),
        "inversions": len(names),
        "flops": names,
        "latches": latches,
    })

# constant drivers left without load
cells_removed = 0
while removed:
    net = removed.pop()
    if net.getBTerms() or any(pin.isInputSignal() for pin in net.getITerms()):
        continue
    source_pin = driver(net)
    odb.dbNet_destroy(net)
    if source_pin is None:
        continue
    inst = source_pin.getInst()
    if any(pin.isOutputSignal() and pin.getNet() is not None for pin in inst.getITerms()):
        continue
    inputs = [pin.getNet() for pin in inst.getITerms() if pin.isInputSignal() and pin.getNet() is not None]
    odb.dbInst_destroy(inst)
    cells_removed += 1
    removed.extend(inputs)

lengths_found = [entry["length"] for entry in description]
latch_count = sum(len(entry["latches"]) for entry in description)
print("scan_chains: chain lengths " + " ".join(str(length) for length in lengths_found))
print(f"scan_chains: {latch_count} lockup latch ({lockup_master} on {launch_clock}), "
      f"{cells_removed} constant drivers removed")
print(f"scan_chains: scan wire estimate {wire:.0f} um Manhattan, {feeds:.0f} um of it from and to the ports")

with open(f"{out}/3_2_chains.json", "w") as file:
    json.dump({"database": "3_2_chains.odb", "source": source, "chains": description}, file, indent=1)
design.writeDb(f"{out}/3_2_chains.odb")
print(f"scan_chains: {time.time() - started:.0f} s")
