"""Holds a placed database and the flow settings to the floorplan and scan targets.

Run as: openroad -no_splash -python -exit flow/check_floorplan.py DATABASE [--perturb FILE]
"""

import argparse
import json
import re
import sys

import odb

TARGET_UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.015
TARGET_CHANNEL = 100.0
CHANNEL_TOLERANCE = 10.0
ORIENTATIONS = {"R0", "MX"}
CHAINS = {"clk_core": 7, "clk_axi": 1}
TOP_SIGNAL_LAYER = "Metal5"
CHIP_LAYER = "TopMetal2"
SIDES = [
    (r"adc_|clk_core$|rst_core_n$", "west"),
    (r"eq_", "north"),
    (r"rs_", "east"),
    (r"s_axi_|clk_axi$|rst_axi_n$|scan_", "south"),
]
SURVIVOR = "RM_IHPSG13_1P_256x32_c2_bm_bist"
STORE = "RM_IHPSG13_1P_256x48_c2_bm_bist"
DEINTERLEAVER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
READ_REGISTER_REACH = 25.0

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"set (\w+) (\S+)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def perturb(block, settings, path):
    """Apply a deliberate fault, to show that the check fails on it."""
    changes = json.load(open(path))
    settings.update(changes.get("settings", {}))
    units = block.getDbUnitsPerMicron()
    for name, change in changes.get("instances", {}).items():
        inst = block.findInst(name) or instances_of(block, name)[change.get("index", 0)]
        status = inst.getPlacementStatus()
        inst.setPlacementStatus("PLACED")
        if "orient" in change:
            inst.setOrient(change["orient"])
        if "move_um" in change:
            x, y = inst.getLocation()
            inst.setLocation(x + round(change["move_um"][0] * units), y + round(change["move_um"][1] * units))
        inst.setPlacementStatus(status)
    for name, (dx, dy) in changes.get("ports", {}).items():
        bterm = block.findBTerm(name)
        for pin in list(bterm.getBPins()):
            shapes = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in pin.getBoxes()]
            odb.dbBPin.destroy(pin)
            moved = odb.dbBPin.create(bterm)
            for layer, x1, y1, x2, y2 in shapes:
                odb.dbBox.create(moved, layer, x1 + round(dx * units), y1 + round(dy * units),
                                 x2 + round(dx * units), y2 + round(dy * units))
            moved.setPlacementStatus("PLACED")


def instances_of(block, master):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == master), key=lambda inst: inst.getName())


def box_um(box, units):
    return [box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units]


def check_settings(settings):
    check(abs(float(settings["core_utilization"]) - TARGET_UTILIZATION) < 1e-6,
          f"settings: core_utilization {settings['core_utilization']} is not {TARGET_UTILIZATION}")
    check(abs(float(settings["channel_width"]) - TARGET_CHANNEL) <= CHANNEL_TOLERANCE,
          f"settings: channel_width {settings['channel_width']} is not {TARGET_CHANNEL} um")
    check(int(settings["core_chains"]) == CHAINS["clk_core"] and int(settings["axi_chains"]) == CHAINS["clk_axi"],
          f"settings: {settings['core_chains']} core and {settings['axi_chains']} axi chains")
    check(settings["routing_layers"].split("-")[-1] == TOP_SIGNAL_LAYER,
          f"settings: signals route on {settings['routing_layers']}, above {TOP_SIGNAL_LAYER}")


def standard_cell_utilization(block, halo, units):
    """Standard cells without fill and taps, over the core less the macros and their halos."""
    core = box_um(block.getCoreArea(), units)
    cells = 0.0
    blocked = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            box = box_um(inst.getBBox(), units)
            left, bottom = max(core[0], box[0] - halo), max(core[1], box[1] - halo)
            right, top = min(core[2], box[2] + halo), min(core[3], box[3] + halo)
            blocked += max(0.0, right - left) * max(0.0, top - bottom)
        elif master.getType() not in ("CORE_SPACER", "CORE_WELLTAP"):
            cells += master.getWidth() * master.getHeight() / units**2
    free = (core[2] - core[0]) * (core[3] - core[1]) - blocked
    return cells / free


def check_utilization(block, halo, units):
    utilization = standard_cell_utilization(block, halo, units)
    check(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"standard-cell utilization {utilization:.3f}, target {TARGET_UTILIZATION} +/- {UTILIZATION_TOLERANCE}")
    return utilization


