#!/usr/bin/env python3
import itertools
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parents[2]
SCRIPTS = ROOT / "scripts"
CHIP_EXAMPLE = ROOT / "tests" / "cases" / "grid_chip.toml"
HEADER = ("Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,"
          "Current")
SUPPLY = {"VDD": 1.2, "VSS": 0.0}
NETS = ("VDD", "VSS")
STREAM_MW = 120.0
BRANCH_MW = 40.0
PAIRS = list(itertools.combinations(range(10), 2))
SCALE = 1.25
SPREAD = 5.0e-3             # V, the specification's
CORNERS = numpy.array([corner for corner in itertools.product((0.0, 1.0), repeat=10) if 0 < sum(corner) < 10])

# SMALL GRID
# Each rail is a 6 x 6 mesh of Metal5 straps whose first column and first row hold the five west and the five
# south taps, each a TopMetal1 pin over a TopVia1 array. Every mesh node draws current through a cell pin. The
# sheet resistance makes 5 mV between taps move about a third of the rail current, as on the block, and the good
# mesh holds about 8 mV.
MESH = {
    "VDD": {"xs": [49.0, 250.0, 650.0, 1150.0, 1550.0, 1950.0], "ys": [12.0, 189.0, 567.0, 945.0, 1323.0, 1701.0]},
    "VSS": {"xs": [99.0, 200.0, 700.0, 1100.0, 1500.0, 2000.0], "ys": [8.0, 189.0, 567.0, 945.0, 1323.0, 1701.0]},
}
WIDTH = 30.0
CUTS = 60
SHEET = 0.04                # ohm per square
VIA_OHMS = 0.01


def taps(net):
    xs, ys = MESH[net]["xs"], MESH[net]["ys"]
    return [(xs[k], ys[0]) for k in range(1, 6)] + [(xs[0], ys[k]) for k in range(1, 6)]


def segments(net):
    xs, ys = MESH[net]["xs"], MESH[net]["ys"]
    found = []
    for i, j in itertools.product(range(6), range(6)):
        if i < 5:
            found.append(((xs[i], ys[j]), (xs[i + 1], ys[j])))
        if j < 5:
            found.append(((xs[i], ys[j]), (xs[i], ys[j + 1])))
    return found


def loads(net, window, power):
    xs, ys = MESH[net]["xs"], MESH[net]["ys"]
    nodes = list(itertools.product(xs, ys))
    if window == "stream":
        weights = numpy.array([1.0 + ((3 * i + 5 * j) % 7) / 3 for i, j in itertools.product(range(6), range(6))])
    else:
        weights = numpy.array([1.0 + ((2 * i + j) % 5) for i, j in itertools.product(range(6), range(6))])
    return nodes, weights / weights.sum() * power / 1e3 / SUPPLY["VDD"]


def solve(net, window, fed, power, offsets=None):
    """Signed currents of every Metal5 segment and TopVia1 array (segment to tap pin), and the mesh nodes'
    voltages, with the fed taps at the supply plus their offset in V. The drawn widths set only the limits, so
    every case carries the good grid's currents."""
    nodes, sinks = loads(net, window, power)
    tap_points = taps(net)
    names = ["m5 %g %g" % node for node in nodes] + ["tm1 %g %g" % tap for tap in tap_points]
    index = {name: number for number, name in enumerate(names)}
    edges = []
    for first, second in segments(net):
        length = abs(first[0] - second[0]) + abs(first[1] - second[1])
        edges.append((index["m5 %g %g" % first], index["m5 %g %g" % second], WIDTH / length / SHEET))
    for tap in tap_points:
        edges.append((index["m5 %g %g" % tap], index["tm1 %g %g" % tap], 1 / VIA_OHMS))
    matrix = numpy.zeros((len(names), len(names)))
    for first, second, conductance in edges:
        matrix[first, first] += conductance
        matrix[second, second] += conductance
        matrix[first, second] -= conductance
        matrix[second, first] -= conductance
    injection = numpy.zeros(len(names))
    injection[:len(nodes)] = (-1 if net == "VDD" else 1) * sinks
    known = [index["tm1 %g %g" % tap_points[tap]] for tap in fed]
    unknown = [number for number in range(len(names)) if number not in known]
    voltages = numpy.full(len(names), SUPPLY[net])
    for tap, number in zip(fed, known):
        voltages[number] += (offsets or {}).get(tap, 0.0)
    voltages[unknown] = numpy.linalg.solve(matrix[numpy.ix_(unknown, unknown)],
                                           injection[unknown] - matrix[numpy.ix_(unknown, known)] @ voltages[known])
    currents = numpy.array([conductance * (voltages[first] - voltages[second]) for first, second, conductance in edges])
    return currents, voltages[:len(nodes)]


