#!/usr/bin/env python3
"""Judge a level's own check against the listed misses (tests/listed_misses.txt).

    listed_miss.py LIST LEVEL CHECK RUN_DIR passed|failed SEEN
    listed_miss.py --judged LIST SEEN

An own check that passed must not be listed: a listed check that passes
fails here, so that the list says what is true of the layout. An own check
that failed is a listed miss only where the list names it, every line that
the list gives for it stands word for word in its report under RUN_DIR, and
its reports hold no FAIL line that the list does not give. Then it prints a
MISS line for each listed line, appends them to SEEN (which make signoff
reads for its verdict) and exits 0. In every other case it exits 1: a check
that failed and is not listed is a failure, as it is without this script.

With --judged, after a whole run: every listed line must be in SEEN, so a
listed check that did not run, or ran under another name, fails.
"""

import sys
from pathlib import Path


def read_list(path):
    entries = []
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.rstrip()
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split(None, 3)
        if len(fields) != 4:
            raise SystemExit(f"FAIL {path}:{number}: want level, check, report and line, got {line!r}")
        entries.append(tuple(fields))
    return entries


def judged(list_path, seen):
    seen_lines = set(Path(seen).read_text().splitlines()) if Path(seen).is_file() else set()
    failures = 0
    for level, check, report, text in read_list(list_path):
        if f"{level} {check} {report}: {text}" not in seen_lines:
            print(f"FAIL {level} {check}: listed as a miss, but no run judged it: {text}")
            failures += 1
    return 1 if failures else 0


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--judged":
        return judged(sys.argv[2], sys.argv[3])
    if len(sys.argv) != 7 or sys.argv[5] not in ("passed", "failed"):
        raise SystemExit("usage: listed_miss.py LIST LEVEL CHECK RUN_DIR passed|failed SEEN, or --judged LIST SEEN")
    list_path, level, check, run_dir, status, seen = sys.argv[1:]
    entries = [e for e in read_list(list_path) if e[0] == level and e[1] == check]

    if status == "passed":
        if entries:
            print(f"FAIL {level} {check}: listed as a miss in {list_path}, yet it passed; take it off the list")
            return 1
        return 0

    if not entries:
        return 1

    failures = 0
    reports = {}
    for _, _, report, _ in entries:
        path = Path(run_dir) / report
        if report not in reports:
            if not path.is_file():
                print(f"FAIL {level} {check}: the listed report {path} is missing")
                failures += 1
                reports[report] = None
            else:
                reports[report] = path.read_text().splitlines()
    listed = {}
    for _, _, report, text in entries:
        listed.setdefault(report, []).append(text)
        lines = reports[report]
        if lines is not None and text not in (l.rstrip() for l in lines):
            print(f"FAIL {level} {check}: {report} lacks the listed line: {text}")
            failures += 1
    for report, lines in reports.items():
        if lines is None:
            continue
        for l in lines:
            l = l.rstrip()
            if l.startswith("FAIL") and l not in listed[report]:
                print(f"FAIL {level} {check}: {report} holds a failure that is not listed: {l}")
                failures += 1
    if failures:
        return 1

    with open(seen, "a") as out:
        for _, _, report, text in entries:
            print(f"MISS {level} {check} {report} (listed): {text}")
            out.write(f"{level} {check} {report}: {text}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
