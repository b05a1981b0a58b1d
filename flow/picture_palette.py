#!/usr/bin/env python3
"""Layout picture palette."""

import struct
import sys
import zlib

import numpy as np


def read_png(path):
    data = open(path, "rb").read()
    position = 8
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b"IHDR":
            width, height, depth, colour = struct.unpack(">IIBB", body[:10])
        elif kind == b"IDAT":
            compressed += body
    if depth != 8 or colour not in (2, 6):
        sys.exit(f"picture_palette: {path} is not 8-bit RGB or RGBA")
    channels = 4 if colour == 6 else 3
    stride = width * channels
    raw = np.frombuffer(zlib.decompress(compressed), np.uint8).reshape(height, stride + 1)
    image = np.zeros((height, stride), np.int32)
    previous = np.zeros(stride, np.int32)

    # Undo the scanline filters
    for y in range(height):
        kind = raw[y, 0]
        line = raw[y, 1:].astype(np.int32)
        if kind == 0:
            row = line
        elif kind == 2:
            row = (line + previous) & 255
        else:
            row = np.zeros(stride, np.int32)
            for x in range(stride):
                left = row[x - channels] if x >= channels else 0
                up = previous[x]
                corner = previous[x - channels] if x >= channels else 0
                if kind == 1:
                    value = line[x] + left
                elif kind == 3:
                    value = line[x] + ((left + up) >> 1)
                else:
                    guess = left + up - corner
                    near_left, near_up, near_corner = abs(guess - left), abs(guess - up), abs(guess - corner)
                    if near_left <= near_up and near_left <= near_corner:
                        value = line[x] + left
                    elif near_up <= near_corner:
                        value = line[x] + up
                    else:
                        value = line[x] + corner
                row[x] = value & 255
        image[y] = row
        previous = row
    return image.reshape(height, width, channels)[:, :, :3].astype(np.uint8)


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


def read_marks(path, image):
    height, width, _ = image.shape
    boxes = []
    die = None
    with open(path) as marks:
        for line in marks:
            words = line.split()
            if words and words[0] == "die":
                die = [float(word) for word in words[1:5]]
            elif words and words[0] == "box":
                boxes.append([float(word) for word in words[1:5]])
    if die is None:
        sys.exit(f"picture_palette: {path} gives no die")
    scale_x = width / (die[2] - die[0])
    scale_y = height / (die[3] - die[1])
    mask = np.zeros((height, width), bool)
    for x0, y0, x1, y1 in boxes:
        column0 = int((x0 - die[0]) * scale_x)
        column1 = max(column0 + 3, int((x1 - die[0]) * scale_x) + 1)
        row1 = height - int((y0 - die[1]) * scale_y)
        row0 = min(row1 - 3, height - int((y1 - die[1]) * scale_y) - 1)
        mask[max(row0, 0):min(row1, height), max(column0, 0):min(column1, width)] = True
    print(f"picture_palette: {len(boxes)} cells marked")
    return mask


def write_indexed(path, image, colours, mask=None):
    height, width, _ = image.shape
    pixels = image.reshape(-1, 3).astype(np.int32)

    # Take the most frequent colours and map every pixel to the nearest, keeping one for the marks
    packed = (pixels[:, 0] << 16) | (pixels[:, 1] << 8) | pixels[:, 2]
    values, counts = np.unique(packed, return_counts=True)
    chosen = values[np.argsort(counts)[::-1][:colours - (mask is not None)]]
    palette = np.stack([(chosen >> 16) & 255, (chosen >> 8) & 255, chosen & 255], axis=1)
    index = np.zeros(len(pixels), np.uint8)
    best = np.full(len(pixels), 1 << 30)
    for number, colour in enumerate(palette):
        distance = ((pixels - colour) ** 2).sum(axis=1)
        closer = distance < best
        index[closer] = number
        best[closer] = distance[closer]

    if mask is not None:
        palette = np.vstack([palette, [[255, 40, 40]]])
        index[mask.reshape(-1)] = len(palette) - 1
    rows = index.reshape(height, width)
    raw = b"".join(b"\x00" + rows[y].tobytes() for y in range(height))
    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", header))
        output.write(chunk(b"PLTE", palette.astype(np.uint8).tobytes()))
        output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        output.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    source, target = sys.argv[1], sys.argv[2]
    print(f"picture_palette: {source} to {target}")
    image = read_png(source)
    mask = read_marks(sys.argv[3], image) if len(sys.argv) > 3 else None
    write_indexed(target, image, 16, mask)
