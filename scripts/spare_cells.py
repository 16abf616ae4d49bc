#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_cells.py : list of the spare cells of a layout, its check, and faults
# ----------------------------------------------------------------------------
"""Lists the spare cells of a DEF and checks them against the design.

list    writes the spare cells of the final DEF, with their group, cell and
        place, as CSV.
check   holds the list, the DEF, the final netlist and the scan chains to the
        spare settings: every group has the cells of flow/settings/spare.tcl
        and one tie cell, the list equals the DEF, every input of a spare is
        tied to its group's tie cell, every output is open, and no spare is on
        a scan chain.
plant   writes copies with one fault each, for check-spares-bad.
"""

import argparse
import csv
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

HEADER = ["name", "group", "cell", "x_um", "y_um", "orient", "state"]
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def plain(name):
    return name.replace("\\", "").strip()


# =============================================================================
# Inputs
# =============================================================================

def read_settings(path, used_file=None):
    """Spare settings and cell LEFs, as the flow reads them.

    A metal change names the spares that it wired in a file of its own,
    which then stands for spare_used."""
    script = f"""
source {path}
puts $spare_prefix
puts $spare_flavour
puts [join $spare_group " "]
puts $spare_tie_cell
puts $spare_tie_pin
puts [join $cell_lefs " "]
puts [join $spare_used " "]
"""
    lines = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                           check=True).stdout.splitlines()
    prefix, flavour, group, tie_cell, tie_pin, lefs, used = (lines + [""])[:7]
    words = group.split()
    suffix = f"_ASAP7_75t_{flavour}"
    recipe = {words[i] + suffix: int(words[i + 1]) for i in range(0, len(words), 2)}
    if used_file:
        with open(used_file) as handle:
            used = handle.read()
    return {"prefix": prefix, "recipe": recipe, "tie": tie_cell + suffix, "tie_pin": tie_pin,
            "lefs": lefs.split(), "used": set(used.split())}


def read_directions(lefs, masters):
    """Signal pin directions of the given masters, from the cell LEFs."""
    directions = {}
    for lef in lefs:
        macro = pin = None
        for line in open(lef):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1] if words[1] in masters else None
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions.setdefault(macro, {})[pin] = words[1]
            elif macro and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                directions[macro].pop(pin, None)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    missing = sorted(set(masters) - set(directions))
    if missing:
        sys.exit(f"no LEF macro for {', '.join(missing)}")
    return directions


def read_def_spares(path, prefix):
    """Spare components of a DEF: name -> (cell, x, y, orient, status)."""
    spares = {}
    units = None
    inside = False
    statement = ""
    with open(path) as text:
        for line in text:
            if units is None:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            statement += line
            if ";" not in line:
                continue
            match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", statement)
            name = plain(match.group(1)) if match else ""
            if name.startswith(prefix):
                place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
                if place:
                    status, x, y, orient = place.groups()
                    spares[name] = (match.group(2), int(x) / units, int(y) / units, orient, status)
                else:
                    spares[name] = (match.group(2), None, None, None, "UNPLACED")
            statement = ""
    if units is None:
        sys.exit(f"no UNITS in {path}")
    return spares


def read_netlist(path):
    """Cells of a netlist: name -> (cell, {pin: net})."""
    cells = {}
    text = open(path).read()
    body = text[text.index(");") + 2:]
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "module", "inout", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3))}
        cells[plain(match.group(2))] = (match.group(1), pins)
    return cells


def read_chains(path):
    members = {}
    for line in open(path):
        fields = line.split(None, 2)
        if len(fields) == 3:
            members[plain(fields[2])] = f"{fields[0]} {fields[1]}"
    return members


def read_list(path):
    rows = {}
    lines = [line for line in open(path) if not line.startswith("#")]
    reader = csv.DictReader(lines)
    if reader.fieldnames != HEADER:
        return None, f"header {reader.fieldnames}, not {HEADER}"
    for row in reader:
        rows[row["name"]] = row
    return rows, None


def group_of(name, prefix):
    match = re.match(r"(" + re.escape(prefix) + r"g\d+)_", name)
    return match.group(1) if match else None


# =============================================================================
# Commands
# =============================================================================

def write_list(args):
    settings = read_settings(args.settings, args.used)
    spares = read_def_spares(args.def_file, settings["prefix"])
    with open(args.out, "w", newline="") as out:
        out.write("# spare_cells.csv : spare cells of the layout, generated\n")
        out.write(f"# Generated by make spare-list (scripts/spare_cells.py list) from {args.def_file};\n")
        out.write("# do not edit. x_um and y_um give the lower left corner of the placed cell\n")
        out.write("# from the die origin. A free cell has every input tied to its group's tie\n")
        out.write("# cell and its outputs open; a used one is named in spare_used or in the\n")
        out.write("# list of used spares of a metal change.\n")
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(HEADER)
        for name in sorted(spares):
            cell, x, y, orient, _ = spares[name]
            writer.writerow([name, group_of(name, settings["prefix"]), cell,
                             "" if x is None else f"{x:.3f}", "" if y is None else f"{y:.3f}", orient or "",
                             "used" if name in settings["used"] else "free"])
    groups = {group_of(name, settings["prefix"]) for name in spares}
    print(f"spare list: {len(spares)} cells in {len(groups)} groups -> {args.out}")
    return 0


