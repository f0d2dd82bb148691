#!/usr/bin/env python3
# Static IR drop maps

import argparse
import csv
import os
import re
import subprocess
import sys
import zlib

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
NETS = {"VDD": "power", "VSS": "ground"}
PARTITION = "spmv_partition"

# Colour scale
# Eight stops of a dark-to-light scale that stays readable in grey print.
STOPS = np.array([
    (0x30, 0x12, 0x3b), (0x46, 0x62, 0xd7), (0x1a, 0xe4, 0xb6), (0x72, 0xfe, 0x5e),
    (0xc8, 0xef, 0x34), (0xfa, 0xba, 0x39), (0xe4, 0x46, 0x0a), (0x7a, 0x04, 0x03),
], dtype=float)
EMPTY = np.array([200, 200, 200], dtype=np.uint8)
WHITE = np.array([255, 255, 255], dtype=np.uint8)
BLACK = np.array([0, 0, 0], dtype=np.uint8)

# Glyphs, 5 x 7, one row a number with the leftmost pixel in bit 4
FONT = {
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
    " ": "00 00 00 00 00 00 00", ".": "00 00 00 00 00 0c 0c", ",": "00 00 00 00 0c 04 08",
    ":": "00 0c 0c 00 0c 0c 00", "-": "00 00 00 1f 00 00 00", "_": "00 00 00 00 00 00 1f",
    "%": "18 19 02 04 08 13 03", "(": "02 04 08 08 08 04 02", ")": "08 04 02 02 02 04 08",
    "/": "00 01 02 04 08 10 00", "=": "00 00 1f 00 1f 00 00", "+": "00 04 04 1f 04 04 00",
}


class CannotRun(Exception):
    pass


def say(text):
    print(f"ir_maps: {text}", flush=True)


# Read one net's voltages
# Every row must give a location and a voltage, and the file must hold rows.
def read_voltages(path):
    shown = os.path.relpath(path, ROOT)
    if not os.path.exists(path):
        raise CannotRun(f"no voltage file {shown}")
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or [name.strip() for name in header] != COLUMNS:
            raise CannotRun(f"{shown}: header {header}, expected {','.join(COLUMNS)}")
        points = []
        names = []
        for number, row in enumerate(rows, start=2):
            if len(row) != len(COLUMNS):
                raise CannotRun(f"{shown} line {number}: {len(row)} columns, expected {len(COLUMNS)}")
            try:
                values = [float(row[3]), float(row[4]), float(row[5])]
            except ValueError:
                raise CannotRun(f"{shown} line {number}: unparsed value in {row[3:]}")
            if not all(np.isfinite(values)):
                raise CannotRun(f"{shown} line {number}: value out of range in {row[3:]}")
            points.append(values)
            names.append(f"{row[0]}/{row[1]}")
    if not points:
        raise CannotRun(f"{shown} holds no voltages")
    return np.array(points), names


# Read the solver's own worst figure, where its log is kept
def solver_worst(path):
    if not os.path.exists(path):
        return None, None
    supply = worst = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*Supply voltage\s*:\s*(\S+)\s*V", line)
            if match:
                supply = float(match.group(1))
            match = re.match(r"\s*Worstcase IR drop\s*:\s*(\S+)\s*V", line)
            if match:
                worst = float(match.group(1))
    return supply, worst


# Read the die and macro outlines from the run's database
def read_outlines(odb, work):
    if not os.path.exists(odb):
        raise CannotRun(f"no database {odb}")
    environment = dict(os.environ, IR_MAPS_ODB=odb)
    command = ["openroad", "-no_init", "-exit", os.path.join(HERE, "outlines.tcl")]
    try:
        result = subprocess.run(command, cwd=ROOT, env=environment, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=600)
    except FileNotFoundError:
        raise CannotRun("openroad is not installed")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"openroad ran past 600 s on {odb}")
    with open(os.path.join(work, "outlines.log"), "w") as handle:
        handle.write(result.stdout)
    block = die = None
    macros = []
    for line in result.stdout.splitlines():
        fields = line.split()
        if line.startswith("outline: block"):
            block = fields[2]
        elif line.startswith("outline: die"):
            die = [float(value) for value in fields[2:6]]
        elif line.startswith("outline: macro"):
            macros.append((fields[2], fields[3], [float(value) for value in fields[4:8]]))
    if result.returncode != 0 or block is None or die is None:
        raise CannotRun(f"openroad could not read the outlines of {odb}")
    return block, die, macros


