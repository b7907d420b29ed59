#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

import numpy as np


def write_png(path, pixels, colours):
    """Write rows of palette indices as an 8-bit indexed PNG."""

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    height, width = pixels.shape
    rows = np.hstack([np.zeros((height, 1), dtype=np.uint8), pixels.astype(np.uint8)]).tobytes()
    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"PLTE", np.asarray(colours, dtype=np.uint8).tobytes()))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def read_ppm(path):
    with open(path, "rb") as image:
        data = image.read()
    # One whitespace byte ends the header, and the pixels may begin with more.
    header = re.match(rb"P6\s+(\d+)\s+(\d+)\s+255\s", data)
    if not header:
        raise ValueError(f"{path} is not an 8-bit binary PPM")
    width, height = int(header.group(1)), int(header.group(2))
    body = data[header.end():header.end() + width * height * 3]
    if len(body) != width * height * 3:
        raise ValueError(f"{path} is cut short")
    return np.frombuffer(body, dtype=np.uint8).reshape(height, width, 3)


def quantize(rgb, count=256):
    """Map every pixel to the nearest of the image's most frequent colours."""
    codes = (rgb[..., 0].astype(np.uint32) << 16) | (rgb[..., 1].astype(np.uint32) << 8) | rgb[..., 2]
    unique, inverse, counts = np.unique(codes.ravel(), return_inverse=True, return_counts=True)

    def split(code):
        return np.stack([(code >> 16) & 255, (code >> 8) & 255, code & 255], axis=1).astype(np.float32)

    colours = split(unique[np.argsort(-counts)[:count]])
    nearest = np.empty(len(unique), dtype=np.uint8)

    # Blocks of colours keep the distance table small
    targets = split(unique)
    for start in range(0, len(targets), 8192):
        block = targets[start:start + 8192]
        distance = (block**2).sum(1)[:, None] - 2 * block @ colours.T + (colours**2).sum(1)[None, :]
        nearest[start:start + 8192] = np.argmin(distance, axis=1)
    return nearest[inverse].reshape(codes.shape), colours.round().astype(np.uint8)


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Cut a PPM image to 256 colours and write it as a PNG.")
    parser.add_argument("ppm")
    parser.add_argument("png")
    args = parser.parse_args()
    try:
        rgb = read_ppm(args.ppm)
    except (OSError, ValueError) as error:
        print(f"INDEXED PNG FAIL: {error}")
        sys.exit(1)
    pixels, colours = quantize(rgb)
    write_png(args.png, pixels, colours)
