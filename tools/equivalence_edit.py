#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# equivalence_edit.py : netlist edits for the equivalence jobs
# ----------------------------------------------------------------------------

import argparse
import re
import sys

CELL = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+(?:\s+\[\d+\])?|[^()\s]+)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fake)")
NAND_TWIN = {"NAND2": "AND2x2", "NAND3": "AND3x1", "NAND4": "AND4x1", "NAND5": "AND5x1"}
STAGE_REGISTER = re.compile(r"^\s*\\\$(dff|dffe|adff)\s+#\((.*?)\)\s+(\S+)\s+\((.*)\);\s*$")


def read_cells(text):
    cells = []
    for match in CELL.finditer(text):
        _, master, name, body = match.groups()
        if master == "module":
            continue
        cells.append({"master": master, "name": name.lstrip("\\").strip(),
                      "pins": dict(PIN.findall(body)), "span": match.span()})
    return cells


def spaced(net):
    # An escaped name ends at white space
    return net + " " if net.startswith("\\") else net


def plain_name(net):
    # \u_resp.head_q [3] and u_resp.head_q[3] both become u_resp.head_q[3]
    if net.startswith("\\"):
        body, _, index = net[1:].partition(" ")
        return body + index.strip()
    return net


# =============================================================================
# Scan outputs into wires
# =============================================================================

def remove_ports(text, ports, source):
    header_end = text.index(");")
    header = text[:header_end]
    for port in ports:
        header, count = re.subn(r",\s*" + re.escape(port) + r"\b|\b" + re.escape(port) + r"\s*,", "", header, count=1)
        if count != 1:
            sys.exit(f"port {port} not in the header of {source}")
    text = header + text[header_end:]
    for port in ports:
        pattern = r"^(\s*)output(\s*\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;"
        wire = r"^\s*wire(\s*\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;"
        replacement = "" if re.search(wire, text, flags=re.M) else r"\1wire\2 " + port + ";"
        text, count = re.subn(pattern, replacement, text, flags=re.M)
        if count != 1:
            sys.exit(f"port {port} not declared in {source}")
    return text


# =============================================================================
# Stage reference with the netlist's flip-flops
# =============================================================================

def read_ladder(path):
    record = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 6 and fields[1] == "kept":
            record[fields[0]] = (fields[2], fields[3], fields[4])
    return record


def pair_stage(stage, record, netlist_cells):
    masters = {cell["name"]: cell["master"] for cell in netlist_cells}
    used = set()
    lines = []
    for number, line in enumerate(stage.splitlines()):
        match = STAGE_REGISTER.match(line)
        if not match:
            lines.append(line)
            continue
        kind, parameters, _, body = match.groups()
        parameters = dict(re.findall(r"\.(\w+)\(([^)]*)\)", parameters))
        pins = {pin: spaced(net) for pin, net in PIN.findall(body)}
        if parameters.get("WIDTH") != "32'd1" or parameters.get("CLK_POLARITY") != "1'h1":
            sys.exit(f"stage line {number + 1}: only one-bit registers on a rising edge are paired")
        source = plain_name(pins["Q"])
        if source not in record:
            sys.exit(f"stage register {source} is not kept in the register record")
        instance, pin, polarity = record[source]
        if (pin, polarity) != ("QN", "inverted"):
            sys.exit(f"{source}: pin {pin} {polarity} is not handled")
        master = masters.get(instance)
        if master is None:
            sys.exit(f"{source}: no instance {instance} in the netlist")
        if source in used:
            sys.exit(f"{source}: twice in the stage")
        used.add(source)

        qn = f"_pair_qn_{len(used)}_"
        data = pins["D"]
        lines.append(f"  wire {qn};")
        if kind == "dffe":
            data = f"_pair_d_{len(used)}_"
            enable = pins["EN"] if parameters.get("EN_POLARITY") == "1'h1" else f"~{pins['EN']}"
            lines.append(f"  wire {data};")
            lines.append(f"  assign {data} = {enable} ? {pins['D']} : {pins['Q']};")
        connections = [f".CLK({pins['CLK']})", f".D({data})", f".QN({qn})"]

        # The flop takes the kind of its netlist cell, with scan held off
        # and a clear or preset where the stage has an asynchronous one.
        if kind == "adff" and master.startswith("DFFASRHQN"):
            reset = pins["ARST"] if parameters["ARST_POLARITY"] == "1'h0" else f"~{pins['ARST']}"
            if parameters["ARST_VALUE"] == "1'h0":
                connections += [f".RESETN({reset})", ".SETN(1'b1)"]
            else:
                connections += [".RESETN(1'b1)", f".SETN({reset})"]
        elif kind != "adff" and master.startswith("SDFH"):
            connections += [".SE(1'b0)", ".SI(1'b0)"]
        elif kind == "adff" or not master.startswith("DFFHQN"):
            sys.exit(f"{source}: {master} does not fit a stage register of kind {kind}")
        lines.append(f"  {master} \\{instance} ({', '.join(connections)});")
        lines.append(f"  assign {pins['Q']} = ~{qn};")

    missing = sorted(set(record) - used)
    if missing:
        sys.exit(f"{len(missing)} kept registers are not in the stage, such as {missing[0]}")
    return "\n".join(lines) + "\n"


