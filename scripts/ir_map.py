import csv
import struct
import sys
import zlib

# MAP OF STATIC DROP
# Reads the voltage file of the sign-off IR check (instance, terminal, layer,
# x, y, voltage) and writes the worst drop in each 5 um bin as a PNG, white at
# no drop and dark red at the specification's 2% of the supply.
if len(sys.argv) != 5:
    sys.exit("usage: ir_map.py VOLTAGE_CSV SUPPLY_VOLTS GROUND|POWER OUT_PNG")
voltage_file, supply, kind, picture = sys.argv[1], float(sys.argv[2]), sys.argv[3], sys.argv[4]
if kind not in ("POWER", "GROUND"):
    sys.exit(f"ir_map: net kind {kind} is neither POWER nor GROUND")

bin_um = 5.0
limit = 0.02 * supply
drops = {}
with open(voltage_file) as file:
    reader = csv.reader(file)
    header = next(reader, None)
    if header is None or header[3:6] != ["X location", "Y location", "Voltage"]:
        sys.exit(f"ir_map: {voltage_file} has no voltage table header")
    for row in reader:
        if len(row) != 6:
            sys.exit(f"ir_map: unreadable line {row}")
        x, y, volts = float(row[3]), float(row[4]), float(row[5])
        drop = supply - volts if kind == "POWER" else volts
        key = (int(x // bin_um), int(y // bin_um))
        drops[key] = max(drops.get(key, 0.0), drop)
if not drops:
    sys.exit(f"ir_map: {voltage_file} holds no voltages")

# PICTURE
# One bin is 4 x 4 pixels, north up. Bins without cells (macros) are grey.
scale = 4
columns = max(key[0] for key in drops) + 1
rows = max(key[1] for key in drops) + 1
lines = []
for row in reversed(range(rows)):
    pixels = bytearray()
    for column in range(columns):
        if (column, row) in drops:
            level = min(drops[(column, row)] / limit, 1.0)
            colour = (255, int(255 * (1 - level)), int(255 * (1 - level)))
            if level >= 1.0:
                colour = (128, 0, 0)
        else:
            colour = (200, 200, 200)
        pixels += bytes(colour) * scale
    lines += [b"\x00" + bytes(pixels)] * scale


def chunk(kind_name, data):
    body = kind_name + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))


header = struct.pack(">IIBBBBB", columns * scale, rows * scale, 8, 2, 0, 0, 0)
with open(picture, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", header))
    file.write(chunk(b"IDAT", zlib.compress(b"".join(lines), 9)))
    file.write(chunk(b"IEND", b""))

worst = max(drops.values())
print(f"ir_map: worst drop {1000 * worst:.1f} mV ({100 * worst / supply:.2f}%), {len(drops)} bins, {picture}")
