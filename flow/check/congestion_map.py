#!/usr/bin/env python3
"""Map of a level's global route overflow over its macros, as SVG."""

import argparse
import re
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the level's DEF, for the die and the macros")
    parser.add_argument("report", help="the global router's congestion report")
    parser.add_argument("--lef", action="append", default=[], help="a LEF that gives macro sizes")
    parser.add_argument("--out", required=True, help="SVG file to write")
    parser.add_argument("--title", default="", help="what the map shows, for the printed caption")
    parser.add_argument("--width", type=int, default=900)
    return parser.parse_args()


# Read the die and every macro's box from the DEF
def read_layout(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    macros = []
    component = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S)
    if not component:
        sys.exit("congestion_map: no COMPONENTS in the DEF")
    for name, master, x, y in re.findall(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (\S+) (\S+) \)", component.group(1)):
        if master.startswith("sky130_sram") or master.startswith("trg_channel"):
            macros.append((name, master, float(x) / units, float(y) / units))
    return die, macros


# Read the size of every macro in the LEFs
def read_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, tall in re.findall(r"MACRO (\S+).*?SIZE (\S+) BY (\S+) ;", open(path).read(), re.S):
            sizes[name] = (float(width), float(tall))
    return sizes


# Read each overflowing gcell and its excess
def read_report(path):
    cells = []
    text = open(path).read()
    for block in text.split("violation type:")[1:]:
        kind = block.split("\n", 1)[0].strip()
        excess = re.search(r"congestion:(\d+)", block)
        box = re.search(r"bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)", block)
        if not excess or not box:
            sys.exit("congestion_map: can't read an entry of the report")
        cells.append((kind, int(excess.group(1)), [float(value) for value in box.groups()]))
    return cells


def main():
    arguments = parse_arguments()
    die, macros = read_layout(arguments.def_file)
    cells = read_report(arguments.report)
    scale = arguments.width / (die[2] - die[0])
    height = (die[3] - die[1]) * scale

    # Flip y, since SVG counts down from the top
    def box(x1, y1, x2, y2):
        return x1 * scale, height - y2 * scale, (x2 - x1) * scale, (y2 - y1) * scale

    sizes = read_sizes(arguments.lef)
    lines = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{arguments.width}" height="{int(height)}">',
             f'<rect x="0" y="0" width="{arguments.width}" height="{int(height)}" fill="white"/>',
             f'<rect x="0" y="0" width="{arguments.width}" height="{height:.1f}" fill="none" stroke="black"/>']
    for name, master, x, y in macros:
        if master not in sizes:
            sys.exit(f"congestion_map: no LEF gives the size of {master}")
        width, tall = sizes[master]
        x0, y0, w, h = box(x, y, x + width, y + tall)
        lines.append(f'<rect x="{x0:.1f}" y="{y0:.1f}" width="{w:.1f}" height="{h:.1f}" fill="#d8d8e8" stroke="#606080"/>')
    total = 0
    for kind, excess, (x1, y1, x2, y2) in cells:
        total += excess
        x0, y0, w, h = box(x1, y1, x2, y2)
        colour = "#d00000" if kind.startswith("Horizontal") else "#0050d0"
        pad = 3.0
        lines.append(f'<rect x="{x0 - pad:.1f}" y="{y0 - pad:.1f}" width="{w + 2 * pad:.1f}" height="{h + 2 * pad:.1f}" fill="{colour}"/>')
    caption = f"{arguments.title} {len(cells)} gcell edges over capacity, {total} tracks (red horizontal, blue vertical)"
    lines.append("</svg>")
    with open(arguments.out, "w") as target:
        target.write("\n".join(lines) + "\n")
    print(f"congestion_map: {arguments.out}: {caption.strip()}")


if __name__ == "__main__":
    main()