def check_macros(block, halo, units):
    survivor = instances_of(block, SURVIVOR)
    store = instances_of(block, STORE)
    deinterleaver = instances_of(block, DEINTERLEAVER)
    if not check((len(survivor), len(store), len(deinterleaver)) == (3, 1, 2), "expected 3 + 1 + 2 memories"):
        return None

    for inst in survivor + store + deinterleaver:
        check(inst.getOrient() in ORIENTATIONS, f"{inst.getName()}: orientation {inst.getOrient()}")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{inst.getName()}: not fixed")
        inst_halo = inst.getHalo()
        check(inst_halo is not None and min(inst_halo.xMin(), inst_halo.yMin(), inst_halo.xMax(), inst_halo.yMax()) >= round(halo * units),
              f"{inst.getName()}: no halo of {halo} um")
        box = box_um(inst.getBBox(), units)
        for row in block.getRows():
            rows = box_um(row.getBBox(), units)
            if rows[0] < box[2] + halo and box[0] - halo < rows[2] and rows[1] < box[3] + halo and box[1] - halo < rows[3]:
                check(False, f"{inst.getName()}: row {row.getName()} inside its halo")
                break

    # facing pairs: lower macro mirrored (pins up), upper upright (pins down)
    pairs = [("decoder west", survivor[0], survivor[1]), ("decoder east", survivor[2], store[0]),
             ("deinterleaver", deinterleaver[0], deinterleaver[1])]
    channels = {}
    for name, lower, upper in pairs:
        low, high = box_um(lower.getBBox(), units), box_um(upper.getBBox(), units)
        check(lower.getOrient() == "MX" and upper.getOrient() == "R0", f"{name} pair: pins do not face each other")
        width = high[1] - low[3]
        check(abs(width - TARGET_CHANNEL) <= CHANNEL_TOLERANCE, f"{name} channel {width:.1f} um, target {TARGET_CHANNEL}")
        check(high[0] < low[2] and low[0] < high[2], f"{name} pair does not overlap in x")
        channels[name] = (max(low[0], high[0]), low[3], min(low[2], high[2]), high[1])
    west, east = channels["decoder west"], channels["decoder east"]
    check(abs(west[1] - east[1]) < 0.01 and abs(west[3] - east[3]) < 0.01, "decoder pairs do not share one channel")

    # the decoder channel opens west: no macro west of it across its height
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = box_um(inst.getBBox(), units)
            if box[2] <= west[0] and box[1] < west[3] and west[1] < box[3]:
                check(False, f"{inst.getName()} closes the decoder channel's west mouth")
    return channels


def side_of(bterm, die, units):
    box = box_um(bterm.getBBox(), units)
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distances, key=distances.get), box


def check_pins(block, channels, units):
    die = box_um(block.getDieArea(), units)
    north = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        expected = next((side for pattern, side in SIDES if re.match(pattern, name)), None)
        if not check(expected is not None, f"port {name}: no interface side"):
            continue
        side, box = side_of(bterm, die, units)
        check(side == expected, f"port {name} on the {side} edge, expected {expected}")
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                layer = shape.getTechLayer()
                check(layer.getRoutingLevel() <= routing_level(block, TOP_SIGNAL_LAYER),
                      f"port {name} on {layer.getName()}")
        if side == "north":
            north.setdefault(name.split("_")[1], []).append((box[0] + box[2]) / 2)
        if name.startswith("rs_") and channels:
            channel = channels["deinterleaver"]
            check(channel[1] <= box[1] and box[3] <= channel[3], f"port {name} is not at the deinterleaver channel")
    if channels and {"smp", "sym", "err"} <= north.keys():
        decoder_west = channels["decoder west"][0]
        check(max(north["smp"]) < min(north["sym"] + north["err"]), "eq_smp_ pins are not west of eq_sym_ and eq_err_")
        check(max(north["sym"] + north["err"]) < decoder_west, "eq_sym_ and eq_err_ pins are not west of the decoder memories")


def routing_level(block, name):
    return block.getTech().findLayer(name).getRoutingLevel()


def check_layers(block):
    top = routing_level(block, TOP_SIGNAL_LAYER)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getBlockVia()
                        layer = via.getTopLayer()
                    else:
                        layer = shape.getTechLayer()
                    if layer.getName() == CHIP_LAYER:
                        check(False, f"{net.getName()}: supply shapes on {CHIP_LAYER}")
                        break
            continue
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while decoder.next() != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    check(False, f"{net.getName()}: routed on {layer.getName()}")
                    break


