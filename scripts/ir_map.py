import csv
import struct
import sys
import zlib

BIN_UM = 2.0  # each bin shows its worst pin
USAGE = "usage: python3 scripts/ir_map.py NET.voltage.csv SUPPLY_VOLTS OUT.png"


def colour(fraction):
    stops = [(0.0, (20, 20, 120)), (0.33, (0, 160, 220)), (0.66, (250, 220, 0)), (1.0, (220, 20, 20))]
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0) if f1 > f0 else 0.0
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        sys.exit(USAGE)
    source, supply, out = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    worst = {}
    width = height = 0.0
    with open(source, newline="") as handle:
        for row in csv.DictReader(handle):
            x = float(row["X location"])
            y = float(row["Y location"])
            drop = abs(float(row["Voltage"]) - supply)
            key = (int(x / BIN_UM), int(y / BIN_UM))
            worst[key] = max(worst.get(key, 0.0), drop)
            width = max(width, x)
            height = max(height, y)
    if not worst:
        sys.exit(f"ir_map: no pins in {source}")
    peak = max(worst.values())
    columns = int(width / BIN_UM) + 1
    lines = int(height / BIN_UM) + 1
    scale = 4
    rows = []
    for line in range(lines - 1, -1, -1):
        row = []
        for column in range(columns):
            drop = worst.get((column, line))
            pixel = (0, 0, 0) if drop is None else colour(drop / peak if peak > 0 else 0.0)
            row.extend(pixel * scale)
        rows.extend([row] * scale)
    write_png(out, columns * scale, lines * scale, rows)
    print(f"ir_map: {source}: {len(worst)} bins, worst drop {peak * 1000:.1f} mV ({100 * peak / (supply or 0.7):.2f}%)")


if __name__ == "__main__":
    main()
