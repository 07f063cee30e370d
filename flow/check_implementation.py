"""Holds a database to the targets that sign-off does not measure.

Run from the repository root as:
  openroad -no_splash -python -exit flow/check_implementation.py DATABASE
      [--spef-slow FILE --spef-fast FILE] [--bench-log LOG] [--results FILE] [--perturb FILE]

flow/check_implementation_bad.json is the bad input: every judged check must fail on it.
flow/check_implementation_setup_bad.json fails the revision B budget on its setup count alone.
"""

import argparse
import json
import os
import re
import subprocess
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_settings, standard_cell_utilization  # noqa: E402

TARGET_UTILIZATION = 0.56
HOLD_BUFFER_SHARE = 0.08
HOLD_BUFFER = re.compile(r"hold\d+")
CLOCKS = ("clk_core", "clk_axi")
BALANCE_NS = 0.100
INSERTION_NS = 1.5
SKEW_NS = 0.25
CLOCK_CELLS = 10
ECO_BUDGET = 1500
CARRIER_LIMIT = 16
ERROR_LATENCY = 13
SAMPLE_CYCLE = 20
LOGS = "build/implementation_checks"

results = []


def report(name, passed, detail):
    status = "report" if passed is None else "pass" if passed else "FAIL"
    results.append(f"{status} {name}: {detail}")
    print(results[-1])


def area(master, units):
    return master.getWidth() * master.getHeight() / units**2


def check_area(block, units, settings, perturbation):
    extra = perturbation.get("hold_buffers")
    if extra:
        master = block.getDataBase().findMaster(extra["master"])
        for index in range(extra["count"]):
            odb.dbInst.create(block, master, f"hold{900000 + index}")

    cells = macros = hold = 0.0
    hold_count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += area(master, units)
        elif master.getType() not in ("CORE_SPACER", "CORE_WELLTAP"):
            cells += area(master, units)
            if HOLD_BUFFER.fullmatch(inst.getName()):
                hold += area(master, units)
                hold_count += 1
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / units**2

    utilization = standard_cell_utilization(block, float(settings["macro_halo"]), units)
    report("utilization", None,
           f"standard cells {100 * utilization:.1f}% of the core less macros and halos (target {100 * TARGET_UTILIZATION:.0f}%, "
           f"judged at placement by the floorplan check), cells and macros {100 * (cells + macros) / core_area:.1f}% of the core")
    report("hold buffers", hold <= HOLD_BUFFER_SHARE * cells,
           f"{hold_count} cells, {hold:.0f} um2, {100 * hold / cells:.2f}% of {cells:.0f} um2 of standard cells, "
           f"limit {100 * HOLD_BUFFER_SHARE:.0f}%")


def clock_network(block, port):
    """Buffers of the tree below a clock port, the clock pins that no buffer drives, and the clock cells above each register."""
    buffers = 0
    unbuffered = []
    register_cells = []
    frontier = [(block.findBTerm(port).getNet(), False, 0)]
    seen = set()
    while frontier:
        net, buffered, cells = frontier.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if pin == "A" and master.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")):
                buffers += 1
                frontier.append((next(out for out in inst.getITerms() if out.isOutputSignal()).getNet(), True, cells + 1))
            elif pin == "CLK" and master.startswith("sg13g2_slgcp"):
                frontier.append((inst.findITerm("GCLK").getNet(), buffered, cells + 1))
            elif pin in ("CLK", "A_CLK"):
                if not buffered:
                    unbuffered.append(inst.getName())
                if pin == "CLK":
                    register_cells.append(cells)
    return buffers, unbuffered, register_cells


def run_timing(args, perturbation):
    os.makedirs(LOGS, exist_ok=True)
    sessions = {}
    for corner in ("slow", "fast"):
        environment = dict(os.environ, CORNER=corner, DATABASE=args.database,
                           SPEF=getattr(args, f"spef_{corner}") or "", **perturbation.get("timing", {}))
        log = open(f"{LOGS}/timing_{corner}.log", "w")
        sessions[corner] = subprocess.Popen(["openroad", "-no_splash", "-exit", "flow/implementation_timing.tcl"],
                                            stdout=log, stderr=subprocess.STDOUT, env=environment)
    figures = {}
    for corner, session in sessions.items():
        if session.wait() != 0:
            report(f"timing session {corner}", False, f"openroad stopped, see {LOGS}/timing_{corner}.log")
            continue
        for line in open(f"{LOGS}/timing_{corner}.log"):
            fields = line.split()
            if fields[:1] == ["figure"]:
                figures.setdefault(corner, []).append(fields[2:])
    return figures


