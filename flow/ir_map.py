import argparse
import csv
import struct
import sys
import zlib

import numpy as np

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
LEVELS = 240                            # palette entries for the drop scale
EMPTY = LEVELS                          # palette index of a bin without nodes
PAPER = LEVELS + 1
CROSS = LEVELS + 2

# Purple to yellow, light for a large drop
RAMP = [(68, 1, 84), (71, 44, 122), (59, 82, 139), (44, 114, 142), (33, 145, 140),
        (39, 173, 129), (92, 200, 99), (170, 220, 50), (253, 231, 37)]


class MapError(Exception):
    pass


# READ NODES
def read_nodes(path):
    names, layers, xs, ys, volts = [], [], [], [], []
    try:
        with open(path, newline="") as stream:
            rows = csv.reader(stream)
            header = next(rows, None)
            if header != HEADER:
                raise MapError(f"{path}: header is {header}, expected {','.join(HEADER)}")
            for row in rows:
                if len(row) != len(HEADER):
                    raise MapError(f"{path} line {rows.line_num}: {len(row)} fields, expected {len(HEADER)}")
                try:
                    x, y, volt = float(row[3]), float(row[4]), float(row[5])
                except ValueError:
                    raise MapError(f"{path} line {rows.line_num}: cannot read numbers in {','.join(row)}")
                if not all(map(np.isfinite, (x, y, volt))):
                    raise MapError(f"{path} line {rows.line_num}: number not finite in {','.join(row)}")
                names.append(f"{row[0]} ({row[1]})")
                layers.append(row[2])
                xs.append(x)
                ys.append(y)
                volts.append(volt)
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        raise MapError(f"cannot read {path}: {error}")
    if not volts:
        raise MapError(f"{path}: no nodes")
    return names, layers, np.array(xs), np.array(ys), np.array(volts)


# DROP
# A ground net reads near 0 V and a supply net near the supply. A file with nodes on both sides, or
# beyond the rail, is refused, because its drop would have no single sense.
def node_drop(volts, supply):
    tolerance = 1e-6
    if np.all(volts > supply / 2):
        drop, sense = supply - volts, f"supply net, drop = {supply:g} V - node voltage"
    elif np.all(volts < supply / 2):
        drop, sense = volts.copy(), "ground net, drop = node voltage above 0 V"
    else:
        raise MapError(f"voltages from {volts.min():g} to {volts.max():g} V lie on both sides of {supply / 2:g} V")
    if drop.min() < -tolerance:
        raise MapError(f"negative drop of {drop.min() * 1e3:.4f} mV: check --supply ({supply:g} V)")
    return np.maximum(drop, 0.0), sense


# PICTURE
def palette():
    colours = []
    for level in range(LEVELS):
        position = level / (LEVELS - 1) * (len(RAMP) - 1)
        index = min(int(position), len(RAMP) - 2)
        fraction = position - index
        low, high = RAMP[index], RAMP[index + 1]
        colours.append(tuple(round(a + (b - a) * fraction) for a, b in zip(low, high)))
    colours += [(176, 176, 176), (255, 255, 255), (230, 0, 0)]
    return colours


def write_png(path, pixels, colours):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    height, width = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))
    png = (b"\x89PNG\r\n\x1a\n"
           + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
           + chunk(b"PLTE", bytes(value for colour in colours for value in colour))
           + chunk(b"IDAT", zlib.compress(raw, 9))
           + chunk(b"IEND", b""))
    try:
        with open(path, "wb") as stream:
            stream.write(png)
    except OSError as error:
        raise MapError(f"cannot write {path}: {error}")
    return len(png)


def main():
    parser = argparse.ArgumentParser(description="Draw the worst static IR drop per bin of one supply net.")
    parser.add_argument("voltages", help="node voltage CSV of one net")
    parser.add_argument("net")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--supply", type=float, default=1.2, help="nominal supply in V (1.2)")
    parser.add_argument("--die", type=float, default=2721.6, help="die side in um (2721.6)")
    parser.add_argument("--bins", type=int, default=200, help="bins along each side (200)")
    args = parser.parse_args()
    if args.supply <= 0 or args.die <= 0 or args.bins < 2:
        raise MapError("--supply and --die must be positive and --bins at least 2")

    names, layers, xs, ys, volts = read_nodes(args.voltages)
    drop, sense = node_drop(volts, args.supply)
    outside = (xs < 0) | (ys < 0) | (xs > args.die) | (ys > args.die)
    if outside.any():
        first = int(np.argmax(outside))
        raise MapError(f"{outside.sum()} nodes off the {args.die:g} um die, first {names[first]} "
                       f"at ({xs[first]:g}, {ys[first]:g})")
    counts = {layer: layers.count(layer) for layer in sorted(set(layers))}
    print(f"{args.net}: {len(volts)} nodes ({', '.join(f'{k} {v}' for k, v in counts.items())}), {sense}")

    # BINS
    size = args.bins
    column = np.minimum((xs / args.die * size).astype(int), size - 1)
    row = size - 1 - np.minimum((ys / args.die * size).astype(int), size - 1)   # north at the top
    worst_bin = np.full((size, size), -1.0)
    np.maximum.at(worst_bin, (row, column), drop)
    empty = worst_bin < 0

    worst = int(np.argmax(drop))
    top = drop[worst]
    levels = np.zeros((size, size), dtype=int)
    if top > 0:
        levels = np.rint(np.clip(worst_bin, 0, None) / top * (LEVELS - 1)).astype(int)
    levels[empty] = EMPTY

    # CROSS ON THE WORST NODE
    arm = 3
    for step in range(-arm, arm + 1):
        if 0 <= row[worst] + step < size:
            levels[row[worst] + step, column[worst]] = CROSS
        if 0 <= column[worst] + step < size:
            levels[row[worst], column[worst] + step] = CROSS

    # COLOUR BAR BELOW THE MAP
    gap, bar = 4, 8
    strip = np.full((gap + bar, size), PAPER)
    strip[gap:, :] = np.rint(np.arange(size) / (size - 1) * (LEVELS - 1)).astype(int)
    picture = np.vstack([levels, strip])

    length = write_png(args.picture, picture, palette())
    print(f"bins: {size} x {size} over the {args.die:g} um die, {args.die / size:.1f} um each, "
          f"{int(empty.sum())} empty (grey)")
    print(f"scale: 0 mV (dark purple, left end of the bar) to {top * 1e3:.3f} mV (yellow, right end)")
    print(f"worst: {top * 1e3:.3f} mV ({volts[worst]:.6f} V) at {names[worst]} on {layers[worst]}, "
          f"({xs[worst]:.2f}, {ys[worst]:.2f}) um, red cross")
    print(f"mean: {drop.mean() * 1e3:.3f} mV")
    print(f"wrote {args.picture} ({length} bytes)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except MapError as error:
        print(f"ir_map: error: {error}", file=sys.stderr)
        sys.exit(1)
