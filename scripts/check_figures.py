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
# the figure by under 0.2 points. The rest of the band, that of the floorplan
# check, lets the cell area grow in the frozen outline, as the release 1.1
# write path did to 63.3% (specification, section 11.1).
UTILIZATION_BAND = 1.5

# The skew schedule lists each offset at SS, the target that the tree is built
# to, and at FF, where the same tree clocks the macros less early because every
# delay of the tree shrinks with the corner. An offset may miss its listed
# value by 10 ps at either corner: the tree builder moves a macro clock pin
# whose SS arrival misses its target by more than that (macro_clock_miss of
# the cts settings), and the FF error of the same tree is smaller still. The
# band must stay well under the 20 to 25 ps by which one -50 ps value misses
# the FF offsets, which half the unscheduled skew limit (30 ps) did not.
OFFSET_TOLERANCE = 10.0

CLOCKS = ("clk_core", "clk_mc")

# Schedule column of each corner's listed offset
CORNERS = (("SS", "offset_ss_ps"), ("FF", "offset_ff_ps"))

# scan_en in the shift mode (scripts/check_scan_enable.tcl), at SS and FF. Its
# latest arrival from the pin is held to a tenth of the 10-ns shift period, so
# that the tester's 3-ns budget, the tree and the setup time stay well inside
# the cycle, and a tree that loses its shape (release 1.0 had a chain that took
# up to 2,441 ps) fails.
SCAN_ENABLE_CORNERS = ("ss", "ff")
SCAN_ENABLE_LATENCY = 1000.0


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


def read_scan_enable(paths):
    """{corner: {name: value}} from lines 'scan_enable CORNER NAME VALUE'."""
    found = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if len(fields) == 4 and fields[0] == "scan_enable":
                found.setdefault(fields[1], {})[fields[2]] = fields[3]
    return found


