#!/usr/bin/env python3
"""Routing demand and overflow of a placement by region, and a picture of its congestion.

Reads the placed DEF (die, macros, the matching core's cells), the technology LEF (routing layers, directions,
pitches), the guides of a global route of that placement and the router's overflow reports (in the form of a
DRC report). The regions are the matching core (the box of the middle 90% of its cells in each axis), the
channels between RAM pairs that stand side by side, the northwest arm above the notch's floor, the southeast
arm east of the notch's wall, and the elbow that is left. The demand of a layer is the length of its guides
along its direction; its capacity is the region's area open to the layer over its pitch, where the RAMs block
M1 to M4. Demand per track is the one over the other. With --against, the figures of a second placement are
set beside them, region by region, as a ratio.

Exit 0 with the table written, 1 if a region holds no capacity on a layer that it judges, 2 on an input that
cannot be read.
"""
import argparse
import gzip
import re
import struct
import sys
import zlib
from pathlib import Path

LOW = ("M2", "M3", "M4")
ALL = ("M2", "M3", "M4", "M5", "M6", "M7")
BLOCKED_BY_RAMS = ("M1", "M2", "M3", "M4")
ORDER = ("matching core", "RAM-pair channels", "northwest arm", "elbow", "southeast arm", "die")


class ParseError(Exception):
    pass


def read_text(path):
    raw = Path(path).read_bytes()
    return (gzip.decompress(raw) if str(path).endswith(".gz") else raw).decode()


def read_tech(path):
    layers = {}
    name = None
    for line in read_text(path).splitlines():
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and name is None:
            name = words[1]
            layers[name] = {}
        elif name is not None and words[0] == "END" and words[1:2] == [name]:
            name = None
        elif name is not None and words[0] in ("TYPE", "DIRECTION") and len(words) >= 2:
            layers[name][words[0]] = words[1]
        elif name is not None and words[0] == "PITCH" and "PITCH" not in layers[name]:
            layers[name]["PITCH"] = float(words[1])
    routing = {n: v for n, v in layers.items() if v.get("TYPE") == "ROUTING"}
    for layer in ALL:
        if layer not in routing or "PITCH" not in routing[layer] or "DIRECTION" not in routing[layer]:
            raise ParseError(f"{path}: no pitch or direction for {layer}")
    return routing


def read_def(path, macro_sizes):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA (.*);", text, re.M)
    if not units or not die:
        raise ParseError(f"{path}: UNITS or DIEAREA missing")
    dbu = int(units.group(1))
    points = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) != 6:
        raise ParseError(f"{path}: the die is no L ({len(points)} corners)")
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ParseError(f"{path}: no COMPONENTS")
    macros = []
    match_points = []
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1].replace("\\", ""), words[2]
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not place:
            continue
        x, y = int(place.group(1)) / dbu, int(place.group(2)) / dbu
        if master in macro_sizes:
            width, height = macro_sizes[master]
            if place.group(3) in ("W", "E", "FW", "FE"):
                width, height = height, width
            macros.append((name, x, y, x + width, y + height))
        elif name.startswith("u_match."):
            match_points.append((x, y))
    if not macros or not match_points:
        raise ParseError(f"{path}: no macros or no cells of the matching core")
    return points, macros, match_points


def macro_sizes_from(lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                name = words[1]
            elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def percentile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, max(0, int(share * (len(values) - 1))))]


def build_regions(points, macros, match_points):
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    x_max, y_max = xs[-1], ys[-1]
    inner = [(x, y) for x, y in points if 0 < x < x_max and 0 < y < y_max]
    if len(inner) != 1:
        raise ParseError("the die has no notch corner")
    notch_x, notch_y = inner[0]
    core = (percentile([x for x, _ in match_points], 0.05), percentile([y for _, y in match_points], 0.05),
            percentile([x for x, _ in match_points], 0.95), percentile([y for _, y in match_points], 0.95))
    # channels: between the facing edges of RAMs in one row that stand apart (a pair abuts)
    channels = []
    rows = {}
    for name, x0, y0, x1, y1 in macros:
        rows.setdefault((round(y0, 3), round(y1, 3)), []).append((x0, x1))
    for (y0, y1), spans in rows.items():
        spans.sort()
        for (a0, a1), (b0, b1) in zip(spans, spans[1:]):
            if b0 - a1 > 0.01:
                channels.append((a1, y0, b0, y1))
    return {"notch": (notch_x, notch_y), "core": core, "channels": channels, "die": (0.0, 0.0, x_max, y_max)}


