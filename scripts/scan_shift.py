import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBRARIES = ["AO_{vt}_SS_nldm_211120", "INVBUF_{vt}_SS_nldm_220122", "OA_{vt}_SS_nldm_211120",
             "SIMPLE_{vt}_SS_nldm_211120", "SEQ_{vt}_SS_nldm_220123"]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def fail(text):
    print(f"scan_shift: FAIL {text}")
    sys.exit(1)


def run(command, log, timeout):
    started = time.time()
    with open(log, "w") as file:
        try:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"{command[0]} stopped with exit code {result.returncode}, see {log}")
    return time.time() - started


def write_netlist(args):
    """Run inside openroad -python: write the database, after an optional edit, as Verilog."""
    from openroad import Design, Tech
    import odb

    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)
    if args.edit:
        if args.edit.endswith(".tcl"):
            design.evalTclString(f"source {args.edit}")
        else:
            with open(args.edit) as file:
                exec(compile(file.read(), args.edit, "exec"),
                     {"block": design.getBlock(), "db": design.getDb(), "odb": odb, "design": design})
        print(f"scan_shift: applied {args.edit}")
    design.evalTclString(f"write_verilog {args.netlist}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", help="database to write the netlist from")
    parser.add_argument("--netlist", help="netlist to simulate; written from --database when that is given")
    parser.add_argument("--chains", required=True, help="chain description (3_2_chains.json or check_chains.py --write)")
    parser.add_argument("--work", required=True, help="folder for the netlist, models and simulator build")
    parser.add_argument("--edit", help="Tcl or Python edit applied to the database before the netlist is written")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--write-netlist", action="store_true", help=argparse.SUPPRESS)
    args = parser.parse_args()
    if args.write_netlist:
        write_netlist(args)
        return

    started = time.time()
    work = pathlib.Path(os.path.abspath(args.work))
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    tools = ["yosys", "verilator", "make", os.environ.get("CXX", "g++")]
    if args.database:
        tools.append("openroad")
    for tool in tools:
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed or not on PATH")

    # chains
    try:
        chains = json.loads(pathlib.Path(args.chains).read_text())["chains"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the chain description {args.chains}: {error}")
    chains.sort(key=lambda entry: entry["chain"])
    if [entry["chain"] for entry in chains] != list(range(12)):
        fail(f"{args.chains} does not describe chains 0 to 11")

    # netlist
    if args.database:
        netlist = work / "netlist.v"
        run(["openroad", "-no_splash", "-threads", str(args.threads), "-python", "-exit", __file__,
             "--write-netlist", "--database", args.database, "--netlist", str(netlist), "--chains", args.chains,
             "--work", str(work)] + (["--edit", args.edit] if args.edit else []),
            work / "netlist.log", args.timeout)
    elif args.netlist:
        netlist = pathlib.Path(os.path.abspath(args.netlist))
    else:
        fail("give --database or --netlist")
    try:
        text = netlist.read_text()
    except OSError as error:
        fail(f"cannot read the netlist {netlist}: {error}")
    if not re.search(r"^module fmi\s*\(", text, re.M) or not re.search(r"^endmodule", text, re.M):
        fail(f"{netlist} holds no complete module fmi")
    used = {}
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
            used.setdefault(match.group(1), line.rstrip().endswith("();"))
    if not used:
        fail(f"{netlist} instantiates no cell")

    # cell models from the kit's Liberty, except clock gates and macros, which the repository models
    libraries = []
    for vt in ("LVT", "SLVT"):
        for pattern in LIBRARIES:
            name = "asap7sc7p5t_" + pattern.format(vt=vt)
            packed = PLATFORM / "lib" / "NLDM" / f"{name}.lib.gz"
            plain = PLATFORM / "lib" / "NLDM" / f"{name}.lib"
            if plain.is_file():
                libraries.append(str(plain))
            elif packed.is_file():
                target = work / f"{name}.lib"
                subprocess.run(f"gzip -dc {packed} > {target}", shell=True, check=True)
                libraries.append(str(target))
            else:
                fail(f"the kit has no {name}")
    cells = work / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {' '.join(libraries)}; write_verilog -noattr {cells}"],
        work / "cells.log", args.timeout)
    own = sorted((ROOT / "rtl" / "cell_models").glob("*.sv")) + sorted((ROOT / "rtl" / "macro_models").glob("*.sv"))
    defined = set(re.findall(r"^module\s+(\w+)", cells.read_text(), re.M))
    for path in own:
        defined |= set(re.findall(r"^module\s+(\w+)", path.read_text(), re.M))

    # Clock gates of other sizes take the ICGx1 model under their own name, and cells with
    # no signal pins (taps) get an empty module.
    extra = []
    gate_model = (ROOT / "rtl" / "cell_models" / "ICGx1_ASAP7_75t_L.sv").read_text()
    for master, empty in sorted(used.items()):
        if master == "fmi" or master in defined:
            continue
        if master.startswith("ICGx"):
            extra.append(gate_model.replace("module ICGx1_ASAP7_75t_L", f"module {master}"))
        elif empty and PHYSICAL_ONLY.match(master):
            extra.append(f"module {master};\nendmodule\n")
        else:
            fail(f"no simulation model for {master}")
    (work / "extra_cells.sv").write_text("\n".join(extra))

    # expected chains
    lengths = [int(entry["length"]) for entry in chains]
    inverts = [int(entry["inversions"]) % 2 for entry in chains]
    (work / "scan_chains.svh").write_text(
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int LONGEST = {max(lengths)};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n"
        f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{', '.join(map(str, inverts))}}};\n")
    latches = sum(len(entry.get("latches", [])) for entry in chains)
    print(f"scan_shift: {netlist}, {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {latches} lockup latches")

    # build and run
    bench = ROOT / "tb" / "scan" / "fmi_scan_tb.sv"
    build = run(["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "fmi_scan_tb",
                 "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                 "-Wno-COMBDLY", "-Wno-LATCH", "-Wno-NOLATCH", "--x-assign", "unique", "--x-initial", "unique",
                 "-CFLAGS", "-O1", "--Mdir", str(work / "obj"), f"-I{work}",
                 str(cells), str(work / "extra_cells.sv")] + [str(path) for path in own] + [str(netlist), str(bench)],
                work / "build.log", args.timeout)
    simulate = run([str(work / "obj" / "Vfmi_scan_tb"), "+verilator+rand+reset+2"], work / "run.log", args.timeout)
    lines = (work / "run.log").read_text().splitlines()
    for line in lines:
        if line.startswith("scan_shift:"):
            print(line)
    print(f"scan_shift: build {build:.0f} s, simulation {simulate:.0f} s, total {time.time() - started:.0f} s")
    if not any(line.startswith("scan_shift: PASS") for line in lines) or any("FAIL" in line for line in lines):
        fail(f"the shift simulation did not pass, see {work / 'run.log'}")


if __name__ == "__main__":
    main()
