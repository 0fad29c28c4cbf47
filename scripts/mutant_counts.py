#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import shutil
import signal
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LISTED = ("survived", "equivalent", "set aside")
ITEM_TEXT = re.compile(r"([\d.]+) % \(at least ([\d.]+)\), (\d+) of (\d+) caught\b")
CHANGE_PLACE = re.compile(r"(rtl/[\w.]+):(\d+): ")
CAUGHT_BY = re.compile(r"caught-by=(\S*)\s*")
UNIT_TEST = re.compile(r"([A-Za-z_]\w*)((\+[^+\s]+)*)$")
HUNK = re.compile(r"@@ -(\d+)(?:,(\d+))? \+\d+(?:,\d+)? @@")
PLACE_MARGIN = 5


class ListError(Exception):
    pass


# UNIT TEST RUNS
def unit_test_runs():
    """The runs of tests/unit/control.mk as (test, plusargs), with paths below the root made relative to it."""
    text = (ROOT / "tests/unit/control.mk").read_text()
    runs = re.findall(r"\$\(call simulate,(\w+)_tb,\$\(\1_SOURCES\)(?:,,(.*))?\)[ \t]*$", text, re.M)
    return {(name, " ".join(plusargs.replace("$(ROOT)/", "").split())) for name, plusargs in runs}


def run_label(run):
    return " ".join(part for part in run if part)


def unit_run(folder, run, seconds):
    """Runs one unit test on folder/rtl and returns pass, fail or hang."""
    name, plusargs = run
    log = folder / ("unit_" + re.sub(r"[^A-Za-z0-9]+", "_", run_label(run)).strip("_") + ".log")
    command = ["make", "--no-print-directory", "-f", str(ROOT / "tests/unit/control.mk"), "unit_run",
               "UNIT_TEST=" + name, "UNIT_PLUSARGS=" + plusargs, "CONTROL_RTL=" + str(folder / "rtl"),
               "BUILD=" + str(folder / "unit")]
    with open(log, "w") as output:
        process = subprocess.Popen(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return "hang"
    verdicts = [line.strip() for line in open(log, errors="replace")
                if line.startswith(name + "_tb:") and line.strip().endswith(("PASS", "FAIL"))]
    if not verdicts:
        raise ListError(f"unit test {run_label(run)} gave no verdict, see {log}")
    return "pass" if status == 0 and verdicts[-1].endswith("PASS") else "fail"


# SURVIVOR LIST
def read_survivors(path):
    """Maps NAME to its unit test runs and reason, and returns the errors of the list."""
    known_runs = unit_test_runs()
    entries = {}
    errors = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split(None, 1)
        if not words or words[0].startswith("#"):
            continue
        where = f"{path.name}:{number}"
        name = words[0]
        rest = words[1].strip() if len(words) > 1 else ""
        runs = []
        field = CAUGHT_BY.match(rest)
        while field:
            test = UNIT_TEST.match(field.group(1))
            run = test and (test.group(1), " ".join("+" + arg for arg in test.group(2).split("+")[1:]))
            if not test:
                errors.append(f"{where}: caught-by={field.group(1)} is not a unit test with optional +plusargs")
            elif run not in known_runs:
                errors.append(f"{where}: caught-by={field.group(1)} is no run of tests/unit/control.mk")
            else:
                runs.append(run)
            rest = rest[field.end():]
            field = CAUGHT_BY.match(rest)
        if not re.fullmatch(r"[\w-]+\.\d+", name):
            errors.append(f"{where}: {name} is not DRAW.NUMBER")
        elif name in entries:
            errors.append(f"{where}: {name} is listed twice")
        elif not rest:
            errors.append(f"{where}: {name} has no reason")
        elif not (path.parent / f"{name}.patch").is_file():
            errors.append(f"{where}: {name}.patch is missing beside the list")
        else:
            entries[name] = {"runs": runs, "reason": rest, "patch": path.parent / f"{name}.patch"}
    return entries, errors


def check_place(patch, change):
    """The patch must change the file that the draw names, at or near the named line."""
    place = CHANGE_PLACE.match(change)
    if not place:
        raise ListError(f"no file and line in the change '{change}'")
    file, line = place.group(1), int(place.group(2))
    text = patch.read_text()
    files = re.findall(r"^\+\+\+ b/(\S+)", text, re.M)
    if files != [file]:
        raise ListError(f"{patch.name} changes {files or 'no file'}, the mutant is in {file}")
    for hunk in HUNK.finditer(text):
        start = int(hunk.group(1))
        length = int(hunk.group(2) or 1)
        if start - PLACE_MARGIN <= line < start + length + PLACE_MARGIN:
            return
    raise ListError(f"{patch.name} has no hunk within {PLACE_MARGIN} lines of {file}:{line}")


def apply_patch(folder, patch):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-F", "0", "-d", str(folder),
                             "-i", str(patch.resolve())], capture_output=True, text=True)
    if result.returncode != 0:
        raise ListError(f"{patch.name} does not apply to rtl/: {result.stdout.strip()} {result.stderr.strip()}")


