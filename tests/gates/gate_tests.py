#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

IDENTIFIER = r"[A-Za-z_][A-Za-z0-9_$]*"
CASE_NAME = re.compile(r"[A-Za-z0-9_.-]+$")
TERM = re.compile(r"(" + IDENTIFIER + r")(\[[^\[\]]+\])?$")
CAUGHT_BY = re.compile(r"caught-by=(\S*)\s*")
UNIT_TEST = re.compile(r"([A-Za-z_][A-Za-z0-9_]*)((\+[^+\s]+)*)$")


class CaseError(Exception):
    pass


# SOURCE TEXT
def strip_comments(text):
    """Blanks out comments and strings, keeping every offset and line break."""
    out = list(text)
    i = 0
    while i < len(text):
        if text.startswith("//", i):
            end = text.find("\n", i)
            end = len(text) if end < 0 else end
        elif text.startswith("/*", i):
            end = text.find("*/", i + 2)
            end = len(text) if end < 0 else end + 2
        elif text[i] == '"':
            end = i + 1
            while end < len(text) and text[end] != '"' and text[end] != "\n":
                end += 2 if text[end] == "\\" else 1
            end = min(end + 1, len(text))
        else:
            i += 1
            continue
        for k in range(i, end):
            if out[k] != "\n":
                out[k] = " "
        i = end
    return "".join(out)


def block_stack(code, position):
    """Returns the begin-end blocks open at position, outermost first, as (offset, label) pairs."""
    stack = []
    for match in re.finditer(r"\b(begin|end)\b(\s*:\s*(" + IDENTIFIER + r"))?", code[:position]):
        if match.group(1) == "begin":
            stack.append((match.start(), match.group(3)))
        elif stack:
            stack.pop()
    return stack


def matching_paren(code, start):
    depth = 0
    for i in range(start, len(code)):
        if code[i] == "(":
            depth += 1
        elif code[i] == ")":
            depth -= 1
            if depth == 0:
                return i
    return -1


def line_span(code, position):
    first = code.rfind("\n", 0, position) + 1
    last = code.find("\n", position)
    return first, len(code) if last < 0 else last


# ONE CASE
def find_instance(code, path):
    """Finds the clock_gate instance of a path such as u_tags_gate or g_bank[*].u_clock_gate."""
    parts = path.split(".")
    name = parts[-1]
    scopes = [re.sub(r"\[.*\]$", "", part) for part in parts[:-1]]
    pattern = r"\bclock_gate\s+(#\s*\([^;]*?\)\s*)?(" + re.escape(name) + r")\s*(\[[^\]]*\]\s*)?\("
    found = []
    for match in re.finditer(pattern, code):
        labels = [label for _, label in block_stack(code, match.start()) if label]
        if not scopes or labels == scopes:
            found.append(match)
    if len(found) != 1:
        raise CaseError("clock_gate instance %s found %d times" % (path, len(found)))
    match = found[0]
    ports_open = match.end() - 1
    ports_close = matching_paren(code, ports_open)
    if ports_close < 0:
        raise CaseError("instance %s has no closing parenthesis" % path)
    return match, ports_open, ports_close


def enable_connection(code, path, ports_open, ports_close):
    connections = list(re.finditer(r"\.enable\s*\(", code[ports_open:ports_close]))
    if len(connections) != 1:
        raise CaseError("instance %s has %d .enable connections" % (path, len(connections)))
    start = ports_open + connections[0].end()
    end = matching_paren(code, start - 1)
    if end < 0 or code[start:end].strip() == "":
        raise CaseError("instance %s has an empty .enable connection" % path)
    return start, end


def enable_assign(code, signal_name, signal_index, instance_position):
    """The one-line assign of the enable signal that the instance can see, innermost first."""
    pattern = r"^[ \t]*assign\s+(" + re.escape(signal_name) + r")\s*(\[[^\]]*\])?\s*=(?!=)"
    visible = []
    instance_blocks = [offset for offset, _ in block_stack(code, instance_position)]
    for match in re.finditer(pattern, code, re.M):
        index = match.group(2)
        if index and signal_index and re.sub(r"\s", "", index) != re.sub(r"\s", "", signal_index):
            continue
        blocks = [offset for offset, _ in block_stack(code, match.start())]
        if blocks == instance_blocks[:len(blocks)]:
            visible.append((len(blocks), match))
    if not visible:
        raise CaseError("enable %s has no assign statement beside its gate" % signal_name)
    depth = max(depth for depth, _ in visible)
    innermost = [match for level, match in visible if level == depth]
    if len(innermost) != 1:
        raise CaseError("enable %s is assigned %d times in one scope" % (signal_name, len(innermost)))
    match = innermost[0]
    _, line_end = line_span(code, match.start())
    statement_end = code.find(";", match.end())
    if statement_end < 0 or statement_end > line_end:
        raise CaseError("the assign of enable %s does not end on its first line" % signal_name)
    return match.end(), statement_end