def region_of(x, y, regions):
    x0, y0, x1, y1 = regions["core"]
    if x0 <= x < x1 and y0 <= y < y1:
        return "matching core"
    for cx0, cy0, cx1, cy1 in regions["channels"]:
        if cx0 <= x < cx1 and cy0 <= y < cy1:
            return "RAM-pair channels"
    notch_x, notch_y = regions["notch"]
    if y >= notch_y:
        return "northwest arm" if x < notch_x else None
    return "southeast arm" if x >= notch_x else "elbow"


def in_macro(x, y, macros):
    for _, x0, y0, x1, y1 in macros:
        if x0 <= x < x1 and y0 <= y < y1:
            return True
    return False


def read_guides(path, dbu_hint=None):
    """Yield (layer, x0, y0, x1, y1) in database units."""
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if len(words) == 5 and words[4].startswith("M"):
            try:
                yield words[4], int(words[0]), int(words[1]), int(words[2]), int(words[3])
            except ValueError:
                raise ParseError(f"{path}:{number}: guide not understood")
        elif len(words) == 1 or not words:
            continue
        else:
            raise ParseError(f"{path}:{number}: line not understood")


def read_overflow(paths):
    edges = []
    for path in paths:
        lines = read_text(path).splitlines()
        for number, line in enumerate(lines, 1):
            if line.startswith("violation type:"):
                continue
            match = re.match(r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                x0, y0, x1, y1 = map(float, match.groups())
                edges.append(((x0 + x1) / 2, (y0 + y1) / 2))
            elif not re.match(r"\s*(srcs|comment):", line) and line.strip():
                raise ParseError(f"{path}:{number}: line not understood")
    return edges


def measure(arguments, def_path, guides_path, overflow_paths, tech, sizes):
    points, macros, match_points = read_def(def_path, sizes)
    regions = build_regions(points, macros, match_points)
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", read_text(def_path), re.M).group(1))
    step = arguments.bin
    x_max, y_max = regions["die"][2], regions["die"][3]
    columns, rows = int(x_max / step) + 1, int(y_max / step) + 1
    # capacity: sample the die on a grid of bins, each bin's area open to each layer by region
    capacity = {}
    bin_capacity = {}
    sub = step / 4
    for column in range(columns):
        for row in range(rows):
            for i in range(4):
                for j in range(4):
                    x, y = (column * step + (i + 0.5) * sub), (row * step + (j + 0.5) * sub)
                    if x >= x_max or y >= y_max:
                        continue
                    region = region_of(x, y, regions)
                    if region is None:
                        continue
                    blocked = in_macro(x, y, macros)
                    for layer in ALL:
                        if blocked and layer in BLOCKED_BY_RAMS:
                            continue
                        tracks = sub * sub / tech[layer]["PITCH"]
                        for key in (region, "die"):
                            capacity[key, layer] = capacity.get((key, layer), 0.0) + tracks
                        bin_capacity[column, row, layer] = bin_capacity.get((column, row, layer), 0.0) + tracks
    demand = {}
    bin_demand = {}
    for layer, x0, y0, x1, y1 in read_guides(guides_path):
        if layer not in ALL:
            continue
        horizontal = tech[layer]["DIRECTION"] == "HORIZONTAL"
        a0, a1 = (x0, x1) if horizontal else (y0, y1)
        length = (a1 - a0) / dbu
        cx, cy = (x0 + x1) / 2 / dbu, (y0 + y1) / 2 / dbu
        # a box along the layer is cut into pieces of a bin's length, each counted where it lies
        pieces = max(1, int(length / step + 0.5))
        for k in range(pieces):
            t = (a0 / dbu) + (k + 0.5) * length / pieces
            x, y = (t, cy) if horizontal else (cx, t)
            region = region_of(x, y, regions)
            if region is None:
                region = "elbow"
            for key in (region, "die"):
                demand[key, layer] = demand.get((key, layer), 0.0) + length / pieces
            key = (min(columns - 1, int(x / step)), min(rows - 1, int(y / step)), layer)
            bin_demand[key] = bin_demand.get(key, 0.0) + length / pieces
    overflow = {}
    for x, y in read_overflow(overflow_paths):
        region = region_of(x, y, regions) or "elbow"
        overflow[region] = overflow.get(region, 0) + 1
        overflow["die"] = overflow.get("die", 0) + 1
    return {"regions": regions, "capacity": capacity, "demand": demand, "overflow": overflow,
            "bins": (columns, rows, bin_capacity, bin_demand), "macros": macros}


def share(result, region, layers):
    capacity = sum(result["capacity"].get((region, layer), 0.0) for layer in layers)
    demand = sum(result["demand"].get((region, layer), 0.0) for layer in layers)
    return demand, capacity


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour(value):
    # 0 blue, 0.5 green, 0.75 yellow, 1.0 and over red
    stops = [(0.0, (20, 30, 120)), (0.25, (30, 110, 200)), (0.5, (40, 180, 80)), (0.75, (240, 220, 40)),
             (1.0, (230, 40, 30))]
    value = max(0.0, min(1.0, value))
    for (v0, c0), (v1, c1) in zip(stops, stops[1:]):
        if value <= v1:
            t = (value - v0) / (v1 - v0)
            return tuple(int(a + t * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


def picture(path, result, layers, scale):
    columns, rows, bin_capacity, bin_demand = result["bins"]
    width, height = columns * scale, rows * scale
    pixels = bytearray(width * height * 3)
    for column in range(columns):
        for row in range(rows):
            capacity = sum(bin_capacity.get((column, row, layer), 0.0) for layer in layers)
            if capacity <= 0:
                rgb = (0, 0, 0) if all((column, row, layer) not in bin_capacity for layer in ALL) else (90, 90, 90)
            else:
                rgb = colour(sum(bin_demand.get((column, row, layer), 0.0) for layer in layers) / capacity)
            for i in range(scale):
                for j in range(scale):
                    offset = (((rows - 1 - row) * scale + j) * width + column * scale + i) * 3
                    pixels[offset:offset + 3] = bytes(rgb)
    write_png(path, width, height, pixels)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--overflow", nargs="*", default=[], help="overflow reports of the router")
    parser.add_argument("--against", nargs=3, metavar=("DEF", "GUIDES", "LABEL"),
                        help="a second placement whose demand per track is set beside this one's")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", action="append", default=[], help="macro LEF files, for their sizes")
    parser.add_argument("--label", default="this placement")
    parser.add_argument("--bin", type=float, default=4.32, help="bin of the map, um")
    parser.add_argument("--image", help="congestion map of M2 to M4 (PNG)")
    parser.add_argument("--scale", type=int, default=8, help="pixels a bin")
    arguments = parser.parse_args()
    try:
        tech = read_tech(arguments.tech)
        sizes = macro_sizes_from(arguments.lef)
        result = measure(arguments, arguments.def_file, arguments.guides, arguments.overflow, tech, sizes)
        other = measure(arguments, arguments.against[0], arguments.against[1], [], tech, sizes) if arguments.against else None
    except (ParseError, OSError, ValueError) as error:
        print(f"congestion regions: cannot read: {error}")
        return 2
    regions = result["regions"]
    print(f"congestion by region: {arguments.label}" + (f" against {arguments.against[2]}" if other else ""))
    print(f"matching core box {' '.join(f'{v:.1f}' for v in regions['core'])} um; "
          f"{len(regions['channels'])} channels between RAMs; notch corner {regions['notch'][0]:.1f} {regions['notch'][1]:.1f}")
    header = f"{'region':<20}{'M2-M4 use':>10}{'M2-M7 use':>10}{'overflow':>10}"
    if other:
        header += f"{'M2-M4 vs':>10}{'M2-M7 vs':>10}{'cap M2-M4':>11}{'demand M2-M4':>13}"
    print(header)
    failed = False
    for region in ORDER:
        row = f"{region:<20}"
        figures = []
        for layers in (LOW, ALL):
            demand, capacity = share(result, region, layers)
            if capacity <= 0:
                failed = True
                row += f"{'no cap':>10}"
                figures.append(None)
            else:
                row += f"{100 * demand / capacity:>9.1f}%"
                figures.append(demand / capacity)
        row += f"{result['overflow'].get(region, 0):>10}"
        if other:
            for index, layers in enumerate((LOW, ALL)):
                demand, capacity = share(other, region, layers)
                if capacity <= 0 or figures[index] is None:
                    row += f"{'-':>10}"
                else:
                    row += f"{100 * (figures[index] / (demand / capacity) - 1):>+9.1f}%"
            d_this, c_this = share(result, region, LOW)
            d_other, c_other = share(other, region, LOW)
            row += f"{100 * (c_this / c_other - 1) if c_other else 0:>+10.1f}%{100 * (d_this / d_other - 1) if d_other else 0:>+12.1f}%"
        print(row)
    if arguments.image:
        picture(arguments.image, result, LOW, arguments.scale)
        print(f"map of M2 to M4 demand per track in {arguments.bin} um bins: {arguments.image} "
              "(blue 0, green 50%, yellow 75%, red 100% and over; grey under the RAMs, black outside the L)")
    if failed:
        print("congestion regions FAILED: a region has no capacity")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