def check_clocks(block, figures):
    failures = []
    for port in CLOCKS:
        buffers, unbuffered, _ = clock_network(block, port)
        print(f"{port}: {buffers} buffers in the tree, {len(unbuffered)} clock pins on no buffer")
        if not buffers or unbuffered:
            failures.append(f"{port} has no clock tree ({len(unbuffered)} clock pins on no buffer)")
    for corner in ("slow", "fast"):
        means = {}
        for fields in figures.get(corner, []):
            if fields[0] in CLOCKS and fields[1] == "ideal":
                failures.append(f"{fields[0]} is ideal at the {corner} corner")
            elif fields[0] in CLOCKS and fields[1] == "registers":
                count, low, high, mean = int(fields[2]), *map(float, fields[3:6])
                means[fields[0]] = mean
                print(f"{corner} {fields[0]}: {count} registers, insertion {low:.3f} to {high:.3f} ns, "
                      f"mean {mean:.3f}, skew {high - low:.3f}")
            elif fields[0] == "memory" and fields[2] == "unclocked":
                failures.append(f"{fields[1]} has no clock at the {corner} corner")
            elif fields[0] == "memory":
                clock_pin, mean = float(fields[3]), float(fields[7])
                print(f"{corner} {fields[1]} ({fields[2]}): clock pin {clock_pin:.3f} ns, "
                      f"{fields[4]} read registers at {fields[5]} to {fields[6]}, mean {mean:.3f}, "
                      f"the memory {mean - clock_pin:.3f} ns ahead")
        if set(means) != set(CLOCKS):
            failures.append(f"no register arrivals for {sorted(set(CLOCKS) - set(means))} at the {corner} corner")
            continue
        difference = means["clk_axi"] - means["clk_core"]
        print(f"{corner}: clk_axi mean insertion {1000 * difference:+.0f} ps against clk_core")
        if abs(difference) > BALANCE_NS:
            failures.append(f"clk_axi {1000 * difference:+.0f} ps from clk_core at the {corner} corner")
    report("clock trees", not failures,
           "; ".join(failures) or f"both trees built, clk_axi within {1000 * BALANCE_NS:.0f} ps of clk_core at both corners")


def check_insertion(block, figures, perturbation):
    chain = perturbation.get("clock_chain")
    if chain:
        master = block.getDataBase().findMaster(chain["master"])
        net = block.findBTerm(chain["port"]).getNet()
        for index in range(chain["count"]):
            inst = odb.dbInst.create(block, master, f"clock_chain{index}")
            output = odb.dbNet.create(block, f"clock_chain{index}")
            for load in [iterm for iterm in net.getITerms() if iterm.isInputSignal()]:
                load.disconnect()
                load.connect(output)
            inst.findITerm("A").connect(net)
            inst.findITerm("X").connect(output)
            net = output

    for port in CLOCKS:
        _, _, cells = clock_network(block, port)
        arrivals = next((fields[2:6] for fields in figures.get("slow", []) if fields[:2] == [port, "registers"]), None)
        if arrivals is None or len(cells) != int(arrivals[0]):
            report(f"{port} insertion", False,
                   f"{len(cells)} register clock pins below the port, "
                   f"{arrivals[0] if arrivals else 'no'} register arrivals at the slow corner")
            continue
        count, low, high, mean = int(arrivals[0]), *map(float, arrivals[1:])
        if port != "clk_core":
            report(f"{port} insertion", None,
                   f"mean {mean:.3f} ns over {count} register clock pins at the slow corner, skew {high - low:.3f} ns, "
                   f"{min(cells)} to {max(cells)} clock cells from the port to a register clock pin")
            continue
        report(f"{port} insertion", mean <= INSERTION_NS,
               f"mean {mean:.3f} ns over {count} register clock pins at the slow corner, limit {INSERTION_NS} ns")
        report(f"{port} clock cells", max(cells) <= CLOCK_CELLS,
               f"up to {max(cells)} buffers, inverters and clock gates from the port to a register clock pin, "
               f"limit {CLOCK_CELLS}")
        report(f"{port} skew", high - low <= SKEW_NS,
               f"{high - low:.3f} ns at the slow corner ({low:.3f} to {high:.3f} ns), limit {SKEW_NS} ns; "
               f"at least {min(cells)} clock cells to a register clock pin")