def check(args):
    settings = read_settings(args.settings, args.used)
    prefix, recipe, tie = settings["prefix"], settings["recipe"], settings["tie"]
    failures = []

    def verdict(name, faults, detail):
        if faults:
            failures.append(name)
            print(f"FAIL {name:<14} {detail}: {len(faults)} faults")
            for fault in faults[:10]:
                print(f"       {fault}")
        else:
            print(f"PASS {name:<14} {detail}")

    spares = read_def_spares(args.def_file, prefix)
    cells = read_netlist(args.netlist)
    chains = read_chains(args.chains)
    directions = read_directions(settings["lefs"], set(recipe) | {tie})

    # Groups: the settings' cells and one tie cell each, all placed
    groups = defaultdict(Counter)
    faults = []
    for name, (cell, _, _, _, status) in sorted(spares.items()):
        group = group_of(name, prefix)
        if group is None:
            faults.append(f"{name}: no group in its name")
            continue
        groups[group][cell] += 1
        if status == "UNPLACED":
            faults.append(f"{name}: not placed")
    expected = Counter(recipe)
    expected[tie] += 1
    for group, counts in sorted(groups.items()):
        if counts != expected:
            extra = counts - expected
            short = expected - counts
            faults.append(f"{group}: {dict(short)} missing, {dict(extra)} extra")
    recipe_text = ", ".join(f"{count} {cell.split('_')[0]}" for cell, count in recipe.items())
    verdict("groups", faults if groups else ["no spare cells in the DEF"],
            f"{len(groups)} groups of {sum(expected.values())} cells ({recipe_text}, 1 {tie.split('_')[0]})")

    # The list equals the DEF
    rows, error = read_list(args.list)
    faults = [error] if error else []
    if rows is not None:
        for name in sorted(set(spares) - set(rows)):
            faults.append(f"{name}: in the DEF, not in the list")
        for name in sorted(set(rows) - set(spares)):
            faults.append(f"{name}: in the list, not in the DEF")
        for name in sorted(set(rows) & set(spares)):
            cell, x, y, orient, _ = spares[name]
            row = rows[name]
            try:
                state = "used" if name in settings["used"] else "free"
                same = (row["cell"] == cell and row["group"] == group_of(name, prefix) and row["orient"] == orient
                        and abs(float(row["x_um"]) - x) < 0.0005 and abs(float(row["y_um"]) - y) < 0.0005
                        and row["state"] == state)
            except (TypeError, ValueError):
                same = False
            if not same:
                faults.append(f"{name}: list {row['cell']} {row['x_um']} {row['y_um']} {row['orient']}, "
                              f"DEF {cell} {x} {y} {orient}")
    verdict("list", faults, f"{len(rows or {})} rows of {args.list} against {len(spares)} spare cells of the DEF")

    # The netlist holds every spare cell of the DEF, and no other
    faults = [f"{name}: named in spare_used, not a spare cell of the DEF"
              for name in sorted(settings["used"] - set(spares))]
    netlist_spares = {name for name in cells if name.startswith(prefix)}
    for name in sorted(set(spares) - netlist_spares):
        faults.append(f"{name}: in the DEF, not in the netlist")
    for name in sorted(netlist_spares - set(spares)):
        faults.append(f"{name}: in the netlist, not in the DEF")
    for name in sorted(netlist_spares & set(spares)):
        if cells[name][0] != spares[name][0]:
            faults.append(f"{name}: {cells[name][0]} in the netlist, {spares[name][0]} in the DEF")
    verdict("netlist", faults, f"{len(netlist_spares)} spare cells in {args.netlist}, "
            f"{len(netlist_spares & settings['used'])} of them used")

    # Loads and drivers of every net, by cell pin
    loads = defaultdict(list)
    drivers = defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if name in netlist_spares:
                direction = directions[cell].get(pin, "INPUT")
            else:
                direction = "OUTPUT" if pin in ("Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L") else "INPUT"
            (drivers if direction == "OUTPUT" else loads)[net].append((name, pin))

    # Inputs tied to the group's own tie cell, on the free spare cells
    free = netlist_spares - settings["used"]
    faults = []
    tied = 0
    for name in sorted(free):
        cell, pins = cells[name]
        if cell == tie:
            continue
        for pin, direction in sorted(directions[cell].items()):
            if direction != "INPUT":
                continue
            net = pins.get(pin, "")
            source = drivers.get(net, [])
            tie_name = f"{group_of(name, prefix)}_tie"
            if not net:
                faults.append(f"{name}/{pin}: open")
            elif source != [(tie_name, settings["tie_pin"])]:
                faults.append(f"{name}/{pin}: on {net}, driven by {source or 'nothing'}, not by {tie_name}")
            else:
                tied += 1
    for name in sorted(netlist_spares):
        cell, pins = cells[name]
        if cell != tie:
            continue
        net = pins.get(settings["tie_pin"], "")
        foreign = [load for load in loads.get(net, [])
                   if group_of(load[0], prefix) != group_of(name, prefix) and load[0] not in settings["used"]]
        if foreign:
            faults.append(f"{name}: drives {len(foreign)} pins outside its group, such as {foreign[0][0]}/{foreign[0][1]}")
    verdict("inputs_tied", faults, f"{tied} spare inputs on their group's {tie.split('_')[0]}")

    # Outputs open: no net, or a net that nothing else touches
    faults = []
    open_outputs = 0
    for name in sorted(free):
        cell, pins = cells[name]
        if cell == tie:
            continue
        for pin, direction in sorted(directions[cell].items()):
            if direction != "OUTPUT":
                continue
            net = pins.get(pin, "")
            others = [load for load in loads.get(net, [])] + [d for d in drivers.get(net, []) if d != (name, pin)]
            if net and others:
                faults.append(f"{name}/{pin}: drives {net}, with {len(others)} other pins such as "
                              f"{others[0][0]}/{others[0][1]}")
            else:
                open_outputs += 1
    verdict("outputs_open", faults, f"{open_outputs} spare outputs unconnected")

    # No spare on a scan chain
    faults = [f"{name}: on {chains[name]}" for name in sorted(set(chains) & (set(spares) | netlist_spares))]
    flops = sum(1 for name in netlist_spares if cells[name][0].startswith("SDF"))
    verdict("scan", faults, f"{flops} spare scan flops against the {len(set(chains.values()))} chains of {args.chains}")

    print(f"spare check: {len(failures)} failed")
    return 1 if failures else 0


