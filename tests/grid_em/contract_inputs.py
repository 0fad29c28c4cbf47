#!/usr/bin/env python3
import itertools
import json
import shutil
import subprocess
import sys
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parents[2]
SCRIPTS = ROOT / "scripts"
HEADER = ("Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,"
          "Current")
SUPPLY = {"VDD": 1.2, "VSS": 0.0}
STREAM_MW = 120.0
BRANCH_MW = 40.0
PAIRS = list(itertools.combinations(range(10), 2))

# SMALL GRID
# Each rail is a 6 x 6 mesh of Metal5 straps whose first column and first row hold the five west and the five
# south taps, each a TopMetal1 pin over a TopVia1 array. Every mesh node draws current through a cell pin.
MESH = {
    "VDD": {"xs": [49.0, 250.0, 650.0, 1150.0, 1550.0, 1950.0], "ys": [12.0, 189.0, 567.0, 945.0, 1323.0, 1701.0]},
    "VSS": {"xs": [99.0, 200.0, 700.0, 1100.0, 1500.0, 2000.0], "ys": [8.0, 189.0, 567.0, 945.0, 1323.0, 1701.0]},
}
WIDTH = 30.0
CUTS = 60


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


def loads(net, window):
    xs, ys = MESH[net]["xs"], MESH[net]["ys"]
    nodes = list(itertools.product(xs, ys))
    if window == "stream":
        weights = numpy.array([1.0 + ((3 * i + 5 * j) % 7) / 3 for i, j in itertools.product(range(6), range(6))])
    else:
        weights = numpy.array([1.0 + ((2 * i + j) % 5) for i, j in itertools.product(range(6), range(6))])
    power = STREAM_MW if window == "stream" else BRANCH_MW
    return nodes, weights / weights.sum() * power / 1e3 / SUPPLY["VDD"]


def solve(net, window, fed):
    """Currents of every Metal5 segment and TopVia1 array, and the mesh nodes' voltages, with the fed taps at the
    supply. The drawn widths set only the limits, so every case carries the good grid's currents."""
    nodes, sinks = loads(net, window)
    tap_points = taps(net)
    names = ["m5 %g %g" % node for node in nodes] + ["tm1 %g %g" % tap for tap in tap_points]
    index = {name: number for number, name in enumerate(names)}
    edges = []
    for first, second in segments(net):
        length = abs(first[0] - second[0]) + abs(first[1] - second[1])
        edges.append((index["m5 %g %g" % first], index["m5 %g %g" % second], WIDTH / length / 0.004))
    for tap in tap_points:
        edges.append((index["m5 %g %g" % tap], index["tm1 %g %g" % tap], 100.0))
    matrix = numpy.zeros((len(names), len(names)))
    for first, second, conductance in edges:
        matrix[first, first] += conductance
        matrix[second, second] += conductance
        matrix[first, second] -= conductance
        matrix[second, first] -= conductance
    injection = numpy.zeros(len(names))
    sign = -1 if net == "VDD" else 1
    injection[:len(nodes)] = sign * sinks
    known = [index["tm1 %g %g" % tap_points[tap]] for tap in fed]
    unknown = [number for number in range(len(names)) if number not in known]
    voltages = numpy.full(len(names), SUPPLY[net])
    voltages[unknown] = numpy.linalg.solve(matrix[numpy.ix_(unknown, unknown)],
                                           injection[unknown] - matrix[numpy.ix_(unknown, known)] @ voltages[known])
    currents = [conductance * (voltages[first] - voltages[second]) for first, second, conductance in edges]
    return currents, voltages[:len(nodes)]


def current_rows(net, currents):
    rows = []
    for (first, second), current in zip(segments(net) + [(tap, tap) for tap in taps(net)], currents):
        layers = ("Metal5", "Metal5") if first != second else ("Metal5", "TopMetal1")
        rows.append("%s,%.4f,%.4f,%s,%.4f,%.4f,%.3e" % (layers[0], first[0], first[1], layers[1], second[0],
                                                       second[1], abs(current)))
    return rows


