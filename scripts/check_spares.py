#!/usr/bin/env python3
"""Measure the spare cells of a layout against the specification's share of instances and reach of a spare flop."""

import argparse
import os
import re
import sys
from collections import defaultdict

import numpy

SPARE_SHARE = 0.02          # the specification's share of instances
FLOP_REACH_UM = 150.0       # the specification's largest distance to a spare flop
SAMPLE_PITCH_UM = 2.0
PHYSICAL_ONLY = re.compile(r"sg13g2_(fill|decap|antenna)")
SPARE_NAME = re.compile(r"spare_(flop|gate|tie)_")


def read_cells(path):
    directions = defaultdict(dict)
    sizes = {}
    macro = pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro and not pin:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "USE" and words[1] in ("POWER", "GROUND") and macro and pin:
                directions[macro].pop(pin, None)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions, sizes


def read_def(path):
    units = 1000.0
    die = []
    components = {}
    connections = defaultdict(set)
    section = None
    component = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    net_pin = re.compile(r"\(\s*(spare_\S+)\s+(\S+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = list(zip(numbers[0::2], numbers[1::2]))
                elif line.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif line.startswith("NETS "):
                    section = "NETS"
                continue
            if line.startswith("END " + section):
                section = None
            elif section == "COMPONENTS":
                match = component.search(line)
                if match:
                    components[match.group(1)] = (match.group(2), float(match.group(3)), float(match.group(4)))
                elif line.strip().startswith("-"):
                    raise ValueError(f"unplaced or unparsed component: {line.strip()}")
            elif "spare_" in line:
                for instance, pin in net_pin.findall(line):
                    connections[instance].add(pin)
    if len(die) < 4:
        raise ValueError("no DIEAREA polygon")
    die = [(x / units, y / units) for x, y in die]
    return units, die, components, connections


def read_used_spares(path):
    names = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) > 1:
                raise ValueError(f"{path} line {number} holds more than one name: {line.strip()}")
            names.append(words[0])
    return names


def inside(polygon, xs, ys):
    # Even-odd rule on the vertical edges of a rectilinear outline.
    count = numpy.zeros(xs.shape, dtype=bool)
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if x1 != x2:
            continue
        low, high = min(y1, y2), max(y1, y2)
        count ^= (ys >= low) & (ys < high) & (xs < x1)
    return count


