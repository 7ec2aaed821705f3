#!/usr/bin/env python3
"""Congestion map from global-route guides"""

import argparse
import re
import struct
import sys
import zlib

import numpy as np

# Horizontal layers and their track pitch in um
PITCH = {"M2": 0.036, "M4": 0.048, "M6": 0.064}
BIN_UM = 1.0
SCALE = 3


def fail(message):
    print(f"congestion_map: FAIL: {message}")
    sys.exit(1)


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path} has no UNITS or DIEAREA")
    dbu = int(units[1])
    width, height = int(die[3]) / dbu, int(die[4]) / dbu
    return dbu, width, height, text


def read_macros(text, dbu, lef_sizes):
    macros = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (fakeram\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        if master not in lef_sizes:
            fail(f"no LEF size for {master}")
        w, h = lef_sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            w, h = h, w
        macros.append((name, int(x) / dbu, int(y) / dbu, w, h))
    return macros


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, w, h in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(w), float(h))
    return sizes


def read_guides(path, dbu, shape, layers):
    demand = {layer: np.zeros(shape) for layer in layers}
    count = 0
    with open(path) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) != 5 or fields[4] not in layers:
                continue
            x0, y0, x1, y1 = (int(value) / dbu for value in fields[:4])
            # Count one wire across each bin that a horizontal guide spans
            i0, i1 = int(x0 / BIN_UM), max(int(x0 / BIN_UM), int(x1 / BIN_UM) - 1)
            j = min(int((y0 + y1) / 2 / BIN_UM), shape[0] - 1)
            demand[fields[4]][j, i0:i1 + 1] += 1
            count += 1
    if count == 0:
        fail(f"{path} has no guides on {', '.join(layers)}")
    print(f"congestion_map: read {count} guide boxes on {', '.join(layers)}")
    return demand


def read_overflow(path):
    boxes = []
    text = open(path).read()
    for x0, y0, x1, y1 in re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
        boxes.append((float(x0), float(y0), float(x1), float(y1)))
    if "violation type" in text and not boxes:
        fail(f"{path} lists violations without boxes")
    print(f"congestion_map: read {len(boxes)} overflow boxes")
    return boxes


def colour(ratio):
    # Map demand over capacity to black, blue, green, yellow and red
    stops = np.array([[0, 0, 0], [20, 40, 140], [30, 160, 60], [230, 210, 40], [230, 30, 30]], float)
    position = np.clip(ratio, 0, 1.2) / 1.2 * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    part = (position - low)[..., None]
    return (stops[low] * (1 - part) + stops[low + 1] * part).astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layers", nargs="+", default=["M4", "M6"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    dbu, width, height, text = read_def(args.def_path)
    shape = (int(height / BIN_UM) + 1, int(width / BIN_UM) + 1)
    macros = read_macros(text, dbu, read_lef_sizes(args.lef))
    print(f"congestion_map: die {width:.1f} x {height:.1f} um, {len(macros)} macros")
    demand = read_guides(args.guides, dbu, shape, args.layers)
    overflow = read_overflow(args.congestion)

    # Draw one panel a layer, north up, with macros outlined in white and overflow in magenta
    panels = []
    for layer in args.layers:
        ratio = demand[layer] / (BIN_UM / PITCH[layer])
        image = colour(ratio)
        for _, x, y, w, h in macros:
            i0, i1 = int(x / BIN_UM), min(int((x + w) / BIN_UM), shape[1] - 1)
            j0, j1 = int(y / BIN_UM), min(int((y + h) / BIN_UM), shape[0] - 1)
            image[j0:j1 + 1, [i0, i1]] = 255
            image[[j0, j1], i0:i1 + 1] = 255
        for x0, y0, x1, y1 in overflow:
            image[int(y0 / BIN_UM):int(y1 / BIN_UM) + 1, int(x0 / BIN_UM):int(x1 / BIN_UM) + 1] = (255, 0, 255)
        busiest = np.sort(ratio.ravel())[-max(1, ratio.size // 100):].mean()
        print(f"congestion_map: {layer} mean demand {ratio.mean():.1%} of tracks, busiest 1% of bins {busiest:.1%}")
        panels.append(image[::-1])
        panels.append(np.full((shape[0], 4, 3), 255, np.uint8))
    image = np.concatenate(panels[:-1], axis=1)
    image = image.repeat(SCALE, axis=0).repeat(SCALE, axis=1)
    write_png(args.out, image)
    print(f"congestion_map: wrote {args.out} ({image.shape[1]} x {image.shape[0]})")


if __name__ == "__main__":
    main()