def answer_survivors(name, rows, entries, work, seconds):
    """Runs the listed unit tests on the unchanged RTL and on each patched copy, and returns the numbers of the
    survivors that a unit test catches."""
    mine = {entry: value for entry, value in entries.items() if entry.rsplit(".", 1)[0] == name}
    by_number = {row["number"]: row for row in rows}
    for entry in mine:
        row = by_number.get(entry.rsplit(".", 1)[1])
        if row is None:
            raise ListError(f"{entry} is listed, but the draw has no mutant {entry.rsplit('.', 1)[1]}")
        if row["verdict"] != "survived":
            raise ListError(f"{entry} is listed as a survivor, but the draw gives it '{row['verdict']}'")

    baseline = work / "baseline"
    runs = sorted({run for value in mine.values() for run in value["runs"]})
    if runs:
        if baseline.exists():
            shutil.rmtree(baseline)
        baseline.mkdir(parents=True)
        (baseline / "rtl").symlink_to(ROOT / "rtl")
    for run in runs:
        result = unit_run(baseline, run, seconds)
        if result != "pass":
            raise ListError(f"unit test {run_label(run)} gives {result} on the unchanged RTL")

    caught = set()
    for entry, value in sorted(mine.items(), key=lambda item: int(item[0].rsplit(".", 1)[1])):
        number = entry.rsplit(".", 1)[1]
        check_place(value["patch"], by_number[number]["change"])
        folder = work / entry
        apply_patch(folder, value["patch"])
        if not value["runs"]:
            print(f"  stays      {number:>3s}: {value['reason'].split('. ')[0]}")
            continue
        for run in value["runs"]:
            result = unit_run(folder, run, seconds)
            if result == "pass":
                raise ListError(f"{entry}: its listed unit test {run_label(run)} passes on the mutant")
            print(f"  caught     {number:>3s} by unit test {run_label(run)}" +
                  (" (time-out)" if result == "hang" else ""))
        caught.add(number)
    return caught