def tap_currents(net, currents):
    """Current into the mesh at each tap, from the TopVia1 rows."""
    return -currents[-10:] if net == "VDD" else currents[-10:]


def current_rows(net, currents):
    rows = []
    for (first, second), current in zip(segments(net) + [(tap, tap) for tap in taps(net)], currents):
        layers = ("Metal5", "Metal5") if first != second else ("Metal5", "TopMetal1")
        rows.append("%s,%.4f,%.4f,%s,%.4f,%.4f,%.3e" % (layers[0], first[0], first[1], layers[1], second[0],
                                                       second[1], abs(current)))
    return rows


def write_run(folder, window, fed, grid):
    """One analysis run. A fabricated term (rail, pin, tap, volts) moves a pin by volts times the tap's share of
    the stream window's rail current: linear in the tap currents, so every run stays a sum of the single-tap runs,
    but no grid gives such a pin."""
    (folder / "ir").mkdir(parents=True)
    power = STREAM_MW if window == "stream" else grid["branch_mw"]
    items = []
    for net in NETS:
        currents, voltages = solve(net, window, fed[net], power)
        fabricated = grid.get("fabricate")
        if fabricated and fabricated[0] == net:
            share = tap_currents(net, currents)[fabricated[2]] / (STREAM_MW / 1e3 / SUPPLY["VDD"])
            voltages[fabricated[1]] += (-1 if net == "VDD" else 1) * fabricated[3] * share
        (folder / "ir" / ("%s.current.csv" % net)).write_text("\n".join([HEADER] + current_rows(net, currents)) + "\n")
        nodes, _ = loads(net, window, power)
        pins = ["cell_%d,%s,Metal1,%.4f,%.4f,%.6f" % (number, net, x, y, voltage)
                for number, ((x, y), voltage) in enumerate(zip(nodes, voltages))]
        (folder / "ir" / ("%s.voltage.csv" % net)).write_text(
            "\n".join(["Instance,Terminal,Layer,X location,Y location,Voltage"] + pins) + "\n")
        drop = float(numpy.abs(voltages - SUPPLY[net]).max())
        items.append({"name": "drop/%s" % net, "status": "pass",
                      "text": "%.5f %% (at most 5), %.1f mV at cell_0 (0.0, 0.0)" % (drop / 1.2 * 100, drop * 1e3)})
    report = {"checks": {"power": {"status": "pass"}, "ir": {"items": items}}, "figures": {"power_mw": power}}
    (folder / "report.json").write_text(json.dumps(report))


def config(path, fed):
    text = "[power]\n"
    for net in NETS:
        points = ", ".join('["TopMetal1", %.2f, %.2f]' % taps(net)[tap] for tap in fed)
        text += "sources.%s = [%s]\n" % (net, points)
    path.write_text(text)


def shapes(grid):
    lines = ["dbu\t1000"]
    for net in NETS:
        for x, y in taps(net):
            box = (round((x - 5) * 1000), round((y - 5) * 1000), round((x + 5) * 1000), round((y + 5) * 1000))
            lines.append("tap\t%s\tTopMetal1\t%d\t%d\t%d\t%d" % ((net,) + box))
            lines.append("wire\t%s\tTopMetal1\t%d\t%d\t%d\t%d" % ((net,) + box))
            lines.append("via\t%s\tTopVia1\tMetal5\tTopMetal1\t%d\t%d\t%d\t%d\t%d" % ((net,) + box + (grid["cuts"],)))
        for first, second in segments(net):
            half = grid["widths"][net][(first, second)] / 2
            box = (min(first[0], second[0]) - (half if first[0] == second[0] else 0),
                   min(first[1], second[1]) - (half if first[1] == second[1] else 0),
                   max(first[0], second[0]) + (half if first[0] == second[0] else 0),
                   max(first[1], second[1]) + (half if first[1] == second[1] else 0))
            lines.append("wire\t%s\tMetal5\t%d\t%d\t%d\t%d" % ((net,) + tuple(round(value * 1000) for value in box)))
        lines.append("pin\t%s\tMetal1\t0\t0\t1000\t1000\tcell_0\tCORE" % net)
    lines += ["clock_segment\tclk\tMetal2\t200", "clock_segment\tclk\tVia1\t1"]
    return "\n".join(lines) + "\n"


