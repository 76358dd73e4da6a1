#!/usr/bin/env python3
"""Draw the static drop of one supply net from a sign-off run's voltage table.

Usage: ir_map.py VOLTAGE_CSV NET SUPPLY_V OUT.ppm

Each pixel is a 1 um square of the die and shows the worst drop of the pins
in it, from white (no drop) through yellow and red to black at the worst
drop of the run. Pixels without pins stay grey. The image is a binary PPM,
which ImageMagick turns into PNG. Exits with 2 when the table can't be read.
"""

import csv
import sys

import numpy


def colour(fraction):
    """White, yellow, red, black as the fraction of the worst drop rises."""
    stops = [(0.0, (255, 255, 255)), (0.33, (255, 230, 0)), (0.66, (220, 0, 0)), (1.0, (0, 0, 0))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return [round(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb)]
    return list(stops[-1][1])


def main():
    if len(sys.argv) != 5:
        print(__doc__)
        return 2
    table, net, supply, output = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]

    points = []
    try:
        with open(table, newline="") as handle:
            for row in csv.DictReader(handle):
                volts = float(row["Voltage"])
                drop = supply - volts if net != "VSS" else volts
                points.append((float(row["X location"]), float(row["Y location"]), drop))
    except (OSError, KeyError, ValueError) as error:
        print(f"ir_map: {table}: {error}")
        return 2
    if not points:
        print(f"ir_map: {table}: no pins")
        return 2

    width = int(max(x for x, _, _ in points)) + 2
    height = int(max(y for _, y, _ in points)) + 2
    worst = numpy.full((height, width), -1.0)
    for x, y, drop in points:
        row, column = height - 1 - int(y), int(x)
        worst[row, column] = max(worst[row, column], drop)

    top = max(drop for _, _, drop in points)
    image = numpy.full((height, width, 3), 160, dtype=numpy.uint8)
    for row in range(height):
        for column in range(width):
            if worst[row, column] >= 0:
                image[row, column] = colour(worst[row, column] / top if top > 0 else 0.0)

    with open(output, "wb") as handle:
        handle.write(f"P6 {width} {height} 255\n".encode())
        handle.write(image.tobytes())
    print(f"{net}: worst drop {top * 1000:.1f} mV ({100 * top / supply:.2f}% of {supply} V) over "
          f"{len(points)} pins, {width} x {height} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
