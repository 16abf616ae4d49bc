#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_rename.py : used spare flops renamed to their registers
# -----------------------------------------------------------------------------

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--new", required=True, help="the synthesized netlist of the new RTL")
    parser.add_argument("netlist")
    parser.add_argument("out")
    arguments = parser.parse_args()

    patch = json.load(open(arguments.patch))
    spares = json.load(open(arguments.spares))
    cells = {cell["name"]: cell for cell in patch["cells"]}
    instances = {register["name"]: register["instance"] for register in patch["registers"]}
    text = open(arguments.netlist).read()

    # A spare flop that carries a register takes the register's name in the
    # new netlist, so that the equivalence jobs pair the two.
    for spare, entry in sorted(spares.items()):
        register = cells[entry["patch_cell"]].get("register")
        if register is None:
            continue
        pattern = r"(^\s*\w+\s+)" + re.escape(spare) + r"(\s*\()"
        text, count = re.subn(pattern, lambda match: match.group(1) + "\\" + instances[register] + " " + match.group(2),
                              text, flags=re.M)
        if count != 1:
            sys.exit("spare flop %s is declared %d times in %s" % (spare, count, arguments.netlist))
        print("%s -> %s" % (spare, instances[register]))
    # A register whose reset or enable the change altered keeps its cell,
    # but synthesis of the new RTL names it with another suffix.
    new_names = {}
    for match in re.finditer(r"^\s*\w+\s+\\([^\s$]\S*?)\$(_\w*DFF\w*_)\s*\(", open(arguments.new).read(), flags=re.M):
        new_names[match.group(1)] = match.group(1) + "$" + match.group(2)

    def rename(match):
        name = match.group(2) + "$" + match.group(3)
        wanted = new_names.get(match.group(2), name)
        if wanted != name:
            print("%s -> %s" % (name, wanted))
        return match.group(1) + "\\" + wanted + match.group(4)

    text = re.sub(r"(^\s*\w+\s+)\\([^\s$]\S*?)\$(_\w*DFF\w*_)(\s*\()", rename, text, flags=re.M)
    open(arguments.out, "w").write(text)


if __name__ == "__main__":
    main()
