# Layout pictures and IR maps

import argparse
import csv
import math
import struct
import sys
import zlib

import numpy
import klayout.db as db
import klayout.lay as lay

BAND = 52
WHITE = (255, 255, 255)
DIE = (28, 28, 28)
FONT_TOPS = {}
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Drop colours, low to high
RAMP = [(48, 18, 59), (65, 105, 225), (30, 190, 210), (90, 220, 100), (240, 220, 50), (245, 130, 30),
        (200, 30, 20)]


class PictureError(Exception):
    pass


def read_ppm(path):
    with open(path, "rb") as image:
        data = image.read()
    fields = data.split(maxsplit=4)
    if len(fields) < 5 or fields[0] != b"P6" or fields[3] != b"255":
        raise PictureError(f"{path} is not an 8-bit binary PPM image")
    width, height = int(fields[1]), int(fields[2])
    pixels = numpy.frombuffer(fields[4], dtype=numpy.uint8)
    if pixels.size != width * height * 3:
        raise PictureError(f"{path} holds {pixels.size} bytes of pixels where {width} x {height} need {width * height * 3}")
    return pixels.reshape(height, width, 3)


def read_boxes(path):
    area = die = None
    macros = {}
    with open(path) as boxes:
        for line in boxes:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "macro" and len(fields) == 6:
                macros[fields[1]] = [float(value) for value in fields[2:]]
            elif fields[0] in ("area", "die") and len(fields) == 5:
                corners = [float(value) for value in fields[1:]]
                if fields[0] == "area":
                    area = corners
                else:
                    die = corners
            else:
                raise PictureError(f"{path}: unexpected line: {line.strip()}")
    if area is None or die is None:
        raise PictureError(f"{path} gives no area or no die")
    if not macros:
        raise PictureError(f"{path} names no macro")
    return area, die, macros


def render_text(text, size):
    # Render with the viewer's bitmap font, then keep the rows above the origin marker
    layout = db.Layout()
    cell = layout.create_cell("text")
    layer = layout.layer(1, 0)
    width = 24 * len(text) + 16
    height = 48
    cell.shapes(layer).insert(db.DText(text, db.DTrans(db.DVector(4.0, 10.0))))
    view = lay.LayoutView()
    for name, value in (("background-color", "#000000"), ("grid-visible", "false"),
                        ("text-lazy-rendering", "false"), ("default-font-size", str(size)),
                        ("drawing-workers", "1")):
        view.set_config(name, value)
    view.show_layout(layout, False)
    view.max_hier()
    properties = lay.LayerPropertiesNode()
    properties.source = "1/0"
    properties.fill_color = 0xffffff
    properties.frame_color = 0xffffff
    view.insert_layer(view.end_layers(), properties)
    buffer = view.get_pixels_with_options(width, height, 0, 1, 0, db.DBox(0, 0, width, height))
    pixels = numpy.frombuffer(buffer.to_bytes(), dtype=numpy.uint8)[8:].reshape(height, width, 4)
    return pixels[:height - 13, :, 1] > 127


def text_mask(text, size):
    # Crop every text of one size to the same rows, those of the tallest glyphs
    if size not in FONT_TOPS:
        FONT_TOPS[size] = numpy.nonzero(render_text("Mbdfhkl|", size).any(axis=1))[0].min()
    lit = render_text(text, size)
    columns = numpy.nonzero(lit.any(axis=0))[0]
    if columns.size == 0:
        raise PictureError(f"the font drew nothing for '{text}'")
    return lit[FONT_TOPS[size]:, columns.min():columns.max() + 1]


def dilate(mask):
    grown = mask.copy()
    grown[1:, :] |= mask[:-1, :]
    grown[:-1, :] |= mask[1:, :]
    grown[:, 1:] |= mask[:, :-1]
    grown[:, :-1] |= mask[:, 1:]
    return grown


def ramp(levels):
    colours = []
    for level in range(levels):
        position = level / max(levels - 1, 1) * (len(RAMP) - 1)
        low = min(int(position), len(RAMP) - 2)
        share = position - low
        colours.append(tuple(round(RAMP[low][channel] * (1 - share) + RAMP[low + 1][channel] * share)
                             for channel in range(3)))
    return colours