# Drop in volts at every point
def drops(net, voltages, supply):
    if NETS[net] == "power":
        return supply - voltages
    return voltages


# Draw text into an image
def draw_text(image, x, y, text, colour, scale=2):
    for character in text:
        glyph = FONT.get(character, FONT[" "])
        for row, value in enumerate(int(part, 16) for part in glyph.split()):
            for column in range(5):
                if value & (0x10 >> column):
                    top = y + row * scale
                    left = x + column * scale
                    image[top:top + scale, left:left + scale] = colour
        x += 6 * scale
    return x


def text_width(text, scale=2):
    return len(text) * 6 * scale


def draw_box(image, x0, y0, x1, y1, colour, width=1):
    height, span = image.shape[:2]
    x0, x1 = max(0, min(x0, x1)), min(span - 1, max(x0, x1))
    y0, y1 = max(0, min(y0, y1)), min(height - 1, max(y0, y1))
    image[y0:y0 + width, x0:x1 + 1] = colour
    image[y1 - width + 1:y1 + 1, x0:x1 + 1] = colour
    image[y0:y1 + 1, x0:x0 + width] = colour
    image[y0:y1 + 1, x1 - width + 1:x1 + 1] = colour


def colours(fraction):
    position = np.clip(fraction, 0.0, 1.0) * (len(STOPS) - 1)
    low = np.floor(position).astype(int)
    high = np.minimum(low + 1, len(STOPS) - 1)
    weight = (position - low)[..., None]
    return (STOPS[low] * (1 - weight) + STOPS[high] * weight).astype(np.uint8)


# Write an RGB image as PNG
def write_png(path, image):
    height, width = image.shape[:2]
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return len(data).to_bytes(4, "big") + body + zlib.crc32(body).to_bytes(4, "big")

    header = width.to_bytes(4, "big") + height.to_bytes(4, "big") + bytes([8, 2, 0, 0, 0])
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def nice_ceiling(value):
    if value <= 0:
        return 1e-3
    exponent = 10 ** np.floor(np.log10(value))
    for step in (1, 1.25, 1.5, 2, 2.5, 3, 4, 5, 6, 8, 10):
        if step * exponent >= value:
            return step * exponent
    return 10 * exponent


