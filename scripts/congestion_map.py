"""Map of global-route congestion over a slice, from the router's congestion
report and the layout's DEF: one character a cell of the grid, '#' under a
macro, '.' where no gcell edge is over its adjusted capacity, else the
tracks over capacity in that cell (1 to 9, '+' for more). Region totals
follow, for the strip between the entry banks and the north edge, the band
between the weight banks and the entry banks, and the gap between the two
weight-bank groups."""

import argparse
import re
import sys

VIOLATION = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    macros = []
    sizes = {"fakeram_256x64": (16.72, 42.0), "fakeregfile_128x64": (8.36, 33.6)}
    for match in re.finditer(r"- (\S+) (fakeram_256x64|fakeregfile_128x64) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text):
        name, master, x, y, _ = match.groups()
        width, height = sizes[master]
        x0, y0 = float(x) / units, float(y) / units
        macros.append((name, master, x0, y0, x0 + width, y0 + height))
    if len(macros) != 12:
        sys.exit(f"congestion_map: {path} holds {len(macros)} banks, not 12")
    return die, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("def_file")
    parser.add_argument("--cell", type=float, default=4.56)
    args = parser.parse_args()

    die, macros = read_def(args.def_file)
    text = open(args.report).read()
    cells = [(int(c), int(u), int(o), float(a), float(b), float(c2), float(d)) for c, u, o, a, b, c2, d in VIOLATION.findall(text)]
    if text.count("violation type") != len(cells):
        sys.exit(f"congestion_map: {args.report}: {text.count('violation type')} entries, {len(cells)} understood")

    columns = int(die[2] / args.cell + 0.999)
    rows = int(die[3] / args.cell + 0.999)
    grid = [[0] * columns for _ in range(rows)]
    for _, _, over, x0, y0, x1, y1 in cells:
        column = min(int((x0 + x1) / 2 / args.cell), columns - 1)
        row = min(int((y0 + y1) / 2 / args.cell), rows - 1)
        grid[row][column] += over

    def under_macro(x, y):
        return any(m[2] <= x <= m[4] and m[3] <= y <= m[5] for m in macros)

    print(f"congestion map, {args.cell} um cells, north at the top ({len(cells)} gcell edges over capacity, {sum(c[2] for c in cells)} tracks)")
    for row in reversed(range(rows)):
        line = ""
        for column in range(columns):
            x, y = (column + 0.5) * args.cell, (row + 0.5) * args.cell
            value = grid[row][column]
            if value:
                line += str(value) if value < 10 else "+"
            else:
                line += "#" if under_macro(x, y) else "."
        print(f"{row * args.cell:6.1f} {line}")

    # Regions
    entry = [m for m in macros if m[1] == "fakeregfile_128x64"]
    weight = sorted((m for m in macros if m[1] == "fakeram_256x64"), key=lambda m: m[2])
    entry_top = max(m[5] for m in entry)
    entry_bottom = min(m[3] for m in entry)
    weight_top = max(m[5] for m in weight)
    gap = (weight[3][4], weight[4][2])
    regions = {
        "strip between the entry banks and the north edge": (0, entry_top, die[2], die[3]),
        "band between the weight banks and the entry banks": (0, weight_top, die[2], entry_bottom),
        "gap between the weight-bank groups": (gap[0], 0, gap[1], weight_top),
    }
    for label, (x0, y0, x1, y1) in regions.items():
        inside = [c for c in cells if x0 <= (c[3] + c[5]) / 2 <= x1 and y0 <= (c[4] + c[6]) / 2 <= y1]
        print(f"{label} (x {x0:.1f} to {x1:.1f}, y {y0:.1f} to {y1:.1f} um): {len(inside)} gcell edges, {sum(c[2] for c in inside)} tracks over capacity")


main()
