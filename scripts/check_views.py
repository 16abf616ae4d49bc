#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py : timing models against the flat layout
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# A model figure may differ from the flat layout's by 1% or 2 ps.
SHARE = 0.01
FLOOR_PS = 2.0


def read_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 4:
            raise ValueError(f"{path}: bad line '{line}'")
        port, clock, kind, value = fields
        figures[(port, clock, kind)] = None if value == "none" else float(value)
    return figures


def compare(corner, flat_path, model_path, lines):
    failures = 0
    flat = read_figures(flat_path)
    model = read_figures(model_path)
    timed = 0
    for key in sorted(set(flat) | set(model)):
        port, clock, kind = key
        name = f"{corner} {port} {kind}"
        if key not in flat or key not in model:
            lines.append(f"FAIL {name:<34} missing from the {'flat' if key not in flat else 'model'} figures")
            failures += 1
            continue
        a, b = flat[key], model[key]
        if a is None or b is None:
            ok = a is None and b is None
            lines.append(f"{'PASS' if ok else 'FAIL'} {name:<34} flat {a if a is not None else 'none':>9}"
                         f" model {b if b is not None else 'none':>9}   no arc on {'both sides' if ok else 'one side'}")
            failures += 0 if ok else 1
            continue
        timed += 1
        limit = max(FLOOR_PS, SHARE * abs(a))
        ok = abs(b - a) <= limit
        lines.append(f"{'PASS' if ok else 'FAIL'} {name:<34} flat {a:9.2f} model {b:9.2f}"
                     f"   {b - a:+7.2f} ps, limit {limit:.2f}")
        failures += 0 if ok else 1
    if timed == 0:
        lines.append(f"FAIL {corner} no port was timed")
        failures += 1
    return failures


# =============================================================================
# Planted fault
# =============================================================================

def plant(liberty, pin, timing_type, shift, out):
    lines = Path(liberty).read_text().split("\n")
    try:
        start = next(i for i, line in enumerate(lines) if line.strip() == f'pin("{pin}") {{')
    except StopIteration:
        sys.exit(f"no pin {pin} in {liberty}")
    depth = 0
    group = None
    for index in range(start, len(lines)):
        line = lines[index]
        if depth == 1 and line.strip() == "timing() {":
            group = index
        depth += line.count("{") - line.count("}")
        if group is not None and depth == 1:
            block = "\n".join(lines[group:index + 1])
            if f"timing_type : {timing_type};" in block:
                break
            group = None
        if depth == 0:
            sys.exit(f"pin {pin} has no {timing_type} arc")

    def shifted(match):
        numbers = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group(0)) + shift:g}", match.group(1))
        return f"values({numbers})"

    block = re.sub(r"values\((.*?)\)", shifted, block, flags=re.S)
    lines[group:index + 1] = block.split("\n")
    Path(out).write_text("\n".join(lines))
    print(f"planted: {pin} {timing_type} shifted by {shift:+g} ps in {out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--report", required=True)
    check.add_argument("pairs", nargs="+", metavar="CORNER:FLAT:MODEL")
    planting = commands.add_parser("plant")
    planting.add_argument("--liberty", required=True)
    planting.add_argument("--pin", required=True)
    planting.add_argument("--timing-type", required=True)
    planting.add_argument("--shift", type=float, required=True)
    planting.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.command == "plant":
        plant(args.liberty, args.pin, args.timing_type, args.shift, args.out)
        return 0

    lines = []
    failures = 0
    for pair in args.pairs:
        try:
            corner, flat, model = pair.split(":")
            failures += compare(corner, flat, model, lines)
        except (OSError, ValueError) as error:
            lines.append(f"FAIL input {error}")
            failures += 1
    text = "\n".join(lines) + "\n"
    text += f"timing models: {failures} failed\n" if failures else "timing models: all passed\n"
    Path(args.report).write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