def largest_distance(die, flops):
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    grid_x = numpy.arange(min(xs), max(xs) + SAMPLE_PITCH_UM / 2, SAMPLE_PITCH_UM)
    grid_y = numpy.arange(min(ys), max(ys) + SAMPLE_PITCH_UM / 2, SAMPLE_PITCH_UM)
    points_x, points_y = numpy.meshgrid(grid_x, grid_y)
    points_x = points_x.ravel()
    points_y = points_y.ravel()
    # Points on the top and right edges count as inside, so nudge them in by a little.
    keep = inside(die, numpy.minimum(points_x, max(xs) - 1e-3), numpy.minimum(points_y, max(ys) - 1e-3))
    points_x = points_x[keep]
    points_y = points_y[keep]
    flop_x = numpy.array([x for x, _ in flops])
    flop_y = numpy.array([y for _, y in flops])
    nearest = numpy.full(points_x.shape, numpy.inf)
    for start in range(0, len(flop_x), 32):
        dx = points_x[:, None] - flop_x[None, start:start + 32]
        dy = points_y[:, None] - flop_y[None, start:start + 32]
        nearest = numpy.minimum(nearest, numpy.sqrt(dx * dx + dy * dy).min(axis=1))
    worst = int(nearest.argmax())
    return float(nearest[worst]), (float(points_x[worst]), float(points_y[worst]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--used-spares", help="spare instances that an ECO connected, one a line")
    arguments = parser.parse_args()
    listed = None if arguments.used_spares is None else read_used_spares(arguments.used_spares)

    lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef",
                       "sg13g2_stdcell.lef")
    directions, sizes = read_cells(lef)
    units, die, components, connections = read_def(arguments.def_path)

    failures = 0

    def report(name, passed, detail):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        failures += 0 if passed else 1

    # SHARE OF INSTANCES
    logic = [name for name, (master, _, _) in components.items() if not PHYSICAL_ONLY.match(master)]
    spares = {name: components[name] for name in logic if SPARE_NAME.match(name)}
    flops = {name: place for name, place in spares.items() if name.startswith("spare_flop_")}
    gates = {name: place for name, place in spares.items() if name.startswith("spare_gate_")}

    # USED SPARES
    # Spares that the ECO connected count as logic from here on, so they leave the share and the reach.
    taken = {}
    if listed is not None:
        unknown = sorted({name for name in listed if name not in flops and name not in gates})
        report("used spare list", not unknown,
               f"{len(set(listed))} names in {arguments.used_spares}, each a spare flop or gate of the DEF"
               if not unknown else f"{len(unknown)} names are no spare flop or gate of the DEF, such as "
               f"{', '.join(unknown[:4])}")
        taken = {name: flops.get(name) or gates.get(name) for name in sorted(set(listed)) if name not in unknown}
        for name, (master, x, y) in taken.items():
            print(f"INFO  used spare {name}: {master} at ({x / units:.2f}, {y / units:.2f})")
        flops = {name: place for name, place in flops.items() if name not in taken}
        gates = {name: place for name, place in gates.items() if name not in taken}

    share = (len(flops) + len(gates)) / len(logic) if logic else 0.0
    after = "" if listed is None else f", {len(taken)} used spares left out"
    report("spare share", share >= SPARE_SHARE,
           f"{len(gates)} gates and {len(flops)} flops in {len(logic)} instances without fill, decap and "
           f"diodes = {100 * share:.2f}% (at least {100 * SPARE_SHARE:.0f}%){after}")

    # TIED INPUTS AND OPEN OUTPUTS
    used = []
    floating = []
    for name, (master, _, _) in list(flops.items()) + list(gates.items()):
        pins = directions.get(master)
        if not pins:
            raise ValueError(f"{master} of {name} is not in the cell LEF")
        connected = connections.get(name, set())
        for pin, direction in pins.items():
            if direction == "OUTPUT" and pin in connected:
                used.append(f"{name}/{pin}")
            elif direction == "INPUT" and pin not in connected:
                floating.append(f"{name}/{pin}")
    report("spare outputs", not used, "every spare output is open" if not used
           else f"{len(used)} spare outputs drive a net, such as {', '.join(used[:4])}")
    report("spare inputs", not floating, "every spare input is tied" if not floating
           else f"{len(floating)} spare inputs are open, such as {', '.join(floating[:4])}")

    if listed is not None:
        idle = []
        open_inputs = []
        for name, (master, _, _) in taken.items():
            pins = directions.get(master)
            if not pins:
                raise ValueError(f"{master} of {name} is not in the cell LEF")
            connected = connections.get(name, set())
            if not any(direction == "OUTPUT" and pin in connected for pin, direction in pins.items()):
                idle.append(name)
            open_inputs += [f"{name}/{pin}" for pin, direction in pins.items()
                            if direction == "INPUT" and pin not in connected]
        report("used spare outputs", not idle, f"each of the {len(taken)} used spares drives a net" if not idle
               else f"{len(idle)} listed spares drive no net, such as {', '.join(idle[:4])}")
        report("used spare inputs", not open_inputs, "every input of a used spare is connected" if not open_inputs
               else f"{len(open_inputs)} inputs of used spares are open, such as {', '.join(open_inputs[:4])}")

    # REACH OF A SPARE FLOP
    if not flops:
        report("spare flop reach", False, "no spare flops")
    else:
        centres = []
        for master, x, y in flops.values():
            width, height = sizes[master]
            centres.append((x / units + width / 2, y / units + height / 2))
        distance, (worst_x, worst_y) = largest_distance(die, centres)
        kind = "spare flop" if listed is None else "free spare flop"
        report("spare flop reach", distance <= FLOP_REACH_UM,
               f"every point of the outline within {distance:.1f} um of a {kind}, farthest at "
               f"({worst_x:.0f}, {worst_y:.0f}) (at most {FLOP_REACH_UM:.0f} um)")

    print(f"spare check: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  spare check could not run: {error!r}")
        sys.exit(2)
