#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py : expected scan chains of a netlist, and a broken copy
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    cells = {}
    pins = {}
    drivers = {}
    text = open(path).read()
    body = text[text.index(");") + 2:]
    for statement in body.split(";"):
        match = ASSIGN.match(statement)
        if match:
            drivers[plain(match.group(1))] = ("assign", plain(match.group(2)))
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "module", "inout"):
            continue
        name = plain(match.group(2))
        cells[name] = match.group(1)
        connections = {pin: plain(net) for pin, net in PIN.findall(match.group(3))}
        pins[name] = connections
        for pin in ("Y", "QN"):
            if pin in connections:
                drivers[connections[pin]] = (name, pin)
    return cells, pins, drivers


def read_chains(path):
    chains = defaultdict(list)
    for line in open(path):
        fields = line.split(None, 2)
        if len(fields) == 3:
            chains[(fields[0], int(fields[1]))].append(plain(fields[2]))
    return chains


# Walk back from a net through buffers and inverters to the cell or port that
# drives it.
def trace_back(net, cells, pins, drivers):
    inverters = 0
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return net, inverters
        name, pin = driver
        if name == "assign":
            net = pin
            continue
        cell = cells[name]
        if re.match(r"(BUF|HB)", cell):
            net = pins[name]["A"]
        elif re.match(r"(INV|CKINV)", cell):
            inverters += 1
            net = pins[name]["A"]
        else:
            return name, inverters
    return net, inverters


# The check fails on a register with an asynchronous set or clear on a chain,
# on a spare flop on a chain, or on a listed member that is not a scan flop. A
# stitch that differs from the list is only counted, because the shift
# simulation judges it. Spare flops are scan flops with every input tied and
# their output open: they are never stitched, and are counted apart.
def expect(args):
    cells, pins, drivers = read_netlist(args.netlist)
    chains = read_chains(args.chains)
    listed = {member for members in chains.values() for member in members}
    errors = []

    # registers that must stay off the chains
    asynchronous = sorted(name for name, cell in cells.items() if re.match(r"DFFAS", cell))
    for name in asynchronous:
        if name in listed:
            errors.append(f"register with asynchronous reset on a chain: {name}")
    spares = sorted(name for name, cell in cells.items()
                    if cell.startswith("SDF") and name.startswith(args.spare_prefix))
    for name in spares:
        if name in listed:
            errors.append(f"spare flop on a chain: {name}")
    unchained = sorted(name for name, cell in cells.items()
                       if cell.startswith("SDF") and name not in listed and not name.startswith(args.spare_prefix))

    # expected length and inversion
    plusargs = []
    lines = []
    for (prefix, chain), members in sorted(chains.items()):
        breaks = 0
        inverters = 0
        previous = f"scan_in_{prefix}[{chain}]"
        for member in members:
            if member not in cells:
                errors.append(f"{prefix} chain {chain}: {member} is not in the netlist")
                previous = None
                continue
            if not cells[member].startswith("SDF"):
                errors.append(f"{prefix} chain {chain}: {member} is a {cells[member]}, not a scan flop")
            source, count = trace_back(pins[member].get("SI", ""), cells, pins, drivers)
            inverters += count
            if source != previous:
                breaks += 1
            previous = member
        source, count = trace_back(f"scan_out_{prefix}[{chain}]", cells, pins, drivers)
        inverters += count
        if source != previous:
            breaks += 1

        # every scan flop inverts, because it has only QN
        invert = (len(members) + inverters) % 2
        plusargs.append(f"+length_{prefix}{chain}={len(members)}")
        plusargs.append(f"+invert_{prefix}{chain}={invert}")
        lines.append(f"{prefix:<5} {chain:>5} {len(members):>7} {inverters:>9} {invert:>6} {breaks:>6}")

    with open(args.out, "w") as out:
        out.write("\n".join(plusargs) + "\n")

    print("Chains expected from the stitch list, with the netlist's stitch wiring")
    print(f"{'side':<5} {'chain':>5} {'length':>7} {'inverters':>9} {'invert':>6} {'breaks':>6}")
    print("\n".join(lines))
    print(f"scan flops off the chains               {len(unchained):>6}")
    print(f"spare scan flops, never stitched        {len(spares):>6} (on the chains: "
          f"{sum(name in listed for name in spares)})")
    print(f"registers with asynchronous reset       {len(asynchronous):>6} (off the chains: "
          f"{sum(name not in listed for name in asynchronous)})")
    for name in asynchronous:
        print(f"  {cells[name]:<26} {name}")
    for error in errors:
        print(f"FAIL {error}")
    return 1 if errors else 0


def swap(args):
    chains = read_chains(args.chains)
    members = chains[(args.side, args.chain)]
    first, second = (members[index] for index in args.positions)
    text = open(args.netlist).read()

    # Each instance is one statement, so its scan input is found after its name.
    def locate(name):
        escaped = "\\" + name + " " if not re.fullmatch(r"\w+", name) else name + " "
        start = text.index(" " + escaped) + 1
        end = text.index(";", start)
        match = re.search(r"\.SI\(\s*(\\\S+\s|[^()\s]*)\s*\)", text[start:end])
        return start + match.start(1), start + match.end(1), match.group(1)

    one = locate(first)
    two = locate(second)
    low, high = sorted([one, two])
    text = text[:low[0]] + high[2] + text[low[1]:high[0]] + low[2] + text[high[1]:]
    with open(args.out, "w") as out:
        out.write(text)
    print(f"{args.side} chain {args.chain}: scan inputs of positions {args.positions[0]} and "
          f"{args.positions[1]} exchanged ({first}, {second})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("expect", help="expected length and inversion of every chain")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--out", required=True, help="plusargs file for the testbench")
    command.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells")
    command.set_defaults(run=expect)

    command = commands.add_parser("swap", help="exchange the scan inputs of two flops of one chain")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--side", required=True, choices=["core", "mc"])
    command.add_argument("--chain", required=True, type=int)
    command.add_argument("--positions", required=True, type=int, nargs=2)
    command.add_argument("--out", required=True)
    command.set_defaults(run=swap)

    args = parser.parse_args()
    sys.exit(args.run(args))


if __name__ == "__main__":
    main()
