#!/usr/bin/env python3
"""Layout picture in a colour palette."""

import argparse
import struct
import sys
import zlib

import numpy
import klayout.lay as lay


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


def channels(colours):
    return numpy.stack([(colours >> 16) & 255, (colours >> 8) & 255, colours & 255], axis=1).astype(numpy.int32)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("picture", help="RGBA PNG as the viewer writes it")
    parser.add_argument("out", help="PNG with a palette")
    parser.add_argument("--colours", type=int, default=256, help="palette size, at most 256")
    args = parser.parse_args()
    if not 2 <= args.colours <= 256:
        sys.exit(f"picture_palette: a palette holds 2 to 256 colours, not {args.colours}")

    # Read the pixels, which follow the buffer's width and height words
    picture = lay.PixelBuffer.read_png(args.picture)
    width, height = picture.width(), picture.height()
    data = picture.to_bytes()
    if len(data) != 8 + 4 * width * height:
        sys.exit(f"picture_palette: {args.picture} gives {len(data)} bytes for {width} x {height} pixels")
    pixels = numpy.frombuffer(data[8:], dtype=numpy.uint32).reshape(height, width)

    # Keep the most frequent colours and map every other to the nearest kept one
    # The viewer smooths its lines and text with thousands of shades, which
    # would make a PNG of the whole die several times larger.
    colours, index, counts = numpy.unique(pixels.ravel(), return_inverse=True, return_counts=True)
    kept = colours[numpy.argsort(counts)[::-1][: args.colours]]
    distance = ((channels(colours)[:, None, :] - channels(kept)[None, :, :]) ** 2).sum(axis=2)
    nearest = distance.argmin(axis=1).astype(numpy.uint8)
    moved = counts[colours != kept[nearest]].sum()
    print(
        f"picture_palette: {width} x {height} pixels, {len(colours)} colours, {len(kept)} kept, "
        f"{100.0 * moved / pixels.size:.2f}% of the pixels moved to the nearest"
    )

    # Write the rows unfiltered with the palette
    rows = numpy.hstack([numpy.zeros((height, 1), numpy.uint8), nearest[index].reshape(height, width)])
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    png += chunk(b"PLTE", channels(kept).astype(numpy.uint8).tobytes())
    png += chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)) + chunk(b"IEND", b"")
    with open(args.out, "wb") as out:
        out.write(png)
    print(f"picture_palette: wrote {args.out}, {len(png):,} bytes")


if __name__ == "__main__":
    main()
