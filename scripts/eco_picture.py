#!/usr/bin/env python3
import argparse
import pathlib
import re
import struct
import sys
import zlib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import eco_compare  # noqa: E402

WIDTH = 1000

# COLOURS
BACKGROUND = (255, 255, 255)
CELL = ((228, 228, 228), (165, 165, 165))             # fill, outline
FILLER = ((250, 250, 250), (250, 250, 250))
BUDGET = ((190, 204, 222), (110, 130, 165))
SPARE = ((255, 200, 130), (230, 125, 10))
USED = ((245, 110, 110), (200, 0, 0))
RELEASED = (80, 80, 80)
METALS = [(40, 160, 40), (30, 90, 235), (190, 40, 190), (0, 175, 175)]
CUTS = [(150, 110, 0), (0, 0, 0), (120, 55, 15)]
OTHER_LAYER = (120, 120, 120)
METAL_PIXELS = [4, 3, 2, 2]     # lower metals wider, so they show under the ones above
CUT_PIXELS = 4


class PictureError(Exception):
    pass


# INPUTS

def eco_log(path):
    text = open(path).read()
    cluster = re.search(r"^cluster (\S+) ", text, re.M)
    nets = re.search(r"^nets routed again \(\d+\): (.*)$", text, re.M)
    spares = re.findall(r"^register \S+ is (\S+) ", text, re.M) + re.findall(r"^gate \S+ (\S+):", text, re.M)
    if not cluster or not nets or not spares:
        raise PictureError(f"{path}: no cluster, used spares or rerouted nets")
    return cluster.group(1), spares, [name.strip() for name in nets.group(1).split(",")]


def tech(path):
    units = None
    routing, cuts = [], []
    layer = None
    for line in open(path):
        words = line.split()
        if words[:2] == ["DATABASE", "MICRONS"]:
            units = int(words[2])
        elif words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["TYPE"] and layer:
            if words[1] == "ROUTING":
                routing.append(layer)
            elif words[1] == "CUT" and routing:
                cuts.append(layer)
            layer = None
    if not units or not routing:
        raise PictureError(f"{path}: no database units or routing layers")
    return units, routing, cuts


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def def_units(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                return int(line.split()[3])
            if line.startswith("COMPONENTS"):
                break
    raise PictureError(f"{path}: no UNITS line")


# RASTER

class Canvas:
    def __init__(self, window, width):
        self.left, self.bottom, self.right, self.top = window
        self.scale = width / (self.right - self.left)
        self.width = width
        self.height = round((self.top - self.bottom) * self.scale)
        self.pixels = bytearray(bytes(BACKGROUND) * self.width * self.height)

    def box(self, x1, y1, x2, y2, colour):
        column1 = max(0, int((x1 - self.left) * self.scale))
        column2 = min(self.width, int((x2 - self.left) * self.scale) + 1)
        row1 = max(0, int((self.top - y2) * self.scale))
        row2 = min(self.height, int((self.top - y1) * self.scale) + 1)
        if column1 >= column2 or row1 >= row2:
            return
        span = bytes(colour) * (column2 - column1)
        for row in range(row1, row2):
            start = (row * self.width + column1) * 3
            self.pixels[start:start + len(span)] = span

    def frame(self, x1, y1, x2, y2, colour, line=1):
        edge = line / self.scale
        self.box(x1, y1, x2, y1 + edge, colour)
        self.box(x1, y2 - edge, x2, y2, colour)
        self.box(x1, y1, x1 + edge, y2, colour)
        self.box(x2 - edge, y1, x2, y2, colour)

    def cell(self, x1, y1, x2, y2, colours, line=1):
        self.box(x1, y1, x2, y2, colours[0])
        self.frame(x1, y1, x2, y2, colours[1], line)

    def wire(self, x1, y1, x2, y2, colour, pixels):
        half = pixels / 2 / self.scale
        self.box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half, colour)

    def png(self, path):
        rows = b"".join(b"\0" + bytes(self.pixels[row * self.width * 3:(row + 1) * self.width * 3])
                        for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                         + chunk(b"IEND", b""))


# DRAWING

def outline(layout, name, sizes, units):
    master, _, x, y, orientation = layout.components[name]
    if master not in sizes:
        raise PictureError(f"no LEF macro {master} for {name}")
    if x is None:
        raise PictureError(f"{name} is not placed")
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height


