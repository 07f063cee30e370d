"""Holds revision B's database to the ECO targets that sign-off does not measure.

Run from the repository root as:
  openroad -no_splash -python -exit flow/check_revb.py REVISION_A.odb REVISION_B.odb [--results FILE] [--perturb FILE]

flow/check_revb_bad.json is the bad input: every check must fail on it.
"""

import argparse
import json
import math
import re
import sys

import odb

LARGEST_MOVE_UM = 5.0
HOLD_BUFFER_SHARE = 0.08
HOLD_BUFFER = re.compile(r"hold\d+")
ECO_BUDGET = 1500

results = []


def report(name, passed, detail):
    results.append(f"{'pass' if passed else 'FAIL'} {name}: {detail}")
    print(results[-1])


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def is_fill(inst):
    return inst.getMaster().getType() in ("CORE_SPACER", "CORE_WELLTAP")


def on_clock(inst):
    return any(iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK" for iterm in inst.getITerms())


def is_frozen(inst):
    master = inst.getMaster()
    return master.isSequential() or master.isBlock() or on_clock(inst)


def clock_pins(block):
    return {net.getName(): sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms())
            for net in block.getNets() if net.getSigType() == "CLOCK"}


def perturb(block, perturbation):
    """Damage the revision B database in memory, for the bad input."""
    units = block.getDbUnitsPerMicron()
    instances = [inst for inst in block.getInsts() if not is_fill(inst) and not inst.getMaster().isBlock()]
    moved = perturbation.get("move_um")
    if moved:
        inst = next(inst for inst in instances if not is_frozen(inst))
        x, y = inst.getLocation()
        inst.setLocation(x + int(moved * units), y)
    swap = perturbation.get("flop_master")
    if swap:
        flop = next(inst for inst in instances if inst.getMaster().isSequential() and inst.getMaster().getName() != swap)
        flop.swapMaster(block.getDataBase().findMaster(swap))
    extra = perturbation.get("hold_buffers")
    if extra:
        master = block.getDataBase().findMaster(extra["master"])
        for index in range(extra["count"]):
            odb.dbInst.create(block, master, f"hold{900000 + index}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("revision_a")
    parser.add_argument("revision_b")
    parser.add_argument("--results")
    parser.add_argument("--perturb")
    args = parser.parse_args()
    perturbation = json.load(open(args.perturb)) if args.perturb else {}

    start = read(args.revision_a)
    eco = read(args.revision_b)
    perturb(eco, perturbation)
    units = eco.getDbUnitsPerMicron()

    before = {inst.getName(): inst for inst in start.getInsts() if not is_fill(inst)}
    after = {inst.getName(): inst for inst in eco.getInsts() if not is_fill(inst)}
    added = [name for name in after if name not in before]
    removed = [name for name in before if name not in after]
    resized = [name for name in after if name in before
               and after[name].getMaster().getName() != before[name].getMaster().getName()]

    # largest move of a revision A cell
    largest, largest_name = 0.0, "none"
    for name, inst in after.items():
        if name not in before:
            continue
        (x, y), (old_x, old_y) = inst.getLocation(), before[name].getLocation()
        distance = math.hypot(x - old_x, y - old_y) / units
        if distance > largest:
            largest, largest_name = distance, name
    report("largest move", largest <= LARGEST_MOVE_UM,
           f"{largest:.2f} um ({largest_name}), limit {LARGEST_MOVE_UM:.0f} um")

    # flops, memories and the clock tree
    changed = []
    for name, inst in before.items():
        if not is_frozen(inst):
            continue
        new = after.get(name)
        if new is None:
            changed.append(f"{name} removed")
        elif new.getMaster().getName() != inst.getMaster().getName():
            changed.append(f"{name} {inst.getMaster().getName()} became {new.getMaster().getName()}")
        elif new.getLocation() != inst.getLocation() or new.getOrient() != inst.getOrient():
            changed.append(f"{name} moved")
    changed += [f"{name} added" for name in added if is_frozen(after[name])]
    old_clocks, new_clocks = clock_pins(start), clock_pins(eco)
    changed += [f"clock net {net} rewired" for net in sorted(set(old_clocks) | set(new_clocks))
                if old_clocks.get(net) != new_clocks.get(net)]
    frozen_count = sum(1 for inst in before.values() if is_frozen(inst))
    report("frozen cells", not changed,
           f"{len(changed)} changes to {frozen_count} flops, memories and clock-tree cells"
           + (": " + "; ".join(changed[:5]) if changed else ""))

    # hold buffers against standard-cell area
    cells = hold = 0.0
    hold_count = 0
    for name, inst in after.items():
        master = inst.getMaster()
        if master.isBlock():
            continue
        size = master.getWidth() * master.getHeight() / units**2
        cells += size
        if HOLD_BUFFER.fullmatch(name):
            hold += size
            hold_count += 1
    report("hold buffers", hold <= HOLD_BUFFER_SHARE * cells,
           f"{hold_count} cells, {hold:.0f} um2, {100 * hold / cells:.2f}% of {cells:.0f} um2 of standard cells, "
           f"limit {100 * HOLD_BUFFER_SHARE:.0f}%")

    # added and resized cells
    report("cells added and resized", len(added) + len(resized) <= ECO_BUDGET and not removed,
           f"{len(added)} added, {len(resized)} resized, {len(added) + len(resized)} in all, limit {ECO_BUDGET}; "
           f"{len(removed)} removed")

    if args.results:
        with open(args.results, "a") as file:
            file.write("".join(line + "\n" for line in results))
    failed = [line for line in results if line.startswith("FAIL")]
    print(f"revision B check {'failed' if failed else 'passed'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