# =============================================================================
# Planted faults
# =============================================================================

def plant(args):
    settings = read_settings(args.settings, args.used)
    prefix = settings["prefix"]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist = open(args.netlist).read()
    chains = open(args.chains).read()
    rows = open(args.list).read()

    def cell_span(name):
        start = netlist.index(f" {name} ")
        return start, netlist.index(";", start)

    flops = sorted(set(re.findall(r"\b(" + re.escape(prefix) + r"g\d+_sdfhx1_\d+)\b", netlist)))
    gates = sorted(set(re.findall(r"\b(" + re.escape(prefix) + r"g\d+_nand2x1_\d+)\b", netlist)))
    if not flops or not gates:
        sys.exit("no spare flop or NAND to plant a fault on")

    if args.fault == "chain":
        # The first spare flop put on core chain 0 after its first flop: the
        # first flop's QN net drives its scan input, and it is listed.
        first = plain(next(line.split(None, 2)[2] for line in chains.splitlines() if line.startswith("core 0 ")))
        escaped = "\\" + first if not re.fullmatch(r"\w+", first) else first
        start = netlist.index(f" {escaped} ")
        qn = re.search(r"\.QN\(\s*(\\\S+\s|[^()\s]*)\s*\)", netlist[start:netlist.index(";", start)]).group(1).strip()
        start, end = cell_span(flops[0])
        cell = re.sub(r"\.SI\(\s*[^()\s]*\s*\)", f".SI({qn} )", netlist[start:end], count=1)
        netlist = netlist[:start] + cell + netlist[end:]
        chains += f"core 0 {flops[0]}\n"
        detail = f"{flops[0]} on core chain 0, its SI on {qn}"
    elif args.fault == "output":
        # The first spare NAND drives the net of a functional input pin
        target = re.search(r"\.D\(([^()\s]+)\)", netlist).group(1)
        start, end = cell_span(gates[0])
        cell = netlist[start:end]
        if re.search(r"\.Y\(", cell):
            cell = re.sub(r"\.Y\(\s*[^()\s]*\s*\)", f".Y({target})", cell, count=1)
        else:
            close = cell.rindex(")")
            cell = cell[:close] + f",\n    .Y({target})" + cell[close:]
        netlist = netlist[:start] + cell + netlist[end:]
        detail = f"{gates[0]}/Y on {target}"
    else:
        # The list loses the row of the first spare flop
        lines = rows.splitlines(keepends=True)
        rows = "".join(line for line in lines if not line.startswith(flops[0] + ","))
        detail = f"row of {flops[0]} taken out of the list"

    (out / "karst_scr.v").write_text(netlist)
    (out / "chains.txt").write_text(chains)
    (out / "spare_cells.csv").write_text(rows)
    print(f"planted {args.fault}: {detail}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--used", help="file of the spare cells that a metal change used")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("list", help="CSV list of the spare cells of a DEF")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=write_list)

    command = commands.add_parser("check", help="the list, the DEF, the netlist and the chains")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--list", required=True)
    command.set_defaults(run=check)

    command = commands.add_parser("plant", help="copies of the netlist, chains and list with one fault")
    command.add_argument("--fault", required=True, choices=["chain", "output", "list"])
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--list", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=plant)

    args = parser.parse_args()
    sys.exit(args.run(args))


if __name__ == "__main__":
    main()