def term_pattern(term):
    parsed = TERM.match(term)
    if not parsed:
        raise CaseError("term %s is not an identifier with an optional index" % term)
    name, index = parsed.group(1), parsed.group(2)
    pattern = r"(?<![A-Za-z0-9_$'.])" + re.escape(name) + r"(?![A-Za-z0-9_$])"
    if index:
        inner = index[1:-1].strip()
        pattern += r"\s*\[\s*" + r"\s*".join(re.escape(piece) for piece in inner.split()) + r"\s*\]"
    else:
        pattern += r"(?!\s*\[)"
    return pattern


def apply_case(text, path, term):
    """Returns the text with the gate closed or the term dropped, and a note of what changed."""
    code = strip_comments(text)
    match, ports_open, ports_close = find_instance(code, path)
    start, end = enable_connection(code, path, ports_open, ports_close)
    enable = code[start:end].strip()

    if term == "closed":
        return text[:start] + "1'b0" + text[end:], "%s .enable (%s) tied to 1'b0" % (path, enable)

    signal_match = TERM.match(re.sub(r"\s+", "", enable))
    if not signal_match:
        raise CaseError("instance %s has the expression %s on .enable, so only closed applies" % (path, enable))
    signal_name = signal_match.group(1)
    right_start, right_end = enable_assign(code, signal_name, signal_match.group(2), match.start())
    hits = list(re.finditer(term_pattern(term), code[right_start:right_end]))
    if len(hits) != 1:
        raise CaseError("term %s found %d times in the assign of %s" % (term, len(hits), signal_name))
    hit_start = right_start + hits[0].start()
    hit_end = right_start + hits[0].end()
    return text[:hit_start] + "1'b0" + text[hit_end:], "%s dropped from %s" % (term, signal_name)


