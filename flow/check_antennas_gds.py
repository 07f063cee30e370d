"""Judges the report of the strict antenna deck on a GDS.

Run as: openroad -no_splash -python -exit flow/check_antennas_gds.py REPORT.lyrdb [--db DATABASE.odb] [--results FILE]

The deck is the kit's antenna deck with a driver or diode counted only from the metal layer that joins
it (Makefile, target antenna-check-a). Every gate over the technology LEF's cumulative ratio of 200 on a
metal layer is listed, the gates of the SRAMs included. A ratio up to 220 stands, as the sign-off
manual's notes for this kit allow ('signoff help closing', section ihp-sg13g2). A higher ratio, or an
item of any via, diffusion or diode rule, fails. flow/antenna_bad_gds.py draws a bad input
(make antenna-check-bad).
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

LIMIT = 200.0
STANDS = 220.0
METALS = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
RULES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
RULES += [f"Ant.{kind}_{metal}" for metal in METALS for kind in "be"]
RULES += [f"Ant.{kind}_{via}" for via in ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"] for kind in "df"]


def read_items(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise SystemExit(f"FAIL no report: {error}")
    categories = {category.findtext("name").strip("'") for category in root.find("categories")}
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        raise SystemExit(f"FAIL the report lacks rules {', '.join(missing)}: the deck did not run to its end")
    items = []
    for item in root.find("items"):
        category = item.findtext("category").strip("'")
        values = {}
        polygon = None
        for value in item.find("values"):
            text = value.text or ""
            shape = re.fullmatch(r"(?:polygon|box): \(([-0-9.,;]+)\)", text)
            if shape:
                polygon = [tuple(float(number) for number in point.split(",")) for point in shape.group(1).split(";")]
                continue
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if not match:
                raise SystemExit(f"FAIL unread value in {category}: {text!r}")
            values[match.group(1)] = float(match.group(2))
        if polygon is None:
            raise SystemExit(f"FAIL {category} item without a gate polygon")
        x = sum(point[0] for point in polygon) / len(polygon)
        y = sum(point[1] for point in polygon) / len(polygon)
        items.append((category, values, x, y))
    return items


def instance_at(block, x, y):
    """The smallest instance whose outline holds the point, in um."""
    if block is None:
        return "-"
    dbu = block.getDbUnitsPerMicron()
    px, py = round(x * dbu), round(y * dbu)
    best = None
    for inst in block.getInsts():
        box = inst.getBBox()
        if box.xMin() <= px <= box.xMax() and box.yMin() <= py <= box.yMax():
            area = box.getDX() * box.getDY()
            if best is None or area < best[0]:
                best = (area, inst)
    return "-" if best is None else f"{best[1].getName()} ({best[1].getMaster().getName()})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--db")
    parser.add_argument("--results")
    arguments = parser.parse_args()

    block = None
    if arguments.db:
        import odb

        database = odb.dbDatabase.create()
        odb.read_db(database, arguments.db)
        block = database.getChip().getBlock()

    items = read_items(arguments.report)
    gates = {}
    failures = []
    for category, values, x, y in items:
        rule, _, layer = category.partition("_")
        if rule != "Ant.b" or layer not in METALS:
            failures.append(f"{category} at ({x:.3f}, {y:.3f}) {instance_at(block, x, y)}")
            continue
        ratio = values.get(METALS[layer])
        if ratio is None:
            raise SystemExit(f"FAIL {category} item without its ratio {METALS[layer]}")
        key = (round(x, 3), round(y, 3))
        if key not in gates or ratio > gates[key][0]:
            gates[key] = (ratio, layer)

    lines = [f"strict antenna deck: {len(items)} items, {len(gates)} gates over {LIMIT:g} on a metal layer"]
    for (x, y), (ratio, layer) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
        verdict = "stands" if ratio <= STANDS else "FAIL"
        lines.append(f"  {verdict} {ratio:.1f} on {layer} at ({x:.3f}, {y:.3f}) {instance_at(block, x, y)}")
        if ratio > STANDS:
            failures.append(f"ratio {ratio:.1f} on {layer} at ({x:.3f}, {y:.3f})")
    lines += [f"  FAIL {failure}" for failure in failures if not failure.startswith("ratio")]
    lines.append(f"antenna_gds {'FAIL' if failures else 'PASS'}: {len(failures)} failing, "
                 f"{sum(1 for ratio, _ in gates.values() if ratio <= STANDS)} standing up to {STANDS:g}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.results:
        with open(arguments.results, "w") as file:
            file.write(text)
    sys.exit(1 if failures else 0)


main()