def draw_wiring(canvas, shapes, units, routing, cuts, colour=None, pixels=None):
    for layer, shape in sorted(shapes, key=lambda item: eco_compare.layer_order(item[0])):
        if shape[0] == "via":
            if layer in cuts:
                x, y = shape[2] / units, shape[3] / units
                size = pixels or CUT_PIXELS
                tint = colour or (CUTS[cuts.index(layer)] if cuts.index(layer) < len(CUTS) else OTHER_LAYER)
                canvas.wire(x, y, x, y, tint, size)
            continue
        if layer not in routing:
            raise PictureError(f"shape on unknown layer {layer}")
        level = routing.index(layer)
        tint = colour or (METALS[level] if level < len(METALS) else OTHER_LAYER)
        size = pixels or (METAL_PIXELS[level] if level < len(METAL_PIXELS) else 2)
        if shape[0] == "wire":
            canvas.wire(shape[2] / units, shape[3] / units, shape[5] / units, shape[6] / units, tint, size)
        else:
            canvas.box(*(value / units for value in shape[2:6]), tint)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released", help="the released DEF")
    parser.add_argument("eco", help="the DEF after the ECO")
    parser.add_argument("--log", required=True, help="the ECO stage's log, for the used spares and the rerouted nets")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs")
    parser.add_argument("--size", nargs=2, type=float, default=(12.0, 8.0), help="smallest window, um")
    parser.add_argument("--margin", type=float, default=3.0, help="around the used spares, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        cluster, used, nets = eco_log(args.log)
        units, routing, cuts = tech(args.tech_lef)
        sizes = macro_sizes(args.lef)
        for path in (args.released, args.eco):
            if def_units(path) != units:
                raise PictureError(f"{path}: DEF units differ from the tech LEF's {units}")
        released = eco_compare.read_def(args.released, args.tech_lef)
        eco = eco_compare.read_def(args.eco, args.tech_lef)
        for layout in (released, eco):
            missing = [name for name in used if name not in layout.components]
            if missing:
                raise PictureError(f"{layout.path}: no spare {', '.join(missing)}")
        missing = [name for name in nets if not eco.wiring.get(name)]
        if missing:
            raise PictureError(f"{args.eco}: no wiring for net {', '.join(missing)}")

        # Window
        boxes = [outline(eco, name, sizes, units) for name in used]
        left, bottom = min(box[0] for box in boxes), min(box[1] for box in boxes)
        right, top = max(box[2] for box in boxes), max(box[3] for box in boxes)
        width = max(args.size[0], right - left + 2 * args.margin)
        height = max(args.size[1], top - bottom + 2 * args.margin)
        centre = ((left + right) / 2, (bottom + top) / 2)
        window = (centre[0] - width / 2, centre[1] - height / 2, centre[0] + width / 2, centre[1] + height / 2)
        canvas = Canvas(window, WIDTH)

        # Cells
        spares = []
        for name, (master, _, x, y, _) in eco.components.items():
            if x is None:
                continue
            x, y = int(x) / units, int(y) / units
            if not (window[0] - 5 < x < window[2] and window[1] - 5 < y < window[3]):
                continue
            box = outline(eco, name, sizes, units)
            if name in used:
                canvas.cell(*box, USED, 2)
                spares.append((box, USED[1]))
            elif name.startswith(cluster + "_"):
                canvas.cell(*box, SPARE, 2)
                spares.append((box, SPARE[1]))
            elif name.startswith("u_budget"):
                canvas.cell(*box, BUDGET)
            elif master.startswith(("FILLER", "TAPCELL", "DECAP")):
                canvas.cell(*box, FILLER)
            else:
                canvas.cell(*box, CELL)

        # Wiring
        # The released wiring of the same nets goes underneath in one thin grey, so only what the ECO took
        # away is left showing.
        before = set().union(*(released.wiring.get(name, set()) for name in nets))
        draw_wiring(canvas, before, units, routing, cuts, RELEASED, 2)
        draw_wiring(canvas, set().union(*(eco.wiring[name] for name in nets)), units, routing, cuts)

        # Spare outlines again on top, so the wires do not hide them
        for box, colour in spares:
            canvas.frame(*box, colour, 2)

        pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        canvas.png(args.out)
    except (PictureError, eco_compare.DefError, OSError, ValueError, IndexError) as error:
        print(f"FAIL eco-picture: {error}")
        return 1
    print(f"window ({window[0]:.2f}, {window[1]:.2f}) to ({window[2]:.2f}, {window[3]:.2f}) um, "
          f"{canvas.width} x {canvas.height} px")
    print(f"used spares {' '.join(used)}, nets {len(nets)}")
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