# Bin the worst drop
# Each bin takes the worst pin inside it. A bin without a pin takes the worst
# of its neighbours for one step, which closes gaps between rails; larger
# gaps (macros) stay grey.
def bins(points, drop, die, size):
    x0, y0, x1, y1 = die
    columns = max(1, int(np.ceil((x1 - x0) / size)))
    rows = max(1, int(np.ceil((y1 - y0) / size)))
    column = np.clip(((points[:, 0] - x0) / size).astype(int), 0, columns - 1)
    row = np.clip(((y1 - points[:, 1]) / size).astype(int), 0, rows - 1)
    grid = np.full((rows, columns), -np.inf)
    np.maximum.at(grid, (row, column), drop)
    empty = ~np.isfinite(grid)
    padded = np.pad(grid, 1, constant_values=-np.inf)
    best = np.max([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                   for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
    grid[empty] = best[empty]
    return grid


def render(path, title, net, points, drop, supply, scale_volts, die, macros, copies, worst_at, note):
    x0, y0, x1, y1 = die
    map_width = 900
    map_height = max(200, int(round(map_width * (y1 - y0) / (x1 - x0))))
    margin = 16
    top = 44
    legend = 250
    bottom = 60
    image = np.empty((top + map_height + bottom, margin + map_width + legend, 3), dtype=np.uint8)
    image[:] = WHITE

    # Map
    # Bins of 1 um, or 2 um on a die over 325 um wide, drawn to the map's pixels
    size = max(1.0, round((x1 - x0) / 325, 1))
    coarse = bins(points, drop, die, size)
    rows = np.minimum((np.arange(map_height) * (y1 - y0) / map_height / size).astype(int), coarse.shape[0] - 1)
    columns = np.minimum((np.arange(map_width) * (x1 - x0) / map_width / size).astype(int), coarse.shape[1] - 1)
    grid = coarse[rows][:, columns]
    filled = np.isfinite(grid)
    tile = np.empty((map_height, map_width, 3), dtype=np.uint8)
    tile[:] = EMPTY
    tile[filled] = colours(grid[filled] / scale_volts)
    image[top:top + map_height, margin:margin + map_width] = tile

    def pixel(x, y):
        return (margin + int(round((x - x0) / (x1 - x0) * (map_width - 1))),
                top + int(round((y1 - y) / (y1 - y0) * (map_height - 1))))

    # Outlines
    for name, master, box in macros:
        left, upper = pixel(box[0], box[3])
        right, lower = pixel(box[2], box[1])
        thick = 2 if master == PARTITION else 1
        draw_box(image, left, upper, right, lower, WHITE if master == PARTITION else BLACK, thick)
        if master == PARTITION:
            lines = [name] + ([f"{copies[name] * 1e3:.2f} mV"] if name in copies else [])
            span = max(text_width(line) for line in lines)
            image[upper + 2:upper + 8 + 18 * len(lines), left + 2:left + 8 + span] = BLACK
            for number, line in enumerate(lines):
                draw_text(image, left + 5, upper + 5 + 18 * number, line, WHITE)
    left, upper = pixel(x0, y1)
    right, lower = pixel(x1, y0)
    draw_box(image, left, upper, right, lower, BLACK, 2)

    # Worst point
    wx, wy = pixel(*worst_at)
    for offset in [value for value in range(-12, 13) if abs(value) >= 5]:
        for dx, dy in ((offset, 0), (0, offset)):
            for wide in (-1, 0, 1):
                x = wx + dx + (wide if dy else 0)
                y = wy + dy + (wide if dx else 0)
                if 0 <= y < image.shape[0] and 0 <= x < image.shape[1]:
                    image[y, x] = WHITE if wide else BLACK

    # Title and note
    draw_text(image, margin, 12, title, BLACK)
    draw_text(image, margin, top + map_height + 12, note, BLACK)
    draw_text(image, margin, top + map_height + 34,
              f"each bin of {size:g} um shows its worst pin, grey bins hold no pin, the cross marks the worst", BLACK)

    # Legend
    bar_left = margin + map_width + 16
    bar_height = map_height
    ramp = np.linspace(1.0, 0.0, bar_height)
    image[top:top + bar_height, bar_left:bar_left + 20] = colours(ramp)[:, None, :]
    draw_box(image, bar_left, top, bar_left + 19, top + bar_height - 1, BLACK)
    draw_text(image, bar_left, top - 20, f"{net} drop", BLACK)
    ticks = 5
    for tick in range(ticks + 1):
        value = scale_volts * tick / ticks
        y = top + int(round((1 - tick / ticks) * (bar_height - 1)))
        image[y, bar_left + 20:bar_left + 26] = BLACK
        label_y = min(max(y - 7, top), top + bar_height - 14)
        draw_text(image, bar_left + 30, label_y, f"{value * 1e3:.2f} mV {100 * value / supply:.2f}%", BLACK)
    write_png(path, image)


def main():
    parser = argparse.ArgumentParser(description="static IR drop maps of one sign-off run")
    parser.add_argument("--run", required=True, help="signoff output folder, holding ir/ and layout/")
    parser.add_argument("--odb", help="database for the outlines (default: RUN/layout/final.odb)")
    parser.add_argument("--out", default="build/metrics", help="folder for the maps")
    parser.add_argument("--supply", type=float, default=0.70, help="supply in volts")
    parser.add_argument("--scale-mv", type=float, help="top of the colour scale (default: the worst drop, rounded up)")
    parser.add_argument("--expect-fail", metavar="TEXT",
                        help="succeed only if the script cannot run, with TEXT in its reason")
    args = parser.parse_args()

    out = os.path.join(ROOT, args.out)
    os.makedirs(out, exist_ok=True)
    try:
        written = maps(args, out)
    except CannotRun as error:
        say(f"FAIL cannot run: {error}")
        if args.expect_fail:
            if args.expect_fail in str(error):
                say(f"bad case: failed on '{args.expect_fail}' as it must")
                return 0
            say(f"bad case: failed, but not on '{args.expect_fail}'")
        return 1
    if args.expect_fail:
        say(f"bad case: the maps were written from {args.run}, which must fail")
        return 1
    say(f"{len(written)} maps written")
    return 0


def maps(args, out):
    run = os.path.join(ROOT, args.run)
    odb = os.path.join(ROOT, args.odb) if args.odb else os.path.join(run, "layout", "final.odb")
    voltages = {}
    for net in NETS:
        path = os.path.join(run, "ir", f"{net}.voltage.csv")
        say(f"reading {os.path.relpath(path, ROOT)}")
        voltages[net] = read_voltages(path)
    say(f"reading outlines from {os.path.relpath(odb, ROOT)}")
    block, die, macros = read_outlines(odb, out)
    partitions = [(name, box) for name, master, box in macros if master == PARTITION]
    if block == "spmv_cluster" and len(partitions) != 8:
        raise CannotRun(f"{len(partitions)} copies of {PARTITION} in {odb}, 8 expected")

    # Worst drop of each net, and of each copy at the cluster
    results = {}
    for net, (points, names) in voltages.items():
        drop = drops(net, points[:, 2], args.supply)
        if drop.min() < -1e-4:
            raise CannotRun(f"{net}: a voltage lies {-drop.min() * 1e3:.2f} mV beyond the {args.supply} V supply, "
                            "so the supply given does not match the run")
        worst = int(np.argmax(drop))
        supply, solver = solver_worst(os.path.join(run, "ir", f"{net}.log"))
        rail = args.supply if NETS[net] == "power" else 0.0
        if supply is not None and abs(supply - rail) > 1e-6:
            raise CannotRun(f"{net}: the solver ran at {supply} V, not {rail} V")
        if solver is not None and abs(solver - drop[worst]) > max(0.01 * solver, 2e-5):
            raise CannotRun(f"{net}: worst drop {drop[worst] * 1e3:.3f} mV read against {solver * 1e3:.3f} mV in the solver's log")
        say(f"{net}: worst drop {drop[worst] * 1e3:.3f} mV ({100 * drop[worst] / args.supply:.3f}% of "
            f"{args.supply:.2f} V) at ({points[worst, 0]:.2f}, {points[worst, 1]:.2f}) um on {names[worst]}, "
            f"{len(drop)} points")
        copies = {}
        for name, box in partitions:
            inside = ((points[:, 0] >= box[0]) & (points[:, 0] <= box[2])
                      & (points[:, 1] >= box[1]) & (points[:, 1] <= box[3]))
            if not inside.any():
                raise CannotRun(f"{net}: no voltage inside {name}")
            copies[name] = float(drop[inside].max())
            say(f"{net}: {name} worst drop {copies[name] * 1e3:.3f} mV ({100 * copies[name] / args.supply:.3f}%), "
                f"{int(inside.sum())} points")
        if copies:
            spread = max(copies.values()) - min(copies.values())
            say(f"{net}: copies {min(copies.values()) * 1e3:.3f} to {max(copies.values()) * 1e3:.3f} mV, "
                f"spread {spread * 1e3:.3f} mV")
        results[net] = (points, drop, worst, copies)

    # Maps, one scale for both nets
    top = max(drop[worst] for points, drop, worst, copies in results.values())
    scale_volts = args.scale_mv / 1e3 if args.scale_mv else nice_ceiling(top)
    written = []
    for net, (points, drop, worst, copies) in results.items():
        path = os.path.join(out, f"{block}_{net}_ir.png")
        title = f"{block} {net} static IR drop, {os.path.relpath(run, ROOT)}"
        note = (f"worst {drop[worst] * 1e3:.2f} mV ({100 * drop[worst] / args.supply:.3f}% of "
                f"{args.supply:.2f} V) at ({points[worst, 0]:.1f}, {points[worst, 1]:.1f}) um, "
                f"die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um")
        render(path, title, net, points, drop, args.supply, scale_volts, die, macros, copies,
               (points[worst, 0], points[worst, 1]), note)
        say(f"{net}: map {os.path.relpath(path, ROOT)}")
        written.append(path)
    return written


if __name__ == "__main__":
    sys.exit(main())
