#!/usr/bin/env python3
"""Pass when every failed run is a listed miss and every listed miss still fails."""
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: listed_misses.py SUMMARY MISSES")
    summary_path, misses_path = sys.argv[1], sys.argv[2]
    try:
        summary = [line.rstrip("\n") for line in open(summary_path)]
        listed = []
        for line in open(misses_path):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            run, bar, reason = line.partition("|")
            if not bar or not reason.strip():
                sys.exit(f"misses: line without a reason: {line}")
            listed.append(run.strip())
    except OSError as error:
        sys.exit(f"misses: {error}")

    results = [line for line in summary if line.startswith(("PASS", "FAIL"))]
    if len(results) != len(summary) or not results:
        sys.exit("misses: summary has no results or an unread line")

    problems = 0
    for run in listed:
        matches = [line for line in results if f" {run} (" in line]
        if not matches:
            print(f"misses: listed run not found: {run}")
            problems += 1
        elif all(line.startswith("PASS") for line in matches):
            print(f"misses: listed run now passes, take it off the list: {run}")
            problems += 1
        else:
            print(f"listed miss: {run}")

    for line in results:
        if line.startswith("FAIL") and not any(f" {run} (" in line for run in listed):
            print(f"unlisted failure: {line}")
            problems += 1

    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
