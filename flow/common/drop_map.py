import argparse
import csv
import os
import struct
import sys
import zlib

import numpy
import klayout.db as db

RAILS = ("VDD", "VSS")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
PANEL = 360
LEVELS = 32
MARGIN = 12
TITLE = 30
SCALE_WIDTH = 90
BACKGROUND = (255, 255, 255)
EMPTY = (226, 226, 226)
INK = (20, 20, 20)
# Colours from no drop to the most, after the turbo map
MAP = ((0.0, (48, 18, 59)), (0.15, (65, 105, 225)), (0.35, (40, 190, 220)), (0.5, (60, 230, 130)),
       (0.65, (200, 230, 50)), (0.8, (250, 160, 40)), (1.0, (160, 20, 10)))


class Unreadable(Exception):
    pass


# INPUTS
def read_supply(path):
    with open(path) as stream:
        for line in stream:
            name, _, value = line.partition(":")
            if name.strip() == "Supply voltage":
                return float(value.split()[0])
    raise Unreadable(f"{path} gives no supply voltage")


def read_drops(folder, rail):
    supply = read_supply(os.path.join(folder, f"{rail}.log"))
    path = os.path.join(folder, f"{rail}.voltage.csv")
    xs, ys, drops = [], [], []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != VOLTAGE_HEADER:
            raise Unreadable(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                raise Unreadable(f"{path} line {number}: cannot read {row}")
            xs.append(x)
            ys.append(y)
            drops.append(1e3 * (supply - volts if rail == "VDD" else volts - supply))
    if not drops:
        raise Unreadable(f"{path} holds no nodes")
    return numpy.array(xs), numpy.array(ys), numpy.array(drops)


def read_blocks(def_path, lef_paths):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = [os.path.join(platform, "asap7_tech_1x_201209.lef"),
                                       os.path.join(platform, "asap7sc7p5t_28_L_1x_220121a.lef"),
                                       os.path.join(platform, "asap7sc7p5t_28_SL_1x_220121a.lef")] + lef_paths
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.instance_property_name = "name"
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    outline = layout.find_layer(db.LayerInfo("OUTLINE"))
    if outline is None or top.bbox_per_layer(outline).empty():
        raise Unreadable(f"{def_path}: no die outline")
    die = top.bbox_per_layer(outline).to_dtype(layout.dbu)
    blocks = []
    for instance in top.each_inst():
        if instance.cell.name == "psc_quadrant" or instance.cell.name.startswith("fakeram"):
            blocks.append((instance.cell.name, instance.property("name"), instance.dbbox()))
    return die, blocks


# DRAWING
def colours(values):
    places = numpy.array([place for place, _ in MAP])
    table = numpy.array([colour for _, colour in MAP], dtype=float)
    return numpy.stack([numpy.interp(values, places, table[:, channel]) for channel in range(3)], axis=-1)


def grid(xs, ys, drops, die, width, height):
    columns = numpy.clip(((xs - die.left) / die.width() * width).astype(int), 0, width - 1)
    rows = numpy.clip(((die.top - ys) / die.height() * height).astype(int), 0, height - 1)
    worst = numpy.full((height, width), numpy.nan)
    order = numpy.argsort(drops)
    worst[rows[order], columns[order]] = drops[order]
    # A pixel without a node takes the worst of its neighbours, twice over. Pixels left empty lie under macros.
    for _ in range(2):
        padded = numpy.pad(worst, 1, constant_values=numpy.nan)
        around = numpy.stack([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                              for dy in (-1, 0, 1) for dx in (-1, 0, 1) if dy or dx])
        counted = numpy.where(numpy.isnan(around), -numpy.inf, around).max(axis=0)
        fill = numpy.isnan(worst) & numpy.isfinite(counted)
        worst[fill] = counted[fill]
    return worst


def text(image, words, left, top, height, colour=INK, centre=False):
    generator = db.TextGenerator.default_generator()
    shapes = generator.text(words, 0.001, 1.0)
    box = shapes.bbox()
    step = generator.height() / height
    columns = int(box.width() / step) + 2
    rows = int(numpy.ceil((box.top - min(box.bottom, 0)) / step)) + 2
    origin = db.Point(box.left - step, min(box.bottom, 0) - step)
    area = numpy.array(shapes.rasterize(origin, db.Vector(step, step), db.Vector(step, step), columns, rows))
    alpha = numpy.clip(area / (step * step), 0, 1)[::-1]
    if centre:
        left -= columns // 2
    bottom = top + rows
    right = left + columns
    if left < 0 or top < 0 or bottom > image.shape[0] or right > image.shape[1]:
        raise Unreadable(f"the text {words!r} does not fit the picture")
    patch = image[top:bottom, left:right]
    image[top:bottom, left:right] = patch * (1 - alpha[..., None]) + numpy.array(colour) * alpha[..., None]
    return columns


def frame(image, box, die, origin, width, height, colour, thickness):
    left = origin[0] + int((box.left - die.left) / die.width() * width)
    right = origin[0] + int((box.right - die.left) / die.width() * width)
    top = origin[1] + int((die.top - box.top) / die.height() * height)
    bottom = origin[1] + int((die.top - box.bottom) / die.height() * height)
    right, bottom = min(right, origin[0] + width - 1), min(bottom, origin[1] + height - 1)
    for line in range(thickness):
        image[top + line, left:right + 1] = colour
        image[bottom - line, left:right + 1] = colour
        image[top:bottom + 1, left + line] = colour
        image[top:bottom + 1, right - line] = colour


def tick_step(most):
    for step in (0.1, 0.2, 0.5, 1, 2, 5, 10, 20, 50):
        if most / step <= 8:
            return step
    return 100


def write_png(path, image):
    pixels = numpy.clip(numpy.rint(image), 0, 255).astype(numpy.uint8)
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--ir", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        die, blocks = read_blocks(args.def_path, args.lef)
        rails = {rail: read_drops(args.ir, rail) for rail in RAILS}
    except (Unreadable, OSError, RuntimeError) as error:
        print(error)
        print(f"FAIL drop map of {args.level}: its inputs cannot be read")
        return 1

    # LAYOUT OF THE PICTURE
    # Both rails share one scale, from no drop to the worse rail's worst node, in steps of 1/32 of it.
    if die.width() >= die.height():
        width, height = PANEL, int(round(PANEL * die.height() / die.width()))
    else:
        width, height = int(round(PANEL * die.width() / die.height())), PANEL
    most = max(drops.max() for _, _, drops in rails.values())
    if not most > 0:
        print(f"FAIL drop map of {args.level}: no node drops below its supply")
        return 1
    image = numpy.empty((TITLE + height + 2 * MARGIN + 16, 2 * width + 3 * MARGIN + SCALE_WIDTH, 3))
    image[:] = BACKGROUND

    # RAILS
    for place, rail in enumerate(RAILS):
        xs, ys, drops = rails[rail]
        worst = grid(xs, ys, drops, die, width, height)
        steps = numpy.floor(numpy.nan_to_num(worst, nan=0.0) / most * LEVELS).clip(0, LEVELS - 1)
        panel = colours((steps + 0.5) / LEVELS)
        panel[numpy.isnan(worst)] = EMPTY
        left = MARGIN + place * (width + MARGIN)
        image[TITLE:TITLE + height, left:left + width] = panel
        for master, name, box in blocks:
            if master == "psc_quadrant":
                frame(image, box, die, (left, TITLE), width, height, (255, 255, 255), 2)
                centre = (left + int((box.center().x - die.left) / die.width() * width),
                          TITLE + int((die.top - box.center().y) / die.height() * height))
                text(image, name, centre[0], centre[1] + 12, 11, centre=True)
            else:
                frame(image, box, die, (left, TITLE), width, height, INK, 1)
        frame(image, die, die, (left, TITLE), width, height, INK, 1)
        # KLayout's text generator has capitals only, so the unit is spelt out below the scale.
        text(image, f"{rail}  WORST {drops.max():.2f}", left + width // 2, 8, 14, centre=True)
        print(f"{args.level} {rail}: worst drop {drops.max():.3f} mV over {len(drops)} nodes")

    # SCALE IN mV
    left = 3 * MARGIN + 2 * width
    bar = 16
    for row in range(height):
        value = (height - 1 - row) / (height - 1)
        step = min(int(value * LEVELS), LEVELS - 1)
        image[TITLE + row, left:left + bar] = colours(numpy.array([(step + 0.5) / LEVELS]))[0]
    frame(image, db.DBox(0, 0, 1, 1), db.DBox(0, 0, 1, 1), (left, TITLE), bar, height, INK, 1)
    step = tick_step(most)
    value = 0.0
    while value <= most + 1e-9:
        row = TITLE + height - 1 - int(round(value / most * (height - 1)))
        image[row, left + bar:left + bar + 4] = INK
        text(image, f"{value:g}", left + bar + 6, max(row - 5, 0), 11)
        value += step
    text(image, "MILLIVOLTS", left, TITLE + height + 6, 11)
    text(image, f"{args.level} STATIC IR DROP", MARGIN, TITLE + height + 6, 14)

    write_png(args.out, image)
    print(f"wrote {args.out}, {os.path.getsize(args.out)} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