class Picture:
    def __init__(self, image, area):
        height, width, _ = image.shape
        self.area = area
        self.scale = height / (area[3] - area[1])
        if abs(width - (area[2] - area[0]) * self.scale) > 1.5:
            raise PictureError(f"the image is {width} x {height} pixels, which does not frame the area {area}")
        self.pixels = numpy.zeros((BAND + height, width, 3), dtype=numpy.uint8)
        self.pixels[BAND:] = image

    def dim(self, factor):
        # Darken the grey of the cells, and leave coloured wires and highlights as they are
        image = self.pixels[BAND:]
        grey = (image.max(axis=2).astype(int) - image.min(axis=2)) < 16
        image[grey] = (image[grey] * factor).astype(numpy.uint8)

    def column(self, x):
        return int(round((x - self.area[0]) * self.scale))

    def row(self, y):
        return BAND + int(round((self.area[3] - y) * self.scale))

    def paint(self, mask, left, top, colour):
        # Paint a mask with a dark edge, so that it reads over any layout
        height, width = self.pixels.shape[:2]
        edge = dilate(dilate(numpy.pad(mask, 2)))
        left -= 2
        top -= 2
        rows = slice(max(top, 0), min(top + edge.shape[0], height))
        columns = slice(max(left, 0), min(left + edge.shape[1], width))
        edge = edge[rows.start - top:rows.stop - top, columns.start - left:columns.stop - left]
        inner = numpy.pad(mask, 2)[rows.start - top:rows.stop - top, columns.start - left:columns.stop - left]
        region = self.pixels[rows, columns]
        region[edge] = 0
        region[inner] = colour

    def text(self, text, column, row, sizes, colour=WHITE, anchor="left", upright=False, room=None):
        # Take the largest font that fits the room
        for size in sizes:
            mask = text_mask(text, size)
            if room is None or max(mask.shape) <= room:
                break
        if upright:
            mask = numpy.rot90(mask)
        height, width = mask.shape
        if anchor == "centre":
            column -= width // 2
            row -= height // 2
        elif anchor == "right":
            column -= width
        self.paint(mask, column, row, colour)
        return width, height

    def outline(self, box, colour=WHITE, thickness=2):
        left, right = self.column(box[0]), self.column(box[2])
        top, bottom = self.row(box[3]), self.row(box[1])
        mask = numpy.zeros((bottom - top + 1, right - left + 1), dtype=bool)
        mask[:thickness, :] = True
        mask[-thickness:, :] = True
        mask[:, :thickness] = True
        mask[:, -thickness:] = True
        self.paint(mask, left, top, colour)

    def macros(self, macros, along_edge=False):
        # Name each macro along its long side, at its centre or against its west edge
        for name, box in macros.items():
            self.outline(box)
            upright = box[3] - box[1] > box[2] - box[0]
            long_side = max(box[2] - box[0], box[3] - box[1]) * self.scale
            column = self.column((box[0] + box[2]) / 2)
            row = self.row((box[1] + box[3]) / 2)
            if along_edge and upright:
                column = self.column(box[0]) + 12
            elif along_edge:
                row = self.row(box[3]) + 12
            self.text(name, column, row, [1, 0], anchor="centre", upright=upright, room=long_side - 8)

    def title(self, title, note):
        width = self.pixels.shape[1]
        self.text(title, 8, 8, [3, 2, 1, 0], room=width - 16)
        if note:
            self.text(note, 8, 33, [1, 0], room=width - 16)

    def save(self, path, colours):
        write_png(path, self.pixels, colours)
        print(f"Pictures: {path}")


def median_cut(rgb, counts, colours):
    # Split the widest group of colours at its weighted median until the palette is full
    groups = [numpy.arange(len(rgb))]
    while len(groups) < colours:
        spans = [numpy.ptp(rgb[group], axis=0) if len(group) > 1 else numpy.zeros(3) for group in groups]
        widest = int(numpy.argmax([span.max() for span in spans]))
        if spans[widest].max() == 0:
            break
        group = groups.pop(widest)
        channel = int(numpy.argmax(spans[widest]))
        order = group[numpy.argsort(rgb[group, channel], kind="stable")]
        cumulative = numpy.cumsum(counts[order])
        split = int(numpy.searchsorted(cumulative, cumulative[-1] / 2))
        split = min(max(split, 1), len(order) - 1)
        groups += [order[:split], order[split:]]
    return numpy.round(numpy.array([numpy.average(rgb[group], axis=0, weights=counts[group]) for group in groups]))


def write_png(path, pixels, colours):
    # Write a palette PNG, which keeps the file small
    height, width, _ = pixels.shape
    packed = (pixels[:, :, 0].astype(numpy.uint32) << 16) | (pixels[:, :, 1].astype(numpy.uint32) << 8) \
        | pixels[:, :, 2]
    values, inverse, counts = numpy.unique(packed.ravel(), return_inverse=True, return_counts=True)
    rgb = numpy.stack([(values >> 16) & 255, (values >> 8) & 255, values & 255], axis=1).astype(numpy.float64)
    if len(values) <= colours:
        palette = rgb
        nearest = numpy.arange(len(values))
    else:
        palette = median_cut(rgb, counts, colours)
        nearest = numpy.empty(len(values), dtype=numpy.int64)
        for start in range(0, len(values), 4096):
            chunk = rgb[start:start + 4096]
            distance = ((chunk[:, None, :] - palette[None, :, :]) ** 2).sum(axis=2)
            nearest[start:start + 4096] = distance.argmin(axis=1)
    indices = nearest[inverse].reshape(height, width).astype(numpy.uint8)
    rows = numpy.concatenate([numpy.zeros((height, 1), dtype=numpy.uint8), indices], axis=1)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        output.write(chunk(b"PLTE", palette.astype(numpy.uint8).tobytes()))
        output.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        output.write(chunk(b"IEND", b""))


