#!/usr/bin/env python3
"""Per-layer wire RC fitted to the extraction of a routed database.

Reads the routed DEF and a SPEF of it, sums each signal net's routed length
per layer and its vias, and fits the net's total capacitance and the sum of
its resistors to them by least squares. Writes set_layer_rc and set_wire_rc
lines for each corner, with the SPEF's capacitance scaled by the ratio of
that corner's scale to the SPEF's own.

Global routes run longer than the detailed ones, most of all on short nets,
whose guides span whole routing cells. Given the global-route estimate of
the same netlist (estimate_parasitics -global_routing -spef_file, written
with the unscaled fit), the per-layer values, which only that estimate
reads, are scaled to the extracted nets by least squares.
"""
import argparse
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
VIAS = ["Via1", "Via2", "Via3", "Via4"]


def routed_nets(path):
    """Length per layer (um) and vias per cut layer for every routed signal net."""
    nets = {}
    units = 1000.0
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match[1])
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for body in section.split("\n    - ")[1:]:
        name = body.split(None, 1)[0]
        if "+ ROUTED" not in body:
            continue
        length = dict.fromkeys(LAYERS, 0.0)
        vias = dict.fromkeys(VIAS, 0)
        for segment in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
            layer = segment.split()[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
            if "RECT" in segment:
                continue
            previous = None
            for x, y in points:
                if previous is not None:
                    x = previous[0] if x == "*" else float(x)
                    y = previous[1] if y == "*" else float(y)
                    length[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / units
                else:
                    x, y = float(x), float(y)
                previous = (x, y)
            via = re.search(r"\)\s+(Via\d)_", segment)
            if via:
                vias[via[1]] += 1
        nets[name.replace("\\", "")] = (length, vias, "+ USE CLOCK" in body)
    return nets


def spef_nets(path):
    """Total capacitance (fF) and resistor sum (ohm) of every net in the SPEF."""
    names, nets = {}, {}
    scale = 1.0
    ohms = 1.0
    net = None
    section = None
    for line in open(path):
        if line.startswith("*C_UNIT"):
            _, value, unit = line.split()
            scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit]
        elif line.startswith("*R_UNIT"):
            _, value, unit = line.split()
            ohms = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit]
        elif line.startswith("*D_NET"):
            _, index, total = line.split()
            net = names.get(index, index).replace("\\", "")
            nets[net] = [float(total) * scale, 0.0]
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith(("*CAP", "*CONN", "*END")):
            section = None
        elif section == "res" and net and line.strip():
            nets[net][1] += float(line.split()[3]) * ohms
        elif re.match(r"\*\d+ ", line) and not nets:
            index, name = line.split()
            names[index] = name
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef")
    parser.add_argument("--corners", default="slow=1.12,fast=0.88",
                        help="capacitance scale of each corner against the nominal rules")
    parser.add_argument("--min-length", type=float, default=20.0)
    parser.add_argument("--global-route", nargs=2, metavar=("ESTIMATE", "EXTRACTED"),
                        help="global-route estimate of a netlist and the extraction of its detailed routes, slow corner")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    routes = routed_nets(args.def_file)
    extracted = spef_nets(args.spef)
    rows, clock_rows, capacitance, resistance = [], [], [], []
    for name, (length, vias, clock) in routes.items():
        if name not in extracted or sum(length.values()) < args.min_length:
            continue
        row = [length[layer] for layer in LAYERS[1:]] + [vias[via] for via in VIAS]
        if clock:
            clock_rows.append(row)
            continue
        rows.append(row)
        capacitance.append(extracted[name][0])
        resistance.append(extracted[name][1])
    if len(rows) < 1000 or not clock_rows:
        sys.exit(f"only {len(rows)} signal and {len(clock_rows)} clock nets matched between {args.def_file} and {args.spef}")
    rows = numpy.array(rows)
    clock_rows = numpy.array(clock_rows)
    spef_scale = float(re.search(r"^\*C_UNIT (\S+) PF", open(args.spef).read(), re.M)[1])

    # capacitance from wire length alone, resistance from wires and cuts
    c_fit = numpy.linalg.lstsq(rows[:, :4], numpy.array(capacitance), rcond=None)[0] / spef_scale
    r_fit = numpy.linalg.lstsq(rows, numpy.array(resistance), rcond=None)[0]
    c_model = rows[:, :4] @ c_fit * spef_scale
    r_model = rows @ r_fit
    route_c = route_r = 1.0
    if args.global_route:
        estimated = spef_nets(args.global_route[0])
        routed = spef_nets(args.global_route[1])
        common = [name for name in estimated if name in routed]
        if len(common) < 1000:
            sys.exit(f"only {len(common)} nets in both {args.global_route[0]} and {args.global_route[1]}")
        # least squares, so the long nets that carry delay weigh most
        route_c, route_r = (sum(estimated[name][part] * routed[name][part] for name in common)
                            / sum(estimated[name][part] ** 2 for name in common) for part in (0, 1))
    lines = [
        f"# generated by flow/layer_rc.py from {args.def_file} and {args.spef}",
        f"# fitted on {len(rows)} signal nets: capacitance model/extracted {c_model.sum() / sum(capacitance):.3f}, "
        f"rms error {numpy.sqrt(numpy.mean((c_model - capacitance) ** 2)):.2f} fF; "
        f"resistance model/extracted {r_model.sum() / sum(resistance):.3f}",
        f"# global-route estimate scaled by {route_c:.3f} (capacitance) and {route_r:.3f} (resistance)",
    ]
    lines += [
        "# layer_rc CORNER ?SCENE?: the corner's values, for one scene or for every",
        "proc layer_rc {corner {scene \"\"}} {",
        "  set option [expr {$scene eq \"\" ? {} : [list -corner $scene]}]",
        "  switch $corner {",
    ]
    for corner, scale in (entry.split("=") for entry in args.corners.split(",")):
        scale = float(scale)
        lines.append(f"    {corner} {{")
        for index, layer in enumerate(LAYERS[1:]):
            lines.append(f"      set_layer_rc {{*}}$option -layer {layer} -resistance {r_fit[index] * route_r / 1e3:.5e} "
                         f"-capacitance {c_fit[index] * scale * route_c / 1e3:.5e}")
        for index, via in enumerate(VIAS):
            lines.append(f"      set_layer_rc {{*}}$option -via {via} -resistance {r_fit[4 + index] * route_r / 1e3:.5e}")
        for kind, table in (("signal", rows), ("clock", clock_rows)):
            total = table[:, :4].sum()
            lines.append(f"      set_wire_rc {{*}}$option -{kind} -resistance {(table[:, :4] @ r_fit[:4]).sum() / total / 1e3:.5e} "
                         f"-capacitance {(table[:, :4] @ c_fit).sum() * scale / total / 1e3:.5e}")
        lines.append("    }")
    lines += ["    default { error \"no wire RC for corner $corner\" }", "  }", "}"]
    open(args.output, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
