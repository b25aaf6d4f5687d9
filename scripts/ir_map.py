#!/usr/bin/env python3
"""Static IR drop per rail from sign-off's drop run, with a picture of the drop over the die."""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

RAILS = (("VDD", True), ("VSS", False))
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# 5x7 glyphs for the labels
FONT = {
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    " ": "00000 00000 00000 00000 00000 00000 00000",
    "m": "00000 00000 11010 10101 10101 10101 10101",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11100 10010 10001 10001 10001 10010 11100",
    "S": "01111 10000 10000 01110 00001 00001 11110",
}


class Fail(Exception):
    pass


def read_rail(path, net, powered, volts):
    if not path.is_file():
        raise Fail(f"no {path.name} in {path.parent}")
    points = []
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            raise Fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            try:
                x, y, voltage = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                raise Fail(f"{path}:{number}: unparsed line {','.join(row)}")
            drop = volts - voltage if powered else voltage
            points.append((x, y, drop, row[0]))
    if not points:
        raise Fail(f"{path}: no nodes")
    return points


def colour(fraction):
    stops = [(0.0, (20, 30, 140)), (0.35, (0, 150, 200)), (0.6, (60, 190, 60)),
             (0.8, (240, 210, 0)), (1.0, (220, 20, 20))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def text(image, left, top, string, scale=2, rgb=(0, 0, 0)):
    for index, char in enumerate(string):
        rows = FONT[char].split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(scale):
                        for dx in range(scale):
                            x = left + (index * 6 + column) * scale + dx
                            y = top + row * scale + dy
                            if 0 <= y < len(image) and 0 <= x < len(image[0]):
                                image[y][x] = rgb


def write_png(path, image):
    height, width = len(image), len(image[0])
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in image)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    path.write_bytes(b"\x89PNG\r\n\x1a\n"
                     + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw(rails, full_scale, bounds, out, pixels):
    x0, y0, x1, y1 = bounds
    span = max(x1 - x0, y1 - y0)
    margin, gap, bar = 30, 30, 60
    width = margin * 2 + pixels * len(rails) + gap * (len(rails) - 1)
    height = margin + pixels + bar + 30
    image = [[(255, 255, 255)] * width for _ in range(height)]
    for panel, (net, points) in enumerate(rails):
        left = margin + panel * (pixels + gap)
        grid = [[None] * pixels for _ in range(pixels)]
        for x, y, drop, _ in points:
            column = min(int((x - x0) / span * pixels), pixels - 1)
            row = min(int((y1 - y) / span * pixels), pixels - 1)
            if grid[row][column] is None or drop > grid[row][column]:
                grid[row][column] = drop
        for row in range(pixels):
            for column in range(pixels):
                value = grid[row][column]
                image[margin + row][left + column] = (200, 200, 200) if value is None \
                    else colour(value / full_scale)
        text(image, left, 8, net)
    strip_top = margin + pixels + 20
    strip_width = width - 2 * margin
    for column in range(strip_width):
        rgb = colour(column / (strip_width - 1))
        for row in range(14):
            image[strip_top + row][margin + column] = rgb
    text(image, margin, strip_top + 20, "0 mV")
    label = f"{full_scale * 1000:.2f} mV"
    text(image, width - margin - len(label) * 12, strip_top + 20, label)
    write_png(out, image)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir", type=Path, help="sign-off's ir folder")
    parser.add_argument("--volts", type=float, default=1.2)
    parser.add_argument("--scale", type=float, default=1.25, help="current over the run's peak")
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--png", type=Path)
    parser.add_argument("--pixels", type=int, default=300)
    args = parser.parse_args()

    try:
        rails = []
        for net, powered in RAILS:
            points = read_rail(args.ir / f"{net}.voltage.csv", net, powered, args.volts)
            rails.append((net, points))
    except Fail as error:
        print(f"FAIL ir map: {error}")
        return 1

    status = 0
    print(f"static drop at the run's power and at {args.scale} times it, against {args.limit_pct}%"
          f" of {args.volts} V")
    print("  net  nodes    worst mV   worst %  scaled %  instance  location")
    for net, points in rails:
        drop = max(point[2] for point in points)
        drawing = [point for point in points if not point[3].startswith(("FILLER", "TAP", "DECAP"))]
        x, y, _, instance = max(drawing or points, key=lambda point: point[2])
        percent = drop / args.volts * 100
        scaled = percent * args.scale
        mean = sum(point[2] for point in points) / len(points) * 1000
        print(f"  {net}  {len(points):7d}  {drop * 1000:8.3f}  {percent:8.3f}  {scaled:8.3f}"
              f"  {instance}  ({x:.1f}, {y:.1f})  mean {mean:.3f} mV")
        if scaled > args.limit_pct:
            status = 1
    if args.png:
        every = [point for _, points in rails for point in points]
        bounds = (min(p[0] for p in every), min(p[1] for p in every),
                  max(p[0] for p in every), max(p[1] for p in every))
        full_scale = max(p[2] for p in every)
        draw(rails, full_scale, bounds, args.png, args.pixels)
        print(f"picture {args.png}: worst node per {max(bounds[2] - bounds[0], bounds[3] - bounds[1]) / args.pixels:.1f} um square, "
              f"scale 0 to {full_scale * 1000:.2f} mV")
    worst = max(drop for _, points in rails for _, _, drop, _ in points) / args.volts * 100 * args.scale
    verdict = "FAIL" if status else "PASS"
    print(f"{verdict} ir map: worst scaled drop {worst:.3f}% against {args.limit_pct}%")
    return status


if __name__ == "__main__":
    sys.exit(main())
