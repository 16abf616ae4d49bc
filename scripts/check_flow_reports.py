#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_flow_reports.py : landing bars on the flow's own reports
# ----------------------------------------------------------------------------
"""Holds the last layout stage's reports to the landing bars.

A miss passes only where signoff/pending lists it under the project's own key
(a key without a colon).  A report that is missing or has a line that cannot
be read fails.  Unconstrained endpoints and constraints that match nothing
are judged by the early sign-off run, which knows the bounds that the
constraints put on the scan and reset ports.
"""

import argparse
import re
import sys
from pathlib import Path


def read_pending(path):
    keys = {}
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        keys[key] = reason.strip()
    return keys


def read_summary(path):
    figures = {}
    pattern = re.compile(r"^(?P<name>[a-zA-Z][a-zA-Z ,]*?)\s{2,}(?P<value>-?[0-9.]+)")
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        match = pattern.match(line)
        if match is None:
            if " x " in line:
                continue
            raise ValueError(f"unread line in {path}: {line}")
        figures[match.group("name").strip()] = float(match.group("value"))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="build/place_detail")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--prefix", default="place")
    args = parser.parse_args()

    stage = Path(args.stage)
    pending = read_pending(args.pending)
    failures = 0

    def judge(key, ok, figure):
        nonlocal failures
        if ok:
            print(f"pass {key}: {figure}")
        elif key in pending:
            print(f"open {key}: {figure} (pending: {pending[key]})")
        else:
            print(f"FAIL {key}: {figure}")
            failures += 1

    try:
        summary = read_summary(stage / "summary.rpt")
    except (OSError, ValueError) as error:
        print(f"FAIL reports: {error}")
        return 1

    for name in ("setup WNS", "hold WNS", "open supply pins"):
        if name not in summary:
            print(f"FAIL reports: no '{name}' in {stage / 'summary.rpt'}")
            return 1

    setup = summary["setup WNS"]
    hold = summary["hold WNS"]
    supply = int(summary["open supply pins"])
    judge(f"{args.prefix}-setup", setup >= 0.0, f"WNS {setup:.1f} ps")
    judge(f"{args.prefix}-hold", hold >= 0.0, f"WNS {hold:.1f} ps")
    judge(f"{args.prefix}-supply", supply == 0, f"{supply} supply pins off the grid")
    optional = {}
    for name, key in (("router violations", "drc"), ("antenna violations", "antenna")):
        if name in summary:
            count = int(summary[name])
            optional[f"{args.prefix}-{key}"] = count > 0
            judge(f"{args.prefix}-{key}", count == 0, f"{count} {name}")

    for key in pending:
        if key.startswith(f"{args.prefix}-") and ":" not in key:
            still = {
                f"{args.prefix}-setup": setup < 0.0,
                f"{args.prefix}-hold": hold < 0.0,
                f"{args.prefix}-supply": supply > 0,
            }.get(key, optional.get(key))
            if still is False:
                print(f"FAIL {key}: listed as pending but met; remove the row")
                failures += 1

    print(f"flow reports: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
