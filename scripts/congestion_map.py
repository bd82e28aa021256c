#!/usr/bin/env python3
"""Draw the global route's congestion heat map (CSV of x0,y0,x1,y1,percent) as a PPM picture.

One pixel a global-route cell, north up: blue at 0%, green at 50%, red at 100% of a cell's
capacity taken. Cells under the macros read 100%, since their layers are blocked.
"""
import sys

import numpy as np


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: congestion_map.py CSV PPM")
    source, target = sys.argv[1:]
    with open(source) as handle:
        header = handle.readline().strip()
    if not header.startswith("x0,y0,x1,y1"):
        sys.exit(f"congestion_map: {source} does not start with the heat map's header")
    data = np.loadtxt(source, delimiter=",", skiprows=1, ndmin=2)
    if data.shape[0] == 0 or data.shape[1] != 5:
        sys.exit(f"congestion_map: {source} holds no cells")
    xs = np.unique(data[:, 0])
    ys = np.unique(data[:, 1])
    picture = np.zeros((len(ys), len(xs)))
    picture[len(ys) - 1 - np.searchsorted(ys, data[:, 1]), np.searchsorted(xs, data[:, 0])] = data[:, 4]
    use = np.clip(picture / 100.0, 0.0, 1.0)
    red = np.clip(2 * use - 1, 0, 1)
    green = 1 - np.abs(2 * use - 1)
    blue = np.clip(1 - 2 * use, 0, 1)
    pixels = (np.stack([red, green, blue], axis=2) * 255).astype(np.uint8)
    with open(target, "wb") as handle:
        handle.write(b"P6\n%d %d\n255\n" % (pixels.shape[1], pixels.shape[0]))
        handle.write(pixels.tobytes())
    print(f"congestion_map: {len(xs)} x {len(ys)} cells, median {np.median(data[:, 4]):.0f}%, "
          f"{int((data[:, 4] >= 90).sum())} cells at 90% or more, written to {target}")


if __name__ == "__main__":
    main()