def good_grid():
    return {"widths": {net: {segment: WIDTH for segment in segments(net)} for net in NETS}, "cuts": CUTS,
            "branch_mw": BRANCH_MW}


def build(folder, grid):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    (folder / "shapes.tsv").write_text(shapes(grid))
    (folder / "clock_nets").write_text("clk\n")
    (folder / "clock_caps").write_text("Net clk\n Pin capacitance: 0.010000-0.011000\n Wire capacitance: 0.020000\n")
    runs = folder / "runs"
    feedings = {"t%02d" % (tap + 1): [tap] for tap in range(10)}
    feedings.update({"p%02d%02d" % (first + 1, second + 1): [first, second] for first, second in PAIRS})
    feedings.update({"all": list(range(10)), "south": list(range(5)), "west": list(range(5, 10))})
    for name, fed in feedings.items():
        write_run(runs / name, "stream", {"VDD": fed, "VSS": fed}, grid)
    for name in ("all", "south", "west"):
        config(folder / ("%s.toml" % name), feedings[name])
    write_run(runs / "branch_west", "branch", {"VDD": list(range(5, 10)), "VSS": list(range(5, 10))}, grid)
    write_run(folder / "signoff", "branch", {"VDD": list(range(10)), "VSS": list(range(10))}, grid)
    (folder / "pending").write_text("global_route_overflow  another item\n")


# THE GRID'S OWN FIGURES
# Computed here from the mesh itself, not from the check: each row's signed current is affine in the tap
# potentials, so along a corner direction its limit is reached at an exact root.
def limits(net, grid):
    """Limit of every row in A: Metal5 at 2 mA per um of width, TopVia1 at 1.4 mA a cut."""
    return numpy.array([2.0 * grid["widths"][net][segment] for segment in segments(net)] +
                       [1.4 * grid["cuts"]] * 10) / 1e3


def response(net, window, power):
    """Each row's current with every tap at one potential, and its change per volt at each tap."""
    base = solve(net, window, range(10), power)[0]
    gains = numpy.array([(solve(net, window, range(10), power, {tap: 1e-3})[0] - base) / 1e-3 for tap in range(10)])
    return base, gains


def true_spread(base, gains, limit):
    """Largest spread each row holds, the least over the corner directions, with currents times SCALE."""
    slope = CORNERS @ gains
    bound = limit / SCALE
    with numpy.errstate(divide="ignore", invalid="ignore"):
        root = numpy.where(slope > 0, (bound - base) / slope, numpy.where(slope < 0, (-bound - base) / slope, numpy.inf))
    return root.min(axis=0)


def true_maximum(base, gains, spread):
    return numpy.abs(base + spread * CORNERS @ gains).max(axis=0)


def clipped_maximum(net, power):
    """Largest current of each row over the corners at the contract's spread when every tap share is clipped to
    0 to 1 before the single-tap solutions are weighted, as a check that assumes no tap runs backwards would."""
    single = numpy.array([solve(net, "stream", [tap], power)[0] for tap in range(10)])
    base, gains = response(net, "stream", power)
    rail = power / 1e3 / SUPPLY["VDD"]
    shares = (tap_currents(net, base) + SPREAD * CORNERS @ numpy.array([tap_currents(net, row) for row in gains])) / rail
    return numpy.abs(numpy.clip(shares, 0, 1) @ single).max(axis=0), shares


def width_for(limit):
    """Metal5 width in um whose limit is limit in A."""
    width = limit * 1e3 / 2.0
    if width <= 0.3:
        raise SystemExit("bad input set-up: a Metal5 limit of %.3f mA is below the per-um rule" % (limit * 1e3))
    return width


# THE CHECK'S OWN SUPERPOSITION
# Read from its basis file, to set a strap's limit where the undecided terms decide, and searched here by
# bisection, independently of the check's exact roots.
def basis_rows(basis, net, window):
    """Signed, bound and fixed parts of every row of the check's superposition, and the corner coefficients at
    the contract's spread."""
    signed = basis["%s.signed" % net]
    unsure = basis["%s.unsure" % net]
    conductance = basis["%s.conductance" % net]
    rail = float(basis["%s.rail_current" % net])
    sense = float(basis["%s.sense" % net])
    origin = basis["%s.%s.origin" % (net, window)]
    one = basis["%s.%s.one_potential" % (net, window)]
    offset = basis["%s.%s.offset" % (net, window)]
    extra = basis["%s.%s.extra" % (net, window)]
    return signed, unsure, offset, extra, (one - origin) / rail, sense * CORNERS @ conductance / rail


