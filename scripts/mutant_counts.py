#!/usr/bin/env python3
import csv
import json
import sys
from pathlib import Path

LISTED = ("survived", "equivalent", "set aside")


def main():
    if len(sys.argv) != 2:
        print("usage: mutant_counts.py DRAW_FOLDER")
        return 1
    folder = Path(sys.argv[1])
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
    verdict = "pass" if status == "0" and check["status"] == "pass" else "FAIL"
    print(f"{name}: {verdict} (exit status {status})")
    for draw in ("all", "control"):
        text = items[draw]["text"].split("; see ")[0]
        print(f"  {draw:8s} {items[draw]['status']:5s} {text}")

    # SURVIVORS AND REPLACED MUTANTS
    with table_file.open(newline="") as table:
        rows = list(csv.DictReader(table))
    for row in rows:
        if row["verdict"] not in LISTED:
            continue
        change = row["change"].split("/source/")[-1]
        print(f"  {row['verdict']:10s} {row['number']:>3s} ({row['draw']}): {change}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
