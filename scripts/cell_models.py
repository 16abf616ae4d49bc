#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_models.py : kit cell models for a netlist's threshold flavours
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.S | re.M)
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive\b", re.S | re.M)
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="cells modelled by the project")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # kit text
    modules = {}
    primitives = {}
    for path in sorted(pathlib.Path(args.kit).glob("asap7sc7p5t_*.v")):
        text = path.read_text()
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group(0))
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))

    # cells of the netlist
    used = sorted(set(CELL.findall(pathlib.Path(args.netlist).read_text())))
    missing = [f"{base}_ASAP7_75t_{flavour}" for base, flavour in used if base not in modules]
    missing = [name for name in missing if name not in args.skip]
    if missing:
        sys.exit("no kit model for: " + " ".join(missing))

    # The kit models only its RVT cells. The LVT and SLVT cells have the same
    # function, so they get the RVT text under their own name. The primitives
    # of the sequential cells are written once.
    with open(args.out, "w") as out:
        out.write("`timescale 1ns/1ps\n\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        for base, flavour in used:
            name = f"{base}_ASAP7_75t_{flavour}"
            if name in args.skip:
                continue
            text = modules[base]
            out.write(text.replace(f"{base}_ASAP7_75t_R", name, 1) + "\n\n")
    print(f"{len(used)} cell types, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