def check_budget(figures):
    counts = {}
    for corner in ("slow", "fast"):
        values = {fields[0]: int(fields[1]) for fields in figures.get(corner, []) if len(fields) == 2 and fields[1].isdigit()}
        for name in ("hold_under_20ps", "setup_under_20ps", "slew_0.7_to_1.0", "slew_over_1.0"):
            if name not in values:
                report("revision B budget", False, f"no {name} count at the {corner} corner")
                return
            counts[corner, name] = values[name]
    hold = counts["slow", "hold_under_20ps"] + counts["fast", "hold_under_20ps"]
    setup = counts["slow", "setup_under_20ps"] + counts["fast", "setup_under_20ps"]
    slew = sum(counts[corner, name] for corner in ("slow", "fast") for name in ("slew_0.7_to_1.0", "slew_over_1.0"))
    total = hold + setup + slew
    detail = ", ".join(f"{corner} {counts[corner, 'hold_under_20ps']} endpoints under 20 ps of hold slack, "
                       f"{counts[corner, 'setup_under_20ps']} under 20 ps of setup slack and "
                       f"{counts[corner, 'slew_0.7_to_1.0']} nets at 0.7 to 1.0 ns ({counts[corner, 'slew_over_1.0']} over 1.0)"
                       for corner in ("slow", "fast"))
    report("revision B budget", total < ECO_BUDGET, f"{total} in all, limit {ECO_BUDGET}: {detail}")


def check_latencies(path, perturbation):
    if not path or not os.path.isfile(path):
        report("loop latencies", False, f"no testbench log {path}")
        return
    log = open(path).read()
    for pattern, replacement in perturbation.get("bench_log", []):
        log = re.sub(pattern, replacement, log)
    error = re.search(r"^eq_err_ latency +(\S+)[^(]*\((\d+) symbols, (\d+) at another latency than (\d+)\)", log, re.M)
    carrier = re.search(r"^carrier loop latency +(\S+)[^(]*\((-?\d+) cycles from the first symbol, (-?\d+) from the pair", log, re.M)
    timing = re.search(r"^timing loop latency +(\S+)[^(]*\(.* in cycle (\d+)\)", log, re.M)
    if not (error and carrier and timing):
        report("loop latencies", False, f"{path} has no eq_err_, carrier or timing latency line")
        return
    error_ok = error[1] == "pass" and int(error[2]) > 0 and int(error[3]) == 0 and int(error[4]) == ERROR_LATENCY
    carrier_cycles = max(int(carrier[2]), int(carrier[3]))
    carrier_ok = carrier[1] == "pass" and 0 < carrier_cycles <= CARRIER_LIMIT
    # the bench prints the first eq_smp_ sample that used the new fractional
    # delay; the interface specification states it for the update in cycle 12
    sample_cycle = int(timing[2])
    timing_ok = timing[1] == "pass" and sample_cycle == SAMPLE_CYCLE + sample_cycle % 2
    report("loop latencies", error_ok and carrier_ok and timing_ok,
           f"LMS error {error[4]} cycles for {error[2]} symbols, {error[3]} others (stated {ERROR_LATENCY}); "
           f"carrier {carrier_cycles} cycles (at most {CARRIER_LIMIT}); timing: first eq_smp_ sample with the new "
           f"fractional delay in cycle {sample_cycle}, stated {SAMPLE_CYCLE} or {SAMPLE_CYCLE + 1} for the update in cycle 12")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--spef-slow")
    parser.add_argument("--spef-fast")
    parser.add_argument("--bench-log")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--results")
    parser.add_argument("--perturb")
    args = parser.parse_args()
    perturbation = json.load(open(args.perturb)) if args.perturb else {}

    missing = [path for path in (args.database, args.spef_slow, args.spef_fast) if path and not os.path.isfile(path)]
    if missing:
        report("implementation inputs", False, f"missing {', '.join(missing)}")
    if os.path.isfile(args.database):
        db = odb.dbDatabase.create()
        odb.read_db(db, args.database)
        block = db.getChip().getBlock()
        units = block.getDbUnitsPerMicron()

        figures = {} if missing else run_timing(args, perturbation)
        check_area(block, units, read_settings(args.settings), perturbation)
        check_clocks(block, figures)
        check_insertion(block, figures, perturbation)
        check_budget(figures)
    check_latencies(args.bench_log, perturbation)

    if args.results:
        with open(args.results, "a") as file:
            file.write("".join(line + "\n" for line in results))
    failed = [line for line in results if line.startswith("FAIL")]
    print(f"implementation check {'failed' if failed else 'passed'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
