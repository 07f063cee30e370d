#!/usr/bin/env python3
"""Scan shift simulation of a database's netlist through every chain.

Run as: tests/scan_shift/run.py DATABASE [--chains LISTING] [--perturb FILE]

The bad inputs are tests/scan_shift/swapped_links.json (two flops trade places, so only the order
is wrong) and tests/scan_shift/cut_link.json (one scan input tied low), each given to --perturb.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
CLOCKS = ["clk_core"] * 7 + ["clk_axi"]
THREADS = "4"


def run(command, log, **options):
    with open(log, "w") as file:
        result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, cwd=ROOT, **options)
    if result.returncode != 0:
        sys.exit(f"scan shift: {command[0]} failed (exit {result.returncode}), see {log}")


def verilog_name(name):
    plain = name.replace("\\", "")
    return plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else f"\\{plain} "


def read_chains(path):
    chains = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 3 or not fields[0].isdigit():
            sys.exit(f"scan shift: {path}:{number} is not a chain line")
        chains.append((int(fields[0]), fields[1], [verilog_name(field) for field in fields[2:]]))
    return chains


def scan_flops(text):
    pattern = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+ |[A-Za-z_][\w$]*)\s*\(", re.M)
    return [found.group(2) for found in pattern.finditer(text)]


def check_listing(chains, flops):
    failures = []
    if [index for index, _, _ in chains] != list(range(len(CLOCKS))):
        failures.append(f"chains {[index for index, _, _ in chains]}, expected 0 to {len(CLOCKS) - 1}")
    for index, clock, names in chains:
        if index < len(CLOCKS) and clock != CLOCKS[index]:
            failures.append(f"chain {index} on {clock}, expected {CLOCKS[index]}")
    listed = [name for _, _, names in chains for name in names]
    if len(set(listed)) != len(listed):
        failures.append(f"{len(listed) - len(set(listed))} flops listed twice")
    unknown = set(listed) - set(flops)
    if unknown:
        failures.append(f"{len(unknown)} listed flops are no scan flops of the netlist, e.g. {sorted(unknown)[0]}")
    missing = set(flops) - set(listed)
    if missing:
        failures.append(f"{len(missing)} scan flops of the netlist are on no chain, e.g. {sorted(missing)[0]}")
    core = [len(names) for index, clock, names in chains if clock == "clk_core"]
    if core and max(core) - min(core) > 1:
        failures.append(f"clk_core chains unbalanced: {core}")
    return failures


def instance_span(text, name):
    found = re.search(r"^\s*\w+\s+" + re.escape(name) + r"\s*\(", text, re.M)
    if found is None:
        sys.exit(f"scan shift: no instance {name} in the netlist")
    return found.start(), text.index(");", found.end()) + 2


def scan_input(text, name):
    start, end = instance_span(text, name)
    found = re.search(r"\.SCD\((\\\S+ |[^\s()]+)\)", text[start:end])
    return start + found.start(1), start + found.end(1)


def connect_scan_inputs(text, changes):
    """Each change is (flop, net); edits go from the end so that offsets stay valid."""
    edits = sorted(((*scan_input(text, name), net) for name, net in changes), reverse=True)
    for start, end, net in edits:
        text = text[:start] + net + text[end:]
    return text


def perturb(text, chains, path):
    """A deliberate fault in the netlist, to show that the check fails on it."""
    change = json.load(open(path))
    names = chains[change["chain"]][2]
    net = lambda name: text[slice(*scan_input(text, name))]
    if "swap" in change:
        # two flops trade places: their scan inputs are exchanged, and so are those of the flops after them
        first, second = change["swap"]
        pairs = [(names[first], names[second]), (names[first + 1], names[second + 1])]
        changes = [(one, net(other)) for a, b in pairs for one, other in ((a, b), (b, a))]
        return connect_scan_inputs(text, changes)
    return connect_scan_inputs(text, [(names[change["cut"]], "1'b0")])


def write_include(chains, path):
    lines = [f"localparam int CHAINS = {len(chains)};",
             f"localparam int FLOPS = {sum(len(names) for _, _, names in chains)};"]
    first, lengths = [], []
    for _, _, names in chains:
        first.append(sum(lengths))
        lengths.append(len(names))
    lines.append("localparam int FIRST [CHAINS] = '{" + ", ".join(map(str, first)) + "};")
    lines.append("localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};")
    lines.append("localparam bit ON_AXI [CHAINS] = '{" + ", ".join("1" if clock == "clk_axi" else "0" for _, clock, _ in chains) + "};")
    lines.append("wire [FLOPS-1:0] flop;")
    position = 0
    for _, _, names in chains:
        for name in names:
            lines.append(f"assign flop[{position}] = dut.{name}.Q;")
            position += 1
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--chains", help="chain listing; default reports/scan_chains.txt beside the database")
    parser.add_argument("--perturb")
    parser.add_argument("--build", default="build/scan_shift")
    args = parser.parse_args()
    started = time.time()

    database = Path(args.database).resolve()
    listing = Path(args.chains).resolve() if args.chains else database.parent / "reports" / "scan_chains.txt"
    build = (ROOT / args.build / (Path(args.perturb).stem if args.perturb else "good")).resolve()
    build.mkdir(parents=True, exist_ok=True)
    if not listing.is_file():
        sys.exit(f"scan shift: no chain listing {listing}")

    # netlist and cell models
    environment = dict(os.environ, DATABASE=str(database), NETLIST=str(build / "netlist.v"),
                       MODELS=str(build / "models.v"), TMPDIR="/tmp")
    run(["openroad", "-no_splash", "-exit", str(HERE / "write_netlist.tcl")], build / "netlist.log", env=environment)
    run(["yosys", "-q", "-c", str(HERE / "models.tcl")], build / "models.log", env=environment)

    text = (build / "netlist.v").read_text()
    chains = read_chains(listing)
    failures = check_listing(chains, scan_flops(text))
    for message in failures:
        print("FAIL " + message)
    if failures:
        sys.exit("scan shift: the chain listing does not match the netlist")
    if args.perturb:
        text = perturb(text, chains, args.perturb)
        (build / "netlist.v").write_text(text)
    write_include(chains, build / "chains.svh")
    print("chains " + " ".join(f"{index}:{clock}:{len(names)}" for index, clock, names in chains))

    # simulation
    run(["verilator", "--binary", "--timing", "-j", THREADS, "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "scan_shift_tb", "-Mdir", str(build / "obj"), "-I" + str(build),
         str(build / "models.v"), str(HERE / "sg13g2_slgcp_1.v"), str(build / "netlist.v"),
         str(HERE / "scan_shift_tb.sv")], build / "compile.log")
    run([str(build / "obj" / "Vscan_shift_tb")], build / "sim.log")

    log = (build / "sim.log").read_text()
    print("".join(line + "\n" for line in log.splitlines() if line.startswith(("pass ", "FAIL "))), end="")
    summary = re.search(r"^scan shift: (\d+) passed, (\d+) failed$", log, re.M)
    expected = 2 * len(chains) + 2
    ok = summary is not None and int(summary.group(2)) == 0 and int(summary.group(1)) == expected
    print(summary.group(0) if summary else "scan shift: no summary in " + str(build / "sim.log"))
    print(f"scan shift check {'passed' if ok else 'failed'} in {time.time() - started:.0f} s")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
