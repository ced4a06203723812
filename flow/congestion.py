import argparse
import collections
import re
import struct
import zlib

import numpy as np


def read_directions(tech_lef):
    directions = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["DIRECTION"] and layer:
            directions[layer] = words[1]
        elif words[:1] == ["END"]:
            layer = None
    return directions


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    tracks = collections.defaultdict(list)
    for axis, start, count, step, layers in re.findall(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER ([^;]+);", text):
        for layer in layers.split():
            tracks[(layer, axis)].append((int(start), int(count), int(step)))
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    placed = re.findall(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components)
    return units, die, tracks, placed


def read_macros(lefs):
    macros = {}
    for path in lefs:
        name = None
        in_obs = False
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                macros[name] = {"size": None, "blocked": set()}
            elif name and words[:1] == ["SIZE"]:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["OBS"]:
                in_obs = True
            elif name and in_obs and words[:1] == ["LAYER"]:
                macros[name]["blocked"].add(words[1])
            elif name and in_obs and words == ["END"]:
                in_obs = False
    return macros


def read_guides(path):
    boxes = []
    net_count = 0
    for line in open(path):
        words = line.split()
        if len(words) == 5:
            boxes.append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
        elif len(words) == 1 and words[0] not in "()":
            net_count += 1
    return boxes, net_count


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        image.write(chunk(b"IEND", b""))


def colour(ratio):
    # dark blue through green and yellow to red at full use, white over it
    stops = [(0.0, (20, 20, 70)), (0.4, (30, 120, 200)), (0.6, (40, 180, 80)), (0.8, (240, 220, 40)),
             (1.0, (220, 30, 30)), (1.2, (255, 255, 255))]
    ratio = np.clip(ratio, 0.0, 1.2)
    result = np.zeros(ratio.shape + (3,))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        inside = (ratio >= low) & (ratio <= high)
        share = (ratio[inside] - low) / (high - low)
        for channel in range(3):
            result[..., channel][inside] = low_rgb[channel] + share * (high_rgb[channel] - low_rgb[channel])
    return result


def main():
    parser = argparse.ArgumentParser(description="Track use of the global routes, gcell by gcell and layer by layer.")
    parser.add_argument("def_file")
    parser.add_argument("guides")
    parser.add_argument("tech_lef")
    parser.add_argument("--lef", action="append", default=[], help="cell or macro LEF, for the macro outlines")
    parser.add_argument("--reserved", help="LAYER:STEP, a layer with every STEP-th track reserved")
    parser.add_argument("--image", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--spots", type=int, default=10)
    parser.add_argument("--skip", action="append", default=["M1"], help="layer that holds pins only")
    arguments = parser.parse_args()

    directions = read_directions(arguments.tech_lef)
    units, die, tracks, placed = read_def(arguments.def_file)
    boxes, net_count = read_guides(arguments.guides)
    if not boxes:
        raise SystemExit(f"no guides in {arguments.guides}")

    # The guides are cut on the gcell grid, so the smallest side that occurs most is one gcell.
    sides = collections.Counter(min(x1 - x0, y1 - y0) for x0, y0, x1, y1, _ in boxes)
    gcell = sides.most_common(1)[0][0]
    # A part gcell at the die's far edges joins the last whole one, as in the router's own grid.
    columns = (die[2] - die[0]) // gcell
    rows = (die[3] - die[1]) // gcell
    layers = sorted({layer for *_, layer in boxes if layer not in arguments.skip},
                    key=lambda name: int(re.sub(r"\D", "", name) or 0))

    # A guide that runs over several gcells along its layer takes one track at each gcell edge that it
    # crosses, counted in the gcell before the edge. A guide of one gcell only joins layers.
    demand = {layer: np.zeros((rows, columns)) for layer in layers}
    for x0, y0, x1, y1, layer in boxes:
        column0 = min(columns - 1, max(0, (x0 - die[0]) // gcell))
        row0 = min(rows - 1, max(0, (y0 - die[1]) // gcell))
        column1 = min(columns, max(column0 + 1, (x1 - die[0] + gcell - 1) // gcell))
        row1 = min(rows, max(row0 + 1, (y1 - die[1] + gcell - 1) // gcell))
        if directions.get(layer) == "HORIZONTAL" and column1 - column0 > 1:
            demand[layer][row0:row1, column0:column1 - 1] += 1
        elif directions.get(layer) == "VERTICAL" and row1 - row0 > 1:
            demand[layer][row0:row1 - 1, column0:column1] += 1

    # Tracks that cross each gcell in the layer's own direction.
    capacity = {}
    for layer in layers:
        axis = "Y" if directions.get(layer) == "HORIZONTAL" else "X"
        span = rows if axis == "Y" else columns
        origin = die[1] if axis == "Y" else die[0]
        counts = np.zeros(span)
        for start, count, step in tracks.get((layer, axis), []):
            positions = np.minimum((start + step * np.arange(count) - origin) // gcell, span - 1)
            positions = positions[positions >= 0]
            np.add.at(counts, positions, 1)
        grid = np.repeat(counts[:, None], columns, axis=1) if axis == "Y" else np.repeat(counts[None, :], rows, axis=0)
        if arguments.reserved:
            reserved_layer, step = arguments.reserved.split(":")
            if layer == reserved_layer:
                grid = grid * (1 - 1 / int(step))
        capacity[layer] = grid

    macros = read_macros(arguments.lef)
    outlines = []
    for name, master, x, y, orient in placed:
        if master not in macros or not macros[master]["size"]:
            continue
        width, height = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x1 = int(x) + int(width * units)
        y1 = int(y) + int(height * units)
        outlines.append((name, int(x), int(y), x1, y1))
        for layer in macros[master]["blocked"] & set(layers):
            capacity[layer][(int(y) - die[1]) // gcell:(y1 - die[1]) // gcell,
                            (int(x) - die[0]) // gcell:(x1 - die[0]) // gcell] = 0

    ratios = {}
    for layer in layers:
        with np.errstate(divide="ignore", invalid="ignore"):
            ratios[layer] = np.where(capacity[layer] > 0, demand[layer] / capacity[layer], 0.0)
    worst = np.max(np.stack([ratios[layer] for layer in layers]), axis=0)
    worst_layer = np.array(layers)[np.argmax(np.stack([ratios[layer] for layer in layers]), axis=0)]

    # IMAGE
    scale = max(1, -(-900 // max(rows, columns)))
    pixels = colour(np.flipud(worst))
    pixels = np.repeat(np.repeat(pixels, scale, axis=0), scale, axis=1)
    height = pixels.shape[0]
    for _, x0, y0, x1, y1 in outlines:
        left = (x0 - die[0]) * scale // gcell
        right = min(pixels.shape[1] - 1, (x1 - die[0]) * scale // gcell)
        top = height - 1 - min(height - 1, (y1 - die[1]) * scale // gcell)
        bottom = height - 1 - (y0 - die[1]) * scale // gcell
        pixels[top:bottom + 1, [left, right]] = 255
        pixels[[top, bottom], left:right + 1] = 255
    write_png(arguments.image, pixels)

    # REPORT
    microns = lambda value: value / units
    lines = [f"{net_count} nets, {len(boxes)} guides, gcell {microns(gcell):.3f} um, grid {columns} x {rows}"]
    lines.append("layer  demand  tracks  use   gcells over 80%  over 100%")
    for layer in layers:
        total = capacity[layer].sum()
        lines.append(f"{layer:5} {demand[layer].sum():8.0f} {total:8.0f} {demand[layer].sum() / max(total, 1):5.1%}"
                     f" {np.sum(ratios[layer] > 0.8):8d} {np.sum(ratios[layer] > 1.0):10d}")
    lines.append(f"hot spots (worst layer of a gcell, against all of its tracks):")
    order = np.argsort(worst, axis=None)[::-1]
    taken = []
    for index in order:
        row, column = divmod(int(index), columns)
        if any(abs(row - other_row) < 4 and abs(column - other_column) < 4 for other_row, other_column in taken):
            continue
        taken.append((row, column))
        x = microns(die[0] + column * gcell)
        y = microns(die[1] + row * gcell)
        inside = [name for name, x0, y0, x1, y1 in outlines
                  if x0 <= die[0] + column * gcell < x1 and y0 <= die[1] + row * gcell < y1]
        lines.append(f"  ({x:7.2f}, {y:7.2f}) um  {worst_layer[row, column]}  {worst[row, column]:5.0%}"
                     + (f"  over {inside[0]}" if inside else ""))
        if len(taken) == arguments.spots:
            break
    open(arguments.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
