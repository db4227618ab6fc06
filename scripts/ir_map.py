#!/usr/bin/env python3
# ==============================================================================
# ir_map.py    Picture of a static IR drop map for the records
# ==============================================================================

# Reads the per-instance voltages that sign-off's ir check writes
# (ir/VDD.voltage.csv or ir/VSS.voltage.csv), bins them on the die and writes
# a small PNG: white is no drop, red the worst bin. The keep-out and the host
# bank's rows are outlined in blue, the worst instance is marked in black.
#
#   scripts/ir_map.py VOLTAGE_CSV NET OUT_PNG
#
# Nothing outside the standard library is needed. The script fails on an
# empty or unparsable file.

import csv
import struct
import sys
import zlib

SUPPLY_V = 0.63
DIE_UM = (258.0, 161.25)
KEEPOUT_UM = (206.4, 120.94, 258.0, 161.25)   # x0, y0, x1, y1
BANK_ROWS_UM = (20.0, 104.0)                  # host bank rows, y
BIN_UM = 2.0
SCALE = 3                                     # pixels per bin


def read_drops(path, net):
    drops = []
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle)
        for row in rows:
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, TypeError, ValueError) as error:
                raise SystemExit(f"ir_map: unparsable line {rows.line_num} of {path}: {error}")
            drop = SUPPLY_V - volts if net == "VDD" else volts
            drops.append((x, y, drop, row["Instance"]))
    if not drops:
        raise SystemExit(f"ir_map: no instance in {path}")
    return drops


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4 or sys.argv[2] not in ("VDD", "VSS"):
        raise SystemExit("usage: ir_map.py VOLTAGE_CSV VDD|VSS OUT_PNG")
    path, net, out = sys.argv[1:]
    drops = read_drops(path, net)
    columns = int(DIE_UM[0] / BIN_UM) + 1
    rows = int(DIE_UM[1] / BIN_UM) + 1
    worst_bin = [0.0] * (columns * rows)
    for x, y, drop, _ in drops:
        index = min(int(y / BIN_UM), rows - 1) * columns + min(int(x / BIN_UM), columns - 1)
        worst_bin[index] = max(worst_bin[index], drop)
    peak = max(worst_bin) or 1.0
    x_worst, y_worst, drop_worst, name_worst = max(drops, key=lambda item: item[2])

    width, height = columns * SCALE, rows * SCALE
    pixels = bytearray(width * height * 3)
    for row in range(rows):
        for column in range(columns):
            level = worst_bin[row * columns + column] / peak
            colour = (255, int(255 * (1 - level)), int(255 * (1 - level)))
            for dy in range(SCALE):
                y = (rows - 1 - row) * SCALE + dy
                for dx in range(SCALE):
                    offset = (y * width + column * SCALE + dx) * 3
                    pixels[offset:offset + 3] = bytes(colour)

    def mark(x_um, y_um, colour):
        px = min(int(x_um / BIN_UM * SCALE), width - 1)
        py = min(height - 1 - int(y_um / BIN_UM * SCALE), height - 1)
        offset = (py * width + px) * 3
        pixels[offset:offset + 3] = bytes(colour)

    x0, y0, x1, y1 = KEEPOUT_UM
    step = BIN_UM / SCALE
    for i in range(int((x1 - x0) / step) + 1):
        mark(x0 + i * step, y0, (0, 0, 255))
    for i in range(int((y1 - y0) / step) + 1):
        mark(x0, y0 + i * step, (0, 0, 255))
    for y_line in BANK_ROWS_UM:
        for i in range(int(DIE_UM[0] / step)):
            if i % 4 < 2:
                mark(i * step, y_line, (0, 0, 255))
    for dx in range(-4, 5):
        mark(x_worst + dx * step, y_worst, (0, 0, 0))
        mark(x_worst, y_worst + dx * step, (0, 0, 0))

    write_png(out, width, height, pixels)
    print(f"ir_map: {net} worst {drop_worst * 1000:.2f} mV ({drop_worst / SUPPLY_V * 100:.2f}%) "
          f"at {name_worst} ({x_worst:.1f}, {y_worst:.1f}) um; {len(drops)} instances; wrote {out}")


if __name__ == "__main__":
    main()