# =============================================================================
# Planted faults
# =============================================================================

def nand_to_and(text, cells, prefix):
    # The NAND nearest to the registers of prefix, by depth and then by name
    driver = {}
    for cell in cells:
        for pin, net in cell["pins"].items():
            if pin in OUTPUT_PINS:
                driver[net] = cell
    roots = [cell for cell in cells
             if SEQUENTIAL.match(cell["master"]) and cell["name"].startswith(prefix)]
    if not roots:
        sys.exit(f"no register named {prefix}*")
    frontier = [net for cell in roots for pin, net in cell["pins"].items()
                if pin not in OUTPUT_PINS and pin not in ("CLK", "SE", "SI")]
    seen = set()
    depth = 0
    while frontier:
        depth += 1
        level = []
        for net in frontier:
            cell = driver.get(net)
            if cell is None or cell["name"] in seen or SEQUENTIAL.match(cell["master"]):
                continue
            seen.add(cell["name"])
            level.append(cell)
        nands = sorted((cell for cell in level if cell["master"].startswith("NAND")),
                       key=lambda cell: cell["name"])
        if nands:
            target = nands[0]
            base, flavour = target["master"].split("_", 1)
            twin = NAND_TWIN[base.split("x")[0]] + "_" + flavour
            start, end = target["span"]
            cell_text = text[start:end].replace(target["master"], twin, 1)
            print(f"{target['name']}: {target['master']} -> {twin}, depth {depth} below {prefix}*")
            return text[:start] + cell_text + text[end:]
        frontier = [net for cell in level for pin, net in cell["pins"].items()
                    if pin not in OUTPUT_PINS]
    sys.exit(f"no NAND in the fan-in of {prefix}*")


def scan_enable_high(text, cells, register):
    matches = [cell for cell in cells
               if cell["name"].startswith(register + "$") and "SE" in cell["pins"]]
    if len(matches) != 1:
        sys.exit(f"{len(matches)} scan flops named {register}")
    target = matches[0]
    if target["pins"]["SI"] == target["pins"]["D"]:
        sys.exit(f"{target['name']}: SI and D share a net, so the fault would not show")
    start, end = target["span"]
    cell_text, count = re.subn(r"\.SE\(\s*(\\\S+|[^()\s]+)\s*\)", ".SE(1'b1)", text[start:end])
    if count != 1:
        sys.exit(f"{target['name']}: no single SE pin")
    print(f"{target['name']}: SE {target['pins']['SE']} -> 1'b1, SI {target['pins']['SI']}")
    return text[:start] + cell_text + text[end:]


# =============================================================================
# Commands
# =============================================================================

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
ports = commands.add_parser("ports", help="scan outputs into wires")
ports.add_argument("netlist")
ports.add_argument("target")
ports.add_argument("ports", nargs="*")
pair = commands.add_parser("pair", help="stage reference with the netlist's flip-flops")
pair.add_argument("stage")
pair.add_argument("ladder")
pair.add_argument("netlist")
pair.add_argument("target")
nand = commands.add_parser("nand", help="a NAND below registers made an AND")
nand.add_argument("netlist")
nand.add_argument("target")
nand.add_argument("--at", required=True, help="prefix of the register names")
scan = commands.add_parser("scan-enable", help="SE of one scan flop tied high")
scan.add_argument("netlist")
scan.add_argument("target")
scan.add_argument("--at", required=True, help="register name")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
if arguments.command == "ports":
    text = remove_ports(text, arguments.ports, arguments.netlist)
    open(arguments.target, "w").write(text)
elif arguments.command == "pair":
    stage = open(arguments.stage).read()
    result = pair_stage(stage, read_ladder(arguments.ladder), read_cells(text))
    open(arguments.target, "w").write(result)
elif arguments.command == "nand":
    open(arguments.target, "w").write(nand_to_and(text, read_cells(text), arguments.at))
else:
    open(arguments.target, "w").write(scan_enable_high(text, read_cells(text), arguments.at))
