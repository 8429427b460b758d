#!/usr/bin/env python3
"""Picture of a static IR drop map from the voltage file of the drop analysis."""

import argparse
import re
import struct
import sys
import zlib

import numpy

# 3 x 5 digits and the few letters that the labels need
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111",
    "3": "111001111001111", "4": "101101111001001", "5": "111100111001111",
    "6": "111100111101111", "7": "111001010010010", "8": "111101111101111",
    "9": "111101111001111", ".": "000000000000010", "%": "101001010100101",
    " ": "000000000000000", "m": "000110111101101", "V": "101101101101010",
    "D": "110101101101110", "S": "111100111001111",
}

# Blue, cyan, green, yellow, red
STOPS = numpy.array([[0.0, 40, 60, 190], [0.25, 30, 170, 220], [0.5, 60, 190, 80],
                     [0.75, 240, 210, 40], [1.0, 210, 30, 30]])


def colour(fraction):
    fraction = numpy.clip(fraction, 0.0, 1.0)
    channels = [numpy.interp(fraction, STOPS[:, 0], STOPS[:, k]) for k in (1, 2, 3)]
    return numpy.stack(channels, axis=-1).astype(numpy.uint8)


def read_voltages(path):
    names, x, y, volts = [], [], [], []
    with open(path) as stream:
        header = stream.readline().strip().split(",")
        if header[:1] != ["Instance"] or len(header) < 6:
            sys.exit(f"{path}: not a voltage file of the drop analysis")
        for line in stream:
            # The instance name comes first, so the numbers are taken from the right.
            fields = line.rstrip("\n").rsplit(",", 5)
            if len(fields) < 6:
                continue
            names.append(fields[0])
            x.append(float(fields[3]))
            y.append(float(fields[4]))
            volts.append(float(fields[5]))
    return names, numpy.array(x), numpy.array(y), numpy.array(volts)


def die_of(path):
    units = 1000.0
    with open(path) as stream:
        for line in stream:
            words = line.replace("(", " ").replace(")", " ").split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                return (float(words[3]) - float(words[1])) / units, (float(words[4]) - float(words[2])) / units
            elif words[:1] == ["COMPONENTS"]:
                break
    sys.exit(f"{path}: no DIEAREA")


def text(image, left, top, string, size, ink=(255, 255, 255)):
    for character in string:
        glyph = GLYPHS.get(character, GLYPHS[" "])
        for index, bit in enumerate(glyph):
            if bit == "1":
                row, column = divmod(index, 3)
                y0, x0 = top + row * size, left + column * size
                image[y0:y0 + size, x0:x0 + size] = ink
        left += 4 * size


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="NET.voltage.csv of the drop analysis")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in V (default 0.7)")
    parser.add_argument("--ground", action="store_true", help="a ground net (default: from the file name)")
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), help="die in um (default: the pins' extent)")
    parser.add_argument("--def", dest="def_file", help="DEF whose DIEAREA gives the die")
    parser.add_argument("--scale", type=float, help="drop in percent at the top of the colour scale (default: the worst)")
    parser.add_argument("--pixel", type=float, default=1.0, help="um per pixel (default 1)")
    parser.add_argument("--blocks", default=r"^u_(slice\d+|extract)$", help="instances drawn as block markers (regular expression)")
    options = parser.parse_args()

    names, x, y, volts = read_voltages(options.voltages)
    if not len(volts):
        sys.exit(f"{options.voltages}: no pins")
    net = re.sub(r"\..*", "", options.voltages.split("/")[-1])
    ground = options.ground or net.upper() in ("VSS", "GND")
    drop = 100.0 * (volts if ground else options.supply - volts) / options.supply

    if options.def_file:
        width, height = die_of(options.def_file)
    elif options.die:
        width, height = options.die
    else:
        width, height = x.max() + 1.0, y.max() + 1.0
    columns = int(numpy.ceil(width / options.pixel))
    rows = int(numpy.ceil(height / options.pixel))
    worst = drop.max()
    top = options.scale if options.scale else worst

    # Worst pin in each pixel, north up
    column = numpy.clip((x / options.pixel).astype(int), 0, columns - 1)
    row = numpy.clip(rows - 1 - (y / options.pixel).astype(int), 0, rows - 1)
    field = numpy.full(rows * columns, -1.0)
    numpy.maximum.at(field, row * columns + column, drop)
    field = field.reshape(rows, columns)

    margin = 8
    bar = 16
    glyph = max(2, columns // 120)
    label = 7 * glyph
    image = numpy.full((rows + 2 * margin + label + margin, columns + 3 * margin + bar + 22 * glyph, 3), 255, numpy.uint8)
    die = image[margin:margin + rows, margin:margin + columns]
    die[:] = (45, 45, 45)
    covered = field >= 0
    die[covered] = colour(field[covered] / top)

    # Blocks are one node each, drawn as a framed square
    pattern = re.compile(options.blocks)
    half = max(3, int(4 / options.pixel))
    for index, name in enumerate(names):
        if pattern.match(name.replace("\\", "")):
            r, c = row[index], column[index]
            die[max(r - half - 1, 0):r + half + 2, max(c - half - 1, 0):c + half + 2] = (255, 255, 255)
            die[max(r - half, 0):r + half + 1, max(c - half, 0):c + half + 1] = colour(numpy.array(drop[index] / top))

    # Colour scale with its ends
    left = 2 * margin + columns
    ramp = numpy.linspace(1.0, 0.0, rows)[:, None].repeat(bar, axis=1)
    image[margin:margin + rows, left:left + bar] = colour(ramp)
    text(image, left + bar + 3, margin, f"{top:.2f}%", glyph, (0, 0, 0))
    text(image, left + bar + 3, margin + rows - 5 * glyph, "0%", glyph, (0, 0, 0))

    worst_index = int(drop.argmax())
    millivolts = drop[worst_index] * options.supply * 10.0
    caption = f"{net.upper()} {worst:.2f}% {millivolts:.1f} mV"
    text(image, margin, margin + rows + margin, caption, glyph, (0, 0, 0))
    write_png(options.picture, image)

    where = names[worst_index].replace("\\", "")
    print(f"{net}: worst drop {worst:.3f} % ({millivolts:.2f} mV) at {where} "
          f"({x[worst_index]:.3f}, {y[worst_index]:.3f}); {len(drop)} pins; picture {options.picture}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
