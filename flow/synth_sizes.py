"""Cells per module, without buffers, from hierarchical Yosys statistics at each INTERP_TAPS value."""

import csv
import json
import re
import sys
from collections import defaultdict


def module_name(name):
    # slang names a parameterised copy module$instance; the module is enough here
    return name.split("$")[0]


def sizes(path):
    modules = {name.lstrip("\\"): stat for name, stat in json.load(open(path))["modules"].items()}
    local = {}
    children = {}
    for name, stat in modules.items():
        types = stat["num_cells_by_type"]
        local[name] = (
            sum(count for cell, count in types.items() if cell.startswith("sg13g2_") and not cell.startswith("sg13g2_buf_")),
            sum(count for cell, count in types.items() if cell.startswith("sg13g2_buf_")),
            sum(count for cell, count in types.items() if cell.startswith("RM_IHPSG13_")),
            stat["area"],
        )
        children[name] = {cell: count for cell, count in types.items() if cell in modules}

    # instances of each module, through the hierarchy from the top
    instances = defaultdict(int)
    top = next(name for name in modules if not any(name in kids for kids in children.values()))

    def visit(name, count):
        instances[name] += count
        for child, number in children[name].items():
            visit(child, count * number)

    visit(top, 1)
    found = defaultdict(lambda: [0, 0, 0, 0])
    for name, (cells, buffers, memories, _) in local.items():
        totals = found[module_name(name)]
        totals[0] += instances[name]
        totals[1] += cells * instances[name]
        totals[2] += buffers * instances[name]
        totals[3] += memories * instances[name]
    return found


def main():
    runs = []
    for path in sys.argv[1:]:
        taps = re.search(r"taps_(\d+)", path).group(1)
        runs.append((taps, sizes(path)))
    names = sorted(set().union(*(found.keys() for _, found in runs)))

    writer = csv.writer(sys.stdout, lineterminator="\n")
    writer.writerow(["module", "instances"] + [f"cells_taps_{taps}" for taps, _ in runs])
    for name in names:
        instances = max(found[name][0] for _, found in runs if name in found)
        writer.writerow([name, instances] + [found[name][1] if name in found else "" for _, found in runs])
    writer.writerow(["total", ""] + [sum(totals[1] for totals in found.values()) for _, found in runs])
    writer.writerow(["buffers", ""] + [sum(totals[2] for totals in found.values()) for _, found in runs])
    writer.writerow(["memories", ""] + [sum(totals[3] for totals in found.values()) for _, found in runs])


if __name__ == "__main__":
    main()
