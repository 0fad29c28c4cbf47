#!/usr/bin/env python3
"""Hold the placed design and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

ORIENTATIONS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
SRAM_COUNTS = {
    "RM_IHPSG13_1P_256x16_c2_bm_bist": 16,
    "RM_IHPSG13_1P_256x64_c2_bm_bist": 2,
    "RM_IHPSG13_1P_64x64_c2_bm_bist": 4,
}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_LAYERS = {"Metal3", "Metal4"}
CHAIN_COUNT = 8
UTILIZATION_TOLERANCE = 1.5
OPEN_ROWS_BEHIND_PIN = 100.0
PORT_BUFFER_REACH = 50.0          # a buffer placed at its pin may be legalized a few rows away


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1


# INPUTS

def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if not match:
                continue
            value = match.group(2)
            if value.startswith("{"):
                try:
                    settings[match.group(1)] = tuple(float(word) for word in value.strip("{}").split())
                except ValueError:
                    settings[match.group(1)] = value
                continue
            try:
                settings[match.group(1)] = float(value)
            except ValueError:
                settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    pin_edges = {}
    for path in paths:
        macro = None
        pin_ys = []
        in_signal_pin = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pin_ys = []
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    in_signal_pin = True
                elif words[0] == "OBS" or (words[0] == "END" and not in_signal_pin):
                    in_signal_pin = False
                elif words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    in_signal_pin = False
                elif words[0] == "RECT" and in_signal_pin and macro:
                    pin_ys.append((float(words[2]) + float(words[4])) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    if pin_ys and macro in sizes:
                        height = sizes[macro][1]
                        pin_edges[macro] = "low" if max(pin_ys) < height / 2 else "high"
                    macro = None
    return sizes, pin_edges


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "die": [], "units": 1000, "special": []}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                    design["die"] = list(zip(numbers[0::2], numbers[1::2]))
                for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    if stripped.startswith(name + " "):
                        section = name
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                parse_component(design, text)
            elif section == "PINS":
                parse_pin(design, text)
            elif section == "NETS":
                parse_net(design, text)
            elif section == "SPECIALNETS":
                design["special"].append(text)
    scale = float(design["units"])
    design["die"] = [(x / scale, y / scale) for x, y in design["die"]]
    return design


def parse_component(design, text):
    match = re.match(r"-\s+(\S+)\s+(\S+)", text)
    place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
    if match:
        design["components"][match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else 0,
            "y": int(place.group(3)) if place else 0,
            "orient": place.group(4) if place else "N",
        }


def parse_pin(design, text):
    name = re.match(r"-\s+(\S+)", text).group(1)
    net = re.search(r"\+\s+NET\s+(\S+)", text)
    layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    use = re.search(r"\+\s+USE\s+(\S+)", text)
    design["pins"][name] = {
        "net": net.group(1) if net else None,
        "layer": layer.group(1) if layer else None,
        "x": int(place.group(2)) if place else None,
        "y": int(place.group(3)) if place else None,
        "use": use.group(1) if use else "SIGNAL",
    }


def parse_net(design, text):
    name = re.match(r"-\s+(\S+)", text).group(1)
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
    layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", text))
    design["nets"][name] = {"connections": connections, "layers": layers}


def unescape(name):
    return name.replace("\\", "")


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


def read_netlist_masters(path):
    counts = defaultdict(int)
    pattern = re.compile(r"^\s*((?:sg13g2|RM_IHPSG13)\w*)\s+\S+\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                counts[match.group(1)] += 1
    return counts


# GEOMETRY

def overlap(a, b, margin=1e-3):
    return a[0] + margin < b[2] and b[0] + margin < a[2] and a[1] + margin < b[3] and b[1] + margin < a[3]


def intersection_area(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


def inside_l(box, core):
    left, bottom, right, top, notch_x, notch_y = core
    if box[0] < left - 1e-3 or box[1] < bottom - 1e-3 or box[2] > right + 1e-3 or box[3] > top + 1e-3:
        return False
    return not overlap(box, (notch_x, notch_y, right, top))


def macro_boxes(design, sizes):
    scale = float(design["units"])
    boxes = {}
    for name, component in design["components"].items():
        if component["master"] not in SRAM_COUNTS:
            continue
        width, height = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = component["x"] / scale
        y = component["y"] / scale
        boxes[name] = (x, y, x + width, y + height)
    return boxes


# CHECKS

def check_outline(report, design, settings):
    width = settings["box_width"]
    height = settings["box_height"]
    notch_x = width - settings["notch_width"]
    notch_y = height - settings["notch_height"]
    expected = {(0.0, 0.0), (width, 0.0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0.0, height)}
    found = {(round(x, 3), round(y, 3)) for x, y in design["die"]}
    expected = {(round(x, 3), round(y, 3)) for x, y in expected}
    report.check("outline", found == expected and len(design["die"]) == 6,
                 f"die polygon {sorted(found)} against the L of the settings")
    quarter = settings["notch_width"] * settings["notch_height"] / (width * height)
    report.check("notch", 0.22 <= quarter <= 0.28, f"notch is {100 * quarter:.1f}% of the bounding box")
    return (width, height, notch_x, notch_y)


def core_outline(settings, die):
    width, height, notch_x, notch_y = die
    margin_x = settings["core_margin_x"]
    margin_y = settings["core_margin_y"]
    return (margin_x, margin_y, width - margin_x, height - margin_y, notch_x - margin_x, notch_y - margin_y)


def check_utilization(report, design, sizes, netlist, settings, core):
    left, bottom, right, top, notch_x, notch_y = core
    core_area = (right - left) * (top - bottom) - (right - notch_x) * (top - notch_y)
    cell_area = 0.0
    macro_area = 0.0
    missing = set()
    for master, count in read_netlist_masters(netlist).items():
        if master not in sizes:
            missing.add(master)
            continue
        area = sizes[master][0] * sizes[master][1] * count
        if master in SRAM_COUNTS:
            macro_area += area
        else:
            cell_area += area
    report.check("netlist cells", not missing, f"every netlist cell has a LEF size{'' if not missing else ', missing ' + ', '.join(sorted(missing))}")
    utilization = 100.0 * (cell_area + macro_area) / core_area
    target = 100.0 * settings["target_utilization"]
    report.check("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"synthesized cells {cell_area / 1e6:.3f} mm2 + macros {macro_area / 1e6:.3f} mm2 over L core "
                 f"{core_area / 1e6:.3f} mm2 = {utilization:.1f}% (target {target:.0f} +- {UTILIZATION_TOLERANCE})")
    placed_cells = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master in sizes and master not in SRAM_COUNTS:
            placed_cells += sizes[master][0] * sizes[master][1]
    print(f"INFO  placed utilization: {100.0 * (placed_cells + macro_area) / core_area:.1f}% "
          f"with {placed_cells / 1e6:.3f} mm2 of placed cells")


def check_macros(report, design, sizes, pin_edges, settings, core):
    left, bottom, right, top, notch_x, notch_y = core
    boxes = macro_boxes(design, sizes)
    counts = defaultdict(int)
    for name in boxes:
        counts[design["components"][name]["master"]] += 1
    report.check("macro count", dict(counts) == SRAM_COUNTS, f"{dict(counts)}")

    bad_orient = [unescape(name) for name in boxes if design["components"][name]["orient"] not in ORIENTATIONS]
    report.check("macro orientation", not bad_orient,
                 "all in R0, MX, MY or R180" if not bad_orient else f"turned: {', '.join(bad_orient)}")

    unfixed = [unescape(name) for name in boxes if design["components"][name]["status"] not in ("FIXED", "FIRM")]
    report.check("macro status", not unfixed, "all fixed" if not unfixed else f"not fixed: {', '.join(unfixed)}")

    outside = [unescape(name) for name, box in boxes.items() if not inside_l(box, core)]
    report.check("macro inside L", not outside, "all inside the L" if not outside else f"outside: {', '.join(outside)}")

    names = sorted(boxes)
    overlaps = [(unescape(a), unescape(b)) for i, a in enumerate(names) for b in names[i + 1:] if overlap(boxes[a], boxes[b])]
    report.check("macro overlap", not overlaps, "none" if not overlaps else f"{overlaps}")

    clearance = settings["macro_edge_clearance"]
    edges = [((left, bottom, right, bottom), "south"), ((right, bottom, right, notch_y), "east"),
             ((notch_x, notch_y, right, notch_y), "notch south"), ((notch_x, notch_y, notch_x, top), "notch west"),
             ((left, top, notch_x, top), "north"), ((left, bottom, left, top), "west")]
    near = []
    for name, box in boxes.items():
        for (x1, y1, x2, y2), label in edges:
            if x1 == x2:
                if not (box[1] < y2 and y1 < box[3]):
                    continue
                gap = min(abs(box[0] - x1), abs(box[2] - x1))
            else:
                if not (box[0] < x2 and x1 < box[2]):
                    continue
                gap = min(abs(box[1] - y1), abs(box[3] - y1))
            if 1e-3 < gap < clearance:
                near.append(f"{unescape(name)} {gap:.1f} um from the {label} edge")
    report.check("macro edge clearance", not near,
                 f"flush or at least {clearance:.0f} um clear" if not near else "; ".join(near))

    least_gap = settings["macro_gap"]
    close = []
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            gap = max(a[0] - b[2], b[0] - a[2], a[1] - b[3], b[1] - a[3])
            if gap < least_gap - 1e-3:
                close.append(f"{unescape(first)} and {unescape(second)} {max(gap, 0.0):.2f} um")
    report.check("macro spacing", not close,
                 f"every two macros at least {least_gap:.2f} um apart" if not close
                 else f"{len(close)} pairs closer than {least_gap:.2f} um, such as {'; '.join(close[:2])}")

    waist = (left, settings["waist_bottom"], notch_x, settings["waist_top"])
    in_waist = [unescape(name) for name, box in boxes.items() if overlap(box, waist)]
    report.check("waist keep-out", not in_waist,
                 f"no macro in x {left:.0f} to {notch_x:.0f}, y {waist[1]:.0f} to {waist[3]:.0f}" if not in_waist
                 else f"in the waist: {', '.join(in_waist)}")

    channel = settings["macro_pin_channel"]
    blocked = []
    for name, box in boxes.items():
        component = design["components"][name]
        low_in_lef = pin_edges.get(component["master"], "low") == "low"
        flipped = component["orient"] in ("FS", "S")
        faces_south = low_in_lef != flipped
        front = (box[0], box[1] - channel, box[2], box[1]) if faces_south else (box[0], box[3], box[2], box[3] + channel)
        clash = [unescape(other) for other, other_box in boxes.items() if other != name and overlap(front, other_box)]
        if clash or not inside_l(front, core):
            blocked.append(f"{unescape(name)} ({'south' if faces_south else 'north'})")
    report.check("macro pin channel", not blocked,
                 f"every pin edge faces {channel:.0f} um of rows" if not blocked else f"blocked: {', '.join(blocked)}")

    corridor = settings["macro_stack_corridor"]
    # Macros that overlap or abut in x and lie less than a corridor apart in y form one stack, so that a strip of
    # macros side by side counts as one block with its neighbours above and below.
    abut = 2 * settings["macro_halo"]
    stack_of = {name: index for index, name in enumerate(names)}
    for first in names:
        for second in names:
            a, b = boxes[first], boxes[second]
            gap = max(a[1] - b[3], b[1] - a[3])
            if first < second and max(a[0] - b[2], b[0] - a[2]) < abut and gap < corridor:
                old_stack, new_stack = stack_of[second], stack_of[first]
                for name in names:
                    if stack_of[name] == old_stack:
                        stack_of[name] = new_stack
    stacks = [[name for name in names if stack_of[name] == index] for index in sorted(set(stack_of.values()))]
    narrow = []
    for stack in stacks:
        if len(stack) < 2:
            continue
        x1 = min(boxes[name][0] for name in stack)
        y1 = min(boxes[name][1] for name in stack)
        x2 = max(boxes[name][2] for name in stack)
        y2 = max(boxes[name][3] for name in stack)
        sides = [(x1 - corridor, y1, x1, y2), (x2, y1, x2 + corridor, y2)]
        if not any(inside_l(side, core) and not any(overlap(side, boxes[other]) for other in boxes) for side in sides):
            narrow.append(unescape(stack[0]))
    report.check("macro stack corridor", not narrow,
                 f"{sum(1 for stack in stacks if len(stack) > 1)} stacks, each with {corridor:.0f} um free on a side"
                 if not narrow else f"no corridor beside the stack of {', '.join(narrow)}")
    return boxes


def check_pins(report, design, settings, outline, boxes):
    width, height, notch_x, notch_y = outline
    scale = float(design["units"])
    wrong = []
    layers = set()
    positions = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["x"] / scale, pin["y"] / scale
        positions[name] = (x, y)
        layers.add(pin["layer"])
        if name.startswith("fetch_req"):
            ok = abs(x - notch_x) < 1.0 and notch_y < y < notch_y + 200.0
        elif name.startswith("fetch_rsp"):
            ok = abs(y - notch_y) < 1.0 and x > notch_x
        elif name.startswith("fill_"):
            ok = y < 1.0 and x > width / 2
        else:
            ok = x < 1.0 and settings["waist_bottom"] <= y <= settings["waist_top"]
        if not ok:
            wrong.append(f"{name} at ({x:.1f}, {y:.1f})")
    report.check("pin sides", not wrong, f"{len(positions)} signal pins on their edges" if not wrong
                 else f"{len(wrong)} misplaced, such as {', '.join(wrong[:4])}")
    report.check("pin layers", layers <= PIN_LAYERS, f"pins on {', '.join(sorted(layers))}")

    data = [positions.get(f"fetch_rsp_data[{bit}]") for bit in range(256)]
    ordered = all(position is not None for position in data) and all(
        data[bit][0] < data[bit + 1][0] for bit in range(255))
    corner = positions.get("fetch_rsp_valid"), positions.get("fetch_rsp_error")
    ordered = ordered and all(corner) and corner[0][0] < corner[1][0] < data[0][0]
    report.check("fetch pin order", ordered, "response valid and error at the corner, line bits 0 to 255 eastward")

    behind = []
    for name, (x, y) in positions.items():
        if abs(x) < 1.0:
            reach = (x, y - 0.5, x + OPEN_ROWS_BEHIND_PIN, y + 0.5)
        elif abs(x - notch_x) < 1.0 and y > notch_y:
            reach = (x - OPEN_ROWS_BEHIND_PIN, y - 0.5, x, y + 0.5)
        elif abs(y - notch_y) < 1.0 and x > notch_x:
            reach = (x - 0.5, y - OPEN_ROWS_BEHIND_PIN, x + 0.5, y)
        else:
            reach = (x - 0.5, y, x + 0.5, y + OPEN_ROWS_BEHIND_PIN)
        if any(overlap(reach, box) for box in boxes.values()):
            behind.append(name)
    report.check("open rows behind pins", not behind,
                 f"no macro within {OPEN_ROWS_BEHIND_PIN:.0f} um behind a pin" if not behind
                 else f"{len(behind)} pins, such as {', '.join(behind[:4])}")


def check_port_buffers(report, design):
    # The cell on each signal pin's net, the port's own buffer, stands next to the pin.
    scale = float(design["units"])
    far = []
    unread = []
    checked = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["x"] is None or name == "clk":
            continue
        net = design["nets"].get(pin["net"])
        cells = [instance for instance, _ in net["connections"] if instance in design["components"]] if net else []
        if not cells:
            unread.append(name)
            continue
        checked += 1
        x, y = pin["x"] / scale, pin["y"] / scale
        for instance in cells:
            component = design["components"][instance]
            distance = abs(component["x"] / scale - x) + abs(component["y"] / scale - y)
            if distance > PORT_BUFFER_REACH:
                far.append(f"{name} {instance} {distance:.0f} um")
    report.check("port buffers by their pins", not far,
                 f"the cells on {checked} signal pins stand within {PORT_BUFFER_REACH:.0f} um of them, "
                 f"{len(unread)} pins without a cell ({', '.join(unread)})" if not far
                 else f"{len(far)} farther: {', '.join(far)}")


def check_supply(report, design, settings):
    top = settings.get("supply_top_layer")
    report.check("supply top layer setting", top == "TopMetal1", f"supply_top_layer is {top}")
    for net in ("VDD", "VSS"):
        pin = design["pins"].get(net)
        report.check(f"{net} pin", pin is not None and pin["layer"] == "TopMetal1",
                     f"{net} taps on {pin['layer'] if pin else 'nothing'}")
    wires = " ".join(design["special"])
    layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", wires))
    allowed = set(SIGNAL_LAYERS) | {"TopMetal1"}
    report.check("supply layers", layers <= allowed, f"grid on {', '.join(sorted(layers))}")


def check_taps(report, def_path, settings):
    taps = defaultdict(lambda: {"south": 0, "west": 0, "other": 0})
    with open(def_path) as handle:
        text = handle.read()
    pins = text[text.index("\nPINS "):text.index("END PINS")]
    for block in pins.split("\n    - ")[1:]:
        name = block.split()[0]
        if name not in ("VDD", "VSS"):
            continue
        for port in block.split("+ PORT")[1:]:
            place = re.search(r"(FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            x, y = int(place.group(2)) / 1000.0, int(place.group(3)) / 1000.0
            if y < 30.0:
                taps[name]["south"] += 1
            elif x < 100.0:
                taps[name]["west"] += 1
            else:
                taps[name]["other"] += 1
    for net in ("VDD", "VSS"):
        found = taps[net]
        report.check(f"{net} taps", found == {"south": 5, "west": 5, "other": 0},
                     f"{found['south']} south, {found['west']} west, {found['other']} elsewhere")


def check_routing(report, design, settings, flow_dir):
    top = settings.get("signal_top_layer")
    bottom = settings.get("signal_bottom_layer")
    report.check("signal layer setting", bottom == "Metal1" and top == "Metal5", f"signals on {bottom} to {top}")
    with open(os.path.join(flow_dir, "place.tcl")) as handle:
        uses = "set_routing_layers -signal $signal_bottom_layer-$signal_top_layer" in handle.read()
    report.check("signal layers in flow", uses, "placement routes signals within the set layers")
    high = [name for name, net in design["nets"].items() if net["layers"] - set(SIGNAL_LAYERS)]
    report.check("signal wiring", not high, "no signal wire above Metal5" if not high
                 else f"{len(high)} nets above Metal5, such as {', '.join(high[:3])}")


def check_regions(report, design, sizes, settings, boxes):
    names = sorted(key[len("region_"):] for key in settings
                   if key.startswith("region_") and isinstance(settings[key], tuple))
    if not names:
        report.check("region density", False, "no region_ rectangles in the settings")
        return
    regions = {name: settings["region_" + name] for name in names}
    scale = float(design["units"])
    cell_area = defaultdict(float)
    cell_count = defaultdict(int)
    for component in design["components"].values():
        master = component["master"]
        if master in SRAM_COUNTS or master not in sizes:
            continue
        cell_width, cell_height = sizes[master]
        x, y = component["x"] / scale, component["y"] / scale
        cell = (x, y, x + cell_width, y + cell_height)
        for name, region in regions.items():
            if overlap(cell, region):
                cell_area[name] += intersection_area(cell, region)
                if region[0] <= x < region[2] and region[1] <= y < region[3]:
                    cell_count[name] += 1
    limit = settings["region_density_limit"]
    decap = settings["decap_fraction"]
    placed_spares = any(name.startswith("spare_") for name in design["components"])
    spares = 0.0 if placed_spares else settings["spare_fraction"]
    dense = []
    # Decap is added later as a share of the row area, so it is counted here. Spares count as placed once they are
    # in the design, and as a share of the cells before.
    for name, region in regions.items():
        area = (region[2] - region[0]) * (region[3] - region[1])
        free = area - sum(intersection_area(region, box) for box in boxes.values())
        density = cell_area[name] * (1.0 + spares) / free + decap if free > 0 else 1.0
        print(f"INFO  region {name:14s} ({region[0]:.0f}, {region[1]:.0f}) to ({region[2]:.0f}, {region[3]:.0f}): "
              f"rows {free / 1e6:.3f} mm2, {cell_count[name]} cells of {cell_area[name] / 1e6:.3f} mm2, "
              f"density {100 * density:.1f}%")
        if density > limit:
            dense.append(f"{name} {100 * density:.1f}%")
    report.check("region density", not dense,
                 f"every region at {100 * limit:.0f}% or less with decap and spares" if not dense
                 else f"over the limit: {', '.join(dense)}")


def check_chains(report, design, used=None):
    drivers = {}
    sinks = defaultdict(list)
    ports = defaultdict(set)
    for name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            if instance == "PIN":
                ports[name].add(pin)
                continue
            if instance not in design["components"]:
                continue
            if pin in ("Q", "X", "Y"):
                drivers[instance] = name
            sinks[name].append((instance, pin))

    # The next scan flop or the scan output behind a net, through the buffers and inverter pairs of repair.
    def follow(net, end_port):
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop(0)
            if current in seen:
                continue
            seen.add(current)
            if end_port in ports[current]:
                return "end", None
            for instance, pin in sinks.get(current, []):
                if pin == "SCD":
                    return "flop", instance
            for instance, pin in sinks.get(current, []):
                if pin == "A" and re.match(r"sg13g2_(buf|inv|dlygate)", design["components"][instance]["master"]):
                    if instance in drivers:
                        frontier.append(drivers[instance])
        return "lost", None

    port_nets = {pin_name: pin["net"] for pin_name, pin in design["pins"].items()}
    lengths = []
    broken = []
    chained = set()
    for chain in range(CHAIN_COUNT):
        net = port_nets.get(f"scan_in[{chain}]")
        end_port = f"scan_out[{chain}]"
        length = 0
        outcome = "lost"
        while net is not None:
            outcome, flop = follow(net, end_port)
            if outcome != "flop" or flop in chained:
                break
            chained.add(flop)
            length += 1
            net = drivers.get(flop)
        if outcome != "end":
            broken.append(chain)
        lengths.append(length)
    report.check("scan chains", not broken and len(lengths) == CHAIN_COUNT,
                 f"{CHAIN_COUNT} chains from scan_in to scan_out, lengths {lengths}" if not broken
                 else f"chains {broken} do not run from scan_in to scan_out (lengths {lengths})")
    flops = sum(1 for name, component in design["components"].items()
                if component["master"].startswith("sg13g2_sdf") and not name.startswith("spare_"))

    # USED SPARE FLOPS
    # A spare flop that the ECO connected is a scan flop like any other. Free spare flops stay out of the chains.
    left_out = "spares left out"
    if used is not None:
        spares = {name for name in design["components"] if name.startswith(("spare_flop_", "spare_gate_"))}
        unknown = sorted(set(used) - spares)
        report.check("used spare list", not unknown, f"{len(set(used))} names, each a spare flop or gate of the DEF"
                     if not unknown else f"{len(unknown)} names are no spare flop or gate of the DEF, such as "
                     f"{', '.join(unknown[:4])}")
        used_flops = {name for name in set(used) & spares
                      if design["components"][name]["master"].startswith("sg13g2_sdf")}
        missing = sorted(used_flops - chained)
        free = sorted(name for name in chained if name.startswith("spare_") and name not in used_flops)
        report.check("used spare flops in chains", not missing and not free,
                     f"{len(used_flops)} used spare flops in chains, no free spare flop in a chain"
                     if not missing and not free
                     else f"{len(missing)} used spare flops outside the chains {missing[:4]}, "
                     f"{len(free)} free spare flops in a chain {free[:4]}")
        flops += len(used_flops)
        left_out = f"{len(used_flops)} used spare flops counted, free spares left out"

    plain = sum(1 for component in design["components"].values() if re.match(r"sg13g2_df", component["master"]))
    balanced = bool(lengths) and max(lengths) - min(lengths) <= 1 and sum(lengths) == flops
    report.check("scan balance", balanced and plain == 0,
                 f"{sum(lengths)} of {flops} scan flops in chains ({left_out}), lengths within one, "
                 f"{plain} flops without scan")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--settings", required=True, help="flow settings file")
    parser.add_argument("--flow", required=True, help="folder of the flow scripts")
    parser.add_argument("--no-chains", action="store_true", help="skip the scan chain checks (floorplan DEF)")
    parser.add_argument("--used-spares", help="spare instances that an ECO connected, one a line")
    parser.add_argument("--chains-only", action="store_true",
                        help="only the scan chain checks, for a final DEF whose fill and decap the others count")
    arguments = parser.parse_args()
    if arguments.used_spares and arguments.no_chains:
        parser.error("--used-spares only applies to the scan chain checks")
    if arguments.chains_only and arguments.no_chains:
        parser.error("--chains-only and --no-chains leave nothing to check")
    used = None if arguments.used_spares is None else read_used_spares(arguments.used_spares)

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", master + ".lef") for master in SRAM_COUNTS]
    sizes, pin_edges = read_lef_sizes(lefs)
    settings = read_settings(arguments.settings)
    design = read_def(arguments.def_path)

    report = Report()
    if arguments.chains_only:
        check_chains(report, design, used)
        print(f"floorplan check: {report.failures} failed")
        return 1 if report.failures else 0
    outline = check_outline(report, design, settings)
    core = core_outline(settings, outline)
    check_utilization(report, design, sizes, arguments.netlist, settings, core)
    boxes = check_macros(report, design, sizes, pin_edges, settings, core)
    check_pins(report, design, settings, outline, boxes)
    check_port_buffers(report, design)
    check_supply(report, design, settings)
    check_taps(report, arguments.def_path, settings)
    check_routing(report, design, settings, arguments.flow)
    check_regions(report, design, sizes, settings, boxes)
    if not arguments.no_chains:
        check_chains(report, design, used)

    print(f"floorplan check: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, IndexError, AttributeError) as error:
        print(f"FAIL  floorplan check could not run: {error!r}")
        sys.exit(2)
