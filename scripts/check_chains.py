import argparse
import json
import re
import sys

import odb
from openroad import Design, Tech

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^DFF")
LATCH = re.compile(r"^D[HL]Lx\d+_ASAP7_75t_")
LOCKUP = re.compile(r"^DLLx\d+_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICGx")
INVERTER = re.compile(r"^(INV|CKINV)")
FIRST_STAGE = re.compile(r"sync[^.]*\.stage1_q(\\\[\d+\\\])?_reg$")
CHAINS = 12

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--edit", help="Tcl or Python edit applied to the database in memory before the check")
parser.add_argument("--chains", help="chain description that the traced chains must match")
parser.add_argument("--write", help="write the traced chains in the same form")
parser.add_argument("--spread", type=int, default=1, help="largest difference between chain lengths")
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.database)
block = design.getBlock()
db = design.getDb()
if args.edit:
    if args.edit.endswith(".tcl"):
        design.evalTclString(f"source {args.edit}")
    else:
        with open(args.edit) as file:
            exec(compile(file.read(), args.edit, "exec"), {"block": block, "db": db, "odb": odb, "design": design})
    print(f"check_chains: applied {args.edit}")

problems = []


def fail(text):
    problems.append(text)
    print(f"check_chains: FAIL {text}")


drivers = {}


def driver(net):
    # the scan enable net has thousands of loads, so each net is searched once
    key = net.getId()
    if key not in drivers:
        found = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        drivers[key] = found[0] if len(found) == 1 else None
    return drivers[key]


def buffer_input(inst):
    # a one-input, one-output cell that is no flop, latch or clock gate passes the value on
    name = inst.getMaster().getName()
    if inst.getMaster().isBlock() or SCAN_FLOP.match(name) or LATCH.match(name) or CLOCK_GATE.match(name):
        return None
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    return inputs[0]


def source_port(iterm, through_gates):
    """Input port that reaches iterm through buffers, inverters and (for clocks) clock gates, with the inversion count."""
    net = iterm.getNet()
    inversions = 0
    for _ in range(200):
        if net is None:
            return None, inversions
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName(), inversions
        pin = driver(net)
        if pin is None:
            return None, inversions
        inst = pin.getInst()
        if through_gates and CLOCK_GATE.match(inst.getMaster().getName()):
            net = inst.findITerm("CLK").getNet()
            continue
        step = buffer_input(inst)
        if step is None:
            return None, inversions
        if INVERTER.match(inst.getMaster().getName()):
            inversions += 1
        net = step.getNet()
    return None, inversions


insts = list(block.getInsts())
flops = {inst.getName(): inst for inst in insts if SCAN_FLOP.match(inst.getMaster().getName())}
gates = [inst for inst in insts if CLOCK_GATE.match(inst.getMaster().getName())]
first_stages = {name for name in flops if FIRST_STAGE.search(name)}
print(f"check_chains: {args.database}: {len(flops)} scan flops, {len(gates)} clock gates, "
      f"{len(first_stages)} synchronizer first stages")
if not flops:
    fail("the database has no scan flop")
plain = [inst.getName() for inst in insts if PLAIN_FLOP.match(inst.getMaster().getName())]
if plain:
    fail(f"{len(plain)} flops are no scan flops, first {plain[0]}")
if not first_stages:
    fail("no synchronizer first stage matches the query, so chain ends cannot be judged")

clock = {}
for name, flop in flops.items():
    port, inversions = source_port(flop.findITerm("CLK"), True)
    if port is None or inversions % 2:
        fail(f"{name} has no clock traced to a port without inversion")
    clock[name] = port


def trace(index):
    """Walk back from scan_out[index] to a scan input; the elements come out in shift order."""
    port = block.findBTerm(f"scan_out[{index}]")
    if port is None or port.getNet() is None:
        return None, f"scan_out[{index}] is missing or on no net"
    elements = []
    net = port.getNet()
    seen = set()
    while True:
        if net.getName() in seen:
            return None, f"chain {index} loops at net {net.getName()}"
        seen.add(net.getName())
        inputs = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if inputs:
            elements.reverse()
            if inputs[0] != f"scan_in[{index}]":
                return elements, f"chain {index} starts at {inputs[0]}, not scan_in[{index}]"
            return elements, None
        pin = driver(net)
        if pin is None:
            return None, f"chain {index} is broken: net {net.getName()} has no single driver"
        inst = pin.getInst()
        master = inst.getMaster().getName()
        if SCAN_FLOP.match(master) and pin.getMTerm().getName() == "QN":
            elements.append(("flop", inst))
            next_pin = inst.findITerm("SI")
        elif LATCH.match(master) and pin.getMTerm().getName() == "Q":
            elements.append(("latch", inst))
            next_pin = inst.findITerm("D")
        else:
            next_pin = buffer_input(inst)
            if next_pin is None:
                return None, f"chain {index} is broken: net {net.getName()} comes from {inst.getName()} ({master})"
            elements.append(("inverter" if INVERTER.match(master) else "buffer", inst))
        net = next_pin.getNet()
        if net is None:
            return None, f"chain {index} is broken: {inst.getName()}/{next_pin.getMTerm().getName()} is on no net"


