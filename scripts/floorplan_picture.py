#!/usr/bin/env python3
"""Write a floorplan picture of the top from the final DEFs.

Partitions, their SRAM macros and the top's own cells are drawn as boxes on
a white die, with each partition's name, so that the floorplan can be read
without the supply straps and wires of a GDS picture.

Run with the Python that has the klayout module ($PYTHON_EXE):
    floorplan_picture.py TOP.def PARTITION.def PARTITION.lef MACRO.lef OUT.png [WIDTH HEIGHT]
It exits with status 1 when a file cannot be read or holds no partition.
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path):
    units = None
    die = None
    components = []
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            else:
                match = PLACED.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name, master, int(x), int(y), orient))
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    return units, die, components


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def main():
    if len(sys.argv) not in (6, 8):
        print(__doc__.strip().splitlines()[-2].strip(), file=sys.stderr)
        return 2
    top_def, partition_def, partition_lef, macro_lef, png = sys.argv[1:6]
    width, height = (int(sys.argv[6]), int(sys.argv[7])) if len(sys.argv) == 8 else (1600, 480)
    try:
        units, die, top_components = read_def(top_def)
        partition_units, _, partition_components = read_def(partition_def)
        sizes = read_sizes([partition_lef, macro_lef])
    except (OSError, ValueError) as error:
        print(f"floorplan_picture: {error}", file=sys.stderr)
        return 1
    partitions = [component for component in top_components if component[1] == "push_lane"]
    macros = [component for component in partition_components if component[1] == "fakeram7_256x32"]
    if not partitions or "push_lane" not in sizes or "fakeram7_256x32" not in sizes:
        print("floorplan_picture: no partition, or no size for push_lane or fakeram7_256x32", file=sys.stderr)
        return 1

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(["die", "cells", "partition", "macro", "label"], 1)}
    scale = 1000.0 / units

    top.shapes(layers["die"]).insert(db.Box(int(die[0] * scale), int(die[1] * scale), int(die[2] * scale), int(die[3] * scale)))

    # TOP CELLS
    for name, master, x, y, orient in top_components:
        if master == "push_lane" or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        cell_width, cell_height = 0.216, 0.27
        left, bottom = x * scale, y * scale
        top.shapes(layers["cells"]).insert(db.Box(int(left), int(bottom), int(left + cell_width * 1000), int(bottom + cell_height * 1000)))

    # PARTITIONS AND THEIR MACROS
    partition_width, partition_height = sizes["push_lane"]
    macro_width, macro_height = sizes["fakeram7_256x32"]
    partition_scale = 1000.0 / partition_units
    for name, master, x, y, orient in partitions:
        left, bottom = x * scale, y * scale
        top.shapes(layers["partition"]).insert(db.Box(int(left), int(bottom), int(left + partition_width * 1000), int(bottom + partition_height * 1000)))
        for _, _, macro_x, macro_y, _ in macros:
            offset_x = macro_x * partition_scale
            offset_y = macro_y * partition_scale
            if orient in ("S", "FS"):
                offset_y = partition_height * 1000 - offset_y - macro_height * 1000
            if orient in ("S", "FN"):
                offset_x = partition_width * 1000 - offset_x - macro_width * 1000
            top.shapes(layers["macro"]).insert(db.Box(int(left + offset_x), int(bottom + offset_y),
                                                      int(left + offset_x + macro_width * 1000), int(bottom + offset_y + macro_height * 1000)))
        label = db.Text(name, db.Trans(int(left + partition_width * 500), int(bottom + partition_height * 500)))
        label.size = 12000
        top.shapes(layers["label"]).insert(label)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "1")
    index = view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell = view.active_cellview().layout().top_cell()
    colors = {"die": (0x000000, False), "cells": (0x9a9a9a, True), "partition": (0x8fb8de, True),
              "macro": (0x2f4f7f, True), "label": (0x000000, False)}
    for name, (color, filled) in colors.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(colors).index(name) + 1}/0@{index + 1}"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0 if filled else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, width, height)
    print(f"floorplan_picture: {png} written: {len(partitions)} partitions, {len(partitions) * len(macros)} macros, "
          f"{sum(1 for component in top_components if component[1] != 'push_lane')} top components")
    return 0


if __name__ == "__main__":
    sys.exit(main())
