import argparse
import gzip
import math
import os
import pathlib
import re
import shutil
import subprocess
import sys

KIT = pathlib.Path("/opt/pdk/asap7")
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
MODELS = KIT / "models" / "ngspice" / "7nm_TT.pm"
OSDI = KIT / "models" / "osdi" / "bsimcmg.osdi"
FLAVOURS = {"L": "LVT", "SL": "SLVT"}
SIZES = [1, 2, 4, 6, 10]
FREQUENCY = 1e9
TIMEOUT = 60
VALUE = re.compile(r"^capacitance\s*=\s*(\S+)\s*$", re.M)
SUBCKT = re.compile(r"^\.subckt\s+(\S+)(.*)$", re.I)


def fail(text):
    print(f"decap_capacitance: FAIL {text}")
    sys.exit(1)


def corner(flavour):
    """Supply and temperature of the typical corner, from the kit's TT Liberty."""
    path = PLATFORM / "lib" / "NLDM" / f"asap7sc7p5t_INVBUF_{FLAVOURS[flavour]}_TT_nldm_220122.lib.gz"
    with gzip.open(path, "rt") as file:
        header = file.read(20000)
    values = dict(re.findall(r"\b(nom_voltage|nom_temperature)\s*:\s*([-+.\deE]+)\s*;", header))
    if len(values) != 2:
        fail(f"{path}: no nom_voltage or nom_temperature in its header")
    return float(values["nom_voltage"]), float(values["nom_temperature"])


def subcircuits(path):
    """Every subcircuit of a SPICE netlist by name, with continuation lines joined."""
    lines = []
    with open(path) as file:
        for line in file:
            line = line.rstrip()
            if line.startswith("+") and lines:
                lines[-1] += " " + line[1:]
            else:
                lines.append(line)
    found = {}
    name = None
    for line in lines:
        match = SUBCKT.match(line)
        if match:
            name = match.group(1)
            found[name] = [line]
        elif name:
            found[name].append(line)
            if line.lower().startswith(".ends"):
                name = None
    return found


def cell_deck(cell, library):
    """The cell's subcircuit and those it calls, with each MOSFET as an OSDI device."""
    if cell not in library:
        fail(f"{cell} not found in the kit netlist")
    needed = [cell]
    for name in needed:
        for line in library[name]:
            if line.lower().startswith("x"):
                called = line.split()[-1]
                if called not in library:
                    fail(f"{name} calls {called}, which the kit netlist does not hold")
                if called not in needed:
                    needed.append(called)

    # The BSIM-CMG device takes its width from nfin and has no W parameter, and ngspice names
    # an OSDI device with N, so each M line becomes an N line without W.
    deck = []
    for name in reversed(needed):
        for line in library[name]:
            if line.lower().startswith("m"):
                line = "N" + re.sub(r"\s[wW]=\S+", "", line)
            deck.append(line)
    return deck


def gate_levels(cell, library, supply):
    """Each gate net of the cell with the level that it must settle at: an NMOS gate is held
    high through a PMOS, and a PMOS gate low through an NMOS."""
    levels = {}
    for line in library[cell]:
        fields = line.split()
        if line.lower().startswith("m") and len(fields) > 5 and fields[2].upper() not in ("VDD", "VSS"):
            levels[fields[2].lower()] = supply if fields[5].lower().startswith("nmos") else 0.0
    if not levels:
        fail(f"{cell} has no transistor gate apart from the supplies")
    return levels