def driver_port(net, cache):
    """The clock port behind a net, through clock gates, buffers and inverters."""
    name = net.getName()
    if name in cache:
        return cache[name]
    cache[name] = None
    port = next((bterm.getName() for bterm in net.getBTerms()), None)
    if port is None:
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                for pin in ("CLK", "A"):
                    source = iterm.getInst().findITerm(pin)
                    if source is not None and source.getNet() is not None:
                        port = driver_port(source.getNet(), cache)
                        break
    cache[name] = port
    return port


def next_in_chain(net, port_name):
    """The flop whose scan input the net reaches through buffers, or the port name at the chain's end."""
    frontier, seen = [net], set()
    while frontier:
        net = frontier.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        if any(bterm.getName() == port_name for bterm in net.getBTerms()):
            return port_name
        for iterm in net.getITerms():
            pin, inst = iterm.getMTerm().getName(), iterm.getInst()
            if pin == "SCD":
                return inst
            if pin == "A" and inst.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_dlygate")):
                frontier.append(inst.findITerm("X").getNet())
    return None


def check_chains(block):
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")}
    clocks = {}
    seen = set()
    lengths = {}
    for index in range(sum(CHAINS.values())):
        port_in, port_out = block.findBTerm(f"scan_in[{index}]"), block.findBTerm(f"scan_out[{index}]")
        if not check(port_in is not None and port_out is not None, f"chain {index}: no scan ports"):
            continue
        chain = []
        hop = next_in_chain(port_in.getNet(), port_out.getName())
        while hop != port_out.getName():
            if hop is None or len(chain) > len(scan_flops):
                check(False, f"chain {index} does not reach scan_out[{index}]")
                break
            chain.append(hop)
            hop = next_in_chain(hop.findITerm("Q").getNet(), port_out.getName())
        domains = {driver_port(inst.findITerm("CLK").getNet(), clocks) for inst in chain}
        expected = "clk_core" if index < CHAINS["clk_core"] else "clk_axi"
        check(domains == {expected}, f"chain {index}: clocks {sorted(map(str, domains))}, expected {expected}")
        lengths[index] = len(chain)
        seen.update(inst.getName() for inst in chain)
    check(seen == scan_flops, f"{len(scan_flops - seen)} scan flops on no chain")
    core = [lengths[index] for index in range(CHAINS["clk_core"]) if index in lengths]
    check(len(core) == CHAINS["clk_core"] and max(core) - min(core) <= 1, f"core chains unbalanced: {core}")
    return lengths


def check_read_registers(block, units):
    """Every register that a memory's read data drives lies within reach of its pin."""
    distances = []
    for macro in block.getInsts():
        if not macro.getMaster().isBlock():
            continue
        for iterm in macro.getITerms():
            if not iterm.getMTerm().getName().startswith("A_DOUT") or iterm.getNet() is None:
                continue
            pin = iterm.getBBox()
            for sink in iterm.getNet().getITerms():
                if not sink.isInputSignal() or not sink.getInst().getMaster().isSequential():
                    continue
                box = sink.getInst().getBBox()
                distance = (abs((box.xMin() + box.xMax() - pin.xMin() - pin.xMax()) / 2)
                            + abs((box.yMin() + box.yMax() - pin.yMin() - pin.yMax()) / 2)) / units
                distances.append((distance, sink.getInst().getName()))
    far = [entry for entry in distances if entry[0] > READ_REGISTER_REACH]
    if check(distances, "no register takes a memory's read data"):
        worst = max(distances)
        check(not far, f"{len(far)} of {len(distances)} read-data registers lie over {READ_REGISTER_REACH:.0f} um "
                       f"from their memory pin, the furthest {worst[1]} at {worst[0]:.1f} um")
    return distances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--perturb")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    settings = read_settings(args.settings)
    if args.perturb:
        perturb(block, settings, args.perturb)
    halo = float(settings["macro_halo"])

    check_settings(settings)
    utilization = check_utilization(block, halo, units)
    channels = check_macros(block, halo, units)
    check_pins(block, channels, units)
    check_layers(block)
    lengths = check_chains(block)
    distances = check_read_registers(block, units)

    print(f"standard-cell utilization {100 * utilization:.1f}%")
    if channels:
        print("channels " + ", ".join(f"{name} {box[3] - box[1]:.1f} um" for name, box in channels.items()))
    if distances:
        print(f"read-data registers {len(distances)}, furthest {max(distances)[0]:.1f} um from its pin")
    print("chains " + " ".join(f"{index}:{length}" for index, length in sorted(lengths.items())))
    for message in failures:
        print("FAIL " + message)
    print("floorplan check " + ("failed" if failures else "passed"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
