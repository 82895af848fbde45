"""Static IR drop map of each supply net, from the voltage files of the sign-off ir check.

Usage: python3 scripts/ir_map.py [--ir build/signoff/sdm_tile/ir] [--out MAP.png] [--limits signoff/sdm_tile.toml]
Exits 1 when it cannot measure and 2 when a drop is over its limit. --self-test draws a synthetic grid and
must see a voltage file without its Voltage column fail; the bad input alone is
  python3 scripts/ir_map.py --ir build/missing
"""

import argparse
import csv
import math
import random
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

BINS = 90         # across the longer side of the die
PIXELS = 3        # a side of one bin
MAX_BYTES = 200_000

# 5 x 7 glyphs, one row a byte, top row first
FONT = {
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f", "3": "1f02040201110e",
    "4": "02060a121f0202", "5": "1f101e0101110e", "6": "0608101e11110e", "7": "1f010204080808",
    "8": "0e11110e11110e", "9": "0e11110f01020c", "A": "0e11111f111111", "B": "1e11111e11111e",
    "C": "0e11101010110e", "D": "1c12111111121c", "E": "1f10101e10101f",
    "F": "1f10101e101010", "G": "0e11101711110f", "H": "1111111f111111",
    "I": "0e04040404040e", "J": "0702020202120c", "K": "11121418141211", "L": "1010101010101f",
    "M": "111b1515111111", "N": "11111915131111", "O": "0e11111111110e", "P": "1e11111e101010",
    "Q": "0e11111115120d", "R": "1e11111e141211", "S": "0f10100e01011e", "T": "1f040404040404",
    "U": "1111111111110e", "V": "11111111110a04", "W": "1111111515150a",
    "X": "11110a040a1111", "Y": "1111110a040404", "Z": "1f01020408101f", ".": "00000000000c0c",
    ",": "000000000c0408", "%": "18190204081303", "-": "0000001f000000",
    ":": "000c0c000c0c00", "(": "02040808080402", ")": "08040202020408", "/": "00010204081000",
    "_": "0000000000001f", " ": "00000000000000",
}


class CannotMeasure(Exception):
    pass


def read_net(path, supply):
    """Points (x, y, drop in V) of one net. A ground net drops from 0 V, a power net from the supply."""
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream))
    except OSError as error:
        raise CannotMeasure(f"{path}: {error}") from None
    wanted = ["Instance", "X location", "Y location", "Voltage"]
    if not rows or any(column not in rows[0] for column in wanted):
        raise CannotMeasure(f"{path} has no rows with the columns {', '.join(wanted)}")
    net = path.name.removesuffix(".voltage.csv")
    ground = re.match(r"(?i)(VSS|GND)", net) is not None
    points = []
    for row in rows:
        try:
            x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
        except ValueError:
            raise CannotMeasure(f"{path}: a row that is not numbers: {row}") from None
        points.append((x, y, abs(volts - (0.0 if ground else supply)), row["Instance"]))
    return net, ground, points


