#!/usr/bin/env python3
"""Largest distance from the outline to the nearest free spare flop, after taking out each candidate flop."""

import argparse
import sys

import numpy

SAMPLE_PITCH_UM = 2.0


def inside(polygon, xs, ys):
    # Even-odd rule on the vertical edges of a rectilinear outline.
    count = numpy.zeros(xs.shape, dtype=bool)
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if x1 != x2:
            continue
        low, high = min(y1, y2), max(y1, y2)
        count ^= (ys >= low) & (ys < high) & (xs < x1)
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--outline", required=True, help="x y of each corner of the outline, in um, on one line")
    parser.add_argument("--flops", required=True, help="name x y of each free spare flop's centre, in um")
    parser.add_argument("--candidates", required=True, help="names of the flops to try, one a line")
    arguments = parser.parse_args()

    numbers = [float(value) for value in open(arguments.outline).read().split()]
    polygon = list(zip(numbers[0::2], numbers[1::2]))
    names = []
    centres = []
    for line in open(arguments.flops):
        name, x, y = line.split()
        names.append(name)
        centres.append((float(x), float(y)))
    candidates = [line.strip() for line in open(arguments.candidates) if line.strip()]

    xs = [x for x, _ in polygon]
    ys = [y for _, y in polygon]
    grid_x, grid_y = numpy.meshgrid(numpy.arange(min(xs), max(xs) + SAMPLE_PITCH_UM / 2, SAMPLE_PITCH_UM),
                                    numpy.arange(min(ys), max(ys) + SAMPLE_PITCH_UM / 2, SAMPLE_PITCH_UM))
    points_x = grid_x.ravel()
    points_y = grid_y.ravel()
    keep = inside(polygon, numpy.minimum(points_x, max(xs) - 1e-3), numpy.minimum(points_y, max(ys) - 1e-3))
    points_x = points_x[keep]
    points_y = points_y[keep]

    # NEAREST AND SECOND NEAREST FLOP
    flop_x = numpy.array([x for x, _ in centres])
    flop_y = numpy.array([y for _, y in centres])
    nearest = numpy.full(points_x.shape, numpy.inf)
    second = numpy.full(points_x.shape, numpy.inf)
    owner = numpy.full(points_x.shape, -1)
    for index in range(len(flop_x)):
        distance = numpy.hypot(points_x - flop_x[index], points_y - flop_y[index])
        closer = distance < nearest
        second = numpy.where(closer, nearest, numpy.minimum(second, distance))
        owner = numpy.where(closer, index, owner)
        nearest = numpy.where(closer, distance, nearest)

    print(f"reach {nearest.max():.1f}")
    for name in candidates:
        index = names.index(name)
        after = numpy.where(owner == index, second, nearest)
        print(f"{name} {after.max():.1f}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"spare reach could not be measured: {error!r}")