def bisected_spread(column, parts, limit, ceiling=0.02):
    signed, unsure, offset, extra, start, steps = parts

    def value(spread):
        coefficients = start + spread[:, None] * steps
        return (numpy.abs(offset[column] + coefficients @ signed[:, column]) +
                numpy.abs(coefficients) @ unsure[:, column] + extra[column]) * SCALE

    low = numpy.zeros(len(steps))
    high = numpy.full(len(steps), ceiling)
    for _ in range(60):
        middle = (low + high) / 2
        within = value(middle) <= limit
        low = numpy.where(within, middle, low)
        high = numpy.where(within, high, middle)
    return float(low.min())


def segment_at(net, place):
    for segment in segments(net):
        middle = ((segment[0][0] + segment[1][0]) / 2, (segment[0][1] + segment[1][1]) / 2)
        if abs(middle[0] - place[0]) < 1e-6 and abs(middle[1] - place[1]) < 1e-6:
            return segment
    raise SystemExit("bad input set-up: no segment at %s" % (place,))


# CHECKS
ENVIRONMENT = dict(os.environ, OMP_NUM_THREADS="1", OPENBLAS_NUM_THREADS="1", MKL_NUM_THREADS="1")


def run(command):
    result = subprocess.run([sys.executable] + [str(word) for word in command], capture_output=True, text=True,
                            env=ENVIRONMENT)
    return result.returncode, result.stdout + result.stderr


def contract_command(folder, pending=True):
    command = [SCRIPTS / "grid_contract.py", "--shapes", folder / "shapes.tsv", "--runs", folder / "runs",
               "--all-taps", folder / "all.toml", "--signoff-run", folder / "signoff", "--model",
               folder / "model.json", "--summary", folder / "contract.json", "--basis", folder / "basis.npz"]
    return command + (["--pending", folder / "pending"] if pending else [])


def verdict(folder, model=False):
    """The checks as make grid-em runs them: the all-taps feeding judged, the edges for information and the
    contract; with model, the tap model's read-back and simulation as make handoff runs them."""
    em_status, em_output = run([SCRIPTS / "grid_em.py", "--shapes", folder / "shapes.tsv",
                                "--clock-nets", folder / "clock_nets", "--clock-caps", folder / "clock_caps",
                                "--feeding", "all:%s:%s" % (folder / "all.toml", folder / "runs/all"),
                                "--feeding", "south:%s:%s" % (folder / "south.toml", folder / "runs/south"),
                                "--feeding", "west:%s:%s" % (folder / "west.toml", folder / "runs/west"),
                                "--inform", "south", "--inform", "west"])
    contract_status, contract_output = run(contract_command(folder))
    output = em_output + contract_output
    status = em_status or contract_status
    if model and (folder / "model.json").is_file():
        if not (folder / "grid.sp").is_file():
            run([SCRIPTS / "grid_model.py", "write", "--model", folder / "model.json", "--spice", folder / "grid.sp"])
        model_status, model_output = run([SCRIPTS / "grid_model.py", "readback", "--model", folder / "model.json",
                                          "--spice", folder / "grid.sp"])
        simulated_status, simulated_output = run([SCRIPTS / "grid_model.py", "simulate", "--model",
                                                  folder / "model.json", "--spice", folder / "grid.sp"])
        output += model_output + simulated_output
        status = status or model_status or simulated_status
    return status, output


def held(folder, net, window):
    return json.loads((folder / "contract.json").read_text())["rails"][net]["contract"][window]["held_mv"] / 1e3


def edit(path, old, new):
    text = path.read_text()
    if old not in text:
        raise SystemExit("bad input set-up: %r not in %s" % (old, path))
    path.write_text(text.replace(old, new, 1))


def scale_line(path, number, factor):
    lines = path.read_text().splitlines()
    fields = lines[number].split(",")
    fields[-1] = "%.3e" % (float(fields[-1]) * factor)
    lines[number] = ",".join(fields)
    path.write_text("\n".join(lines) + "\n")


def scale_spice(path):
    """Doubles the first resistor of the VSS stream model."""
    lines = path.read_text().splitlines()
    start = next(number for number, line in enumerate(lines) if line.startswith(".SUBCKT cdu_grid_vss_stream"))
    number = next(number for number in range(start, len(lines)) if lines[number].startswith("R"))
    words = lines[number].split()
    words[3] = "%.6e" % (2 * float(words[3]))
    lines[number] = " ".join(words)
    path.write_text("\n".join(lines) + "\n")