def measure(cell, library, work, supply, temperature):
    deck = cell_deck(cell, library)
    pins = SUBCKT.match(library[cell][0]).group(2).split()
    if sorted(pin.upper() for pin in pins) != ["VDD", "VSS"]:
        fail(f"{cell} has pins {' '.join(pins)}, not VDD and VSS")
    nodes = " ".join("vdd" if pin.upper() == "VDD" else "0" for pin in pins)
    levels = gate_levels(cell, library, supply)

    # With Sparse 1.3, the default solver here, the operating point of DECAPx2_ASAP7_75t_SL was not
    # found and ngspice hung in its transient start, so KLU is used. The gates are checked to sit at
    # their tie levels before the capacitance is taken.
    path = work / f"{cell}.sp"
    path.write_text("\n".join([
        f"{cell} between VDD and VSS at {supply:g} V and {temperature:g} C",
        f".include {MODELS}",
        *deck,
        f".temp {temperature}",
        f"vdd vdd 0 dc {supply} ac 1",
        f"xcell {nodes} {cell}",
        ".options klu",
        ".control",
        f"pre_osdi {OSDI}",
        "op",
        *[f"print v(xcell.{net})" for net in levels],
        f"ac lin 1 {FREQUENCY} {FREQUENCY}",
        f"let capacitance = -imag(i(vdd)) / (2 * pi * {FREQUENCY})",
        "print capacitance",
        ".endc",
        ".end",
        ""]))

    log = work / f"{cell}.log"
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    try:
        with open(log, "w") as file:
            result = subprocess.run(["ngspice", "-b", path.name], cwd=work, stdout=file, stderr=subprocess.STDOUT,
                                    env=environment, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        fail(f"{cell}: ngspice ran past {TIMEOUT} s, see {log}")
    text = log.read_text()
    if result.returncode != 0:
        fail(f"{cell}: ngspice stopped with exit code {result.returncode}, see {log}")
    for net, level in levels.items():
        found = re.findall(rf"^v\(xcell\.{re.escape(net)}\)\s*=\s*(\S+)\s*$", text, re.M)
        if len(found) != 1:
            fail(f"{cell}: no operating point for gate {net}, see {log}")
        if abs(float(found[0]) - level) > 0.05 * supply:
            fail(f"{cell}: gate {net} settled at {found[0]} V, not {level} V, see {log}")
    values = VALUE.findall(text)
    if len(values) != 1:
        fail(f"{cell}: ngspice gave no capacitance, see {log}")
    try:
        farad = float(values[0])
    except ValueError:
        fail(f"{cell}: capacitance '{values[0]}' is not a number, see {log}")
    if not math.isfinite(farad) or farad <= 0:
        fail(f"{cell}: capacitance {farad} is not a positive number, see {log}")
    return farad * 1e15


def read_counts(path, cells):
    counts = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 2 or not fields[1].isdigit():
                fail(f"{path}: line {number}: unparsed line: '{line}'")
            if fields[0] not in cells:
                fail(f"{path}: line {number}: unknown master {fields[0]}")
            counts[fields[0]] = counts.get(fields[0], 0) + int(fields[1])
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/decap", help="folder for the decks and ngspice logs")
    parser.add_argument("--cells-from", help="lines 'MASTER COUNT' of decap cells, to give their total")
    args = parser.parse_args()

    cells = [f"DECAPx{size}_ASAP7_75t_{flavour}" for flavour in FLAVOURS for size in SIZES]
    counts = read_counts(args.cells_from, cells) if args.cells_from else None
    if shutil.which("ngspice") is None:
        fail("ngspice not found")
    for path in [MODELS, OSDI]:
        if not path.is_file():
            fail(f"{path} not found")
    work = pathlib.Path(os.path.abspath(args.work))
    work.mkdir(parents=True, exist_ok=True)

    capacitance = {}
    for flavour in FLAVOURS:
        supply, temperature = corner(flavour)
        netlist = KIT / "netlist" / f"asap7sc7p5t_28_{flavour}.sp"
        library = subcircuits(netlist)
        print(f"decap_capacitance: {netlist.name}, {MODELS.name}, VDD {supply:g} V, {temperature:g} C, "
              f"AC at {FREQUENCY / 1e9:g} GHz")
        for size in SIZES:
            cell = f"DECAPx{size}_ASAP7_75t_{flavour}"
            capacitance[cell] = measure(cell, library, work, supply, temperature)
            print(f"{cell} {capacitance[cell]:.2f} fF")

    if counts is not None:
        total = 0.0
        for cell, count in sorted(counts.items()):
            total += count * capacitance[cell]
            print(f"{cell} {count} cells {count * capacitance[cell] / 1000:.3f} pF")
        print(f"total {sum(counts.values())} decap cells {total / 1000:.3f} pF")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"decap_capacitance: FAIL could not run: {error!r}")
        sys.exit(1)
