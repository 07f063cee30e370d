"""Port arcs of two hand-off Liberty views side by side, per corner.

Run as: python3 flow/liberty_arcs.py BEFORE_HANDOFF AFTER_HANDOFF

Each folder holds sulawesi_ctr_slow.lib and sulawesi_ctr_fast.lib. A clock to
output row is the least and greatest of cell_rise and cell_fall over the
group's pins at the smallest load index, and a setup or hold row the same of
rise_constraint and fall_constraint.
"""

import pathlib
import re
import sys

DESIGN = "sulawesi_ctr"
CORNERS = ("slow", "fast")
ARC_NAMES = {
    "min_clock_tree_path": "insertion, min",
    "max_clock_tree_path": "insertion, max",
    "rising_edge": "clock to output",
    "setup_rising": "setup",
    "hold_rising": "hold",
}
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
STATEMENT = re.compile(
    r"""\s*(?:
      (?P<group>\w+)\s*\((?P<group_args>[^)]*)\)\s*\{
    | (?P<complex>\w+)\s*\((?P<complex_args>[^)]*)\)\s*;
    | (?P<simple>\w+)\s*:\s*(?P<value>[^;\n]*?)\s*(?:;|\n)
    | (?P<close>\})
    )""",
    re.VERBOSE,
)


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []

    def each(self, kind):
        return [child for child in self.children if child.kind == kind]


def unquote(text):
    return text.strip().strip('"')


def numbers(text):
    return [float(item) for item in re.findall(r"[-+0-9.eE]+", text)]


def parse(path):
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.DOTALL)
    text = text.replace("\\\n", " ")
    root = Group("root", "")
    stack = [root]
    position = 0
    while text[position:].strip():
        match = STATEMENT.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise SystemExit(f"{path}:{line}: cannot parse: {text[position:position + 60].strip()!r}")
        position = match.end()
        if match["group"]:
            group = Group(match["group"], unquote(match["group_args"]))
            stack[-1].children.append(group)
            stack.append(group)
        elif match["complex"]:
            stack[-1].attributes[match["complex"]] = match["complex_args"]
        elif match["simple"]:
            stack[-1].attributes[match["simple"]] = unquote(match["value"])
        else:
            stack.pop()
            if not stack:
                raise SystemExit(f"{path}: unbalanced braces")
    if len(stack) != 1:
        raise SystemExit(f"{path}: unterminated group {stack[-1].kind}({stack[-1].name})")
    return root


# value at the smallest index of a scalar, 1-D or 2-D table
def first_value(table, path):
    values = [numbers(row) for row in re.findall(r'"([^"]*)"', table.attributes["values"])]
    row = 0
    column = 0
    if "index_1" in table.attributes:
        index = numbers(table.attributes["index_1"])
        column = index.index(min(index))
    if "index_2" in table.attributes:
        row = column
        index = numbers(table.attributes["index_2"])
        column = index.index(min(index))
    if not values or row >= len(values) or column >= len(values[row]):
        raise SystemExit(f"{path}: table {table.kind} of unexpected shape")
    return values[row][column]


def port_group(pin):
    return re.match(r"s_axi|[a-z]+", pin).group(0)


def arcs(path):
    libraries = parse(path).each("library")
    if len(libraries) != 1:
        raise SystemExit(f"{path}: expected one library")
    cells = [cell for cell in libraries[0].each("cell") if cell.name == DESIGN]
    if len(cells) != 1:
        raise SystemExit(f"{path}: no cell {DESIGN}")
    pins = cells[0].each("pin") + [pin for bus in cells[0].each("bus") for pin in bus.each("pin")]
    rows = {}
    for pin in pins:
        for timing in pin.each("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = unquote(timing.attributes.get("related_pin", pin.name))
            ports = pin.name if clock == pin.name else port_group(pin.name)
            values = [first_value(table, path) for table in timing.children if table.kind in TABLES]
            if not values:
                raise SystemExit(f"{path}: pin {pin.name} has a {kind} arc without delay tables")
            key = (ARC_NAMES.get(kind, kind), clock, ports)
            row = rows.setdefault(key, [set(), min(values), max(values)])
            row[0].add(pin.name)
            row[1] = min(row[1], min(values))
            row[2] = max(row[2], max(values))
    if not rows:
        raise SystemExit(f"{path}: no timing arcs")
    return rows


def figure(value):
    return "" if value is None else f"{value:.3f}"


def table(corner, before, after):
    heading = ("arc", "clock", "ports", "pins", "before min", "before max", "after min", "after max", "change min", "change max")
    order = list(ARC_NAMES.values())
    keys = sorted(set(before) | set(after), key=lambda key: (order.index(key[0]) if key[0] in order else len(order), key))
    lines = []
    for key in keys:
        old = before.get(key, [set(), None, None])
        new = after.get(key, [set(), None, None])
        changes = [None if old[1] is None or new[1] is None else new[item] - old[item] for item in (1, 2)]
        pins = str(len(old[0] | new[0]))
        lines.append(list(key) + [pins] + [figure(value) for value in old[1:] + new[1:] + changes])
    widths = [max(len(text) for text in column) for column in zip(heading, *lines)]
    rule = "  ".join("=" * width for width in widths)
    print(f"{corner} corner, ns")
    print()
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(heading, widths)).rstrip())
    print(rule)
    for line in lines:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)
    print()


if len(sys.argv) != 3:
    raise SystemExit(__doc__)

for corner in CORNERS:
    before, after = (pathlib.Path(folder) / f"{DESIGN}_{corner}.lib" for folder in sys.argv[1:])
    for path in (before, after):
        if not path.is_file():
            raise SystemExit(f"{path}: missing")
    table(corner, arcs(before), arcs(after))