def colour(fraction):
    stops = [(0.0, (40, 40, 160)), (0.25, (30, 150, 220)), (0.5, (60, 190, 90)), (0.75, (240, 210, 40)), (1.0, (220, 40, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


class Canvas:
    def __init__(self, width, height, background=(255, 255, 255)):
        self.width, self.height = width, height
        self.rows = [bytearray(bytes(background) * width) for _ in range(height)]

    def dot(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.rows[y][3 * x:3 * x + 3] = bytes(rgb)

    def box(self, x, y, width, height, rgb):
        for row in range(max(y, 0), min(y + height, self.height)):
            left, right = max(x, 0), min(x + width, self.width)
            if right > left:
                self.rows[row][3 * left:3 * right] = bytes(rgb) * (right - left)

    def text(self, x, y, words, rgb=(0, 0, 0), scale=1):
        for character in words.upper():
            glyph = bytes.fromhex(FONT.get(character, FONT[" "]))
            for row, bits in enumerate(glyph):
                for column in range(5):
                    if bits >> (4 - column) & 1:
                        self.box(x + column * scale, y + row * scale, scale, scale, rgb)
            x += 6 * scale

    def png(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw(nets, supply, path):
    left = min(x for _, _, points in nets for x, _, _, _ in points)
    right = max(x for _, _, points in nets for x, _, _, _ in points)
    low = min(y for _, _, points in nets for _, y, _, _ in points)
    high = max(y for _, _, points in nets for _, y, _, _ in points)
    step = max(right - left, high - low, 1e-3) / BINS
    columns, rows = int((right - left) / step) + 1, int((high - low) / step) + 1
    panel_width, title, bar = max(columns * PIXELS, 200), 34, 30
    canvas = Canvas(len(nets) * (panel_width + 20) + 10, title + rows * PIXELS + bar + 10)

    for index, (net, ground, points) in enumerate(nets):
        origin = 10 + index * (panel_width + 20)
        worst = max(points, key=lambda point: point[2])
        scale = max(worst[2], 1e-9)
        cells = {}
        for x, y, drop, _ in points:
            key = (int((x - left) / step), int((y - low) / step))
            cells[key] = max(cells.get(key, 0.0), drop)

        # MAP
        canvas.box(origin, title, columns * PIXELS, rows * PIXELS, (90, 90, 90))
        for (column, row), drop in cells.items():
            canvas.box(origin + column * PIXELS, title + (rows - 1 - row) * PIXELS, PIXELS, PIXELS, colour(drop / scale))

        # WORST POINT
        centre_x = origin + int((worst[0] - left) / step) * PIXELS + PIXELS // 2
        centre_y = title + (rows - 1 - int((worst[1] - low) / step)) * PIXELS + PIXELS // 2
        for angle in range(0, 360, 6):
            for radius in (6, 7):
                canvas.dot(centre_x + round(radius * math.cos(math.radians(angle))),
                           centre_y + round(radius * math.sin(math.radians(angle))), (255, 255, 255))
        canvas.box(centre_x - 1, centre_y - 1, 3, 3, (0, 0, 0))

        # TITLE AND SCALE
        reference = 0.0 if ground else supply
        canvas.text(origin, 4, net, scale=2)
        canvas.text(origin, 22, f"WORST {worst[2] * 1e3:.2f} MV ({100 * worst[2] / supply:.2f}%) "
                                f"AT {worst[0]:.1f}, {worst[1]:.1f} UM")
        bar_top = title + rows * PIXELS + 6
        for offset in range(columns * PIXELS):
            canvas.box(origin + offset, bar_top, 1, 8, colour(offset / max(columns * PIXELS - 1, 1)))
        canvas.text(origin, bar_top + 11, "0")
        label = f"{scale * 1e3:.2f} MV FROM {reference:.2f} V"
        canvas.text(origin + columns * PIXELS - 6 * len(label), bar_top + 11, label)
    canvas.png(path)
    if path.stat().st_size > MAX_BYTES:
        raise CannotMeasure(f"{path} has {path.stat().st_size} bytes, more than {MAX_BYTES}")


def measure(folder, out, supply, limit):
    files = sorted(Path(folder).glob("*.voltage.csv"))
    if not files:
        raise CannotMeasure(f"no *.voltage.csv in {folder}")
    nets = [read_net(path, supply) for path in files]
    out.parent.mkdir(parents=True, exist_ok=True)
    draw(nets, supply, out)
    over = False
    for net, _, points in nets:
        x, y, drop, instance = max(points, key=lambda point: point[2])
        share = 100 * drop / supply
        verdict = "PASS" if share <= limit else "FAIL"
        over |= share > limit
        print(f"{verdict} {net}: worst static drop {drop * 1e3:.2f} mV ({share:.2f}% of {supply} V) at {instance} "
              f"({x:.2f}, {y:.2f}) over {len(points)} pins, limit {limit}%")
    print(f"Map: {out} ({out.stat().st_size} bytes)")
    return over


def self_test(folder):
    """A synthetic tile grid with a hot spot, then a file without its Voltage column, which must fail."""
    folder.mkdir(parents=True, exist_ok=True)
    random.seed(7)
    for net, supply in (("VDD", 0.7), ("VSS", 0.0)):
        with open(folder / f"{net}.voltage.csv", "w") as stream:
            stream.write("Instance,Terminal,Layer,X location,Y location,Voltage\n")
            for number in range(6000):
                x, y = random.uniform(1.08, 113.67), random.uniform(1.08, 141.75)
                drop = 0.004 * math.exp(-((x - 80) ** 2 + (y - 40) ** 2) / 900) + random.uniform(0, 0.0003)
                stream.write(f"_{number}_,{net},M1,{x:.4f},{y:.4f},{supply - drop if supply else drop:.6f}\n")
    measure(folder, folder / "ir_map.png", 0.7, 5.0)
    bad = folder / "bad"
    bad.mkdir(exist_ok=True)
    (bad / "VDD.voltage.csv").write_text("Instance,Terminal,Layer,X location,Y location\n_1_,VDD,M1,1.0,2.0\n")
    try:
        measure(bad, bad / "ir_map.png", 0.7, 5.0)
    except CannotMeasure as error:
        print(f"Bad input failed as it should: {error}")
        return 0
    print("ERROR: a voltage file without voltages was drawn", file=sys.stderr)
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ir", type=Path, default=Path("build/signoff/sdm_tile/ir"))
    parser.add_argument("--out", type=Path)
    parser.add_argument("--supply", type=float, default=0.7, help="volts of the power corner (ASAP7 TT)")
    parser.add_argument("--limits", type=Path, help="a sign-off configuration whose [limits] give ir_drop_pct")
    parser.add_argument("--self-test", type=Path, metavar="FOLDER")
    args = parser.parse_args()
    try:
        if args.self_test:
            return self_test(args.self_test)
        limit = 5.0
        if args.limits:
            with open(args.limits, "rb") as stream:
                limit = tomllib.load(stream).get("limits", {}).get("ir_drop_pct", limit)
        over = measure(args.ir, args.out or args.ir / "ir_map.png", args.supply, limit)
    except (CannotMeasure, OSError, tomllib.TOMLDecodeError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 1
    return 2 if over else 0


if __name__ == "__main__":
    sys.exit(main())