def layout_picture(arguments):
    area, die, macros = read_boxes(arguments.boxes)
    picture = Picture(read_ppm(arguments.image), area)
    if arguments.dim < 1:
        picture.dim(arguments.dim)
    picture.macros(macros)
    picture.title(arguments.title, arguments.note)
    picture.save(arguments.output, arguments.colours)


def read_voltages(path, rail, rail_volts):
    names = []
    points = []
    drops = []
    with open(path, newline="") as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if header != VOLTAGE_HEADER:
            raise PictureError(f"{path}: the header is {header}, where {VOLTAGE_HEADER} was expected")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(VOLTAGE_HEADER) or fields[1] != rail:
                raise PictureError(f"{path}:{number}: not a {rail} terminal: {fields}")
            try:
                x, y, voltage = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                raise PictureError(f"{path}:{number}: unreadable numbers: {fields}")
            names.append(fields[0])
            points.append((x, y))
            drops.append(rail_volts - voltage if rail_volts > 0 else voltage - rail_volts)
    if not drops:
        raise PictureError(f"{path} holds no voltage")
    drops = numpy.array(drops)
    if drops.min() < -1e-6:
        raise PictureError(f"{path}: a voltage lies {-drops.min() * 1000:.3f} mV beyond the rail's {rail_volts} V")
    return names, numpy.array(points), drops


def scale_step(worst):
    # Take a round step that splits the scale into at most twelve levels
    for step in (0.1, 0.2, 0.5, 1.0, 2.0, 5.0, 10.0, 20.0, 50.0):
        if worst / step <= 12:
            return step
    raise PictureError(f"a drop of {worst:.1f} mV is off every scale")


