#!/usr/bin/env python3
# =============================================================================
# ir_map.py : drop map of one rail's node voltages
# =============================================================================

import argparse
import math
import os
import struct
import sys
import zlib

try:
    import numpy
except ImportError:
    print(f"ir_map: numpy is missing from {sys.executable}")
    sys.exit(1)

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"

# 5x7 glyphs, one row a byte, bit 4 the left column
FONT = {
    " ": "00 00 00 00 00 00 00", ".": "00 00 00 00 00 0c 0c", ",": "00 00 00 00 0c 04 08",
    "-": "00 00 00 1f 00 00 00", "+": "00 04 04 1f 04 04 00", "%": "18 19 02 04 08 13 03",
    "(": "02 04 08 08 08 04 02", ")": "08 04 02 02 02 04 08", ":": "00 0c 0c 00 0c 0c 00",
    "=": "00 00 1f 00 1f 00 00", "/": "00 01 02 04 08 10 00", "_": "00 00 00 00 00 00 1f",
    "0": "0e 11 13 15 19 11 0e", "1": "04 0c 04 04 04 04 0e", "2": "0e 11 01 02 04 08 1f",
    "3": "1f 02 04 02 01 11 0e", "4": "02 06 0a 12 1f 02 02", "5": "1f 10 1e 01 01 11 0e",
    "6": "06 08 10 1e 11 11 0e", "7": "1f 01 02 04 08 08 08", "8": "0e 11 11 0e 11 11 0e",
    "9": "0e 11 11 0f 01 02 0c",
    "A": "0e 11 11 11 1f 11 11", "B": "1e 11 11 1e 11 11 1e", "C": "0e 11 10 10 10 11 0e",
    "D": "1c 12 11 11 11 12 1c", "E": "1f 10 10 1e 10 10 1f", "F": "1f 10 10 1e 10 10 10",
    "G": "0e 11 10 17 11 11 0f", "H": "11 11 11 1f 11 11 11", "I": "0e 04 04 04 04 04 0e",
    "J": "07 02 02 02 02 12 0c", "K": "11 12 14 18 14 12 11", "L": "10 10 10 10 10 10 1f",
    "M": "11 1b 15 15 11 11 11", "N": "11 11 19 15 13 11 11", "O": "0e 11 11 11 11 11 0e",
    "P": "1e 11 11 1e 10 10 10", "Q": "0e 11 11 11 15 12 0d", "R": "1e 11 11 1e 14 12 11",
    "S": "0f 10 10 0e 01 01 1e", "T": "1f 04 04 04 04 04 04", "U": "11 11 11 11 11 11 0e",
    "V": "11 11 11 11 11 0a 04", "W": "11 11 11 15 15 15 0a", "X": "11 11 0a 04 0a 11 11",
    "Y": "11 11 11 0a 04 04 04", "Z": "1f 01 02 04 08 10 1f",
    "a": "00 00 0e 01 0f 11 0f", "b": "10 10 16 19 11 11 1e", "c": "00 00 0e 10 10 11 0e",
    "d": "01 01 0d 13 11 11 0f", "e": "00 00 0e 11 1f 10 0e", "f": "06 09 08 1c 08 08 08",
    "g": "00 0f 11 11 0f 01 0e", "h": "10 10 16 19 11 11 11", "i": "04 00 0c 04 04 04 0e",
    "j": "02 00 06 02 02 12 0c", "k": "10 10 12 14 18 14 12", "l": "0c 04 04 04 04 04 0e",
    "m": "00 00 1a 15 15 11 11", "n": "00 00 16 19 11 11 11", "o": "00 00 0e 11 11 11 0e",
    "p": "00 00 1e 11 1e 10 10", "q": "00 00 0d 13 0f 01 01", "r": "00 00 16 19 10 10 10",
    "s": "00 00 0e 10 0e 01 1e", "t": "08 08 1c 08 08 09 06", "u": "00 00 11 11 11 13 0d",
    "v": "00 00 11 11 11 0a 04", "w": "00 00 11 11 15 15 0a", "x": "00 00 11 0a 04 0a 11",
    "y": "00 00 11 11 0f 01 0e", "z": "00 00 1f 02 04 08 1f",
}