# CASE AND SURVIVOR LISTS
def read_cases(patterns, root, design_files):
    cases = []
    names = {}
    errors = []
    files = sorted(set(path for pattern in patterns for path in glob.glob(os.path.join(root, pattern))))
    if not files:
        errors.append("no case file matches %s" % " ".join(patterns))
    for case_file in files:
        shown = os.path.relpath(case_file, root)
        for number, line in enumerate(open(case_file), 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = "%s:%d" % (shown, number)
            if len(words) != 4:
                errors.append("%s: %d fields, expected CASE_NAME RTL_FILE GATE_INSTANCE TERM" % (where, len(words)))
                continue
            name, rtl_file, instance, term = words
            if not CASE_NAME.match(name) or name == "baseline":
                errors.append("%s: case name %s cannot name a folder" % (where, name))
                continue
            if name in names:
                errors.append("%s: case %s is also at %s" % (where, name, names[name]))
                continue
            names[name] = where
            cases.append({"name": name, "file": os.path.normpath(rtl_file), "instance": instance,
                          "term": term, "where": where})
    for case in cases:
        if case["file"] not in design_files:
            errors.append("%s: %s is not an RTL file of design.json" % (case["where"], case["file"]))
    return cases, errors


def unit_test_runs(root):
    """The runs of the control unit tests in the unit test set, as (name, plusargs) pairs."""
    text = open(os.path.join(root, "tests/unit/control.mk")).read()
    runs = re.findall(r"\$\(call simulate,(\w+)_tb,\$\(\1_SOURCES\)(?:,,(.*))?\)[ \t]*$", text, re.M)
    return set((name, " ".join(plusargs.split())) for name, plusargs in runs)


def read_survivors(path, case_names, root):
    """Maps each survivor to its reason and the unit test runs that must fail on it."""
    survivors = {}
    errors = []
    if not path or not os.path.exists(path):
        return survivors, errors
    known_runs = unit_test_runs(root)
    for number, line in enumerate(open(path), 1):
        words = line.split(None, 1)
        if not words or words[0].startswith("#"):
            continue
        where = "%s:%d" % (os.path.relpath(os.path.abspath(path), root), number)
        rest = words[1].strip() if len(words) > 1 else ""
        unit_tests = []
        field = CAUGHT_BY.match(rest)
        while field:
            test = UNIT_TEST.match(field.group(1))
            if not test:
                errors.append("%s: caught-by=%s is not a unit test with optional +plusargs" % (where, field.group(1)))
            else:
                run = (test.group(1), " ".join("+" + plusarg for plusarg in test.group(2).split("+")[1:]))
                if run in known_runs:
                    unit_tests.append(run)
                else:
                    errors.append("%s: caught-by=%s is no run of tests/unit/control.mk" % (where, field.group(1)))
            rest = rest[field.end():]
            field = CAUGHT_BY.match(rest)
        if not rest:
            errors.append("%s: survivor %s has no reason" % (where, words[0]))
        elif words[0] not in case_names:
            errors.append("%s: survivor %s is no case" % (where, words[0]))
        else:
            survivors[words[0]] = {"reason": rest, "unit_tests": unit_tests}
    return survivors, errors


# BENCH RUNS
def run_name(plusargs):
    return re.sub(r"[^A-Za-z0-9]+", "_", plusargs.replace("+test=", "")).strip("_")


def bench_run(root, folder, rtl_files, plusargs, options, seconds):
    """Returns pass, fail or hang for one run, and raises CaseError when the run gave no verdict."""
    log = os.path.join(folder, run_name(plusargs) + ".log")
    command = ["make", "--no-print-directory", "-f", os.path.join(root, "tb/bench.mk"), "run",
               "BUILD=" + os.path.join(folder, "sim"), "RUN=" + plusargs, "LOG=" + log,
               "RTL=" + " ".join(options + rtl_files)]
    process = subprocess.Popen(command, cwd=root, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL,
                               start_new_session=True)
    try:
        status = process.wait(timeout=seconds)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        return "hang"
    verdicts = [line for line in open(log, errors="replace") if line.startswith("BENCH")] if os.path.exists(log) else []
    if status == 0:
        return "pass"
    if not verdicts:
        raise CaseError("run %s gave no verdict, see %s" % (plusargs, os.path.relpath(log, root)))
    return "fail"


def unit_name(test):
    return " ".join(part for part in test if part)


def unit_run(root, folder, test, seconds):
    """Runs a control unit test on the folder's rtl/ and returns pass, fail or hang, like a bench run."""
    name, plusargs = test
    log = os.path.join(folder, "unit_" + "_".join(part for part in (name, run_name(plusargs)) if part) + ".log")
    command = ["make", "--no-print-directory", "-f", os.path.join(root, "tests/unit/control.mk"), "unit_run",
               "UNIT_TEST=" + name, "UNIT_PLUSARGS=" + plusargs, "CONTROL_RTL=" + os.path.join(folder, "rtl"),
               "BUILD=" + os.path.join(folder, "unit")]
    with open(log, "w") as output:
        process = subprocess.Popen(command, cwd=root, stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return "hang"
    # The control unit tests close with a line such as "fill_master_tb: ...: PASS" or "...: FAIL".
    verdicts = [line.strip() for line in open(log, errors="replace")
                if line.startswith(name + "_tb:") and line.strip().endswith(("PASS", "FAIL"))]
    if not verdicts:
        raise CaseError("unit test %s gave no verdict, see %s" % (unit_name(test), os.path.relpath(log, root)))
    return "pass" if status == 0 and verdicts[-1].endswith("PASS") else "fail"


def copy_design(root, source_root, folder, design_files):
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    shutil.copytree(os.path.join(source_root, "rtl"), os.path.join(folder, "rtl"))
    for path in design_files:
        target = os.path.join(folder, path)
        if not os.path.exists(target):
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy(os.path.join(source_root, path), target)
    return [os.path.join(folder, path) for path in design_files]


def run_case(arguments, case, design_files, runs, unit_tests):
    """Runs the bench until a run fails, and the unit tests named for a survivor on the same copy."""
    folder = os.path.join(arguments.build, case["name"])
    rtl_files = copy_design(arguments.root, arguments.rtl_root, folder, design_files)
    with open(os.path.join(folder, case["file"]), "w") as changed:
        changed.write(case["text"])
    for plusargs in runs:
        result = bench_run(arguments.root, folder, rtl_files, plusargs, arguments.options, arguments.seconds)
        if result != "pass":
            return result, plusargs, []
    return "survived", None, [(test, unit_run(arguments.root, folder, test, arguments.seconds)) for test in unit_tests]


def main():
    parser = argparse.ArgumentParser(description="Bench runs with one clock gate closed or one enable term dropped")
    parser.add_argument("--root", default=os.getcwd())
    parser.add_argument("--rtl-root", help="folder whose rtl/ is copied (default: the root)")
    parser.add_argument("--cases", action="append", required=True, help="glob of case files, from the root")
    parser.add_argument("--survivors")
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seconds", type=int, help="time-out of one run (default: design.json's bench seconds)")
    parser.add_argument("--option", dest="options", action="append", default=[],
                        help="simulator options for every run, placed before the RTL files")
    arguments = parser.parse_args()
    arguments.root = os.path.abspath(arguments.root)
    arguments.rtl_root = os.path.abspath(arguments.rtl_root or arguments.root)
    arguments.build = os.path.abspath(arguments.build)

    design = json.load(open(os.path.join(arguments.root, "design.json")))
    design_files = [os.path.normpath(path) for path in design["files"]]
    runs = design["bench"]["plusargs"]
    arguments.seconds = arguments.seconds or int(design["bench"].get("seconds", 60))

    # CASES
    cases, errors = read_cases(arguments.cases, arguments.root, design_files)
    survivors, survivor_errors = read_survivors(arguments.survivors, set(case["name"] for case in cases),
                                                arguments.root)
    errors += survivor_errors
    for case in cases:
        source = os.path.join(arguments.rtl_root, case["file"])
        if not os.path.exists(source):
            errors.append("%s: %s is missing" % (case["where"], case["file"]))
            continue
        try:
            case["text"], case["change"] = apply_case(open(source).read(), case["instance"], case["term"])
        except CaseError as error:
            errors.append("%s: %s: %s" % (case["where"], case["name"], error))
    if errors:
        for error in errors:
            print("ERROR  " + error)
        print("gate tests: %d case errors, nothing simulated" % len(errors))
        return 1

    # BASELINE
    start = time.time()
    os.makedirs(arguments.build, exist_ok=True)
    baseline = os.path.join(arguments.build, "baseline")
    rtl_files = copy_design(arguments.root, arguments.rtl_root, baseline, design_files)
    unit_tests = sorted(set(test for survivor in survivors.values() for test in survivor["unit_tests"]))
    try:
        with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
            bench_results = pool.map(lambda plusargs: bench_run(arguments.root, baseline, rtl_files, plusargs,
                                                                arguments.options, arguments.seconds), runs)
            unit_results = pool.map(lambda test: unit_run(arguments.root, baseline, test, arguments.seconds),
                                    unit_tests)
            results = list(bench_results)
            unit_results = list(unit_results)
    except CaseError as error:
        print("ERROR  baseline: %s" % error)
        return 1
    failed = [plusargs for plusargs, result in zip(runs, results) if result != "pass"]
    failed += ["unit test " + unit_name(test) for test, result in zip(unit_tests, unit_results) if result != "pass"]
    if failed:
        print("ERROR  baseline: the unchanged RTL fails %s" % ", ".join(failed))
        return 1
    print("baseline: %d runs and %d unit tests pass on the unchanged RTL in %.0f s"
          % (len(runs), len(unit_tests), time.time() - start))

    # GATE CASES
    passed = 0
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        futures = [(case, pool.submit(run_case, arguments, case, design_files, runs,
                                      survivors[case["name"]]["unit_tests"] if case["name"] in survivors else []))
                   for case in cases]
        for case, future in futures:
            name = case["name"]
            try:
                result, plusargs, unit_results = future.result()
            except CaseError as error:
                print("%-40s ERROR  %s" % (name, error))
                failed += 1
                continue
            passing = [unit_name(test) for test, unit_result in unit_results if unit_result == "pass"]
            if result == "survived" and passing:
                print("%-40s SURVIVED every run, but its listed unit test %s passes" % (name, ", ".join(passing)))
                failed += 1
            elif result == "survived" and unit_results:
                print("%-40s caught by unit test %s" % (name, ", ".join(
                    unit_name(test) + (", time-out" if unit_result == "hang" else "")
                    for test, unit_result in unit_results)))
                passed += 1
            elif result == "survived" and name in survivors:
                print("%-40s SURVIVED, listed: %s" % (name, survivors[name]["reason"]))
                passed += 1
            elif result == "survived":
                print("%-40s SURVIVED every run (%s)" % (name, case["change"]))
                failed += 1
            elif name in survivors:
                print("%-40s caught by %s, but listed as a survivor" % (name, plusargs))
                failed += 1
            else:
                print("%-40s caught by %s%s" % (name, plusargs, ", time-out" if result == "hang" else ""))
                passed += 1
    print("gate tests took %.0f s" % (time.time() - start))
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