def write_run(folder, window, fed, widths):
    (folder / "ir").mkdir(parents=True)
    power = STREAM_MW if window == "stream" else BRANCH_MW
    items = []
    for net in ("VDD", "VSS"):
        currents, voltages = solve(net, window, fed[net])
        (folder / "ir" / ("%s.current.csv" % net)).write_text("\n".join([HEADER] + current_rows(net, currents)) + "\n")
        nodes, _ = loads(net, window)
        pins = ["cell_%d,%s,Metal1,%.4f,%.4f,%.6f" % (number, net, x, y, voltage)
                for number, ((x, y), voltage) in enumerate(zip(nodes, voltages))]
        (folder / "ir" / ("%s.voltage.csv" % net)).write_text(
            "\n".join(["Instance,Terminal,Layer,X location,Y location,Voltage"] + pins) + "\n")
        drop = float(numpy.abs(voltages - SUPPLY[net]).max())
        items.append({"name": "drop/%s" % net, "status": "pass",
                      "text": "%.4f %% (at most 5), %.1f mV at cell_0 (0.0, 0.0)" % (drop / 1.2 * 100, drop * 1e3)})
    report = {"checks": {"power": {"status": "pass"}, "ir": {"items": items}}, "figures": {"power_mw": power}}
    (folder / "report.json").write_text(json.dumps(report))


def config(path, fed):
    text = "[power]\n"
    for net in ("VDD", "VSS"):
        points = ", ".join('["TopMetal1", %.2f, %.2f]' % taps(net)[tap] for tap in fed)
        text += "sources.%s = [%s]\n" % (net, points)
    path.write_text(text)


def shapes(widths):
    lines = ["dbu\t1000"]
    for net in ("VDD", "VSS"):
        for x, y in taps(net):
            box = (round((x - 5) * 1000), round((y - 5) * 1000), round((x + 5) * 1000), round((y + 5) * 1000))
            lines.append("tap\t%s\tTopMetal1\t%d\t%d\t%d\t%d" % ((net,) + box))
            lines.append("wire\t%s\tTopMetal1\t%d\t%d\t%d\t%d" % ((net,) + box))
            lines.append("via\t%s\tTopVia1\tMetal5\tTopMetal1\t%d\t%d\t%d\t%d\t%d" % ((net,) + box + (CUTS,)))
        for first, second in segments(net):
            half = widths[net][(first, second)] / 2
            box = (min(first[0], second[0]) - (half if first[0] == second[0] else 0),
                   min(first[1], second[1]) - (half if first[1] == second[1] else 0),
                   max(first[0], second[0]) + (half if first[0] == second[0] else 0),
                   max(first[1], second[1]) + (half if first[1] == second[1] else 0))
            lines.append("wire\t%s\tMetal5\t%d\t%d\t%d\t%d" % ((net,) + tuple(round(value * 1000) for value in box)))
        lines.append("pin\t%s\tMetal1\t0\t0\t1000\t1000\tcell_0\tCORE" % net)
    lines += ["clock_segment\tclk\tMetal2\t200", "clock_segment\tclk\tVia1\t1"]
    return "\n".join(lines) + "\n"


def build(folder, widths=None):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    widths = widths or {net: {segment: WIDTH for segment in segments(net)} for net in ("VDD", "VSS")}
    (folder / "shapes.tsv").write_text(shapes(widths))
    (folder / "clock_nets").write_text("clk\n")
    (folder / "clock_caps").write_text("Net clk\n Pin capacitance: 0.010000-0.011000\n Wire capacitance: 0.020000\n")
    runs = folder / "runs"
    feedings = {"t%02d" % (tap + 1): [tap] for tap in range(10)}
    feedings.update({"p%02d%02d" % (first + 1, second + 1): [first, second] for first, second in PAIRS})
    feedings.update({"all": list(range(10)), "south": list(range(5)), "west": list(range(5, 10))})
    for name, fed in feedings.items():
        write_run(runs / name, "stream", {"VDD": fed, "VSS": fed}, widths)
    for name in ("all", "south", "west"):
        config(folder / ("%s.toml" % name), feedings[name])
    write_run(runs / "branch_west", "branch", {"VDD": list(range(5, 10)), "VSS": list(range(5, 10))}, widths)
    write_run(folder / "signoff", "branch", {"VDD": list(range(10)), "VSS": list(range(10))}, widths)
    (folder / "pending").write_text("global_route_overflow  another item\n")
    return widths