# Palette: 0 to 199 the colour scale, then the fixed colours
STEPS = 200
WHITE, BLACK, RED = 200, 201, 202
SCALE_ANCHORS = [(48, 18, 59), (70, 107, 227), (40, 187, 236), (50, 241, 151),
                 (164, 252, 60), (237, 208, 58), (251, 128, 34), (210, 49, 5), (122, 4, 3)]


def fail(message):
    print(f"ir_map: {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Voltage file
# ---------------------------------------------------------------------------

def read_nodes(path, rail):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    try:
        with open(path, newline="") as source:
            text = source.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"{path} is not readable text: {error}")
    if not text:
        fail(f"{path} is empty")
    lines = text.split("\n")
    cut = lines[-1] != ""
    if not cut:
        lines.pop()
    if lines[0].rstrip("\r") != HEADER:
        fail(f"{path} line 1: header is not '{HEADER}'")
    names, layers, xs, ys, volts = [], set(), [], [], []

    # Instance names may hold commas, so the five last fields are split off.
    for number, line in enumerate(lines[1:], start=2):
        where = f"line {number} is cut off" if cut and number == len(lines) else f"line {number}"
        fields = line.rstrip("\r").rsplit(",", 5)
        if len(fields) != 6:
            fail(f"{path} {where}: {len(fields)} fields where the header has 6")
        instance, terminal, layer, x, y, volt = fields
        try:
            x, y, volt = float(x), float(y), float(volt)
        except ValueError:
            fail(f"{path} {where}: location or voltage is not a number: {line}")
        if not all(math.isfinite(value) for value in (x, y, volt)):
            fail(f"{path} {where}: location or voltage is not finite: {line}")
        if terminal != rail:
            fail(f"{path} {where}: terminal {terminal} where the rail is {rail}")
        names.append(instance)
        layers.add(layer)
        xs.append(x)
        ys.append(y)
        volts.append(volt)
    if cut:
        fail(f"{path} line {len(lines)} is cut off: no newline at the end")
    if not names:
        fail(f"{path} holds no node")
    return names, sorted(layers), numpy.array(xs), numpy.array(ys), numpy.array(volts)


# ---------------------------------------------------------------------------
# Drawing
# ---------------------------------------------------------------------------

def text_width(text, scale):
    return len(text) * 6 * scale - scale


def draw_text(image, text, left, top, scale, colour=BLACK):
    for index, char in enumerate(text):
        if char not in FONT:
            fail(f"no glyph for '{char}' in label '{text}'")
        for row, byte in enumerate(FONT[char].split()):
            bits = int(byte, 16)
            for column in range(5):
                if bits & (0x10 >> column):
                    x = left + (index * 6 + column) * scale
                    y = top + row * scale
                    image[y:y + scale, x:x + scale] = colour


def draw_box(image, left, top, right, bottom, colour):
    image[top, left:right + 1] = colour
    image[bottom, left:right + 1] = colour
    image[top:bottom + 1, left] = colour
    image[top:bottom + 1, right] = colour


def palette():
    colours = []
    for step in range(STEPS):
        position = step / (STEPS - 1) * (len(SCALE_ANCHORS) - 1)
        low = min(int(position), len(SCALE_ANCHORS) - 2)
        weight = position - low
        colours.append(tuple(round(a + (b - a) * weight)
                             for a, b in zip(SCALE_ANCHORS[low], SCALE_ANCHORS[low + 1])))
    colours += [(255, 255, 255), (0, 0, 0), (230, 0, 0)]
    return colours


