#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_map.py : patch cells onto free spare cells, as layout edits
# -----------------------------------------------------------------------------

import argparse
import json
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import eco_netlist as eco

COPY_SLACK_PS = 60.0

# Logic kinds of the patch and the spare cells that carry them: pin map from
# the spare's pins to the patch cell's, None where the tie stays
CHOICES = {
    "and2": [("OA21x2", {"A1": "B", "A2": "B", "B": "A"}), ("AO21x1", {"A1": "A", "A2": "B", "B": None})],
    "or2": [("AO21x1", {"A1": "B", "A2": "B", "B": "A"})],
}


# =============================================================================
# Inputs
# =============================================================================

def read_components(path):
    """Placed cells of a DEF: name to master and lower left corner in microns."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        name = match.group(1).replace("\\", "")
        places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def read_prefix(settings):
    script = "source %s\nputs $spare_prefix\n" % settings
    return subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout.split()[0]


def kind_of(master):
    return master.rsplit("_ASAP7", 1)[0]


# =============================================================================
# Placement of the patch cells
# =============================================================================

def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--slack")
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", help="join the first input of the patch cell of this role to another net")
    arguments = parser.parse_args()

    with open(arguments.patch) as handle:
        patch = json.load(handle)
    places = read_components(arguments.def_file)
    prefix = read_prefix(arguments.settings)
    netlist = eco.Netlist(arguments.base)
    drivers = {}
    loads = {}
    for name, pins in netlist.instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "GCLK", "L", "H") or pin.split("[")[0].endswith("_out"):
                drivers[net] = name
            else:
                loads.setdefault(net, []).append((name, pin))

    def place_of(name):
        entry = places.get(name)
        return (entry[1], entry[2]) if entry else None

    # Spare cells free for the patch, by kind
    free = {}
    for name, (master, x, y) in sorted(places.items()):
        if name.startswith(prefix) and "_tie_" not in name:
            free.setdefault(kind_of(master), []).append((name, (x, y)))

    cells = patch["cells"]
    cuts = {cut["join"]: cut for cut in patch["cuts"]}

    # Fixed points: base nets at their drivers, joined pins at their cells
    def anchor(reference):
        if reference.startswith("base:"):
            driver = drivers.get(reference[5:])
            return place_of(driver) if driver else None
        return None

    consumers = {}
    for cell in cells:
        for pin, reference in cell["pins"].items():
            if pin not in ("Y", "QN"):
                consumers.setdefault(reference, []).append(cell["name"])
    positions = {}
    for _ in range(30):
        for cell in cells:
            points = []
            for pin, reference in cell["pins"].items():
                if reference.startswith("clock:") or reference.startswith("1'b"):
                    continue
                if pin in ("Y", "QN"):
                    if reference in cuts:
                        joined = place_of(cuts[reference]["pin"].rsplit("/", 1)[0])
                        points.extend([joined] * 3)
                    for user in consumers.get(reference, []):
                        if user in positions:
                            points.append(positions[user])
                else:
                    point = anchor(reference)
                    if point:
                        points.append(point)
                    else:
                        producer = next((other["name"] for other in cells
                                         if reference in (other["pins"].get("Y"), other["pins"].get("QN"))), None)
                        if producer in positions:
                            points.append(positions[producer])
            points = [point for point in points if point]
            if points:
                positions[cell["name"]] = (sum(point[0] for point in points) / len(points),
                                           sum(point[1] for point in points) / len(points))

    # Nearest free spare of a kind that can carry each cell, flops first
    used = {}
    order = sorted(cells, key=lambda cell: (cell["kind"] != "SDFHx1", cell["name"]))
    for cell in order:
        choices = CHOICES.get(cell["kind"], [(cell["kind"], {pin: pin for pin in cell["pins"] if pin not in ("Y", "QN")})])
        target = positions.get(cell["name"])
        if target is None:
            raise SystemExit("no place for %s" % cell["name"])
        best = None
        for kind, pin_map in choices:
            for index, (name, point) in enumerate(free.get(kind, [])):
                if name in used:
                    continue
                cost = distance(point, target)
                if best is None or cost < best[0]:
                    best = (cost, name, point, kind, pin_map)
        if best is None:
            raise SystemExit("no free spare for %s (%s)" % (cell["name"], cell["kind"]))
        cost, name, point, kind, pin_map = best
        used[name] = {"cell": cell, "kind": kind, "pin_map": pin_map, "place": point, "distance_um": round(cost, 1)}

    # Clock of each spare flop: the leaf of its domain nearest to it
    leaves = {}
    for name, pins in netlist.instances.items():
        clock = pins.get("CLK")
        if clock and clock.startswith("clknet_leaf") and name in places and not name.startswith(prefix) \
                and kind_of(places[name][0]).startswith(("DFF", "SDF")):
            leaves.setdefault(clock.rsplit("_clk_", 1)[-1], []).append((place_of(name), clock))

    # Slack of each base net at its driver
    net_slack = {}
    if arguments.slack:
        with open(arguments.slack) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 4 and fields[0].rsplit("/", 1)[-1] in ("Y", "QN", "Q", "L", "H"):
                    name, pin = fields[0].rsplit("/", 1)
                    net = netlist.instances.get(name, {}).get(pin)
                    if net:
                        net_slack[net] = float(fields[1])

    def copy_of(net, place):
        """The copy of a net that a spare at place reads: near, with slack, not a register's own output."""
        copies = patch["equivalents"].get(net, [net])

        def rank(copy):
            driver = drivers.get(copy)
            master = places.get(driver, ("",))[0] if driver else ""
            weak = kind_of(master).startswith(("DFF", "SDF", "ICG")) or net_slack.get(copy, 0.0) < COPY_SLACK_PS
            point = place_of(driver) if driver else None
            return (weak, distance(point, place) if point else 1e9)

        return min(copies, key=rank)

    # Edits
    net_names = {}
    current_place = [None]

    def net_of(reference):
        if reference.startswith("base:"):
            if current_place[0] is not None:
                return copy_of(reference[5:], current_place[0])
            return reference[5:]
        if reference not in net_names:
            net_names[reference] = "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", reference[4:])
        return net_names[reference]

    edits = ["# Generated by scripts/eco_map.py from %s; do not edit." % os.path.basename(arguments.patch)]
    table = []
    joined = {}
    for name, entry in sorted(used.items()):
        cell = entry["cell"]
        current_place[0] = entry["place"]
        pins = {}
        for pin, source in entry["pin_map"].items():
            if source is None:
                continue
            reference = cell["pins"][source]
            if reference == "1'b0":
                continue
            if reference.startswith("clock:"):
                domain = reference[6:].replace("clk_", "")
                nearest = min(leaves[domain if domain in leaves else "core"], key=lambda leaf: distance(leaf[0], entry["place"]))
                pins[pin] = nearest[1]
                entry["clock_leaf"] = nearest[1]
                continue
            pins[pin] = net_of(reference)
        current_place[0] = None
        output_pin = "QN" if entry["kind"] == "SDFHx1" else "Y"
        output = cell["pins"]["QN" if cell["kind"] == "SDFHx1" else "Y"]
        pins[output_pin] = net_of(output)
        joined[name] = pins
        table.append((name, entry["kind"], cell["name"], cell["role"], entry["distance_um"],
                      " ".join("%s=%s" % item for item in sorted(pins.items()))))
    if arguments.fault:
        name = next(spare for spare, entry in sorted(used.items()) if entry["cell"]["role"] == arguments.fault)
        pin = sorted(pin for pin in joined[name] if pin not in ("Y", "QN", "CLK"))[0]
        others = sorted(net for net in drivers if not net.startswith(prefix) and net != joined[name][pin]
                        and net.startswith("_"))
        joined[name][pin] = others[len(others) // 2]
        edits.append("# planted fault: %s/%s on %s" % (name, pin, joined[name][pin]))

    edits.append("eco_begin")
    for net in sorted(set(net_names.values())):
        edits.append("eco_net %s" % net)
    for name, pins in sorted(joined.items()):
        for pin, net in sorted(pins.items()):
            edits.append("eco_connect %s %s %s" % (name, pin, net))
    for cut in patch["cuts"]:
        instance, pin = cut["pin"].rsplit("/", 1)
        edits.append("eco_connect {%s} %s %s" % (instance, pin, net_of(cut["join"])))
    edits.append("eco_end")

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "edits.tcl"), "w") as handle:
        handle.write("\n".join(edits) + "\n")
    with open(os.path.join(arguments.out, "spares.json"), "w") as handle:
        json.dump({name: {"kind": entry["kind"], "patch_cell": entry["cell"]["name"], "role": entry["cell"]["role"],
                          "place_um": entry["place"], "distance_um": entry["distance_um"],
                          "clock_leaf": entry.get("clock_leaf"), "pins": joined[name]}
                   for name, entry in sorted(used.items())}, handle, indent=1, sort_keys=True)
    with open(os.path.join(arguments.out, "spares_used.txt"), "w") as handle:
        handle.write("\n".join(sorted(used)) + "\n")
    with open(os.path.join(arguments.out, "spares.txt"), "w") as handle:
        handle.write("# Generated by scripts/eco_map.py; do not edit.\n")
        handle.write("%-22s %-8s %-9s %-28s %8s  %s\n" % ("spare", "kind", "patch", "role", "dist_um", "pins"))
        for row in table:
            handle.write("%-22s %-8s %-9s %-28s %8.1f  %s\n" % row)
    kinds = {}
    for entry in used.values():
        kinds[entry["kind"]] = kinds.get(entry["kind"], 0) + 1
    print("spares used: %d (%s), in %d groups" % (len(used), ", ".join("%s %d" % item for item in sorted(kinds.items())),
                                                len({name.rsplit("_", 2)[0] for name in used})))


if __name__ == "__main__":
    main()
