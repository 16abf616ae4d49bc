#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_figures.py : judge the layout figures against the targets
# ----------------------------------------------------------------------------

import argparse
import csv
import sys
from pathlib import Path

# =============================================================================
# Targets
# =============================================================================

UTILIZATION = 62.0
SLVT_SHARE = 35.0
INSERTION = 380.0
SKEW = 60.0
OFFSET_LIMIT = 100.0
HOLD_SHARE = 7.0

# The core is sized to 62% and rounded to whole sites and rows, which moves
# the figure by under 0.2 points. The rest of the band lets the cell area move
# by about 1.6% after the outline is frozen before it is derived again.
UTILIZATION_BAND = 1.0

# An offset may miss its listed value by half the unscheduled skew limit, as
# far as an unscheduled sink at the middle of the window may lie from the mean.
OFFSET_TOLERANCE = SKEW / 2

CLOCKS = ("clk_core", "clk_mc")


def read_measured(path):
    figures = {}
    sinks = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "sink":
            clock, kind, behind, pin, arrival = fields[1:6]
            instance = pin.rpartition("/")[0].replace("\\", "")
            sinks.append((clock, kind, behind == "gated", instance, pin, arrival))
        else:
            figures[fields[0]] = fields[1]
    return figures, sinks


def read_schedule(path):
    rows = []
    with open(path, newline="") as file:
        lines = [line for line in file if line.strip() and not line.lstrip().startswith("#")]
    for row in csv.DictReader(lines):
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--measured", required=True)
    parser.add_argument("--schedule", default="constraints/skew_schedule.csv")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failures = 0

    def judge(ok, name, value, bar):
        nonlocal failures
        verdict = "PASS" if ok else "FAIL"
        failures += 0 if ok else 1
        lines.append(f"{verdict} {name:<34} {value:<48} {bar}")

    def unmeasured(name, reason):
        judge(False, name, "not measured", reason)

    try:
        figures, sinks = read_measured(args.measured)
        schedule = read_schedule(args.schedule)
    except (OSError, ValueError, csv.Error) as error:
        print(f"FAIL input {error}")
        return 1

    def number(key):
        value = figures.get(key)
        try:
            return float(value)
        except (TypeError, ValueError):
            return None

    # Utilization at the floorplan
    core = number("floorplan_core_area")
    cells = number("floorplan_cell_area")
    macros = number("floorplan_macro_area")
    if None in (core, cells, macros) or core <= 0:
        unmeasured("utilization", "floorplan core, cell or macro area")
    else:
        share = 100 * (cells + macros) / core
        judge(abs(share - UTILIZATION) <= UTILIZATION_BAND, "utilization",
              f"{share:.1f}% (cells {100 * cells / core:.1f}%, macros {100 * macros / core:.1f}%)",
              f"{UTILIZATION:.0f}% +-{UTILIZATION_BAND:.0f}, cells and macros over the core")

    # SLVT share of the logic cells
    logic = number("logic_cells")
    slvt = number("slvt_cells")
    if None in (logic, slvt) or logic <= 0:
        unmeasured("slvt_share", "cell counts")
    else:
        share = 100 * slvt / logic
        judge(share <= SLVT_SHARE, "slvt_share", f"{share:.1f}% ({slvt:.0f} of {logic:.0f} logic cells)",
              f"at most {SLVT_SHARE:.0f}%, no fillers, decaps or taps")

    # Hold buffers against the logic cell area
    area = number("cell_area")
    hold = number("hold_area")
    hold_cells = number("hold_cells")
    if None in (area, hold, hold_cells) or area <= 0:
        unmeasured("hold_buffer_share", "cell or hold buffer area")
    else:
        share = 100 * hold / area
        judge(share < HOLD_SHARE, "hold_buffer_share",
              f"{share:.2f}% ({hold_cells:.0f} cells, {hold:.1f} of {area:.1f} um2)",
              f"under {HOLD_SHARE:.0f}% of cell area, cells named hold<N>")

    # Extracted wires
    unannotated = number("unannotated_drivers")
    if unannotated is None:
        unmeasured("parasitics", "annotation report")
    else:
        judge(unannotated == 0, "parasitics", f"{unannotated:.0f} loaded drivers without extracted wires",
              "none, so that the arrivals are measured")

    # Clock arrivals by domain
    listed = {}
    for row in schedule:
        listed[(row["instance"].strip().replace("\\", ""), row["clock"].strip())] = row

    arrivals = {clock: [] for clock in CLOCKS}
    registers = {clock: [] for clock in CLOCKS}
    unscheduled = {clock: [] for clock in CLOCKS}
    gated = {clock: 0 for clock in CLOCKS}
    macro_pins = {clock: 0 for clock in CLOCKS}
    by_instance = {}
    lost = []
    for clock, kind, behind, instance, pin, arrival in sinks:
        if clock not in arrivals or arrival == "unmeasured":
            lost.append(f"{pin} ({clock})")
            continue
        time = float(arrival)
        arrivals[clock].append(time)
        if kind == "register":
            registers[clock].append(time)
        else:
            macro_pins[clock] += 1
        by_instance.setdefault((instance, clock), []).append((pin, time))
        if (instance, clock) not in listed:
            unscheduled[clock].append(time)
            gated[clock] += behind
    if lost:
        unmeasured("clock_sinks", f"{len(lost)} sinks without a clock arrival, first {lost[0]}")

    means = {}
    for clock in CLOCKS:
        times = arrivals[clock]
        if not times or not registers[clock]:
            unmeasured(f"insertion {clock}", "no register clock pins")
            unmeasured(f"skew {clock}", "no register clock pins")
            continue
        means[clock] = sum(registers[clock]) / len(registers[clock])
        mean = sum(times) / len(times)
        judge(max(times) <= INSERTION, f"insertion {clock}",
              f"max {max(times):.1f} ps, mean {mean:.1f} ps, {len(times)} sinks, {macro_pins[clock]} on macros",
              f"at most {INSERTION:.0f} ps from the port")
        spread = unscheduled[clock]
        if not spread:
            unmeasured(f"skew {clock}", "every sink is listed in the schedule")
            continue
        judge(max(spread) - min(spread) <= SKEW, f"skew {clock}",
              f"{max(spread) - min(spread):.1f} ps, {min(spread):.1f} to {max(spread):.1f} ps",
              f"at most {SKEW:.0f} ps, {len(spread)} unscheduled sinks, {gated[clock]} of them gated")

    # Scheduled offsets against the registers' mean arrival
    if not schedule:
        unmeasured("offsets", f"no rows in {args.schedule}")
    for (instance, clock), row in listed.items():
        name = f"offset {instance}"
        try:
            target = float(row["offset_ps"])
        except (TypeError, ValueError):
            judge(False, name, f"offset '{row['offset_ps']}'", "a number of ps")
            continue
        reason = (row.get("reason") or "").strip()
        pins = by_instance.get((instance, clock))
        if clock not in means or not pins:
            judge(False, name, f"{instance} has no {clock} sink", "a listed instance must exist")
            continue
        for pin, time in pins:
            offset = time - means[clock]
            ok = (abs(offset - target) <= OFFSET_TOLERANCE and abs(offset) <= OFFSET_LIMIT
                  and abs(target) <= OFFSET_LIMIT and reason != "")
            judge(ok, name, f"{offset:+.1f} ps at {pin.split('/')[-1]}, listed {target:+.0f} ps"
                  + ("" if reason else ", no reason"),
                  f"listed +-{OFFSET_TOLERANCE:.0f} ps, at most {OFFSET_LIMIT:.0f} ps")

    # Report
    header = [f"stage {figures.get('stage', '?')}", f"floorplan {figures.get('floorplan', '?')}",
              f"schedule {args.schedule}"]
    text = "\n".join(header + lines) + "\n"
    text += f"layout figures: {failures} failed\n" if failures else "layout figures: all passed\n"
    try:
        Path(args.report).write_text(text)
    except OSError as error:
        print(f"FAIL report {error}")
        failures += 1
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
