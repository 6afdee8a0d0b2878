#!/usr/bin/env python3
import argparse
import struct
import zlib

PIXELS_PER_UM = 4
GAP = 12
BAR = 16


def read_drops(path, supply, ground):
    """Drop at every cell supply pin, and the worst drop of each instance."""
    points = []
    worst = {}
    with open(path) as handle:
        handle.readline()
        for line in handle:
            fields = line.rstrip().split(",")
            x, y, voltage = float(fields[-3]), float(fields[-2]), float(fields[-1])
            drop = voltage if ground else supply - voltage
            points.append((x, y, drop))
            name = ",".join(fields[:-5])
            worst[name] = max(worst.get(name, 0.0), drop)
    return points, worst


# A macro or partition is drawn as its outline filled with the drop at its
# supply pins, since the analysis gives a block one voltage.
def read_blocks(path):
    blocks = []
    with open(path) as handle:
        for line in handle:
            name, x0, y0, x1, y1 = line.rstrip().rsplit(",", 4)
            blocks.append((name, float(x0), float(y0), float(x1), float(y1)))
    return blocks


# Blue through green and yellow to red, from no drop to the worst drop of either rail
def colour(fraction):
    stops = [(0.0, (20, 40, 160)), (0.35, (30, 170, 90)), (0.7, (240, 220, 40)), (1.0, (210, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low) if high > low else 0.0
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def rail_image(points, blocks, block_drops, width_um, height_um, scale, worst):
    width = int(width_um * scale) + 1
    height = int(height_um * scale) + 1
    drop = [[None] * width for _ in range(height)]
    for name, x0, y0, x1, y1 in blocks:
        if name not in block_drops:
            continue
        for row in range(max(0, int((height_um - y1) * scale)), min(height, int((height_um - y0) * scale))):
            for column in range(max(0, int(x0 * scale)), min(width, int(x1 * scale))):
                drop[row][column] = block_drops[name]
    for x, y, value in points:
        column = min(width - 1, max(0, int(x * scale)))
        row = min(height - 1, max(0, int((height_um - y) * scale)))
        if drop[row][column] is None or value > drop[row][column]:
            drop[row][column] = value
    rows = []
    for line in drop:
        rows.append([(235, 235, 235) if value is None else colour(value / worst if worst > 0 else 0.0)
                     for value in line])
    return rows


def write_png(path, rows):
    height = len(rows)
    width = len(rows[0])
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH_UM", "HEIGHT_UM"))
    parser.add_argument("--blocks", help="name,x0,y0,x1,y1 of every macro and partition")
    parser.add_argument("vdd_file")
    parser.add_argument("vss_file")
    parser.add_argument("supply", type=float)
    parser.add_argument("png")
    parser.add_argument("--rail", choices=["VDD", "VSS"], help="draw this rail alone, on the same colour scale")
    args = parser.parse_args()

    vdd, vdd_blocks = read_drops(args.vdd_file, args.supply, False)
    vss, vss_blocks = read_drops(args.vss_file, args.supply, True)
    blocks = read_blocks(args.blocks) if args.blocks else []
    worst = max(value for _, _, value in vdd + vss)
    width_um, height_um = args.die
    scale = max(1, min(PIXELS_PER_UM, int(1600 / width_um)))

    # VDD above VSS, with a colour bar from 0 to the worst drop beneath
    top = rail_image(vdd, blocks, vdd_blocks, width_um, height_um, scale, worst)
    bottom = rail_image(vss, blocks, vss_blocks, width_um, height_um, scale, worst)
    width = len(top[0])
    blank = [[(255, 255, 255)] * width for _ in range(GAP)]
    bar = [[colour(column / (width - 1)) for column in range(width)] for _ in range(BAR)]
    scale = f"colour scale 0 to {1000.0 * worst:.2f} mV ({100.0 * worst / args.supply:.2f}% of {args.supply} V)"
    if args.rail:
        rail_worst = max(value for _, _, value in (vdd if args.rail == "VDD" else vss))
        write_png(args.png, (top if args.rail == "VDD" else bottom) + blank + bar)
        print(f"{args.png}: {args.rail} worst drop {1000.0 * rail_worst:.2f} mV "
              f"({100.0 * rail_worst / args.supply:.2f}% of {args.supply} V), {scale}")
        return
    write_png(args.png, top + blank + bottom + blank + bar)
    print(f"{args.png}: VDD above VSS, {scale}")


if __name__ == "__main__":
    main()