# DRAW
def main():
    parser = argparse.ArgumentParser(description="Counts of one mutant draw, with the survivors that unit tests "
                                     "catch")
    parser.add_argument("draw", type=Path, help="the draw's output folder, such as build/mutants/cdu_seed3")
    parser.add_argument("--survivors", type=Path, help="survivor list, with a NAME.patch beside it for each entry")
    parser.add_argument("--work", type=Path, help="folder for the patched copies (default DRAW.survivors)")
    parser.add_argument("--seconds", type=int, default=300, help="time limit of one unit test run")
    args = parser.parse_args()

    folder = args.draw
    name = folder.name
    status_file = folder.parent / f"{name}.status"
    report_file = folder / "report.json"
    table_file = folder / "mutants" / "mutants.csv"

    # RUN STATUS AND REPORT
    for path in (status_file, report_file, table_file):
        if not path.exists():
            print(f"{name}: FAIL, {path} is missing")
            return 1
    status = status_file.read_text().strip()
    try:
        check = json.loads(report_file.read_text())["checks"]["mutants"]
        items = {item["name"]: item for item in check["items"]}
    except (ValueError, KeyError, TypeError) as error:
        print(f"{name}: FAIL, no mutant check in {report_file} ({error})")
        return 1
    if set(items) != {"all", "control"}:
        print(f"{name}: FAIL, mutant items {sorted(items)} in {report_file}")
        return 1

    # COUNTS
    counts = {}
    for draw in ("all", "control"):
        text = items[draw]["text"].split("; see ")[0]
        match = ITEM_TEXT.match(text)
        if not match:
            print(f"{name}: FAIL, the {draw} item reads '{text}'")
            return 1
        counts[draw] = {"bar": float(match.group(2)), "caught": int(match.group(3)), "total": int(match.group(4)),
                        "status": items[draw]["status"], "text": text}
    passed = status == "0" and check["status"] == "pass"
    verdict = "pass" if passed else "FAIL"
    print(f"{name}: {verdict} by the sign-off count (exit status {status})")
    for draw, count in counts.items():
        print(f"  {draw:8s} {count['status']:5s} {count['text']}")

    # SURVIVORS AND REPLACED MUTANTS
    with table_file.open(newline="") as table:
        rows = list(csv.DictReader(table))
    for row in rows:
        if row["verdict"] not in LISTED:
            continue
        change = row["change"].split("/source/")[-1]
        print(f"  {row['verdict']:10s} {row['number']:>3s} ({row['draw']}): {change}")
    if not args.survivors:
        return 0 if passed else 1

    # SURVIVORS ANSWERED BY UNIT TESTS
    # The sign-off count sees the bench alone. A draw that misses a bar by that count still passes when the
    # survivors that a listed unit test fails on bring every item to its bar, and every survivor is listed.
    entries, errors = read_survivors(args.survivors)
    if errors:
        for error in errors:
            print(f"  {error}")
        print(f"{name}: FAIL, {args.survivors} is refused")
        return 1
    try:
        caught = answer_survivors(name, rows, entries, (args.work or folder.parent / f"{name}.survivors").resolve(),
                                  args.seconds)
    except ListError as error:
        print(f"{name}: FAIL, {error}")
        return 1
    if passed:
        print(f"{name}: pass")
        return 0

    # A failed check must be explained by the counts alone.
    short = [draw for draw, count in counts.items() if 100.0 * count["caught"] / count["total"] < count["bar"]]
    if status != "1" or check["status"] != "fail" or not short:
        print(f"{name}: FAIL, the mutant check failed with every item at its bar")
        return 1
    listed = {entry.rsplit(".", 1)[1] for entry in entries if entry.rsplit(".", 1)[0] == name}
    unlisted = [row["number"] for row in rows if row["verdict"] == "survived" and row["number"] not in listed]
    if unlisted:
        print(f"{name}: FAIL, survivors {', '.join(unlisted)} are not in {args.survivors}")
        return 1
    short = []
    for draw, count in counts.items():
        total = count["caught"] + sum(1 for row in rows if row["draw"] == draw and row["number"] in caught)
        percent = 100.0 * total / count["total"]
        print(f"  {draw:8s} with unit tests: {percent:.3f} % (at least {count['bar']:g}), "
              f"{total} of {count['total']} caught")
        if percent < count["bar"]:
            short.append(draw)
    if short:
        print(f"{name}: FAIL, {' and '.join(short)} under the bar with unit tests")
        return 1
    print(f"{name}: pass with unit tests")
    return 0


if __name__ == "__main__":
    sys.exit(main())
