#!/usr/bin/env python3
# Usage: python3 scripts/drop_picture.py ir/VDD.voltage.csv --supply 1.2 [--ground] --out VDD_drop.png [--die X0 Y0 X1 Y1] [--bucket 10] [--full-scale MV] [--width 800]
import argparse
import math
import struct
import sys
import zlib

import numpy

# The voltage file of analyze_power_grid, with locations in um. Only the
# three columns named in COLUMNS are used, by header name.
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
COLUMNS = {"x": "X location", "y": "Y location", "volts": "Voltage"}
RAMP = numpy.array([[48, 96, 192], [240, 208, 64], [192, 0, 0]], dtype=float)


class Unreadable(Exception):
    pass


def read_voltages(path):
    with open(path) as stream:
        lines = stream.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines:
        raise Unreadable(f"{path} is empty")
    header = [field.strip() for field in lines[0].split(",")]
    print(f"header: {','.join(header)}")
    if header != HEADER:
        raise Unreadable(f"{path}: header is not {','.join(HEADER)}")
    positions = {role: header.index(name) for role, name in COLUMNS.items()}

    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        try:
            if len(fields) != len(header):
                raise ValueError(f"{len(fields)} fields")
            values = [float(fields[positions[role]]) for role in ("x", "y", "volts")]
            if not all(math.isfinite(value) for value in values):
                raise ValueError("not a finite number")
        except ValueError as error:
            raise Unreadable(f"{path}:{number}: unparsed line ({error}): {line!r}") from None
        rows.append(values)
    if not rows:
        raise Unreadable(f"{path} has a header and no rows")
    return numpy.array(rows)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + row.tobytes() for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="PNG map of the static drop on one supply net")
    parser.add_argument("voltages", help="NET.voltage.csv")
    parser.add_argument("--supply", type=float, required=True, help="nominal supply, V")
    parser.add_argument("--ground", action="store_true", help="the file is of the ground net")
    parser.add_argument("--out", required=True)
    parser.add_argument("--die", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"), help="um; default: the points' extent")
    parser.add_argument("--bucket", type=float, default=10.0, help="um; each square shows its worst drop")
    parser.add_argument("--full-scale", type=float, help="mV at full red; default: the largest drop")
    parser.add_argument("--width", type=int, default=800)
    options = parser.parse_args()
    if options.supply <= 0:
        parser.error("--supply must be above 0 V")

    try:
        table = read_voltages(options.voltages)
    except (OSError, Unreadable) as error:
        print(f"drop_picture: {error}", file=sys.stderr)
        return 1
    x, y, volts = table.T

    # Drop toward the other rail, in mV
    drop = 1000.0 * (volts if options.ground else options.supply - volts)

    if options.die:
        left, bottom, right, top = options.die
        outside = (x < left) | (x > right) | (y < bottom) | (y > top)
        if outside.any():
            first = numpy.argmax(outside) + 2
            print(f"drop_picture: {outside.sum()} points lie outside the die, the first on line {first}; "
                  "are the locations in um?", file=sys.stderr)
            return 1
    else:
        left, bottom, right, top = x.min(), y.min(), x.max(), y.max()
    if right <= left or top <= bottom:
        print("drop_picture: the points span no area", file=sys.stderr)
        return 1

    worst = numpy.argmax(drop)
    print(f"{options.voltages}: {len(drop)} points")
    print(f"voltage: min {volts.min():.6f} V, max {volts.max():.6f} V ({'ground' if options.ground else 'supply'}, {options.supply:g} V supply)")
    print(f"drop: min {drop.min():.3f} mV, max {drop.max():.3f} mV ({drop.max() / options.supply / 10.0:.2f}% of the supply) "
          f"at ({x[worst]:.2f}, {y[worst]:.2f}) um")

    # Worst drop in each bucket
    columns = max(1, math.ceil((right - left) / options.bucket))
    rows = max(1, math.ceil((top - bottom) / options.bucket))
    column = numpy.clip(((x - left) / options.bucket).astype(int), 0, columns - 1)
    row = numpy.clip(((y - bottom) / options.bucket).astype(int), 0, rows - 1)
    buckets = numpy.full((rows, columns), -numpy.inf)
    numpy.maximum.at(buckets, (row, column), drop)

    # Blue through yellow to red, empty buckets white
    full_scale = options.full_scale if options.full_scale else max(drop.max(), 1e-9)
    share = numpy.clip(buckets / full_scale, 0.0, 1.0) * 2.0
    lower = numpy.minimum(share.astype(int), 1)
    fraction = (share - lower)[..., None]
    colours = ((1.0 - fraction) * RAMP[lower] + fraction * RAMP[lower + 1]).astype(numpy.uint8)
    colours[numpy.isinf(buckets)] = 255

    width = options.width
    height = max(1, round(width * (top - bottom) / (right - left)))
    pixel_column = numpy.minimum((numpy.arange(width) + 0.5) / width * (right - left) / options.bucket, columns - 1).astype(int)
    pixel_row = numpy.minimum((top - bottom - (numpy.arange(height) + 0.5) / height * (top - bottom)) / options.bucket, rows - 1).astype(int)
    pixels = colours[pixel_row[:, None], pixel_column[None, :]]
    pixels[[0, -1], :] = 0
    pixels[:, [0, -1]] = 0
    write_png(options.out, numpy.ascontiguousarray(pixels))
    print(f"colours: {options.bucket:g} um squares, blue at 0 mV, yellow at {full_scale / 2:.3f} mV, "
          f"red at {full_scale:.3f} mV and above, white without a point")
    print("wrote", options.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
