#!/usr/bin/env python3
"""Pin order of a final layout"""

import argparse
import hashlib
import re
import sys
from pathlib import Path

SCRIPT = "flow/common/pin_order.py"
EDGES = ("west", "north", "east", "south")
PARTITION_PATTERN = re.compile(r"^u_channel([0-9]+)$")
SAMPLE_PATTERN = re.compile(r"^smp_(data\[([0-9]+)\]|valid)$")


class LayoutError(Exception):
    pass


def say(message):
    print(f"pin_order: {message}", flush=True)


# Transform a point by a DEF orientation about the origin
def orient_point(x, y, orientation):
    turns = {
        "N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
        "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
    }
    if orientation not in turns:
        raise LayoutError(f"unknown orientation {orientation}")
    return turns[orientation]


def orient_box(box, orientation):
    corners = [orient_point(x, y, orientation) for x in (box[0], box[2]) for y in (box[1], box[3])]
    xs = [corner[0] for corner in corners]
    ys = [corner[1] for corner in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def union(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


# Split DEF text into statements that end with a semicolon
def statements(lines):
    buffer = []
    for line in lines:
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        if stripped.startswith("END ") and not buffer:
            yield stripped
            continue
        buffer.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(buffer)
            buffer = []
    if buffer:
        yield " ".join(buffer)


def numbers(text, count, what):
    values = re.findall(r"-?[0-9]+(?:\.[0-9]+)?", text)
    if len(values) < count:
        raise LayoutError(f"can't read {what}: {text[:80]}")
    return [float(value) for value in values[:count]]


# Read one pin statement: its ports, each with shapes and a placement
def parse_pin(statement, units):
    head = re.match(r"-\s+(\S+)\s+", statement)
    if not head:
        raise LayoutError(f"can't read pin statement: {statement[:80]}")
    name = head.group(1)
    direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
    use = re.search(r"\+\s+USE\s+(\S+)", statement)
    pin = {
        "name": name,
        "direction": direction.group(1).lower() if direction else "unknown",
        "use": use.group(1).lower() if use else "signal",
        "special": bool(re.search(r"\+\s+SPECIAL\b", statement)),
        "ports": [],
    }
    chunks = re.split(r"\+\s+PORT\b", statement)
    port_texts = chunks[1:] if len(chunks) > 1 else chunks
    for text in port_texts:
        shapes = []
        for layer, body in re.findall(r"\+\s+LAYER\s+(\S+)((?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\S+)*\s*\([^)]*\)\s*\([^)]*\))", text):
            x1, y1, x2, y2 = numbers(re.sub(r"(MASK|SPACING|DESIGNRULEWIDTH)\s+\S+", "", body), 4, f"a shape of {name}")
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        for layer, body in re.findall(r"\+\s+POLYGON\s+(\S+)((?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\S+)*(?:\s*\([^)]*\))+)", text):
            values = numbers(re.sub(r"(MASK|SPACING|DESIGNRULEWIDTH)\s+\S+", "", body), 6, f"a polygon of {name}")
            xs, ys = values[0::2], values[1::2]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s*\(\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s*\)\s*(\S+)", text)
        if not shapes and not place:
            continue
        if not shapes or not place:
            raise LayoutError(f"pin {name} has a port without {'a shape' if not shapes else 'a placement'}")
        origin_x, origin_y = float(place.group(1)), float(place.group(2))
        orientation = place.group(3).rstrip(";")
        placed = []
        for layer, box in shapes:
            turned = orient_box(box, orientation)
            placed.append((layer, tuple(value / units for value in (
                turned[0] + origin_x, turned[1] + origin_y, turned[2] + origin_x, turned[3] + origin_y))))
        pin["ports"].append(placed)
    if not pin["ports"]:
        raise LayoutError(f"pin {name} has no placed shape")
    return pin


# Read the die, the pins and the placed partitions of a DEF
def read_def(path, want_components=False):
    path = Path(path)
    if not path.is_file():
        raise LayoutError(f"missing DEF {path}")
    layout = {"path": path, "design": None, "units": None, "die": None, "pins": [], "components": {}}
    section = None
    pins_done = False
    components_done = not want_components
    digest = hashlib.sha256()
    with open(path, "rb") as raw:
        for block in iter(lambda: raw.read(1 << 20), b""):
            digest.update(block)
    layout["sha256"] = digest.hexdigest()
    with open(path, encoding="utf-8", errors="replace") as handle:
        for statement in statements(handle):
            words = statement.split()
            keyword = words[0]
            if section is None:
                if keyword == "DESIGN" and len(words) > 1:
                    layout["design"] = words[1]
                elif keyword == "UNITS":
                    layout["units"] = numbers(statement, 1, "UNITS")[0]
                elif keyword == "DIEAREA":
                    values = numbers(statement, 4, "DIEAREA")
                    xs, ys = values[0::2], values[1::2]
                    layout["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif keyword in ("PINS", "COMPONENTS"):
                    section = keyword
                continue
            if keyword == "END":
                if section == "PINS":
                    pins_done = True
                if section == "COMPONENTS":
                    components_done = True
                section = None
                if pins_done and components_done:
                    break
                continue
            if section == "PINS":
                if layout["units"] is None:
                    raise LayoutError(f"{path.name}: PINS before UNITS")
                layout["pins"].append(parse_pin(statement, layout["units"]))
            elif section == "COMPONENTS" and want_components:
                match = re.match(r"-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED)\s*\(\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s*\)\s*(\S+)", statement)
                if match and PARTITION_PATTERN.match(match.group(1)):
                    layout["components"][match.group(1)] = {
                        "master": match.group(2),
                        "location": (float(match.group(3)) / layout["units"], float(match.group(4)) / layout["units"]),
                        "orientation": match.group(5).rstrip(";"),
                    }
    if layout["design"] is None or layout["units"] is None or layout["die"] is None:
        raise LayoutError(f"{path.name}: no DESIGN, UNITS or DIEAREA, so it is not a readable DEF")
    if not pins_done:
        raise LayoutError(f"{path.name}: no complete PINS section")
    if want_components and not components_done:
        raise LayoutError(f"{path.name}: no complete COMPONENTS section")
    layout["die"] = tuple(value / layout["units"] for value in layout["die"])
    return layout


# Find the one edge that a signal pin's shape touches
def edge_of(box, die, tolerance=0.0005):
    touched = []
    if abs(box[0] - die[0]) <= tolerance:
        touched.append("west")
    if abs(box[3] - die[3]) <= tolerance:
        touched.append("north")
    if abs(box[2] - die[2]) <= tolerance:
        touched.append("east")
    if abs(box[1] - die[1]) <= tolerance:
        touched.append("south")
    return touched


def signal_rows(layout):
    rows = []
    for pin in layout["pins"]:
        if pin["special"] or pin["use"] in ("power", "ground"):
            continue
        for number, shapes in enumerate(pin["ports"]):
            box = union([box for layer, box in shapes])
            layers = sorted({layer for layer, box in shapes})
            edges = edge_of(box, layout["die"])
            label = pin["name"] if len(pin["ports"]) == 1 else f"{pin['name']} (port {number + 1})"
            if not edges:
                raise LayoutError(f"{layout['path'].name}: pin {label} at ({(box[0] + box[2]) / 2:.3f}, "
                                  f"{(box[1] + box[3]) / 2:.3f}) um lies on no edge")
            if len(edges) > 1:
                raise LayoutError(f"{layout['path'].name}: pin {label} lies on the corner of the {' and '.join(edges)} edges")
            rows.append({
                "edge": edges[0], "name": label, "direction": pin["direction"], "layer": "+".join(layers),
                "x": (box[0] + box[2]) / 2, "y": (box[1] + box[3]) / 2,
            })
    if not rows:
        raise LayoutError(f"{layout['path'].name}: no signal pins")
    return rows


def in_edge_order(rows):
    ordered = {}
    for edge in EDGES:
        along = "y" if edge in ("west", "east") else "x"
        ordered[edge] = sorted((row for row in rows if row["edge"] == edge), key=lambda row: (row[along], row["name"]))
    return ordered


# List each supply pin's straps
# The shapes that lie inside a larger one, such as the pin marks at a strap's
# ends, are left out.
def supply_rows(layout):
    straps = []
    for pin in layout["pins"]:
        if not (pin["special"] or pin["use"] in ("power", "ground")):
            continue
        shapes = [(layer, box) for port in pin["ports"] for layer, box in port]
        shapes.sort(key=lambda shape: (shape[1][2] - shape[1][0]) * (shape[1][3] - shape[1][1]), reverse=True)
        kept = []
        for layer, box in shapes:
            inside = any(layer == other_layer and box[0] >= other[0] - 1e-6 and box[1] >= other[1] - 1e-6
                         and box[2] <= other[2] + 1e-6 and box[3] <= other[3] + 1e-6 for other_layer, other in kept)
            if not inside:
                kept.append((layer, box))
        for layer, box in kept:
            vertical = (box[3] - box[1]) >= (box[2] - box[0])
            straps.append({
                "net": pin["name"], "layer": layer, "run": "vertical" if vertical else "horizontal",
                "position": (box[0] + box[2]) / 2 if vertical else (box[1] + box[3]) / 2,
                "width": box[2] - box[0] if vertical else box[3] - box[1],
                "start": box[1] if vertical else box[0], "end": box[3] if vertical else box[2],
            })
    return sorted(straps, key=lambda row: (row["net"], row["layer"], row["run"], row["position"]))


def generated_line(layout):
    return f"# Generated by {SCRIPT} from {layout['path'].name} (sha256 {layout['sha256'][:16]}). Do not edit."


# Write the pin table of one level
def write_table(layout, out):
    rows = signal_rows(layout)
    ordered = in_edge_order(rows)
    supplies = supply_rows(layout)
    die = layout["die"]
    lines = [
        generated_line(layout),
        f"# Design {layout['design']}, die {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f} um",
        "# Signal pins by edge: west and east from south to north, north and south from west to east.",
        "# Positions are pin centres in um.",
        "#",
    ]
    for edge in EDGES:
        if not ordered[edge]:
            lines.append(f"# {edge:5}    0 pins")
            continue
        along = "y" if edge in ("west", "east") else "x"
        layers = ",".join(sorted({row["layer"] for row in ordered[edge]}))
        lines.append(f"# {edge:5} {len(ordered[edge]):4} pins on {layers}, {along} {ordered[edge][0][along]:.3f} to "
                     f"{ordered[edge][-1][along]:.3f} um, first {ordered[edge][0]['name']}, last {ordered[edge][-1]['name']}")
    groups = {}
    for row in supplies:
        groups.setdefault((row["net"], row["layer"], row["run"]), []).append(row)
    for (net, layer, run), group in groups.items():
        positions = [row["position"] for row in group]
        steps = sorted({round(b - a, 3) for a, b in zip(positions, positions[1:])})
        pitch = f", every {steps[0]:.3f} um" if len(steps) == 1 else ""
        widths = ",".join(f"{width:.3f}" for width in sorted({round(row["width"], 3) for row in group}))
        lines.append(f"# supply {net} {layer}: {len(group)} {run} straps {widths} um wide, "
                     f"{'x' if run == 'vertical' else 'y'} {positions[0]:.3f} to {positions[-1]:.3f} um{pitch}")
    lines.append("#")
    lines.append(f"{'edge':6} {'order':>5}  {'pin':28} {'direction':9} {'layer':6} {'x_um':>10} {'y_um':>10}")
    for edge in EDGES:
        for order, row in enumerate(ordered[edge], start=1):
            lines.append(f"{edge:6} {order:5}  {row['name']:28} {row['direction']:9} {row['layer']:6} "
                         f"{row['x']:10.3f} {row['y']:10.3f}")
    lines.append("")
    lines.append("# Supply pins as straps, at the centre of each strap's width")
    lines.append(f"{'net':6} {'layer':6} {'run':10} {'at_um':>10} {'width_um':>8} {'from_um':>10} {'to_um':>10}")
    for row in supplies:
        lines.append(f"{row['net']:6} {row['layer']:6} {row['run']:10} {row['position']:10.3f} {row['width']:8.3f} "
                     f"{row['start']:10.3f} {row['end']:10.3f}")
    text = "\n".join(lines) + "\n"
    if out:
        Path(out).write_text(text)
    else:
        sys.stdout.write(text)
    counts = ", ".join(f"{len(ordered[edge])} {edge}" for edge in EDGES)
    say(f"{layout['design']}: {len(rows)} signal pins ({counts}), {len(supplies)} supply straps"
        + (f", written to {out}" if out else ""))


# Place a partition pin in the top's coordinates
def to_top(point, component, partition_die):
    width = partition_die[2] - partition_die[0]
    height = partition_die[3] - partition_die[1]
    turned = orient_box((0.0, 0.0, width, height), component["orientation"])
    x, y = orient_point(point[0] - partition_die[0], point[1] - partition_die[1], component["orientation"])
    return (x - turned[0] + component["location"][0], y - turned[1] + component["location"][1])


def sample_key(name):
    match = SAMPLE_PATTERN.match(name)
    if not match:
        return None
    return ("valid", -1) if match.group(1) == "valid" else ("data", int(match.group(2)))


# Check that each partition's sample pins face the die's in lane order
def check_lanes(top, partition, max_offset, fault):
    findings = []
    report = []
    partition_rows = signal_rows(partition)
    partition_samples = {sample_key(row["name"]): row for row in partition_rows if sample_key(row["name"])}
    if not partition_samples:
        raise LayoutError(f"{partition['path'].name}: no smp_data or smp_valid pins")
    for row in partition_samples.values():
        if row["edge"] != "west":
            findings.append(f"{partition['design']}: {row['name']} is on the {row['edge']} edge, not the west")
    expected = sorted(partition_samples, key=lambda key: (key[0] == "valid", key[1]))
    width = partition["die"][2] - partition["die"][0]
    top_rows = signal_rows(top)
    components = {name: item for name, item in top["components"].items() if item["master"] == partition["design"]}
    if not components:
        raise LayoutError(f"{top['path'].name}: no placed instance of {partition['design']}")
    for instance in sorted(components, key=lambda name: int(PARTITION_PATTERN.match(name).group(1))):
        component = components[instance]
        lane = PARTITION_PATTERN.match(instance).group(1)
        top_samples = {}
        for row in top_rows:
            match = re.match(rf"^smp{lane}_(data\[[0-9]+\]|valid)$", row["name"])
            if match:
                top_samples[sample_key(f"smp_{match.group(1)}")] = row
        if fault == "swap" and lane == "0":
            first, second = ("data", 0), ("data", 1)
            if first in top_samples and second in top_samples:
                top_samples[first], top_samples[second] = (dict(top_samples[second], name=top_samples[first]["name"]),
                                                           dict(top_samples[first], name=top_samples[second]["name"]))
                say(f"fault: swapped the places of smp0_data[0] and smp0_data[1]")
        if set(top_samples) != set(partition_samples):
            missing = sorted(set(partition_samples) - set(top_samples))
            extra = sorted(set(top_samples) - set(partition_samples))
            findings.append(f"{instance}: top sample pins do not match the partition's (missing {missing[:4]}, extra {extra[:4]})")
            continue
        placed = {key: to_top((row["x"], row["y"]), component, partition["die"]) for key, row in partition_samples.items()}
        instance_west = to_top((partition["die"][0], partition["die"][1]), component, partition["die"])[0]
        instance_west = min(instance_west, to_top((partition["die"][2], partition["die"][1]), component, partition["die"])[0])
        facing = [key for key, point in placed.items() if abs(point[0] - instance_west) > width * 0.01]
        if facing:
            findings.append(f"{instance}: {len(facing)} sample pins are not on the instance's west side "
                            f"(orientation {component['orientation']})")
        for key, row in top_samples.items():
            if row["edge"] != "west":
                findings.append(f"{instance}: {row['name']} is on the die's {row['edge']} edge")
        partition_order = sorted(placed, key=lambda key: placed[key][1])
        top_order = sorted(top_samples, key=lambda key: top_samples[key]["y"])
        same_order = partition_order == top_order
        if not same_order:
            where = next(index for index, (a, b) in enumerate(zip(partition_order, top_order)) if a != b)
            findings.append(f"{instance}: order differs at place {where + 1} from the south: partition "
                            f"{partition_samples[partition_order[where]]['name']}, die {top_samples[top_order[where]]['name']}")
        if partition_order != expected:
            findings.append(f"{instance}: the partition's sample pins are not in lane order, lane 0 at the south")
        offsets = [abs(top_samples[key]["y"] - placed[key][1]) for key in placed]
        largest = max(offsets)
        worst = max(placed, key=lambda key: abs(top_samples[key]["y"] - placed[key][1]))
        partition_span = (min(point[1] for point in placed.values()), max(point[1] for point in placed.values()))
        top_span = (min(row["y"] for row in top_samples.values()), max(row["y"] for row in top_samples.values()))
        if largest > max_offset:
            findings.append(f"{instance}: {top_samples[worst]['name']} is {largest:.3f} um off its partition pin, "
                            f"over {max_offset:.3f} um")
        line = (f"{instance} {component['orientation']} at ({component['location'][0]:.3f}, {component['location'][1]:.3f}): "
                f"{len(placed)} pins, {'same order' if same_order else 'ORDER DIFFERS'}"
                f"{', lane 0 at the south' if partition_order == expected else ''}, "
                f"partition y {partition_span[0]:.3f} to {partition_span[1]:.3f} um, "
                f"die y {top_span[0]:.3f} to {top_span[1]:.3f} um, largest offset {largest:.3f} um"
                + (f" ({top_samples[worst]['name']})" if largest > 0.0005 else ""))
        report.append(line)
        say(line)
    return report, findings


def main():
    parser = argparse.ArgumentParser(description="Pin order of a final layout, and the lane check of the partitions' sample pins")
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table", help="write a level's pins by edge")
    table.add_argument("def_file", help="the level's final DEF")
    table.add_argument("--out", help="table file (default: standard output)")
    table.add_argument("--fault", choices=["off-edge"], help="move the first signal pin 5 um into the die")
    lanes = commands.add_parser("lanes", help="check that each partition's sample pins face the die's in lane order")
    lanes.add_argument("--top", required=True, help="the top's final DEF")
    lanes.add_argument("--partition", required=True, help="the partition's final DEF")
    lanes.add_argument("--max-offset", type=float, default=0.68, help="largest offset in y, um (one met3 track)")
    lanes.add_argument("--out", help="report file")
    lanes.add_argument("--fault", choices=["swap"], help="swap the places of smp0_data[0] and smp0_data[1]")
    options = parser.parse_args()

    try:
        if options.command == "table":
            say(f"reading {options.def_file}")
            layout = read_def(options.def_file)
            if options.fault == "off-edge":
                for pin in layout["pins"]:
                    if not pin["special"] and pin["use"] not in ("power", "ground"):
                        layer, box = pin["ports"][0][0]
                        step = 5.0 if box[0] - layout["die"][0] < layout["die"][2] - box[2] else -5.0
                        pin["ports"][0][0] = (layer, (box[0] + step, box[1], box[2] + step, box[3]))
                        say(f"fault: moved {pin['name']} 5 um into the die")
                        break
            write_table(layout, options.out)
            return 0

        say(f"reading {options.partition} and {options.top}")
        partition = read_def(options.partition)
        top = read_def(options.top, want_components=True)
        report, findings = check_lanes(top, partition, options.max_offset, options.fault)
        verdict = "PASS" if not findings else f"FAIL, {len(findings)} findings"
        for finding in findings:
            say(f"finding: {finding}")
        if options.out:
            lines = [generated_line(top), f"# Partition {partition['path'].name} (sha256 {partition['sha256'][:16]})", ""]
            lines += report + [f"finding: {finding}" for finding in findings] + [f"lanes: {verdict}"]
            Path(options.out).write_text("\n".join(lines) + "\n")
        say(f"lanes: {verdict}")
        return 0 if not findings else 1
    except (LayoutError, OSError) as error:
        say(f"FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