# CHECKS
def run(command):
    result = subprocess.run([sys.executable] + [str(word) for word in command], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def verdict(folder):
    """The checks as make grid-em runs them: the all-taps feeding judged, the edges for information, the contract
    and the tap model's readback."""
    em_status, em_output = run([SCRIPTS / "grid_em.py", "--shapes", folder / "shapes.tsv",
                                "--clock-nets", folder / "clock_nets", "--clock-caps", folder / "clock_caps",
                                "--feeding", "all:%s:%s" % (folder / "all.toml", folder / "runs/all"),
                                "--feeding", "south:%s:%s" % (folder / "south.toml", folder / "runs/south"),
                                "--feeding", "west:%s:%s" % (folder / "west.toml", folder / "runs/west"),
                                "--inform", "south", "--inform", "west"])
    contract_status, contract_output = run([SCRIPTS / "grid_contract.py", "--shapes", folder / "shapes.tsv",
                                            "--runs", folder / "runs", "--all-taps", folder / "all.toml",
                                            "--signoff-run", folder / "signoff", "--pending", folder / "pending",
                                            "--model", folder / "model.json"])
    output = em_output + contract_output
    status = em_status or contract_status
    if (folder / "model.json").is_file():
        if not (folder / "grid.sp").is_file():
            run([SCRIPTS / "grid_model.py", "write", "--model", folder / "model.json", "--spice", folder / "grid.sp"])
        model_status, model_output = run([SCRIPTS / "grid_model.py", "readback", "--model", folder / "model.json",
                                          "--spice", folder / "grid.sp"])
        simulated_status, simulated_output = run([SCRIPTS / "grid_model.py", "simulate", "--model",
                                                  folder / "model.json", "--spice", folder / "grid.sp"])
        output += model_output + simulated_output
        status = status or model_status or simulated_status
    return status, output


def strap_currents(net, fed_sets):
    """Signed Metal5 strap currents at 1.25 times the stream window, in mA, one row a feeding."""
    count = len(segments(net))
    return numpy.array([solve(net, "stream", fed)[0][:count] for fed in fed_sets]) * 1.25e3


def set_maximum(net):
    sys.path.insert(0, str(SCRIPTS))
    from grid_contract import vertices
    single = strap_currents(net, [[tap] for tap in range(10)])
    return numpy.abs(vertices(0.5) @ single).max(axis=0)


def limit_between(widths, net, low, high, pick):
    """Draws one strap so that its limit lies between two of its currents: the strap where high / low is
    largest, or where low is largest if pick is 'low'."""
    ratio = high / numpy.maximum(low, 1e-9)
    chosen = int(numpy.argmax(low if pick == "low" else ratio))
    if high[chosen] < 1.1 * low[chosen]:
        raise SystemExit("bad input set-up: no strap of %s carries 10%% more in one case than the other" % net)
    widths[net][segments(net)[chosen]] = (low[chosen] * high[chosen]) ** 0.5 / 2.0
    return segments(net)[chosen]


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


LISTED = "grid_contract  the small grid's west share\n"


def main():
    folder = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "build" / "grid_contract_bad_inputs"
    wrong = 0
    cases = 0
    default = {net: {segment: WIDTH for segment in segments(net)} for net in ("VDD", "VSS")}

    def widths_with(change):
        widths = {net: dict(values) for net, values in default.items()}
        change(widths)
        return widths

    def case(name, widths, change, expected_status, texts):
        nonlocal wrong, cases
        cases += 1
        build(folder, widths)
        if change:
            change(folder)
        status, output = verdict(folder)
        if status == expected_status and all(text in output for text in texts):
            print("PASS  %s: %s with '%s'" % (name, "passes" if expected_status == 0 else "fails", "', '".join(texts)))
        else:
            print("FAIL  %s: expected exit %d with %s, got exit %d:\n%s" % (name, expected_status, texts, status,
                                                                           output))
            wrong += 1

    # all taps within their limits, a corner of the set over
    all_taps = {net: numpy.abs(strap_currents(net, [list(range(10))])[0]) for net in ("VDD", "VSS")}
    west_alone = {net: numpy.abs(strap_currents(net, [list(range(5, 10))])[0]) for net in ("VDD", "VSS")}
    corner_over = widths_with(lambda w: limit_between(w, "VSS", all_taps["VSS"], set_maximum("VSS"), "ratio"))
    west_over = widths_with(lambda w: limit_between(w, "VDD", set_maximum("VDD"), west_alone["VDD"], "ratio"))
    all_over = widths_with(lambda w: limit_between(w, "VDD", 0.8 * all_taps["VDD"], all_taps["VDD"], "low"))

    case("good_grid", None, None, 0, ["GRID EM PASS", "GRID CONTRACT PASS", "TAP MODEL PASS", "TAP MODEL SPICE PASS"])
    case("edge_alone_over_set_holds", west_over, None, 0,
         ["INFO  west VDD Metal5", "GRID EM PASS", "GRID CONTRACT PASS"])
    case("corner_over_all_taps_within", corner_over, None, 1,
         ["GRID EM PASS", "FAIL  VSS limits exceeded", "GRID CONTRACT FAIL"])
    case("corner_over_listed", corner_over, lambda f: (f / "pending").write_text(LISTED), 0,
         ["GRID EM PASS", "OPEN  VSS limits exceeded", "GRID CONTRACT OPEN"])
    case("all_taps_over_listed", all_over, lambda f: (f / "pending").write_text(LISTED), 1,
         ["FAIL  all VDD Metal5", "GRID EM FAIL"])
    case("listed_but_holding", None, lambda f: (f / "pending").write_text(LISTED), 1,
         ["is listed in", "but the contract holds"])
    case("unpaired_segment", None, lambda f: edit(f / "runs/t03/ir/VDD.current.csv",
                                                  "Metal5,250.0000,12.0000,Metal5,650.0000,12.0000,", "Metal5,250.0000,12.0000,Metal5,650.0000,12.5000,"),
         1, ["segments only in this run", "GRID CONTRACT FAIL"])
    case("segment_without_sign", None, lambda f: scale_line(f / "runs/p0104/ir/VSS.current.csv", 20, 3.0), 1,
         ["do not give consistent signs", "GRID CONTRACT FAIL"])
    case("sums_miss_a_run", None, lambda f: scale_line(f / "runs/all/ir/VDD.current.csv", 20, 1.2), 1,
         ["do not reproduce run all", "GRID CONTRACT FAIL"])
    case("pins_miss_a_run", None, lambda f: edit(f / "runs/south/ir/VSS.voltage.csv", ",0.00", ",0.01"), 1,
         ["do not reproduce run south", "GRID CONTRACT FAIL"])
    case("pair_not_run", None, lambda f: shutil.rmtree(f / "runs/p0210"), 1,
         ["p0210 is missing: the feeding did not run", "GRID CONTRACT FAIL"])
    case("pins_differ", None, lambda f: edit(f / "runs/t07/ir/VDD.voltage.csv", "cell_5,", "cell_55,"), 1,
         ["its pins differ from the first run's", "GRID CONTRACT FAIL"])
    case("model_misses_runs", None, lambda f: (
        run([SCRIPTS / "grid_contract.py", "--shapes", f / "shapes.tsv", "--runs", f / "runs", "--all-taps",
             f / "all.toml", "--signoff-run", f / "signoff", "--model", f / "model.json"]),
        run([SCRIPTS / "grid_model.py", "write", "--model", f / "model.json", "--spice", f / "grid.sp"]),
        scale_spice(f / "grid.sp")), 1, ["FAIL  cdu_grid_vss_stream west", "TAP MODEL FAIL"])
    case("model_misses_runs_in_simulation", None, lambda f: (
        run([SCRIPTS / "grid_contract.py", "--shapes", f / "shapes.tsv", "--runs", f / "runs", "--all-taps",
             f / "all.toml", "--signoff-run", f / "signoff", "--model", f / "model.json"]),
        run([SCRIPTS / "grid_model.py", "write", "--model", f / "model.json", "--spice", f / "grid.sp"]),
        scale_spice(f / "grid.sp")), 1, ["FAIL  cdu_grid_vss_stream west in ngspice", "TAP MODEL SPICE FAIL"])
    print("%d cases, %d wrong" % (cases, wrong))
    return 1 if wrong else 0


def scale_spice(path):
    """Doubles the first resistor of the VSS stream model."""
    lines = path.read_text().splitlines()
    start = next(number for number, line in enumerate(lines) if line.startswith(".SUBCKT cdu_grid_vss_stream"))
    number = next(number for number in range(start, len(lines)) if lines[number].startswith("R"))
    words = lines[number].split()
    words[3] = "%.6e" % (2 * float(words[3]))
    lines[number] = " ".join(words)
    path.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
