#!/usr/bin/env python3
# IR map at 1.25 times peak power

import argparse
import glob
import gzip
import mmap
import os
import re
import struct
import sys
import time
import tomllib
import zlib

POWER_SCALE = 1.25
LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
EMPTY = -1.0

# Bins are whole pitches of one supply's M1 rails (two cell rows) and start a
# quarter pitch off the die edge. A bin that ends on a rail would otherwise
# leave its neighbour empty.
RAIL_PITCH = 0.54


class InputError(Exception):
    pass


def progress(message):
    print(f"ir_map: {message}", flush=True)


# Layout

def read_layout(path, macro):
    if not os.path.isfile(path):
        raise InputError(f"missing layout {path}")
    if os.path.getsize(path) == 0:
        raise InputError(f"empty layout {path}")
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        units = re.search(rb"^UNITS DISTANCE MICRONS (\d+) ;", data, re.M)
        die = re.search(rb"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", data, re.M)
        count = re.search(rb"^COMPONENTS (\d+) ;", data, re.M)
        if not (units and die and count):
            raise InputError(f"no rectangular DIEAREA, UNITS or COMPONENTS in {path}")
        end = data.find(b"\nEND COMPONENTS", count.end())
        if end < 0:
            raise InputError(f"no END COMPONENTS in {path}")
        scale = int(units.group(1))
        instances = int(count.group(1))
        x0, y0, x1, y1 = (int(value) / scale for value in die.groups())

        # find the instances of the hard macro
        placements = []
        if macro:
            pattern = re.compile(rb"- (\S+) " + re.escape(macro.encode())
                                 + rb"\b[^;]*?\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
            for match in pattern.finditer(data, count.end(), end):
                name = match.group(1).decode()
                placements.append((name, int(match.group(2)) / scale, int(match.group(3)) / scale,
                                   match.group(4).decode()))
    return {"die": (x0, y0, x1, y1), "instances": instances, "macros": placements}


# Transform a point between slice and top coordinates. Every supported
# orientation is its own inverse, so one transform serves both ways.
def orient(x, y, width, height, orientation):
    if orientation == "N":
        return x, y
    if orientation == "FS":
        return x, height - y
    if orientation == "FN":
        return width - x, y
    if orientation == "S":
        return width - x, height - y
    raise InputError(f"slice orientation {orientation} is not supported")


# Supply and budgets

def kit_supply():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise InputError("FLOW_HOME is not set and no --supply is given")
    libraries = sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/lib/NLDM/*_TT_*.lib.gz")))
    if not libraries:
        raise InputError(f"no TT library under {flow_home}/platforms/asap7/lib/NLDM")
    with gzip.open(libraries[0], "rt") as handle:
        for number, line in enumerate(handle):
            match = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)", line)
            if match:
                return float(match.group(1))
            if number > 500:
                break
    raise InputError(f"no voltage_map for VDD in {libraries[0]}")


def level_budget(limits_dir, level):
    path = os.path.join(limits_dir, f"{level}.limits.toml")
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)["limits"]["ir_drop_pct"] * POWER_SCALE
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"no ir_drop_pct in {path}: {error}")


# Voltage files

class Grid:
    def __init__(self, x0, y0, x1, y1, step):
        x0 -= RAIL_PITCH / 4
        y0 -= RAIL_PITCH / 4
        self.x0 = x0
        self.y0 = y0
        self.step = step
        self.columns = max(1, int((x1 - x0) / step + 0.999))
        self.rows = max(1, int((y1 - y0) / step + 0.999))
        self.values = [EMPTY] * (self.columns * self.rows)

    def index(self, x, y):
        column = min(self.columns - 1, max(0, int((x - self.x0) / self.step)))
        row = min(self.rows - 1, max(0, int((y - self.y0) / self.step)))
        return row * self.columns + column

    def add(self, x, y, value):
        index = self.index(x, y)
        if value > self.values[index]:
            self.values[index] = value


def check_finished(directory, rail):
    log = os.path.join(directory, f"{rail}.log")
    try:
        with open(log) as handle:
            text = handle.read()
    except OSError:
        raise InputError(f"missing analysis log {log}")
    if "Worstcase IR drop" not in text:
        raise InputError(f"the {rail} analysis has not finished or failed: no IR report in {log}")


def check_file(path):
    if not os.path.isfile(path):
        raise InputError(f"missing voltage file {path}")
    if os.path.getsize(path) == 0:
        raise InputError(f"empty voltage file {path}")
    with open(path, "rb") as handle:
        handle.seek(-1, os.SEEK_END)
        if handle.read(1) != b"\n":
            raise InputError(f"{path} ends inside a line (truncated or still being written)")


# Read one rail: scale every pin's drop, fill the grid with the worst drop per
# bin, and keep the named instances and the cells inside the areas apart.
def read_rail(path, rail, supply, grid, keep_points=False, named=(), areas=()):
    check_file(path)

    # mark the bins that touch an area
    in_area = bytearray(len(grid.values))
    for x0, y0, x1, y1 in areas:
        first = grid.index(x0, y0)
        last = grid.index(x1, y1)
        for row in range(first // grid.columns, last // grid.columns + 1):
            for column in range(first % grid.columns, last % grid.columns + 1):
                in_area[row * grid.columns + column] = 1

    is_vdd = rail == "VDD"
    tolerance = 2e-6
    worst = (EMPTY, "", 0.0, 0.0)
    inside_worst = (EMPTY, "", 0.0, 0.0)
    inside = 0
    points = []
    special = {}
    values = grid.values
    x0, y0, step = grid.x0, grid.y0, grid.step
    last_column, last_row, columns = grid.columns - 1, grid.rows - 1, grid.columns
    count = 0
    with open(path, "r", buffering=1 << 22) as handle:
        header = handle.readline().rstrip("\r\n")
        if header != HEADER:
            raise InputError(f"{path}:1: unexpected header '{header}'")
        for number, line in enumerate(handle, start=2):
            fields = line.split(",")
            try:
                instance, terminal, _, x_text, y_text, voltage_text = fields
                x = float(x_text)
                y = float(y_text)
                voltage = float(voltage_text)
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            if terminal != rail:
                raise InputError(f"{path}:{number}: terminal {terminal} on the {rail} rail")
            drop = (supply - voltage) if is_vdd else voltage
            if drop < -tolerance or drop > supply:
                raise InputError(f"{path}:{number}: voltage {voltage} lies outside 0 to {supply} V")
            drop *= POWER_SCALE
            count += 1
            if instance in named:
                special[instance] = (drop, x, y)
                continue
            column = int((x - x0) / step)
            row = int((y - y0) / step)
            index = min(last_row, max(0, row)) * columns + min(last_column, max(0, column))
            if in_area[index] and any(a <= x <= c and b <= y <= d for a, b, c, d in areas):
                inside += 1
                if drop > inside_worst[0]:
                    inside_worst = (drop, instance, x, y)
            elif drop > worst[0]:
                worst = (drop, instance, x, y)
            if keep_points:
                points.append((x, y, drop))
            if drop > values[index]:
                values[index] = drop
    if count == 0:
        raise InputError(f"no rows in {path}")
    return {"rows": count, "worst": worst, "inside": inside, "inside_worst": inside_worst,
            "points": points, "special": special}


# Picture

FONT = {
    "A": "0E 11 11 1F 11 11 11", "B": "1E 11 11 1E 11 11 1E", "C": "0E 11 10 10 10 11 0E",
    "D": "1E 11 11 11 11 11 1E", "E": "1F 10 10 1E 10 10 1F", "F": "1F 10 10 1E 10 10 10",
    "G": "0E 11 10 17 11 11 0F", "H": "11 11 11 1F 11 11 11", "I": "0E 04 04 04 04 04 0E",
    "J": "07 02 02 02 02 12 0C", "K": "11 12 14 18 14 12 11", "L": "10 10 10 10 10 10 1F",
    "M": "11 1B 15 15 11 11 11", "N": "11 11 19 15 13 11 11", "O": "0E 11 11 11 11 11 0E",
    "P": "1E 11 11 1E 10 10 10", "Q": "0E 11 11 11 15 12 0D", "R": "1E 11 11 1E 14 12 11",
    "S": "0F 10 10 0E 01 01 1E", "T": "1F 04 04 04 04 04 04", "U": "11 11 11 11 11 11 0E",
    "V": "11 11 11 11 11 0A 04", "W": "11 11 11 15 15 15 0A", "X": "11 11 0A 04 0A 11 11",
    "Y": "11 11 0A 04 04 04 04", "Z": "1F 01 02 04 08 10 1F",
    "0": "0E 11 13 15 19 11 0E", "1": "04 0C 04 04 04 04 0E", "2": "0E 11 01 02 04 08 1F",
    "3": "1F 02 04 02 01 11 0E", "4": "02 06 0A 12 1F 02 02", "5": "1F 10 1E 01 01 11 0E",
    "6": "06 08 10 1E 11 11 0E", "7": "1F 01 02 04 08 08 08", "8": "0E 11 11 0E 11 11 0E",
    "9": "0E 11 11 0F 01 02 0C",
    ".": "00 00 00 00 00 0C 0C", "%": "18 19 02 04 08 13 03", "(": "02 04 08 08 08 04 02",
    ")": "08 04 02 02 02 04 08", "+": "00 04 04 1F 04 04 00", "-": "00 00 00 1F 00 00 00",
    "_": "00 00 00 00 00 00 1F", ",": "00 00 00 00 0C 04 08", ":": "00 0C 0C 00 0C 0C 00",
    "/": "00 01 02 04 08 10 00", "=": "00 00 1F 00 1F 00 00", " ": "00 00 00 00 00 00 00",
    "a": "00 00 0E 01 0F 11 0F", "b": "10 10 16 19 11 11 1E", "c": "00 00 0E 10 10 11 0E",
    "d": "01 01 0D 13 11 11 0F", "e": "00 00 0E 11 1F 10 0E", "f": "06 09 08 1C 08 08 08",
    "g": "00 00 0F 11 11 0F 01 0E", "h": "10 10 16 19 11 11 11", "i": "04 00 0C 04 04 04 0E",
    "j": "02 00 06 02 02 02 12 0C", "k": "10 10 12 14 18 14 12", "l": "0C 04 04 04 04 04 0E",
    "m": "00 00 1A 15 15 11 11", "n": "00 00 16 19 11 11 11", "o": "00 00 0E 11 11 11 0E",
    "p": "00 00 1E 11 11 1E 10 10", "q": "00 00 0F 11 11 0F 01 01", "r": "00 00 16 19 10 10 10",
    "s": "00 00 0E 10 0E 01 1E", "t": "08 08 1C 08 08 09 06", "u": "00 00 11 11 11 13 0D",
    "v": "00 00 11 11 11 0A 04", "w": "00 00 11 11 15 15 0A", "x": "00 00 11 0A 04 0A 11",
    "y": "00 00 11 11 11 0F 01 0E", "z": "00 00 1F 02 04 08 1F",
}

TURBO = [(48, 18, 59), (70, 107, 227), (40, 187, 236), (50, 241, 151), (164, 252, 60),
         (238, 207, 58), (251, 128, 34), (208, 47, 5), (122, 4, 3)]
HEAT = 240
NO_CELLS, BACKGROUND, BLACK, WHITE = 240, 241, 242, 243


def palette():
    colours = []
    for index in range(HEAT):
        position = index / (HEAT - 1) * (len(TURBO) - 1)
        low = min(int(position), len(TURBO) - 2)
        fraction = position - low
        colours.append(tuple(round(a + (b - a) * fraction) for a, b in zip(TURBO[low], TURBO[low + 1])))
    colours += [(190, 190, 190), (255, 255, 255), (0, 0, 0), (255, 255, 255)]
    return bytes(channel for colour in colours for channel in colour)


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray([BACKGROUND]) * (width * height)

    def box(self, x, y, width, height, colour):
        for row in range(max(0, y), min(self.height, y + height)):
            start = row * self.width
            left = max(0, x)
            right = min(self.width, x + width)
            if right > left:
                self.pixels[start + left:start + right] = bytes([colour]) * (right - left)

    def outline(self, x, y, width, height, colour, thickness=1):
        self.box(x, y, width, thickness, colour)
        self.box(x, y + height - thickness, width, thickness, colour)
        self.box(x, y, thickness, height, colour)
        self.box(x + width - thickness, y, thickness, height, colour)

    def text(self, x, y, text, colour=BLACK, size=2):
        for character in text:
            rows = FONT.get(character, FONT.get(character.upper(), FONT[" "])).split()
            for row, bits in enumerate(rows):
                value = int(bits, 16)
                for column in range(5):
                    if value & (0x10 >> column):
                        self.box(x + column * size, y + row * size, size, size, colour)
            x += 6 * size

    def save(self, path):
        raw = b"".join(b"\x00" + bytes(self.pixels[row * self.width:(row + 1) * self.width])
                       for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0)))
            handle.write(chunk(b"PLTE", palette()))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


def draw_map(path, grid, zoom, lines, rectangles, worst, supply):
    full_scale = max(max(grid.values), 1e-9)
    limit = LIMIT_PCT / 100 * supply
    low = "0 mV"
    high = f"{full_scale * 1e3:.2f} mV = {full_scale / supply * 100:.2f}%"
    if limit <= full_scale:
        note = f"black tick: limit {LIMIT_PCT:.2f}% = {limit * 1e3:.2f} mV"
    else:
        note = f"limit {LIMIT_PCT:.2f}% = {limit * 1e3:.2f} mV, above the scale"

    # size the canvas for the map and the longest text
    margin = 12
    size = 2
    line_height = 9 * size
    map_width = grid.columns * zoom
    map_height = grid.rows * zoom
    characters = max([len(line) for line in lines] + [len(note), len(low) + len(high) + 2])
    width = max(map_width, characters * 6 * size)
    top = margin + line_height * len(lines) + 4
    canvas = Canvas(width + 2 * margin, top + map_height + 14 + 2 * line_height + margin)
    for number, line in enumerate(lines):
        canvas.text(margin, margin + number * line_height, line, size=size)

    # paint the bins, north up
    for row in range(grid.rows):
        y = top + (grid.rows - 1 - row) * zoom
        line = bytearray()
        for column in range(grid.columns):
            value = grid.values[row * grid.columns + column]
            colour = NO_CELLS if value < 0 else min(HEAT - 1, int(value / full_scale * (HEAT - 1) + 0.5))
            line += bytes([colour]) * zoom
        for offset in range(zoom):
            start = (y + offset) * canvas.width + margin
            canvas.pixels[start:start + map_width] = line

    # draw the outlines and the worst point
    def pixel(x, y):
        return (margin + round((x - grid.x0) / grid.step * zoom),
                top + map_height - round((y - grid.y0) / grid.step * zoom))

    for x0, y0, x1, y1 in rectangles:
        left, bottom = pixel(x0, y0)
        right, upper = pixel(x1, y1)
        canvas.outline(left, upper, right - left, bottom - upper, WHITE, 2)
    canvas.outline(margin - 2, top - 2, map_width + 4, map_height + 4, BLACK, 2)
    if worst:
        x, y = pixel(*worst)
        canvas.box(x - 9, y - 2, 19, 5, WHITE)
        canvas.box(x - 2, y - 9, 5, 19, WHITE)
        canvas.box(x - 8, y - 1, 17, 3, BLACK)
        canvas.box(x - 1, y - 8, 3, 17, BLACK)

    # draw the colour bar and its scale
    bar_top = top + map_height + 8
    for column in range(width):
        canvas.box(margin + column, bar_top, 1, 12, int(column / max(1, width - 1) * (HEAT - 1)))
    canvas.outline(margin - 1, bar_top - 1, width + 2, 14, BLACK)
    if limit <= full_scale:
        canvas.box(margin + round(limit / full_scale * (width - 1)) - 1, bar_top - 4, 3, 20, BLACK)
    canvas.text(margin, bar_top + 18, low, size=size)
    canvas.text(margin + width - len(high) * 6 * size, bar_top + 18, high, size=size)
    canvas.text(margin, bar_top + 18 + line_height, note, size=size)
    canvas.save(path)


# Picture for the documents

# Read back a map that Canvas.save wrote, with no filter on any row
def read_map(path):
    try:
        with open(path, "rb") as handle:
            data = handle.read()
    except OSError:
        raise InputError(f"missing map {path}")
    if not data.startswith(b"\x89PNG\r\n\x1a\n"):
        raise InputError(f"{path} is not a PNG file")
    position = 8
    header = None
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length
    if header is None or header[2:5] != (8, 3, 0):
        raise InputError(f"{path} is not an 8-bit palette picture of this script")
    width, height = header[:2]
    raw = zlib.decompress(compressed)
    canvas = Canvas(width, height)
    for row in range(height):
        start = row * (width + 1)
        if raw[start] != 0:
            raise InputError(f"{path}: row {row} is filtered")
        canvas.pixels[row * width:(row + 1) * width] = raw[start + 1:start + 1 + width]
    return canvas


# Stack the maps under a caption and halve the result. The maps draw text and
# bins in blocks of two pixels on even coordinates, so every other pixel keeps them whole.
def write_picture(path, maps, caption):
    sources = [read_map(source) for source in maps]
    margin = 12
    line_height = 18
    width = max([canvas.width for canvas in sources] + [2 * margin + 12 * max(len(line) for line in caption)])
    width += width % 2
    top = margin + line_height * len(caption)
    height = top + sum(canvas.height for canvas in sources)
    height += height % 2
    full = Canvas(width, height)
    for number, line in enumerate(caption):
        full.text(margin, margin + number * line_height, line)
    y = top
    for canvas in sources:
        for row in range(canvas.height):
            start = (y + row) * width
            full.pixels[start:start + canvas.width] = canvas.pixels[row * canvas.width:(row + 1) * canvas.width]
        y += canvas.height
    small = Canvas(width // 2, height // 2)
    for row in range(small.height):
        line = full.pixels[2 * row * width:(2 * row + 1) * width]
        small.pixels[row * small.width:(row + 1) * small.width] = line[::2]
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    small.save(path)


# Summary

def describe(drop, supply):
    return f"{drop * 1e3:.2f} mV ({drop / supply * 100:.2f}%)"


def place(worst):
    return f"{worst[1]} ({worst[2]:.2f}, {worst[3]:.2f})"


def main():
    here = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Static IR drop map of the top and the slice at 1.25 times "
                                                 "the workload power, checked against 3% per rail.")
    parser.add_argument("--signoff", default="build/signoff", help="sign-off results (LEVEL/ir, LEVEL/layout)")
    parser.add_argument("--out", default="build/ir_map")
    parser.add_argument("--top", default="lro_top")
    parser.add_argument("--slice", default="lro_slice")
    parser.add_argument("--limits", default=os.path.join(here, "signoff"), help="folder of LEVEL.limits.toml")
    parser.add_argument("--supply", type=float, help="supply in V (default: the kit's TT libraries)")
    parser.add_argument("--picture", help="also write both rails of the top, halved, to this PNG file")
    arguments = parser.parse_args()

    started = time.time()
    try:
        report, failures = run(arguments)
    except InputError as error:
        print(f"ir_map: ERROR {error}", flush=True)
        print("IR MAP ERROR")
        return 2
    progress(f"done in {time.time() - started:.1f} s")
    if arguments.picture:
        maps = [os.path.join(arguments.out, f"{arguments.top}_{rail}.png") for rail in RAILS]
        caption = [f"Written by scripts/ir_map.py --picture from {arguments.signoff}",
                   f"{arguments.top}: {' above, '.join(RAILS)} below"]
        try:
            write_picture(arguments.picture, maps, caption)
        except InputError as error:
            print(f"ir_map: ERROR {error}", flush=True)
            print("IR MAP ERROR")
            return 2
        progress(f"picture {arguments.picture}")
    print("\n".join(report))
    if failures:
        for failure in failures:
            print(f"ir_map: FAIL {failure}")
        print("IR MAP FAIL")
        return 1
    print("IR MAP PASS")
    return 0


def run(arguments):
    supply = arguments.supply if arguments.supply else kit_supply()
    top_budget = level_budget(arguments.limits, arguments.top)
    slice_budget = level_budget(arguments.limits, arguments.slice)
    os.makedirs(arguments.out, exist_ok=True)
    for stale in glob.glob(os.path.join(arguments.out, "*.png")) + [os.path.join(arguments.out, "summary.txt")]:
        if os.path.exists(stale):
            os.remove(stale)
    top_dir = os.path.join(arguments.signoff, arguments.top, "ir")
    slice_dir = os.path.join(arguments.signoff, arguments.slice, "ir")

    # read both layouts
    progress(f"reading layouts of {arguments.top} and {arguments.slice}")
    top_layout = read_layout(os.path.join(arguments.signoff, arguments.top, "layout/final.def"), arguments.slice)
    slice_layout = read_layout(os.path.join(arguments.signoff, arguments.slice, "layout/final.def"), None)
    slice_width = slice_layout["die"][2] - slice_layout["die"][0]
    slice_height = slice_layout["die"][3] - slice_layout["die"][1]
    slices = top_layout["macros"]
    if not slices:
        raise InputError(f"no {arguments.slice} instance in the {arguments.top} layout")
    areas = {name: (x, y, x + slice_width, y + slice_height, orientation) for name, x, y, orientation in slices}
    for orientation in {area[4] for area in areas.values()}:
        orient(0, 0, slice_width, slice_height, orientation)

    report = [f"Static IR drop at {POWER_SCALE} times the workload power, supply {supply:.3f} V, "
              f"limit {LIMIT_PCT:.2f}% per rail",
              f"Budgets at {POWER_SCALE} times: {arguments.top} {top_budget:.2f}% from the bumps to the slice pins, "
              f"{arguments.slice} {slice_budget:.2f}% inside a slice", ""]
    failures = []

    # check every analysis before the long reads
    for rail in RAILS:
        for directory in (slice_dir, top_dir):
            check_finished(directory, rail)
            check_file(os.path.join(directory, f"{rail}.voltage.csv"))

    for rail in RAILS:
        # read the slice's own analysis
        slice_path = os.path.join(slice_dir, f"{rail}.voltage.csv")
        progress(f"reading {arguments.slice} {rail} from {slice_path}")
        started = time.time()
        slice_grid = Grid(*slice_layout["die"], RAIL_PITCH)
        own = read_rail(slice_path, rail, supply, slice_grid, keep_points=True)
        progress(f"{arguments.slice} {rail}: {own['rows']} rows in {time.time() - started:.1f} s")
        if own["rows"] != slice_layout["instances"]:
            raise InputError(f"{slice_path} has {own['rows']} rows for {slice_layout['instances']} placed instances")
        own_worst = own["worst"]
        slice_total = own_worst[0] / supply * 100
        report.append(f"{arguments.slice} {rail}: worst {describe(own_worst[0], supply)} at {place(own_worst)}, "
                      f"budget {slice_budget:.2f}%{'' if slice_total <= slice_budget else ', over budget'}")
        if slice_total > LIMIT_PCT:
            failures.append(f"{arguments.slice} {rail} drop {slice_total:.2f}% exceeds {LIMIT_PCT:.2f}%")
        draw_map(os.path.join(arguments.out, f"{arguments.slice}_{rail}.png"), slice_grid, 3,
                 [f"{arguments.slice} {rail} static drop", f"at {POWER_SCALE} x workload power",
                  "grey: no cells, +: worst"], [], own_worst[2:], supply)

        # read the top's analysis, the slices being single nodes in it
        top_path = os.path.join(top_dir, f"{rail}.voltage.csv")
        progress(f"reading {arguments.top} {rail} from {top_path}")
        started = time.time()
        top_grid = Grid(*top_layout["die"], 2 * RAIL_PITCH)
        top = read_rail(top_path, rail, supply, top_grid, named=set(areas),
                        areas=[area[:4] for area in areas.values()])
        progress(f"{arguments.top} {rail}: {top['rows']} rows in {time.time() - started:.1f} s")
        if top["rows"] != top_layout["instances"]:
            raise InputError(f"{top_path} has {top['rows']} rows for {top_layout['instances']} placed instances")
        missing = sorted(set(areas) - set(top["special"]))
        if missing:
            raise InputError(f"{top_path} has no row for {', '.join(missing)}")
        spine_worst = top["worst"]
        inside = top["inside"]
        inside_worst = top["inside_worst"]

        # paint every slice area with its pin drop plus the slice's own map
        for name, (x0, y0, x1, y1, orientation) in areas.items():
            pin_drop = top["special"][name][0]
            for x, y, drop in own["points"]:
                local_x, local_y = orient(x - slice_layout["die"][0], y - slice_layout["die"][1],
                                          slice_width, slice_height, orientation)
                top_grid.add(x0 + local_x, y0 + local_y, pin_drop + drop)

        pins = sorted(((top["special"][name][0], name) for name in areas), reverse=True)
        pin_worst = pins[0]
        total = pin_worst[0] + own_worst[0]
        worst_total = max(total, spine_worst[0], inside_worst[0])
        worst_pct = worst_total / supply * 100
        pin_pct = pin_worst[0] / supply * 100
        report.append(f"{arguments.top} {rail}: {top['rows']} rows")
        if spine_worst[0] < 0:
            report.append("  spine cells: none")
        else:
            spine_pct = spine_worst[0] / supply * 100
            report.append(f"  spine cells: worst {describe(spine_worst[0], supply)} at {place(spine_worst)}, "
                          f"budget {top_budget:.2f}%{'' if spine_pct <= top_budget else ', over budget'}")
        if inside:
            report.append(f"  top-level cells inside slice areas: {inside}, worst "
                          f"{describe(inside_worst[0], supply)} at {place(inside_worst)}")
        else:
            report.append("  top-level cells inside slice areas: none")
        report.append(f"  slice pins: worst {describe(pin_worst[0], supply)} at {pin_worst[1]}, "
                      f"budget {top_budget:.2f}%{'' if pin_pct <= top_budget else ', over budget'}")
        report.append("  " + ", ".join(f"{name.split('.')[0].replace(chr(92), '')} {drop / supply * 100:.2f}%"
                                       for drop, name in sorted(pins, key=lambda item: item[1])))
        report.append(f"  worst total: slice pins {describe(pin_worst[0], supply)} + inside the slice "
                      f"{describe(own_worst[0], supply)} = {describe(total, supply)}")
        verdict = "pass" if worst_pct <= LIMIT_PCT else "FAIL"
        report.append(f"  {arguments.top} {rail}: worst total {worst_pct:.2f}% against {LIMIT_PCT:.2f}%: {verdict}")
        report.append("")
        if worst_pct > LIMIT_PCT:
            failures.append(f"{arguments.top} {rail} worst total {worst_pct:.2f}% exceeds {LIMIT_PCT:.2f}%")

        rectangles = [area[:4] for area in areas.values()]
        slice_point = orient_point(areas[pin_worst[1]], own_worst, slice_layout, slice_width, slice_height)
        worst_point = max([(total,) + slice_point, spine_worst[0:1] + spine_worst[2:]])[1:]
        draw_map(os.path.join(arguments.out, f"{arguments.top}_{rail}.png"), top_grid, 2,
                 [f"{arguments.top} {rail} static drop at {POWER_SCALE} x workload power",
                  "slice areas: drop at the slice pins + slice map",
                  "grey: no cells, white: slices, +: worst total"],
                 rectangles, worst_point, supply)

    with open(os.path.join(arguments.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
        handle.write("".join(f"FAIL {failure}\n" for failure in failures) or "PASS\n")
    return report, failures


def orient_point(area, worst, layout, width, height):
    local_x, local_y = orient(worst[2] - layout["die"][0], worst[3] - layout["die"][1], width, height, area[4])
    return area[0] + local_x, area[1] + local_y


if __name__ == "__main__":
    sys.exit(main())
