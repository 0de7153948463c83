#!/usr/bin/env python3
#------------------------------------------------------------------------------
# congestion_map.py    Congestion map from global-route guides
#------------------------------------------------------------------------------

import argparse
import re
import struct
import sys
import zlib

# Global-route cell and the track pitch of each routing layer, in um
GCELL = 6.9
PITCH = {"met1": 0.34, "met2": 0.46, "met3": 0.68, "met4": 0.92}
DBU = 1000

# Guides cover a whole gcell on the wire's layer and on each via's layers,
# so they overstate the use of tracks. The map is scaled to its busiest
# gcell: blue for none, green at half, red at the maximum. The router's own
# overflow report is the measurement.
RAMP = [
    (0.0,  (20, 30, 90)),
    (0.5,  (40, 170, 70)),
    (0.75, (240, 220, 40)),
    (1.0,  (220, 30, 30)),
]

GUIDE = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$")


def colour(share):
    if share >= RAMP[-1][0]:
        return RAMP[-1][1]
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(round(a + part * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return RAMP[0][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def read_guides(path, columns, rows):
    size = round(GCELL * DBU)
    demand = {layer: [[0] * columns for _ in range(rows)] for layer in PITCH}
    nets = 0
    with open(path) as guides:
        for number, line in enumerate(guides, start=1):
            line = line.strip()
            if not line or line in "()":
                continue
            match = GUIDE.match(line)
            if not match:
                # A net name opens each group of guides
                if " " in line:
                    sys.exit(f"congestion_map: unparsed line {number} of {path}: {line}")
                nets += 1
                continue
            x1, y1, x2, y2 = (int(value) for value in match.groups()[:4])
            layer = match.group(5)

            # Guides on li1 mark pin access, not routing
            if layer == "li1":
                continue
            if layer not in PITCH:
                sys.exit(f"congestion_map: layer {layer} on line {number} is not a signal layer")
            for row in range(max(0, y1 // size), min(rows, (y2 - 1) // size + 1)):
                for column in range(max(0, x1 // size), min(columns, (x2 - 1) // size + 1)):
                    demand[layer][row][column] += 1
    return demand, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guides", help="guide file from write_guides")
    parser.add_argument("png")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um")
    parser.add_argument("--scale", type=int, default=2, help="pixels per gcell")
    args = parser.parse_args()

    columns = int(args.die[0] // GCELL) + 1
    rows = int(args.die[1] // GCELL) + 1
    demand, nets = read_guides(args.guides, columns, rows)
    if nets == 0:
        sys.exit(f"congestion_map: no nets in {args.guides}")

    # Each gcell shows its busiest layer
    tracks = {layer: GCELL / pitch for layer, pitch in PITCH.items()}
    share = [[max(demand[layer][row][column] / tracks[layer] for layer in PITCH)
              for column in range(columns)] for row in range(rows)]

    worst = max(max(line) for line in share)
    pixels = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            line.extend(colour(share[row][column] / worst) * args.scale)
        pixels.extend([line] * args.scale)
    write_png(args.png, columns * args.scale, rows * args.scale, pixels)

    print(f"congestion_map: {nets} nets, {columns} x {rows} gcells, "
          f"busiest gcell {worst:.2f} guides a track, {args.png}")


if __name__ == "__main__":
    main()