# chains
owner = {}
traced = []
for index in range(CHAINS):
    elements, problem = trace(index)
    if problem:
        fail(problem)
    traced.append(elements)
    if elements is None:
        continue
    for kind, inst in elements:
        if kind != "flop":
            continue
        name = inst.getName()
        if name in owner:
            fail(f"{name} is on chain {owner[name]} and chain {index}")
        owner[name] = index

missing = sorted(set(flops) - set(owner))
if missing:
    fail(f"{len(missing)} scan flops lie on no chain, first {missing[0]}")

lengths = [sum(1 for kind, _ in elements if kind == "flop") if elements else 0 for elements in traced]
print("check_chains: chain lengths " + " ".join(str(length) for length in lengths))
if max(lengths) - min(lengths) > args.spread:
    fail(f"chain lengths differ by {max(lengths) - min(lengths)}, more than {args.spread}")

# clock passages and chain ends
passages = 0
latch_count = 0
for index, elements in enumerate(traced):
    if not elements:
        continue
    launcher = None
    latches = []
    for kind, inst in elements:
        if kind == "latch":
            latches.append(inst)
            latch_count += 1
            continue
        if kind != "flop":
            continue
        if launcher is not None and clock[launcher.getName()] != clock[inst.getName()]:
            passages += 1
            # the latch must hold the launching flop's value through its clock's high phase
            good = []
            for latch in latches:
                port, inversions = source_port(latch.findITerm("CLK"), True)
                if LOCKUP.match(latch.getMaster().getName()) and port == clock[launcher.getName()] and inversions % 2 == 0:
                    good.append(latch)
            if not good:
                fail(f"chain {index} passes from {launcher.getName()} ({clock[launcher.getName()]}) to "
                     f"{inst.getName()} ({clock[inst.getName()]}) without a lockup latch on {clock[launcher.getName()]}")
        launcher = inst
        latches = []
    flops_only = [inst for kind, inst in elements if kind == "flop"]
    if flops_only and flops_only[-1].getName() in first_stages:
        fail(f"chain {index} ends on synchronizer first stage {flops_only[-1].getName()}")
print(f"check_chains: {passages} clock passages, {latch_count} lockup latches")

# scan enable
for label, pins in (("scan flop", [flop.findITerm("SE") for flop in flops.values()]),
                    ("clock gate", [gate.findITerm("SE") for gate in gates])):
    off = []
    for pin in pins:
        port, inversions = source_port(pin, False)
        if port != "scan_en" or inversions % 2:
            off.append(pin.getInst().getName())
    if off:
        fail(f"scan_en does not reach SE on {len(off)} of {len(pins)} {label}s, first {off[0]}")

# chain description
found = []
for index, elements in enumerate(traced):
    if not elements:
        continue
    names = [inst.getName() for kind, inst in elements if kind == "flop"]
    latches = []
    position = 0
    for kind, inst in elements:
        if kind == "flop":
            position += 1
        elif kind == "latch":
            latches.append({"name": inst.getName(), "after": position,
                            "clock": source_port(inst.findITerm("CLK"), True)[0],
                            "master": inst.getMaster().getName()})
    inversions = sum(1 for kind, _ in elements if kind in ("flop", "inverter"))
    found.append({"chain": index, "scan_in": f"scan_in[{index}]", "scan_out": f"scan_out[{index}]",
                  "length": len(names), "inversions": inversions, "flops": names, "latches": latches})

if args.chains:
    with open(args.chains) as file:
        expected = {entry["chain"]: entry for entry in json.load(file)["chains"]}
    for entry in found:
        want = expected.get(entry["chain"])
        if want is None:
            fail(f"chain {entry['chain']} is not in {args.chains}")
            continue
        if want["flops"] != entry["flops"]:
            fail(f"chain {entry['chain']} differs from {args.chains}")
        elif want["inversions"] % 2 != entry["inversions"] % 2:
            fail(f"chain {entry['chain']} inverts otherwise than {args.chains} states")
        elif [latch["after"] for latch in want["latches"]] != [latch["after"] for latch in entry["latches"]]:
            fail(f"chain {entry['chain']} has its latches elsewhere than {args.chains} states")

if args.write:
    with open(args.write, "w") as file:
        json.dump({"database": args.database, "chains": found}, file, indent=1)

if problems:
    print(f"check_chains: FAIL, problems: {len(problems)}")
    sys.exit(1)
print("check_chains: PASS")
