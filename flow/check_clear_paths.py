"""Holds the flops at the output ports and at clock-domain crossings to a RESET_B tied high.

Run as: openroad -no_splash -python -exit flow/check_clear_paths.py NETLIST.v|DATABASE.odb [--results FILE] [--perturb FILE]

flow/check_clear_paths_bad.json is the bad input, and so is a netlist of the RTL before its flops at
the ports and crossings lost their clears.
"""

import argparse
import json
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import driver_port  # noqa: E402

TOP = "sulawesi_ctr"
MEMORIES = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
BUFFERS = ("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")


def load(path):
    if path.endswith(".odb"):
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        return db.getChip().getBlock()
    platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
    sram = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram"
    tech = Tech()
    tech.readLef(f"{platform}/lef/sg13g2_tech.lef")
    tech.readLef(f"{platform}/lef/sg13g2_stdcell.lef")
    for memory in MEMORIES:
        tech.readLef(f"{sram}/lef/{memory}.lef")
    design = Design(tech)
    design.readVerilog(path)
    design.link(TOP)
    # the block lives only as long as these objects
    load.keep = (tech, design)
    return design.getBlock()


def is_flop(inst):
    return inst.getMaster().getName().startswith(("sg13g2_dfrbp", "sg13g2_sdfrbp"))


def driver(net):
    if net is None:
        return None
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def through_buffers(net):
    """The driving pin behind buffers and inverters."""
    source = driver(net)
    while source is not None and source.getInst().getMaster().getName().startswith(BUFFERS):
        source = driver(source.getInst().findITerm("A").getNet())
    return source


def clock_of(inst, clocks):
    pin = "A_CLK" if inst.getMaster().isBlock() else "CLK"
    net = inst.findITerm(pin).getNet()
    return driver_port(net, clocks) if net is not None else None


def readers(block):
    """Data pins that a clock captures: flop D, clock gate enables and memory inputs."""
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_flop(inst):
            yield inst, inst.findITerm("D")
        elif master.getName().startswith("sg13g2_slgcp"):
            yield inst, inst.findITerm("GATE")
        elif master.isBlock():
            for iterm in inst.getITerms():
                if iterm.isInputSignal() and iterm.getMTerm().getName() != "A_CLK":
                    yield inst, iterm


def source_flops(net):
    """The flops whose outputs reach a net through combinational logic."""
    found, frontier, seen = set(), [net], set()
    while frontier:
        net = frontier.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        source = driver(net)
        if source is None:
            continue
        inst = source.getInst()
        if is_flop(inst):
            found.add(inst)
        elif not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("sg13g2_slgcp"):
            frontier.extend(iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal())
    return found


def perturb(block, path):
    """Clears from a reset port on the flops behind some output ports, to show that the check fails on them."""
    change = json.load(open(path))
    reset = block.findBTerm(change["clear_from"]).getNet()
    for port in change["ports"]:
        flop = through_buffers(block.findBTerm(port).getNet()).getInst()
        flop.findITerm("RESET_B").disconnect()
        flop.findITerm("RESET_B").connect(reset)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--results")
    parser.add_argument("--perturb")
    args = parser.parse_args()

    block = load(args.netlist) if os.path.isfile(args.netlist) else None
    flops = sum(1 for inst in block.getInsts() if is_flop(inst)) if block else 0
    if not flops:
        finish(args.results, False, f"no flops in {args.netlist}")
    if args.perturb:
        perturb(block, args.perturb)
    clocks = {}

    # Flops behind the output ports. The scan outputs are left out because
    # they carry the chains only in shift mode, where scan_mode holds every
    # clear off.
    at_ports = {}
    for bterm in block.getBTerms():
        if bterm.getIoType() == "OUTPUT" and not bterm.getName().startswith("scan_out"):
            source = through_buffers(bterm.getNet())
            if source is not None and is_flop(source.getInst()):
                at_ports.setdefault(source.getInst().getName(), []).append(bterm.getName())

    # flops read in the other clock domain
    crossing = {}
    for reader, pin in readers(block):
        domain = clock_of(reader, clocks)
        for flop in source_flops(pin.getNet()):
            if clock_of(flop, clocks) != domain:
                crossing.setdefault(flop.getName(), set()).add(f"{reader.getName()}/{pin.getMTerm().getName()} on {domain}")

    cleared = []
    for name in sorted(set(at_ports) | set(crossing)):
        reset = through_buffers(block.findInst(name).findITerm("RESET_B").getNet())
        if reset is None or not reset.getInst().getMaster().getName().startswith("sg13g2_tiehi"):
            reasons = [f"drives {', '.join(sorted(at_ports[name]))}"] if name in at_ports else []
            if name in crossing:
                reasons.append(f"read by {len(crossing[name])} pins of the other clock, e.g. {sorted(crossing[name])[0]}")
            cleared.append(name)
            print(f"FAIL {name} ({clock_of(block.findInst(name), clocks)}) has a clear: {'; '.join(reasons)}")

    finish(args.results, not cleared, f"of {flops} flops, {len(at_ports)} at output ports and {len(crossing)} "
                                       f"read across clocks, {len(cleared)} of them with an asynchronous clear")


def finish(results, passed, detail):
    line = f"{'pass' if passed else 'FAIL'} clear paths: {detail}"
    print(line)
    if results:
        with open(results, "a") as file:
            file.write(line + "\n")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