def read_schedule(path):
    rows = []
    with open(path, newline="") as file:
        lines = [line for line in file if line.strip() and not line.lstrip().startswith("#")]
    reader = csv.DictReader(lines)
    missing = {"instance", "clock", "reason"}.union(column for _, column in CORNERS) - set(reader.fieldnames or ())
    if missing:
        raise ValueError(f"{path} lacks the columns {', '.join(sorted(missing))}")
    for row in reader:
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--measured", required=True, help="every figure, clock arrivals at SS")
    parser.add_argument("--measured-ff", required=True, help="clock arrivals at FF")
    parser.add_argument("--schedule", default="constraints/skew_schedule.csv")
    parser.add_argument("--report", required=True)
    parser.add_argument("--scan-enable", action="append", default=[],
                        help="scan_en figures of the shift mode, one file or more")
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
        figures_ff, sinks_ff = read_measured(args.measured_ff)
        schedule = read_schedule(args.schedule)
        scan_enable = read_scan_enable(args.scan_enable)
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

    # Both files must measure the same layout, each at its own corner.
    for label, measured, corner in (("SS", figures, "SS"), ("FF", figures_ff, "FF")):
        if measured.get("corner") != corner:
            judge(False, f"corner {label}", f"figures of corner {measured.get('corner', '?')}",
                  f"the {label} figures are measured at {corner}")
    if figures_ff.get("stage") != figures.get("stage"):
        judge(False, "corner FF", f"stage {figures_ff.get('stage', '?')}", f"the stage of the SS figures, {figures.get('stage', '?')}")

    listed = {}
    for row in schedule:
        listed[(row["instance"].strip().replace("\\", ""), row["clock"].strip())] = row

    def arrivals_at(corner, sinks):
        """Register means and macro pins of each clock at one corner."""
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
            unmeasured(f"clock_sinks {corner}", f"{len(lost)} sinks without a clock arrival, first {lost[0]}")
        means = {clock: sum(times) / len(times) for clock, times in registers.items() if times}
        return arrivals, registers, unscheduled, gated, macro_pins, by_instance, means

    # Insertion delay and unscheduled skew at SS
    arrivals, registers, unscheduled, gated, macro_pins, by_instance, means = arrivals_at("SS", sinks)
    for clock in CLOCKS:
        times = arrivals[clock]
        if not times or not registers[clock]:
            unmeasured(f"insertion {clock}", "no register clock pins")
            unmeasured(f"skew {clock}", "no register clock pins")
            continue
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
    at_corner = {"SS": (by_instance, means)}
    _, _, _, _, _, by_instance_ff, means_ff = arrivals_at("FF", sinks_ff)
    at_corner["FF"] = (by_instance_ff, means_ff)

    # Scheduled offsets against the registers' mean arrival, at each corner
    if not schedule:
        unmeasured("offsets", f"no rows in {args.schedule}")
    for (instance, clock), row in listed.items():
        reason = (row.get("reason") or "").strip()
        for corner, column in CORNERS:
            name = f"offset {instance} {corner}"
            try:
                target = float(row[column])
            except (TypeError, ValueError):
                judge(False, name, f"{column} '{row[column]}'", "a number of ps")
                continue
            pins_at, means_at = at_corner[corner]
            pins = pins_at.get((instance, clock))
            if clock not in means_at or not pins:
                judge(False, name, f"{instance} has no {clock} sink at {corner}", "a listed instance must exist")
                continue
            for pin, time in pins:
                offset = time - means_at[clock]
                ok = (abs(offset - target) <= OFFSET_TOLERANCE and abs(offset) <= OFFSET_LIMIT
                      and abs(target) <= OFFSET_LIMIT and reason != "")
                judge(ok, name, f"{offset:+.1f} ps at {pin.split('/')[-1]}, listed {target:+.0f} ps"
                      + ("" if reason else ", no reason"),
                      f"listed +-{OFFSET_TOLERANCE:.0f} ps, at most {OFFSET_LIMIT:.0f} ps")

    # scan_en at every scan enable in the shift mode, at SS and FF
    for corner in SCAN_ENABLE_CORNERS if args.scan_enable else ():
        own = scan_enable.get(corner, {})

        def value(key):
            try:
                return float(own[key])
            except (KeyError, ValueError):
                return None

        sinks_count = value("sinks")
        counts = [value(key) for key in ("sinks_not_found", "untimed_setup", "untimed_hold", "inverted_sinks")]
        if sinks_count is None or None in counts:
            unmeasured(f"scan_en coverage {corner}", "sinks of scan_en")
        else:
            missing, no_setup, no_hold, inverted = counts
            judge(sinks_count > 0 and not any(counts), f"scan_en coverage {corner}",
                  f"{sinks_count:.0f} pins ({own.get('flop_enables', '?')} flops, {own.get('gate_enables', '?')} gates), "
                  f"{no_setup:.0f}/{no_hold:.0f} untimed",
                  "every pin timed for setup and hold, none inverted")
        for kind in ("setup", "hold"):
            slack = value(f"{kind}_slack")
            if slack is None:
                unmeasured(f"scan_en {kind} {corner}", f"no {kind} check on scan_en")
            else:
                judge(slack >= 0, f"scan_en {kind} {corner}", f"{slack:+.1f} ps at {own.get(kind + '_pin', '?')}",
                      "at least 0 against the tester budget")
        early, late = value("latency_min"), value("latency_max")
        if None in (early, late):
            unmeasured(f"scan_en latency {corner}", "arrivals at the scan enables")
        else:
            judge(late <= SCAN_ENABLE_LATENCY, f"scan_en latency {corner}",
                  f"{early:.1f} to {late:.1f} ps, spread {late - early:.1f} ps, "
                  f"{own.get('buffers', '?')} buffers in {own.get('levels', '?')} levels",
                  f"latest at most {SCAN_ENABLE_LATENCY:.0f} ps from the pin")

    # Report
    header = [f"stage {figures.get('stage', '?')}", f"floorplan {figures.get('floorplan', '?')}",
              f"measured {args.measured} (SS), {args.measured_ff} (FF)", f"schedule {args.schedule}"]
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