def ir_picture(arguments):
    area, die, macros = read_boxes(arguments.boxes)
    names, points, drops = read_voltages(arguments.voltages, arguments.rail, arguments.rail_volts)
    millivolts = drops * 1000
    print(f"Pictures: {len(millivolts)} {arguments.rail} terminals read from {arguments.voltages}")

    # Check that the voltages belong to this layout
    outside = ((points[:, 0] < die[0] - 0.01) | (points[:, 0] > die[2] + 0.01)
               | (points[:, 1] < die[1] - 0.01) | (points[:, 1] > die[3] + 0.01))
    if outside.any():
        index = int(numpy.nonzero(outside)[0][0])
        raise PictureError(f"{names[index]} at {tuple(points[index])} lies off the die {die}")
    is_macro = numpy.array([name in macros for name in names])
    for index in numpy.nonzero(is_macro)[0]:
        box = macros[names[index]]
        x, y = points[index]
        if not (box[0] <= x <= box[2] and box[1] <= y <= box[3]):
            raise PictureError(f"{names[index]} at ({x}, {y}) lies outside its box {box}")

    # Level of each bin, from the worst drop in it, on a scale up to the worst drop or the given top
    scale_top = millivolts.max()
    if arguments.top is not None:
        if arguments.top < millivolts.max():
            raise PictureError(f"the worst drop of {millivolts.max():.2f} mV lies above the scale's top of "
                               f"{arguments.top:g} mV")
        scale_top = arguments.top
    step = scale_step(scale_top)
    levels = max(1, math.ceil(scale_top / step - 1e-9))
    colours = ramp(levels)
    columns = math.ceil((die[2] - die[0]) / arguments.bin)
    rows = math.ceil((die[3] - die[1]) / arguments.bin)
    worst = numpy.full(columns * rows, -1.0)
    bin_x = numpy.minimum(((points[:, 0] - die[0]) / arguments.bin).astype(int), columns - 1)
    bin_y = numpy.minimum(((points[:, 1] - die[1]) / arguments.bin).astype(int), rows - 1)
    numpy.maximum.at(worst, bin_y * columns + bin_x, millivolts)

    # Paint the bins over the die
    height = arguments.height
    scale = height / (area[3] - area[1])
    width = int((area[2] - area[0]) * scale)
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    palette = numpy.array([DIE] + colours, dtype=numpy.uint8)
    centre_x = area[0] + (numpy.arange(width) + 0.5) / scale
    centre_y = area[3] - (numpy.arange(height) + 0.5) / scale
    on_die_x = (centre_x >= die[0]) & (centre_x < die[2])
    on_die_y = (centre_y >= die[1]) & (centre_y < die[3])
    pixel_x = numpy.clip(((centre_x - die[0]) / arguments.bin).astype(int), 0, columns - 1)
    pixel_y = numpy.clip(((centre_y - die[1]) / arguments.bin).astype(int), 0, rows - 1)
    value = worst[pixel_y[:, None] * columns + pixel_x[None, :]]
    level = numpy.where(value < 0, 0, numpy.clip(numpy.ceil(value / step - 1e-9), 1, levels)).astype(int)
    image[on_die_y[:, None] & on_die_x[None, :]] = palette[level[on_die_y[:, None] & on_die_x[None, :]]]
    picture = Picture(image, area)

    # Mark each macro's own terminal with a square of its level
    for index in numpy.nonzero(is_macro)[0]:
        x, y = points[index]
        half = 1.5
        top, bottom = picture.row(y + half), picture.row(y - half)
        left, right = picture.column(x - half), picture.column(x + half)
        colour = colours[max(0, math.ceil(millivolts[index] / step - 1e-9) - 1)]
        picture.pixels[top:bottom, left:right] = colour
    picture.macros(macros, along_edge=True)

    # Mark the worst point with a ring and cross hairs
    index = int(millivolts.argmax())
    x, y = points[index]
    radius = 9
    reach = radius + 8
    grid_y, grid_x = numpy.mgrid[-reach:reach + 1, -reach:reach + 1]
    target = numpy.abs(numpy.hypot(grid_x, grid_y) - radius) < 1.2
    target |= ((numpy.abs(grid_x) <= 1) | (numpy.abs(grid_y) <= 1)) & (numpy.hypot(grid_x, grid_y) > radius + 2)
    picture.paint(target, picture.column(x) - reach, picture.row(y) - reach, WHITE)

    # Colour scale in the east margin
    left = picture.column(die[2]) + 14
    swatch = 26
    top = picture.row(die[3]) + 40
    picture.text("drop", left, top - 34, [1])
    picture.text(f"mV  % of {arguments.supply:g} V", left, top - 18, [0])
    for level in range(levels, 0, -1):
        row = top + (levels - level) * swatch
        picture.pixels[row:row + swatch, left:left + 18] = colours[level - 1]
        picture.text(f"{level * step:.1f}  {level * step / arguments.supply / 10:.2f}", left + 24, row - 5, [0])
    picture.text(f"{0:.1f}  {0:.2f}", left + 24, top + levels * swatch - 5, [0])
    key = top + levels * swatch + 30
    picture.paint(target, left + 9 - reach, key - reach, WHITE)
    picture.text("worst point", left + 9 + reach + 6, key - 6, [0])

    share = millivolts.max() / arguments.supply / 10
    note = (f"worst {millivolts.max():.2f} mV ({share:.2f} % of {arguments.supply:g} V) at {names[index]} "
            f"({x:.2f}, {y:.2f}), mean {millivolts.mean():.2f} mV")
    picture.title(arguments.title, note)
    picture.save(arguments.output, arguments.colours)


def main():
    parser = argparse.ArgumentParser(description="Layout pictures and IR maps")
    commands = parser.add_subparsers(dest="command", required=True)
    layout = commands.add_parser("layout", help="annotate an image that the layout viewer saved")
    layout.add_argument("--image", required=True, help="PPM image of the framed area")
    layout.add_argument("--dim", type=float, default=1.0, help="brightness left to the grey of the cells")
    ir = commands.add_parser("ir", help="draw sign-off's voltages of one rail")
    ir.add_argument("--voltages", required=True, help="sign-off's NET.voltage.csv")
    ir.add_argument("--rail", required=True)
    ir.add_argument("--rail-volts", type=float, required=True, help="the rail's own voltage, 0 for ground")
    ir.add_argument("--supply", type=float, required=True, help="supply voltage in V, which drops are shares of")
    ir.add_argument("--height", type=int, default=1150, help="height of the layout part in pixels")
    ir.add_argument("--bin", type=float, default=1.0, help="side of a heat map bin in um")
    ir.add_argument("--top", type=float, default=None,
                    help="top of the colour scale in mV, so that maps of two runs share one scale")
    for command in (layout, ir):
        command.add_argument("--boxes", required=True, help="frame, die and macros from the layout viewer")
        command.add_argument("--title", required=True)
        command.add_argument("--note", default="")
        command.add_argument("--colours", type=int, default=128, help="palette size")
        command.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "layout":
            layout_picture(arguments)
        else:
            ir_picture(arguments)
    except (OSError, PictureError) as error:
        print(f"Pictures: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