def nice_step(span, count):
    raw = span / count
    power = 10 ** math.floor(math.log10(raw))
    for factor in (1, 2, 2.5, 5, 10):
        if factor * power >= raw:
            return factor * power
    return 10 * power


def bin_size(span):
    raw = span / 120
    power = 10 ** math.floor(math.log10(raw))
    return max(factor * power for factor in (1, 2, 2.5, 4, 5) if factor * power <= raw)


def write_png(path, image, colours):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    height, width = image.shape
    rows = numpy.hstack([numpy.zeros((height, 1), numpy.uint8), image.astype(numpy.uint8)])
    data = (b"\x89PNG\r\n\x1a\n"
            + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
            + chunk(b"PLTE", bytes(value for colour in colours for value in colour))
            + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9))
            + chunk(b"IEND", b""))
    partial = path + ".part"
    try:
        with open(partial, "wb") as target:
            target.write(data)
        os.replace(partial, path)
    except OSError as error:
        fail(f"{path} not written: {error}")


# ---------------------------------------------------------------------------
# Map
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Drop map of one rail's node voltages.")
    parser.add_argument("voltages", help="voltage file of analyze_power_grid -voltage_file")
    parser.add_argument("png")
    parser.add_argument("--level", required=True)
    parser.add_argument("--rail", required=True)
    parser.add_argument("--net-voltage", type=float, required=True, help="voltage set on the net, V")
    parser.add_argument("--supply", type=float, required=True, help="supply for the percentages, V")
    parser.add_argument("--limit", type=float, required=True, help="level's share of the supply, %%")
    parser.add_argument("--scale", type=float, required=True, help="power as a multiple of the virus power")
    parser.add_argument("--die", type=float, nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    args = parser.parse_args()

    names, layers, xs, ys, volts = read_nodes(args.voltages, args.rail)
    x0, y0, x1, y1 = args.die
    if x1 <= x0 or y1 <= y0:
        fail(f"empty die {x0} {y0} {x1} {y1}")
    margin = 0.01
    outside = (xs < x0 - margin) | (xs > x1 + margin) | (ys < y0 - margin) | (ys > y1 + margin)
    if outside.any():
        first = int(numpy.argmax(outside))
        fail(f"{args.voltages}: {outside.sum()} nodes lie outside the die, first {names[first]} "
             f"at {xs[first]:.3f} {ys[first]:.3f}")

    drops = 1e3 * numpy.abs(volts - args.net_voltage)
    worst = int(numpy.argmax(drops))
    worst_mv = float(drops[worst])
    limit_mv = 10 * args.limit * args.supply
    top_mv = worst_mv if worst_mv > 0 else 1.0

    # Worst node per bin
    size = bin_size(max(x1 - x0, y1 - y0))
    columns = math.ceil((x1 - x0) / size)
    rows = math.ceil((y1 - y0) / size)
    column = numpy.clip(((xs - x0) / size).astype(int), 0, columns - 1)
    row = numpy.clip(((ys - y0) / size).astype(int), 0, rows - 1)
    binned = numpy.full(rows * columns, -1.0)
    numpy.maximum.at(binned, row * columns + column, drops)
    binned = binned.reshape(rows, columns)

    # Canvas
    long_side = 460
    pixels_per_um = long_side / max(x1 - x0, y1 - y0)
    plot_width = round((x1 - x0) * pixels_per_um)
    plot_height = round((y1 - y0) * pixels_per_um)
    title = f"{args.level} {args.rail} drop at {args.scale:g} x virus power"
    worst_text = (f"worst {worst_mv:.2f} mV ({worst_mv / (10 * args.supply):.3f} %) "
                  f"at {xs[worst]:.1f}, {ys[worst]:.1f} um")
    note = (f"worst node of each {size:g} um bin on {', '.join(layers)} (white bins hold none), "
            f"limit {args.limit:.2f} % of {args.supply:g} V ({limit_mv:.2f} mV)")
    left, top = 16, 40
    bar_left = left + plot_width + 24
    width = max(bar_left + 100, text_width(title, 2) + 2 * left, text_width(worst_text, 2) + 2 * left,
                text_width(note, 1) + 2 * left)
    height = top + plot_height + 70
    image = numpy.full((height, width), WHITE, numpy.uint8)

    # Drop per pixel, north up
    pixel_x = x0 + (numpy.arange(plot_width) + 0.5) / pixels_per_um
    pixel_y = y1 - (numpy.arange(plot_height) + 0.5) / pixels_per_um
    pixel_column = numpy.clip(((pixel_x - x0) / size).astype(int), 0, columns - 1)
    pixel_row = numpy.clip(((pixel_y - y0) / size).astype(int), 0, rows - 1)
    values = binned[pixel_row[:, None], pixel_column[None, :]]
    levels = numpy.clip(numpy.round(values / top_mv * (STEPS - 1)), 0, STEPS - 1).astype(numpy.uint8)
    image[top:top + plot_height, left:left + plot_width] = numpy.where(values < 0, WHITE, levels)
    draw_box(image, left - 1, top - 1, left + plot_width, top + plot_height, BLACK)

    # Worst node
    centre_x = left + round((xs[worst] - x0) * pixels_per_um)
    centre_y = top + round((y1 - ys[worst]) * pixels_per_um)
    grid_y, grid_x = numpy.ogrid[:height, :width]
    distance = numpy.hypot(grid_x - centre_x, grid_y - centre_y)
    image[(distance >= 7) & (distance < 9.5)] = BLACK
    image[(distance >= 9.5) & (distance < 11)] = WHITE

    # Colour bar
    bar_width = 16
    for pixel in range(plot_height):
        image[top + plot_height - 1 - pixel, bar_left:bar_left + bar_width] = round(pixel / (plot_height - 1) * (STEPS - 1))
    draw_box(image, bar_left - 1, top - 1, bar_left + bar_width, top + plot_height, BLACK)
    draw_text(image, "mV", bar_left + 2, top - 12, 1)
    step = nice_step(top_mv, 6)
    magnitude = math.floor(math.log10(step))
    decimals = max(0, -magnitude + (1 if step / 10 ** magnitude == 2.5 else 0))
    tick = 0.0
    while tick <= top_mv * (1 + 1e-9):
        y = top + plot_height - 1 - round(tick / top_mv * (plot_height - 1))
        image[y, bar_left + bar_width + 1:bar_left + bar_width + 5] = BLACK
        draw_text(image, f"{tick:.{decimals}f}", bar_left + bar_width + 8, max(top - 1, y - 3), 1)
        tick += step

    # The scale ends at the worst drop, so a limit above it gets no mark.
    if limit_mv <= top_mv:
        limit_y = top + plot_height - 1 - round(limit_mv / top_mv * (plot_height - 1))
        image[limit_y - 1:limit_y + 1, bar_left - 4:bar_left + bar_width + 4] = RED
        draw_text(image, "limit", bar_left + bar_width + 44, limit_y - 3, 1, RED)

    # Labels
    draw_text(image, title, left, 8, 2)
    draw_text(image, f"die {x0:g}, {y0:g} to {x1:.1f}, {y1:.1f} um", left, top + plot_height + 5, 1)
    draw_text(image, worst_text, left, top + plot_height + 22, 2)
    draw_text(image, note, left, top + plot_height + 46, 1)
    write_png(args.png, image, palette())

    percent = worst_mv / (10 * args.supply)
    print(f"ir_map: {args.level} {args.rail} worst drop {worst_mv:.3f} mV, {percent:.3f} % of {args.supply:g} V "
          f"at {xs[worst]:.3f} {ys[worst]:.3f} um on {names[worst]}, limit {args.limit:.2f} %, "
          f"map {os.path.basename(args.png)} {os.path.getsize(args.png) // 1024} kB")


if __name__ == "__main__":
    main()
