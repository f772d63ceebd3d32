#!/usr/bin/env python3
"""Draw the drop map by layer from the heat-map dumps of flow/tobol_rdoq/ir_map.tcl."""

import argparse
import csv
import os
import subprocess
import sys
import tempfile

COLOURS = [(0.0, (48, 18, 59)), (0.25, (40, 140, 240)), (0.5, (30, 220, 120)),
           (0.75, (250, 190, 40)), (1.0, (200, 20, 10))]
EMPTY = (24, 24, 24)


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(COLOURS, COLOURS[1:]):
        if fraction <= high:
            step = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * step) for a, b in zip(low_rgb, high_rgb))
    return COLOURS[-1][1]


def read_map(path):
    cells = {}
    with open(path) as file:
        for row in csv.DictReader(file):
            cells[(int(float(row["x0"])) // 2, int(float(row["y0"])) // 2)] = float(row["value (mV)"])
    return cells


def write_panel(path, cells, columns, rows, full_scale):
    with open(path, "wb") as file:
        file.write(b"P6 %d %d 255\n" % (columns, rows))
        for row in reversed(range(rows)):
            for column in range(columns):
                value = cells.get((column, row))
                file.write(bytes(EMPTY if value is None else colour(value / full_scale)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("maps", help="folder of NET.LAYER.csv files")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--layers", default="M9 M8 M7 M6 M5 M1")
    parser.add_argument("--width", type=float, default=475.2, help="die width in um")
    parser.add_argument("--height", type=float, default=356.4, help="die height in um")
    parser.add_argument("--full-scale", type=float, required=True, help="drop in mV at the top of the scale")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    columns = int(arguments.width // 2) + 1
    rows = int(arguments.height // 2) + 1
    with tempfile.TemporaryDirectory() as folder:
        panels = []
        for net in ("VDD", "VSS"):
            for layer in arguments.layers.split():
                source = os.path.join(arguments.maps, f"{net}.{layer}.csv")
                if not os.path.exists(source):
                    sys.exit(f"ir_map: missing {source}")
                cells = read_map(source)
                panel = os.path.join(folder, f"{net}_{layer}.ppm")
                write_panel(panel, cells, columns, rows, arguments.full_scale)
                label = f"{net} {layer}, worst {max(cells.values()):.1f} mV"
                panels += ["-label", label, panel]
                print(f"ir_map: {label}")

        # Draw the colour scale under the panels
        scale = os.path.join(folder, "scale.ppm")
        with open(scale, "wb") as file:
            file.write(b"P6 400 16 255\n")
            for _ in range(16):
                for step in range(400):
                    file.write(bytes(colour(step / 399)))
        labelled_scale = os.path.join(folder, "scale.png")
        subprocess.run(["convert", scale, "-background", "white", "-gravity", "center",
                        "-extent", "540x18", "-font", "DejaVu-Sans", "-pointsize", "13",
                        "-gravity", "west", "-annotate", "+4+0", "0 mV",
                        "-gravity", "east", "-annotate", "+4+0", f"{arguments.full_scale:g} mV",
                        labelled_scale], check=True)

        # Put the panels, the title and the scale on one sheet
        sheet = os.path.join(folder, "sheet.png")
        layer_count = len(arguments.layers.split())
        subprocess.run(["montage", *panels, "-tile", f"{layer_count}x2", "-geometry", "+6+6",
                        "-font", "DejaVu-Sans", "-pointsize", "13", "-background", "white", sheet], check=True)
        subprocess.run(["convert", sheet, "-background", "white", "-gravity", "north",
                        "-splice", "0x26", "-font", "DejaVu-Sans", "-pointsize", "16", "-annotate", "+0+5", arguments.title,
                        labelled_scale, "-gravity", "center", "-append", "-splice", "0x8",
                        "-colors", "64", f"PNG8:{arguments.output}"], check=True)
    print(f"ir_map: wrote {arguments.output}")


if __name__ == "__main__":
    main()