def chip_file(path, tables):
    """A chip's tap file from {window: {rail: (key, values)}}."""
    text = ""
    for window, rails in tables.items():
        text += "[%s]\n" % window
        for net, (key, values) in rails.items():
            text += "%s.%s = [%s]\n" % (net, key, ", ".join("%.4f" % value for value in values))
    path.write_text(text)


LISTED = "grid_contract  the small grid's spread\n"
SHARE_LISTED = "grid_drop_share  the small grid's drop\n"


def main():
    folder = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "build" / "grid_contract_bad_inputs"
    wrong = 0
    cases = 0

    def case(name, grid, change, expected_status, texts, model=False, figure=None):
        """Builds the mesh, applies the change, runs the checks, and compares exit, messages and, where given,
        the check's spread held (rail, window, expected V, relative tolerance below and above)."""
        nonlocal wrong, cases
        cases += 1
        build(folder, grid)
        if change:
            change(folder)
        status, output = verdict(folder, model)
        problems = []
        if status != expected_status:
            problems.append("exit %d, expected %d" % (status, expected_status))
        problems += ["no '%s'" % text for text in texts if text not in output]
        note = ""
        if figure:
            net, window, expected, below, above = figure
            try:
                found = held(folder, net, window)
            except (OSError, KeyError, ValueError) as error:
                found = None
                problems.append("no spread held in the summary (%s)" % error)
            if found is not None:
                note = "; %s %s holds %.3f mV, the grid's own %.3f mV" % (net, window, found * 1e3, expected * 1e3)
                if not expected * (1 - below) <= found <= expected * (1 + above):
                    problems.append("spread held %.4f mV, expected %.4f mV" % (found * 1e3, expected * 1e3))
        if problems:
            print("FAIL  %s: %s:\n%s" % (name, "; ".join(problems), output))
            wrong += 1
        else:
            print("PASS  %s: %s with '%s'%s" % (name, "passes" if expected_status == 0 else "fails",
                                                "', '".join(texts), note))

    def fails_set_up(name, text):
        nonlocal wrong, cases
        cases += 1
        wrong += 1
        print("FAIL  %s: %s" % (name, text))

    # THE GOOD MESH
    # Its own figures: every row held within the search, at both windows, from the mesh's physics.
    physics = {(net, window): response(net, window, STREAM_MW if window == "stream" else BRANCH_MW)
               for net in NETS for window in ("stream", "branch")}
    case("good_grid", good_grid(), None, 0, ["GRID EM PASS", "GRID CONTRACT PASS", "TAP MODEL PASS",
                                              "TAP MODEL SPICE PASS"], model=True)
    basis_folder = folder.parent / (folder.name + "_basis")
    if basis_folder.exists():
        shutil.rmtree(basis_folder)
    shutil.copytree(folder, basis_folder)
    for (net, window), (base, gains) in physics.items():
        cases += 1
        expected = true_spread(base, gains, limits(net, good_grid())).min()
        try:
            found = held(basis_folder, net, window)
        except (OSError, KeyError, ValueError) as error:
            found = float("nan")
            print("      no spread held in the summary (%s)" % error)
        status = "PASS" if expected * 0.97 <= found <= expected * 1.001 else "FAIL"
        wrong += status == "FAIL"
        print("%s  good_grid_figure_%s_%s: the check holds %.3f mV, the mesh's own figure is %.3f mV" % (
            status, net.lower(), window, found * 1e3, expected * 1e3))

    # A MESH SHORT OF THE SPREAD
    # Of the VSS straps whose every single-tap term the pair runs sign, the one that carries most over the set,
    # drawn so that the mesh holds 4.0 mV at the stream window, with all taps at one potential well inside its
    # limits.
    base, gains = physics[("VSS", "stream")]
    with numpy.load(basis_folder / "basis.npz") as basis:
        signed_only = [segments("VSS").index(segment_at("VSS", tuple(place))) for place, unsure, wire, layer in zip(
            basis["VSS.place"], basis["VSS.unsure"].T, basis["VSS.wire"], basis["VSS.layer"])
            if wire and layer == "Metal5" and not unsure.any()]
    loaded = true_maximum(base, gains, SPREAD)
    strap = max(signed_only, key=lambda row: loaded[row])
    short = good_grid()
    short["widths"]["VSS"][segments("VSS")[strap]] = width_for(true_maximum(base, gains, 4.0e-3)[strap] * SCALE)
    short_truth = true_spread(base, gains, limits("VSS", short)).min()
    case("spread_short_all_taps_within", short, None, 1,
         ["GRID EM PASS", "under 5.0 mV", "GRID CONTRACT FAIL"], figure=("VSS", "stream", short_truth, 0.03, 1e-3))
    case("spread_short_listed", short, lambda f: (f / "pending").write_text(LISTED), 0,
         ["GRID EM PASS", "OPEN  VSS stream window", "GRID CONTRACT OPEN"])

    # ALL TAPS OVER, AN EDGE ALONE OVER, A ROW LISTED WHILE HOLDING
    base, gains = physics[("VDD", "stream")]
    all_over = good_grid()
    strap = int(numpy.argmax(numpy.abs(base[:-10])))
    all_over["widths"]["VDD"][segments("VDD")[strap]] = width_for(0.8 * abs(base[strap]) * SCALE)
    case("all_taps_over_listed", all_over, lambda f: (f / "pending").write_text(LISTED), 1,
         ["FAIL  all VDD Metal5", "GRID EM FAIL"])
    west = numpy.abs(solve("VDD", "stream", range(5, 10), STREAM_MW)[0][:-10])
    spread_maximum = true_maximum(base, gains, SPREAD)[:-10]
    strap = int(numpy.argmax(west / spread_maximum))
    if west[strap] < 1.1 * spread_maximum[strap]:
        fails_set_up("edge_alone_over_spread_holds", "no strap carries 10% more with the west alone than over the set")
    else:
        edge_over = good_grid()
        edge_over["widths"]["VDD"][segments("VDD")[strap]] = width_for(
            (west[strap] * spread_maximum[strap]) ** 0.5 * 1.03 * SCALE)
        case("edge_alone_over_spread_holds", edge_over, None, 0,
             ["INFO  west VDD Metal5", "GRID EM PASS", "GRID CONTRACT PASS"])
    case("listed_but_holding", good_grid(), lambda f: (f / "pending").write_text(LISTED), 1,
         ["is listed in", "but the contract holds"])

    # A TAP THAT RUNS BACKWARDS
    # The strap whose largest current over the set most exceeds what clipped shares give, drawn between the two:
    # the exact check must fail with the mesh's own figure, while a check that clipped the shares to 0 to 1
    # would pass, every other row drawn wide enough for the clipped currents.
    base, gains = physics[("VDD", "stream")]
    clipped, shares = clipped_maximum("VDD", STREAM_MW)
    exact = true_maximum(base, gains, SPREAD)
    strap = int(numpy.argmax((exact / clipped)[:-10]))
    corner = int(numpy.argmax(numpy.abs(base[strap] + SPREAD * CORNERS @ gains[:, strap])))
    backwards = good_grid()
    for segment, value in zip(segments("VDD"), clipped[:-10]):
        backwards["widths"]["VDD"][segment] = max(WIDTH, width_for(value * SCALE * 1.05))
    backwards["widths"]["VDD"][segments("VDD")[strap]] = width_for((exact[strap] * clipped[strap]) ** 0.5 * SCALE)
    rows = limits("VDD", backwards)
    if shares[corner].min() >= 0 or (clipped * SCALE > rows).any() or exact[strap] < 1.02 * clipped[strap]:
        fails_set_up("negative_tap_current", "no strap where a tap running backwards decides (least share %.3f, "
                     "exact / clipped %.3f)" % (shares[corner].min(), exact[strap] / clipped[strap]))
    else:
        case("negative_tap_current", backwards, None, 1, ["under 5.0 mV", "GRID CONTRACT FAIL"],
             figure=("VDD", "stream", true_spread(base, gains, rows).min(), 0.03, 1e-3))
        print("      the worst corner drives T%d at %.3f of the rail; with shares clipped to 0 to 1 the strap "
              "carries at most %.2f mA at %.2f times, within its %.2f mA" % (
                  int(shares[corner].argmin()) + 1, shares[corner].min(), clipped[strap] * SCALE * 1e3, SCALE,
                  rows[strap] * 1e3))

    # UNDECIDED TERMS
    # From the check's own superposition of the good mesh: the strap where the bound on the undecided terms
    # changes the largest current over the set the most, drawn between the current with and without it (or with
    # the bound's coefficients taken with their sign). The check must fail with the figure that bisection of its
    # superposition gives, while the changed bound would hold the spread.
    with numpy.load(basis_folder / "basis.npz") as basis:
        parts = basis_rows(basis, "VSS", "stream")
        wire = basis["VSS.wire"]
        places = basis["VSS.place"]
        layers = basis["VSS.layer"]
    signed, unsure, offset, extra, start, steps = parts
    coefficients = start + SPREAD * steps
    signed_part = numpy.abs(offset + coefficients @ signed) + extra
    full = (signed_part + numpy.abs(coefficients) @ unsure).max(axis=0)
    metal5 = wire & (layers == "Metal5")
    for name, changed, text in (
            ("unsigned_term_dropped", signed_part.max(axis=0), "dropped"),
            ("unsigned_term_subtracted", (signed_part + coefficients @ unsure).max(axis=0), "signed")):
        gain = numpy.where(metal5, (full - changed) / full, 0.0)
        column = int(numpy.argmax(gain))
        if gain[column] < 0.01:
            fails_set_up(name, "the bound moves no strap by 1%")
            continue
        grid = good_grid()
        grid["widths"]["VSS"][segment_at("VSS", tuple(places[column]))] = width_for(
            (full[column] * changed[column]) ** 0.5 * SCALE)
        limit = limits("VSS", grid)[segments("VSS").index(segment_at("VSS", tuple(places[column])))]
        case(name, grid, None, 1, ["under 5.0 mV", "GRID CONTRACT FAIL"],
             figure=("VSS", "stream", bisected_spread(column, parts, limit), 0.005, 0.005))
        print("      the strap at (%.1f, %.1f) carries at most %.3f mA over the set with the bound %s, within its "
              "%.3f mA, and %.3f mA with it" % (places[column][0], places[column][1], changed[column] * SCALE * 1e3,
                                               text, limit * 1e3, full[column] * SCALE * 1e3))

    # THE DROP FROM THE WORST TAP
    # A pin that falls with tap 3's share, below what any weighting of the tap potentials gives: the superposed
    # drop from the worst tap then passes the one-potential drop, and the check must fail even when listed.
    _, voltages = solve("VDD", "stream", range(10), STREAM_MW)
    fabricated = dict(good_grid(), fabricate=("VDD", int(numpy.argmin(voltages)), 2, 0.02))
    case("worst_tap_drop_above_one_potential", fabricated, lambda f: (f / "pending").write_text(LISTED), 1,
         ["VDD stream: the drop from the worst tap reaches", "GRID CONTRACT FAIL"])
    # A drop over the block's share fails unless its own row lists it; listed, it is open and the superposition
    # is still written for the chip's own check. Its row fails where the drop is within the share, and a spread
    # short of the contract is shown beside a failed drop.
    heavy = dict(good_grid(), branch_mw=52.0)
    case("one_potential_drop_over_share", heavy, lambda f: (f / "pending").write_text(LISTED), 1,
         ["over the block's share of 0.45%", "GRID CONTRACT FAIL"])
    case("one_potential_drop_over_share_listed", heavy, lambda f: (f / "pending").write_text(SHARE_LISTED), 0,
         ["OPEN  VDD: the drop with every tap at one potential", "listed as grid_drop_share",
          "GRID CONTRACT OPEN: grid_drop_share"])
    cases += 1
    if (folder / "basis.npz").is_file():
        print("PASS  one_potential_drop_over_share_listed_basis: the superposition is written")
    else:
        print("FAIL  one_potential_drop_over_share_listed_basis: no basis.npz beside an open drop share")
        wrong += 1
    case("drop_share_listed_but_within", good_grid(), lambda f: (f / "pending").write_text(SHARE_LISTED), 1,
         ["grid_drop_share is listed in", "but the drop is within the block's share", "GRID CONTRACT FAIL"])
    case("spread_short_and_drop_over_share", dict(short, branch_mw=52.0),
         lambda f: (f / "pending").write_text(SHARE_LISTED), 1,
         ["FAIL  VSS stream window", "OPEN  VDD: the drop with every tap at one potential", "GRID CONTRACT FAIL"])

    # BROKEN RUNS AND MODELS
    case("unpaired_segment", good_grid(), lambda f: edit(
        f / "runs/t03/ir/VDD.current.csv", "Metal5,250.0000,12.0000,Metal5,650.0000,12.0000,",
        "Metal5,250.0000,12.0000,Metal5,650.0000,12.5000,"), 1, ["segments only in this run", "GRID CONTRACT FAIL"])
    case("segment_without_sign", good_grid(), lambda f: scale_line(f / "runs/p0104/ir/VSS.current.csv", 20, 3.0), 1,
         ["do not give consistent signs", "GRID CONTRACT FAIL"])
    case("sums_miss_a_run", good_grid(), lambda f: scale_line(f / "runs/all/ir/VDD.current.csv", 20, 1.2), 1,
         ["do not reproduce run all", "GRID CONTRACT FAIL"])
    case("pins_miss_a_run", good_grid(), lambda f: edit(f / "runs/south/ir/VSS.voltage.csv", ",0.00", ",0.01"), 1,
         ["do not reproduce run south", "GRID CONTRACT FAIL"])
    case("pair_not_run", good_grid(), lambda f: shutil.rmtree(f / "runs/p0210"), 1,
         ["p0210 is missing: the feeding did not run", "GRID CONTRACT FAIL"])
    case("pins_differ", good_grid(), lambda f: edit(f / "runs/t07/ir/VDD.voltage.csv", "cell_5,", "cell_55,"), 1,
         ["its pins differ from the first run's", "GRID CONTRACT FAIL"])
    for name, text in (("model_misses_runs", "FAIL  cdu_grid_vss_stream west"),
                       ("model_misses_runs_in_simulation", "FAIL  cdu_grid_vss_stream west in ngspice")):
        case(name, good_grid(), lambda f: (
            run(contract_command(f, pending=False)),
            run([SCRIPTS / "grid_model.py", "write", "--model", f / "model.json", "--spice", f / "grid.sp"]),
            scale_spice(f / "grid.sp")), 1, [text, "TAP MODEL FAIL" if "simulation" not in name else
                                             "TAP MODEL SPICE FAIL"], model=True)

    # A CHIP'S OWN TAPS
    # Judged on the good mesh's superposition; the example of the integration notes must pass there.
    rail = {"stream": STREAM_MW / 1.2, "branch": BRANCH_MW / 1.2}
    even = {window: {net: ("currents_ma", [current / 10] * 10) for net in NETS} for window, current in rail.items()}
    wide = json.loads(json.dumps(even))
    wide["stream"] = {"VDD": ("potentials_mv", [1180.0 if tap == 5 else 1196.0 for tap in range(10)]),
                      "VSS": ("potentials_mv", [0.0 if tap == 5 else 16.0 for tap in range(10)])}
    missing_tap = json.loads(json.dumps(even))
    missing_tap["branch"]["VDD"] = ("currents_ma", [rail["branch"] / 9] * 9)
    missing_rail = json.loads(json.dumps(even))
    del missing_rail["stream"]["VSS"]
    off_sum = json.loads(json.dumps(even))
    off_sum["stream"]["VSS"] = ("currents_ma", [rail["stream"] / 10 * 1.03] * 10)
    chip_cases = [
        ("chip_example", None, 0, ["GRID CHIP PASS"]),
        ("chip_even_currents", even, 0, ["the chip's own drop to that tap is not in the file", "GRID CHIP PASS"]),
        ("chip_spread_over", wide, 1, ["over their limit, worst", "GRID CHIP FAIL"]),
        ("chip_missing_tap", missing_tap, 1, ["branch.VDD.currents_ma must hold 10 numbers", "GRID CHIP FAIL"]),
        ("chip_missing_rail", missing_rail, 1, ["[stream] gives nothing for VSS", "GRID CHIP FAIL"]),
        ("chip_currents_off_the_rail", off_sum, 1, ["stream.VSS: the tap currents add up to 103.000 mA",
                                                    "GRID CHIP FAIL"]),
    ]
    for name, tables, expected_status, texts in chip_cases:
        cases += 1
        path = basis_folder / ("%s.toml" % name)
        if tables is None:
            path = CHIP_EXAMPLE
        else:
            chip_file(path, tables)
        status, output = run([SCRIPTS / "grid_contract.py", "--basis", basis_folder / "basis.npz", "--chip", path])
        if status == expected_status and all(text in output for text in texts):
            print("PASS  %s: %s with '%s'" % (name, "passes" if expected_status == 0 else "fails", "', '".join(texts)))
        else:
            print("FAIL  %s: expected exit %d with %s, got exit %d:\n%s" % (name, expected_status, texts, status,
                                                                           output))
            wrong += 1
    print("%d cases, %d wrong" % (cases, wrong))
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
