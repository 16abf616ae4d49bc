#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_patch.py : functional patch of a netlist change, by cones
# -----------------------------------------------------------------------------

import argparse
import itertools
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import eco_netlist as eco

GATE_DELAY_PS = 70.0
MARGIN_PS = 20.0




# =============================================================================
# Cones
# =============================================================================

def fanout_order(model, nets):
    """Cells reached from the nets, in the model's topological order."""
    reached = set()
    frontier = list(nets)
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for name, pin in model.loads.get(net, []):
            if name in reached or name not in model._comb_set:
                continue
            reached.add(name)
            for output in model.library.cells[model.netlist.masters[name]]["outputs"]:
                out_net = model.netlist.instances[name].get(output)
                if out_net and out_net not in seen:
                    seen.add(out_net)
                    frontier.append(out_net)
    return [name for name in model.order if name in reached]


def fanin_cells(model, nets):
    cells = set()
    frontier = list(nets)
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        driver = model.driver.get(net)
        if not driver or driver[0] not in model._comb_set or driver[0] in cells:
            continue
        cells.add(driver[0])
        for pin in model.library.cells[model.netlist.masters[driver[0]]]["inputs"]:
            in_net = model.netlist.instances[driver[0]].get(pin)
            if in_net and in_net not in seen:
                seen.add(in_net)
                frontier.append(in_net)
    return cells


def endpoint_words(model, values, points, override=None):
    return {key: model.pin_value(values, point, override) for key, point in points.items()}


# =============================================================================
# Reach of each pin
# =============================================================================

class Reach:
    """Which changed endpoints each net and pin reaches, and whether any other."""

    def __init__(self, model, points, changed):
        self.model = model
        self.index = {key: position for position, key in enumerate(changed)}
        self.point_key = {}
        for key, point in points.items():
            if point[0] == "=port":
                self.point_key[("=port", point[1])] = key
            else:
                self.point_key[point] = key
        self.net_bits = {}
        self.net_other = {}
        instances = model.netlist.instances
        masters = model.netlist.masters
        for name in reversed(model.order):
            for output in model.library.cells[masters[name]]["outputs"]:
                net = instances[name].get(output)
                if net is not None:
                    self._net(net)
        for net in list(model.loads):
            if net not in self.net_bits:
                self._net(net)

    def pin(self, name, pin):
        key = self.point_key.get((name, pin))
        if key is not None:
            return (1 << self.index[key], False) if key in self.index else (0, True)
        if name not in self.model._comb_set:
            return 0, False
        bits, other = 0, False
        for output in self.model.library.cells[self.model.netlist.masters[name]]["outputs"]:
            net = self.model.netlist.instances[name].get(output)
            if net is None:
                continue
            bits |= self.net_bits.get(net, 0)
            other = other or self.net_other.get(net, False)
        return bits, other

    def _net(self, net):
        bits, other = 0, False
        for name, pin in self.model.loads.get(net, []):
            pin_bits, pin_other = self.pin(name, pin)
            bits |= pin_bits
            other = other or pin_other
        key = self.point_key.get(("=port", net))
        if key is not None:
            if key in self.index:
                bits |= 1 << self.index[key]
            else:
                other = True
        self.net_bits[net] = bits
        self.net_other[net] = other


# =============================================================================
# Forced simulation
# =============================================================================

class Forcer:
    def __init__(self, model, values, points):
        self.model = model
        self.values = values
        self.points = points
        self.position = {name: index for index, name in enumerate(model.order)}
        self.cones = {}

    def cone(self, name):
        if name not in self.cones:
            cells = fanout_order(self.model, [self.model.netlist.instances[name][pin]
                                              for pin in self.model.library.cells[self.model.netlist.masters[name]]["outputs"]
                                              if pin in self.model.netlist.instances[name]])
            if name in self.model._comb_set:
                cells = [name] + [cell for cell in cells if cell != name]
            self.cones[name] = cells
        return self.cones[name]

    def overlay(self, override):
        """Net values changed by forcing pins, over the current values."""
        names = set()
        for name, _ in override:
            if name in self.model._comb_set:
                names.update(self.cone(name))
        order = sorted(names, key=self.position.__getitem__)
        layer = ChainValues(self.values)
        self.model.propagate(layer, order, override)
        return layer.changes

    def endpoint(self, key, changes, override):
        point = self.points[key]
        if point in override:
            return override[point]
        if point[0] == "=port":
            return changes.get(point[1], self.values.get(point[1], 0))
        net = self.model.netlist.instances[point[0]].get(point[1], "1'b0")
        return changes.get(net, self.values.get(net, 0))


class ChainValues(dict):
    """Writes go to a layer of changes, reads fall back to the base values."""

    def __init__(self, base):
        super().__init__()
        self.base = base
        self.changes = self

    def get(self, key, default=None):
        if dict.__contains__(self, key):
            return dict.__getitem__(self, key)
        return self.base.get(key, default)


def wrong_bits(words, targets, keys):
    return sum((words[key] ^ targets[key]).bit_count() for key in keys)


# =============================================================================
# Patch search
# =============================================================================

def pin_net(model, name, pin):
    return model.netlist.instances[name].get(pin)


def timing_score(slack, name, pin, signal_arrival):
    entry = slack.get("%s/%s" % (name, pin))
    if entry is None:
        return -1e9
    pin_slack, arrival, required = entry
    return min(pin_slack - GATE_DELAY_PS, required - signal_arrival - GATE_DELAY_PS)


def search_register_gates(model, values, points, targets, changed, reach, signals, slack, log, protected):
    """Gates that join a new register into existing pins, found by forcing.

    Endpoints in protected do not depend on the new registers, so no join
    may change them."""
    forcer = Forcer(model, values, points)
    current = {key: model.pin_value(values, points[key]) for key in changed}
    fixes = []
    candidates = []
    for net, loads in model.loads.items():
        for name, pin in loads:
            bits, other = reach.pin(name, pin)
            if bits and not other:
                candidates.append((name, pin))
    candidates.sort()
    log.append("register gate candidates: %d pins" % len(candidates))
    override = {}
    while True:
        total = wrong_bits(current, targets, changed)
        if total == 0:
            break
        best = None
        for name, pin in candidates:
            if (name, pin) in override:
                continue
            bits, _ = reach.pin(name, pin)
            keys = [key for key in changed if bits >> reach.index[key] & 1]
            base_word = model.pin_value(values, (name, pin))
            for register, (word, arrival) in sorted(signals.items()):
                for operation in ("and", "or"):
                    forced = base_word & word if operation == "and" else base_word | (eco.MASK ^ word)
                    trial = dict(override)
                    trial[(name, pin)] = forced
                    changes = forcer.overlay(trial)
                    before = wrong_bits(current, targets, keys)
                    after_words = {key: forcer.endpoint(key, changes, trial) for key in keys}
                    after = wrong_bits(after_words, targets, keys)
                    broken = any((current[key] == targets[key] or key in protected) and after_words[key] != current[key]
                                 for key in keys)
                    if after >= before or broken:
                        continue
                    score = timing_score(slack, name, pin, arrival)
                    fixed = sum(1 for key in keys if after_words[key] == targets[key])
                    rank = (score >= MARGIN_PS, fixed, before - after, score)
                    if best is None or rank > best[0]:
                        best = (rank, name, pin, register, operation, forced)
        if best is None:
            break
        rank, name, pin, register, operation, forced = best
        override[(name, pin)] = forced
        changes = forcer.overlay(override)
        for key in changed:
            current[key] = forcer.endpoint(key, changes, override)
        fixes.append({"pin": "%s/%s" % (name, pin), "net": pin_net(model, name, pin), "operation": operation,
                      "register": register, "score_ps": round(rank[3], 1)})
        log.append("register gate: %s %s/%s with %s, %d wrong bits left, timing score %.1f ps"
                   % (operation, name, pin, register, wrong_bits(current, targets, changed), rank[3]))
    return fixes, override, current


def search_net_gates(model, values, points, targets, changed, reach, override, current, slack, arrivals, log, extra):
    """Gates under existing nets, one at a time, for endpoints that differ at reset values."""
    fixes = []
    remaining = [key for key in changed if current[key] != targets[key]]
    while remaining:
        found, left = search_net_gate(model, values, points, targets, changed, reach, override, current, slack,
                                      arrivals, log, extra)
        if found is None:
            break
        fixes.extend(found)
        remaining = left
    return fixes, remaining


def search_net_gate(model, values, points, targets, changed, reach, override, current, slack, arrivals, log, extra):
    """The best gate under an existing net, or None."""
    forcer = Forcer(model, values, points)
    remaining = [key for key in changed if current[key] != targets[key]]
    cone_cells = fanin_cells(model, [model.netlist.instances[points[key][0]][points[key][1]] for key in remaining
                                     if points[key][0] != "=port"])
    candidates = []
    for key in remaining:
        candidates.append(points[key])
    for name in sorted(cone_cells):
        for pin in model.library.cells[model.netlist.masters[name]]["inputs"]:
            if pin in model.netlist.instances[name]:
                bits, other = reach.pin(name, pin)
                if bits and not other:
                    candidates.append((name, pin))
    nets = [net for net in sorted(values) if not net.startswith("1'b") and 0 < values[net] < eco.MASK]
    log.append("net gate candidates: %d pins, %d nets" % (len(candidates), len(nets)))
    best = None
    for name, pin in candidates:
        bits, _ = reach.pin(name, pin)
        keys = [key for key in changed if bits >> reach.index[key] & 1]
        base_word = override.get((name, pin), model.pin_value(values, (name, pin)))
        flipped = dict(override)
        flipped[(name, pin)] = eco.MASK ^ base_word
        changes = forcer.overlay(flipped)
        need = 0
        keep = 0
        unfixable = 0
        for key in keys:
            wrong = current[key] ^ targets[key]
            after = forcer.endpoint(key, changes, flipped) ^ targets[key]
            need |= wrong & (eco.MASK ^ after)
            keep |= (eco.MASK ^ wrong) & after
            unfixable |= wrong & after
        if unfixable or need & keep or not need:
            log.append("   pin %s/%s: unfixable %d, conflict %d, need %d" % (name, pin, unfixable.bit_count(), (need & keep).bit_count(), need.bit_count()))
            continue
        log.append("   pin %s/%s: need %d keep %d" % (name, pin, need.bit_count(), keep.bit_count()))
        excluded = set()
        if name in model._comb_set:
            for cell in forcer.cone(name):
                for output in model.library.cells[model.netlist.masters[cell]]["outputs"]:
                    excluded.add(model.netlist.instances[cell].get(output))
        for operation in ("and", "or"):
            if operation == "and":
                if need & ~base_word & eco.MASK:
                    continue
                must_one, must_zero = keep & base_word, need
            else:
                if need & base_word:
                    continue
                must_one, must_zero = need, keep & (eco.MASK ^ base_word)
            for net in list(extra) + nets:
                if net in extra:
                    word, support = extra[net]
                    if support & excluded:
                        continue
                elif net in excluded:
                    continue
                else:
                    word = values[net]
                for invert in (False, True):
                    value = eco.MASK ^ word if invert else word
                    if value & must_zero or must_one & ~value & eco.MASK:
                        continue
                    arrival = arrivals.get(net, 0.0) if net not in extra else max(arrivals.get(leaf, 0.0) for leaf in extra[net][1]) + 60.0
                    score = timing_score(slack, name, pin, arrival + (30.0 if invert else 0.0))
                    rank = (score >= MARGIN_PS, net not in extra, not invert, score)
                    if best is None or rank > best[0]:
                        best = (rank, name, pin, operation, net, invert, value, base_word)
    if best is None:
        log.append("no gate under an existing net fixes %s" % ", ".join(remaining))
        return None, remaining
    rank, name, pin, operation, net, invert, value, base_word = best
    forced = base_word & value if operation == "and" else base_word | value
    pins, net = spread_gate(model, forcer, override, slack, arrivals, extra, name, pin, operation, net, invert,
                            value, forced, rank[-1], log)
    for gated_name, gated_pin, _ in pins:
        word = override.get((gated_name, gated_pin), model.pin_value(values, (gated_name, gated_pin)))
        override[(gated_name, gated_pin)] = word & value if operation == "and" else word | value
    changes = forcer.overlay(override)
    for key in changed:
        current[key] = forcer.endpoint(key, changes, override)
    left = [key for key in changed if current[key] != targets[key]]
    fixes = []
    for gated_name, gated_pin, score in pins:
        fixes.append({"pin": "%s/%s" % (gated_name, gated_pin), "net": pin_net(model, gated_name, gated_pin),
                      "operation": operation, "signal": net, "invert": invert, "score_ps": round(score, 1)})
        log.append("net gate: %s %s/%s with %s%s, %d endpoints left, timing score %.1f ps"
                   % (operation, gated_name, gated_pin, "!" if invert else "", net, len(left), score))
    return fixes, left


def spread_gate(model, forcer, override, slack, arrivals, extra, name, pin, operation, net, invert, value, forced,
                score, log):
    """The pins that carry a gate: the pin itself, or inputs of its driver.

    A gate in front of a late pin adds its delay and a detour to the path.
    Where the pin's net has no other load, the same gate on a few early
    inputs of the driver (one input of each product term of an AND-OR
    cell, say) gives the same word without either."""
    pin_net_name = pin_net(model, name, pin)
    driver = model.driver.get(pin_net_name)
    if not driver or driver[0] not in model._comb_set or len(model.loads.get(pin_net_name, [])) != 1:
        return [(name, pin, score)], net
    cell = driver[0]
    original = net
    if net in extra:
        arrival = max(arrivals.get(leaf, 0.0) for leaf in extra[net][1]) + 60.0
    else:
        # the earliest net of the same word, of which the mapping takes a copy
        word = forcer.values[net]
        copies = [other for other, other_word in forcer.values.items() if other_word == word and other in arrivals]
        net = min(copies, key=arrivals.__getitem__, default=net)
        arrival = arrivals.get(net, 0.0)
    arrival += 30.0 if invert else 0.0
    inputs = [input_pin for input_pin in model.library.cells[model.netlist.masters[cell]]["inputs"]
              if input_pin in model.netlist.instances[cell] and (cell, input_pin) not in override]
    scores = {input_pin: timing_score(slack, cell, input_pin, arrival) for input_pin in inputs}

    # The gated inputs must give the gated output for every input of the
    # cell, not only for the words simulated: a term left ungated may be
    # false in every word and still true in some state.
    function, names = model.compiled(model.netlist.masters[cell], driver[1])
    local = exhaustive_words(names + ["__signal__"])
    local_mask = local["__mask__"]
    signal = local["__signal__"]

    def gate(word):
        return word & signal if operation == "and" else word | signal

    plain = function(*[local[input_name] for input_name in names]) & local_mask

    def holds(subset):
        gated = function(*[gate(local[input_name]) if input_name in subset else local[input_name]
                           for input_name in names]) & local_mask
        return gated == gate(plain) & local_mask

    best = None
    for size in range(1, 4):
        for subset in itertools.combinations(inputs, size):
            if not holds(subset):
                continue
            trial = dict(override)
            for input_pin in subset:
                word = model.pin_value(forcer.values, (cell, input_pin))
                trial[(cell, input_pin)] = word & value if operation == "and" else word | value
            changes = forcer.overlay(trial)
            if changes.get(pin_net_name, forcer.values.get(pin_net_name)) != forced:
                continue
            worst = min(scores[input_pin] for input_pin in subset)
            if best is None or worst > best[0]:
                best = (worst, subset)
        if best is not None:
            break
    if best is None or best[0] < score + GATE_DELAY_PS:
        log.append("   gate under %s/%s kept there: %s" % (name, pin, "no input set of %s gives its word" % cell
                   if best is None else "%s of %s score %.1f ps" % (", ".join(best[1]), cell, best[0])))
        return [(name, pin, score)], original
    log.append("   gate under %s/%s spread to %s of %s: timing score %.1f ps, against %.1f ps"
               % (name, pin, ", ".join(best[1]), cell, best[0], score))
    return [(cell, input_pin, scores[input_pin]) for input_pin in best[1]], net


# =============================================================================
# New registers from the new netlist's cones
# =============================================================================

def verilog_function(text, pins):
    """Liberty function to a Verilog expression over the pin nets."""
    expression = eco.function_to_python(text)
    expression = expression.replace("MASK ^ ", "~").replace("MASK", "1'b1")
    return re.sub(r"v_(\w+)", lambda match: pins[match.group(1)], expression)


def cut_cone(model, values, net, states, signatures, log):
    """Cells of the new netlist from a net back to nets that the base has."""
    cells = []
    leaves = {}
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in states:
            leaves[current] = ("state", states[current])
            continue
        word = values.get(current, 0)
        if current.startswith("1'b"):
            continue
        if current != net and word in signatures:
            leaves[current] = ("base", signatures[word], False)
            continue
        if current != net and (eco.MASK ^ word) in signatures:
            leaves[current] = ("base", signatures[eco.MASK ^ word], True)
            continue
        driver = model.driver.get(current)
        if driver is None or driver[0] not in model._comb_set:
            raise SystemExit("cone of %s reaches %s, which the base netlist lacks" % (net, current))
        cells.append(driver[0])
        for pin in model.library.cells[model.netlist.masters[driver[0]]]["inputs"]:
            input_net = model.netlist.instances[driver[0]].get(pin)
            if input_net is not None:
                stack.append(input_net)
    return cells, leaves


def cone_module(model, name, cells, leaves, constants):
    """A Verilog module of cone cells that drives y; leaves are inputs or constants."""
    ports = {}
    rename = {}
    for net, leaf in sorted(leaves.items()):
        if net in constants or leaf[0] != "base":
            continue
        if leaf[1] not in ports:
            ports[leaf[1]] = "leaf_%d" % len(ports)

    def net_name(net):
        if net in constants:
            return "1'b1" if constants[net] else "1'b0"
        if net in leaves and leaves[net][0] == "base":
            return ("~" if leaves[net][2] else "") + ports[leaves[net][1]]
        if net.startswith("1'b"):
            return net
        if net not in rename:
            rename[net] = "n_%d" % len(rename)
        return rename[net]

    lines = []
    position = {cell: index for index, cell in enumerate(model.order) if cell in set(cells)}
    for cell in sorted(cells, key=position.__getitem__):
        master = model.netlist.masters[cell]
        pins = {pin: net_name(net) for pin, net in model.netlist.instances[cell].items()}
        for output, text in model.library.cells[master]["outputs"].items():
            if output in pins:
                lines.append("  assign %s = %s;" % (pins[output], verilog_function(text, pins)))
    return ports, rename, lines, net_name


def evaluate_cone(model, cells, leaves, words, constants):
    """Value of every cone net from words of the base leaf nets."""
    values = {"1'b0": 0, "1'b1": eco.MASK}
    for net, leaf in leaves.items():
        if net in constants:
            values[net] = eco.MASK if constants[net] else 0
        elif leaf[0] == "base":
            word = words[leaf[1]]
            values[net] = eco.MASK ^ word if leaf[2] else word
    position = {cell: index for index, cell in enumerate(model.order)}
    model.propagate(values, sorted(cells, key=position.__getitem__))
    return values


# =============================================================================
# Mapping onto the spare kinds
# =============================================================================

SPARE_KINDS = ["INVx2", "BUFx2", "NAND2x1", "NOR2x1", "AO21x1", "OA21x2", "AOI21x1", "OAI21x1", "AO22x1"]


def spare_liberty(folder, path):
    """A Liberty file of the spare kinds alone, for the mapper."""
    import glob
    import gzip
    header = None
    groups = []
    for library in sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_SS_nldm_*.lib*"))):
        if "FAKE" in library or "SEQ" in library:
            continue
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as handle:
            text = handle.read()
        cells = [match.start() for match in re.finditer(r"\n  cell \(", text)]
        if header is None:
            header = text[:cells[0]]
        for index, start in enumerate(cells):
            end = cells[index + 1] if index + 1 < len(cells) else text.rindex("}")
            name = re.match(r"\n  cell \((\w+)\)", text[start:start + 80]).group(1)
            if name.rsplit("_ASAP7", 1)[0] in SPARE_KINDS:
                groups.append(text[start:end])
    with open(path, "w") as handle:
        handle.write(header + "".join(groups) + "\n}\n")


class Builder:
    """Functions of base nets, mapped onto the spare kinds by synthesis."""

    def __init__(self, new, arrivals, out, liberty, log):
        self.new = new
        self.arrivals = arrivals
        self.out = out
        self.liberty = liberty
        self.log = log
        self.cells = []
        self.count = 0

    def net(self, label):
        self.count += 1
        return "new:%s_%d" % (label, self.count)

    def map(self, label, modules, top, inputs, output_net):
        """Synthesizes one output from Verilog modules; returns the cells."""
        path = os.path.join(self.out, "function_%s.v" % label)
        mapped = os.path.join(self.out, "function_%s_mapped.v" % label)
        with open(path, "w") as handle:
            handle.write(modules)
        result = subprocess.run([self.mapper, path, top, self.liberty, mapped], capture_output=True, text=True)
        if result.returncode != 0:
            raise SystemExit("synthesis of %s failed:\n%s" % (label, result.stderr[-2000:]))
        netlist = eco.Netlist(mapped)
        local = {}

        def reference(net):
            if net in inputs:
                return "base:" + inputs[net]
            if net == "y":
                return output_net
            if net.startswith("1'b"):
                return net
            if net not in local:
                local[net] = self.net(label)
            return local[net]

        cells = []
        for name, pins in sorted(netlist.instances.items()):
            kind = netlist.masters[name].rsplit("_ASAP7", 1)[0]
            cells.append({"kind": kind, "role": label, "pins": {pin: reference(net) for pin, net in pins.items()}})
        for target, source in netlist.assigns:
            if target == "y":
                if source in inputs:
                    cells.append({"kind": "BUFx2", "role": label, "pins": {"A": "base:" + inputs[source], "Y": output_net}})
                elif source.startswith("1'b"):
                    raise SystemExit("function %s is constant" % label)
                else:
                    for cell in cells:
                        for pin, net in cell["pins"].items():
                            if net == reference(source):
                                cell["pins"][pin] = output_net
        self.cells.extend(cells)
        return cells

    def simple(self, label, words, target, care, nets, output_net):
        """One spare gate or a leaf itself, where it gives the function on the care set.

        A leaf whose complement the base netlist also has enters in either
        polarity."""
        mask = words["__mask__"]

        def equal(word):
            return (word ^ target) & care & mask == 0

        if equal(0):
            return "1'b0"
        inputs = [(net, words[net]) for net in nets]
        for net in nets:
            complement = self.signatures.get(eco.MASK ^ self.base_values.get(net, 0))
            if complement:
                inputs.append((complement, mask ^ words[net]))
        for net, word in inputs:
            if equal(word):
                return "base:" + net
        for net, word in inputs:
            if equal(mask ^ word):
                self.cells.append({"kind": "INVx2", "role": label, "pins": {"A": "base:" + net, "Y": output_net}})
                return output_net
        # Of the gates that fit, the one whose inputs have the most slack, so
        # that the new load lands on no critical net
        best = None
        for first, a in inputs:
            for second, b in inputs:
                if second <= first:
                    continue
                forms = (("AO21x1", a | b, {"A1": first, "A2": first, "B": second}),
                         ("OA21x2", a & b, {"A1": first, "A2": first, "B": second}),
                         ("NAND2x1", mask ^ (a & b), {"A": first, "B": second}),
                         ("NOR2x1", mask ^ (a | b), {"A": first, "B": second}))
                for kind, word, pins in forms:
                    if equal(word):
                        margin = min(self.net_slack.get(first, 0.0), self.net_slack.get(second, 0.0))
                        if best is None or margin > best[0]:
                            best = (margin, kind, pins)
        if best is None:
            return None
        margin, kind, pins = best
        pins = {pin: "base:" + net for pin, net in pins.items()}
        pins["Y"] = output_net
        self.cells.append({"kind": kind, "role": label, "pins": pins})
        return output_net

    def function(self, label, cells, leaves, expression, output_net, constants, care_expression=None):
        """Maps expression (over y0, y1: the cone with the state at 0 and 1) onto spares.

        Returns the net that carries it. The latest base leaf enters the last
        gate, so that the mapped depth lies on the early inputs only."""
        base_leaves = sorted({leaf[1] for leaf in leaves.values() if leaf[0] == "base"})
        words = exhaustive_words(base_leaves)
        mask = words["__mask__"]
        target = self._evaluate(cells, leaves, expression, words, dict(constants), constants)
        care = self._evaluate(cells, leaves, care_expression, words, dict(constants), constants) if care_expression else mask
        found = self.simple(label, words, target, care, base_leaves, output_net)
        if found:
            return found
        late = max(base_leaves, key=lambda net: self.arrivals.get(net, 0.0))
        others = [self.arrivals.get(net, 0.0) for net in base_leaves if net != late]
        if not others or self.arrivals.get(late, 0.0) < max(others) + 80.0:
            self._function(label, cells, leaves, expression, output_net, constants, None)
            return output_net
        self.log.append("   %s: late input %s at %.1f ps enters the last gate" % (label, late, self.arrivals[late]))
        late_word = words[late]
        rest = {}
        parts = {}
        for value in (0, 1):
            select = late_word if value else mask ^ late_word
            part_net = self.net("%s_%s" % (label, "high" if value else "low"))
            # the part as a function of the other leaves: copy the selected half
            part = 0
            part_care = 0
            others_nets = [net for net in base_leaves if net != late]
            sub_words = exhaustive_words(others_nets)
            for pattern in range(1 << len(others_nets)):
                full = 0
                for index, net in enumerate(others_nets):
                    if pattern >> index & 1:
                        full |= 1 << base_leaves.index(net)
                if value:
                    full |= 1 << base_leaves.index(late)
                if target >> full & 1:
                    part |= 1 << pattern
                if care >> full & 1:
                    part_care |= 1 << pattern
            # the halves are realized exactly, so that the last gate may join them
            part_care = sub_words["__mask__"]
            parts[value] = (part, part_care)
            found = self.simple(label, sub_words, part, part_care, others_nets, part_net)
            if found:
                rest[value] = found
                continue
            fixed = dict(constants)
            for net, leaf in leaves.items():
                if leaf[0] == "base" and leaf[1] == late:
                    fixed[net] = value ^ int(leaf[2])
            self._function("%s_%d" % (label, value), cells, leaves, expression, part_net, fixed, None)
            rest[value] = part_net
        (low, low_care), (high, high_care) = parts[0], parts[1]
        sub_mask = (1 << (1 << (len(base_leaves) - 1))) - 1
        late_ref = "base:" + late
        if rest[0] == "1'b0":
            gate = {"kind": "OA21x2", "pins": {"A1": late_ref, "A2": late_ref, "B": rest[1], "Y": output_net}}
        elif low & ~high & low_care & high_care & sub_mask == 0:
            # low implies high: y = late & high | low
            gate = {"kind": "AO21x1", "pins": {"A1": late_ref, "A2": rest[1], "B": rest[0], "Y": output_net}}
        else:
            inverse = self.net(label + "_late_n")
            self.cells.append({"kind": "INVx2", "role": label, "pins": {"A": late_ref, "Y": inverse}})
            gate = {"kind": "AO22x1", "pins": {"A1": late_ref, "A2": rest[1], "B1": inverse, "B2": rest[0],
                                               "Y": output_net}}
        if "1'b1" in gate["pins"].values():
            raise SystemExit("function %s needs a tie-high input" % label)
        gate["role"] = label
        self.cells.append(gate)
        return output_net

    def _evaluate(self, cells, leaves, expression, words, fixed, constants):
        values = {}
        for state_value in (0, 1):
            local = dict(fixed)
            for net, leaf in leaves.items():
                if leaf[0] == "state":
                    local[net] = 1 - state_value
            result = evaluate_cone(self.new, cells, leaves, words, local)
            values["y%d" % state_value] = result[self.root]
        mask = words["__mask__"]
        return eval(expression.replace("~", "mask ^ "), {"mask": mask}, values) & mask

    def _function(self, label, cells, leaves, expression, output_net, constants, _):
        modules = []
        inputs = {}
        for state_value in (0, 1):
            fixed = dict(constants)
            for net, leaf in leaves.items():
                if leaf[0] == "state":
                    fixed[net] = 1 - state_value
            ports, rename, lines, net_name = cone_module(self.new, "cone_%d" % state_value, cells, leaves, fixed)
            inputs.update({port: net for net, port in ports.items()})
            body = ["module cone_%d (%s, y);" % (state_value, ", ".join(sorted(set(inputs))))]
            body += ["  input %s;" % port for port in sorted(set(inputs))]
            body += ["  output y;"]
            body += ["  wire %s;" % wire for wire in rename.values()]
            body += lines
            body += ["  assign y = %s;" % net_name(self.root)]
            body += ["endmodule"]
            modules.append("\n".join(body))
        ports = sorted(set(inputs))
        top = ["module function_top (%s, y);" % ", ".join(ports)]
        top += ["  input %s;" % port for port in ports]
        top += ["  output y;", "  wire y0, y1;"]
        top += ["  cone_%d u_cone_%d (%s, .y(y%d));" % (value, value, ", ".join(".%s(%s)" % (port, port) for port in ports), value)
                for value in (0, 1)]
        top += ["  assign y = %s;" % expression, "endmodule"]
        modules.append("\n".join(top))
        return self.map(label, "\n\n".join(modules) + "\n", "function_top", inputs, output_net)


def exhaustive_words(nets):
    """Words that give every combination of the nets once."""
    count = 1 << len(nets)
    if len(nets) > 20:
        raise SystemExit("a cone of %d leaves is too wide to enumerate" % len(nets))
    words = {}
    for index, net in enumerate(nets):
        word = 0
        for pattern in range(count):
            if pattern >> index & 1:
                word |= 1 << pattern
        words[net] = word
    words["__mask__"] = (1 << count) - 1
    return words


# =============================================================================
# Check of the patch
# =============================================================================

LOGIC_KINDS = {"and2": ("OA21x2", {"A": "B", "B": "A1"}), "or2": ("AO21x1", {"A": "B", "B": "A1"})}


def verify(library, base_path, new, new_values, new_points, new_words, cells, cuts, log):
    """Simulates the base netlist with the patch against the new netlist."""
    netlist = eco.Netlist(base_path)

    def net(reference):
        if reference.startswith("base:"):
            return reference[5:]
        if reference.startswith("clock:"):
            return reference[6:]
        return reference

    for cut in cuts:
        name, pin = cut["pin"].rsplit("/", 1)
        netlist.instances[name][pin] = net(cut["join"])
    for cell in cells:
        kind, pins = cell["kind"], {pin: net(reference) for pin, reference in cell["pins"].items()}
        if kind in LOGIC_KINDS:
            kind, rename = LOGIC_KINDS[kind]
            pins = {rename.get(pin, pin): value for pin, value in pins.items()}
            pins["A2"] = pins["A1"]
        name = cell.get("register", cell["name"])
        netlist.instances[name] = pins
        netlist.masters[name] = kind + "_ASAP7_75t_R"
    model = eco.Model(netlist, library)
    values = model.simulate(fixed={"scan_en": 0})
    points = model.endpoints()
    failures = []
    for key, point in sorted(new_points.items()):
        if key.startswith("port:scan_out"):
            continue
        if key in points and not key[4:] in [cell.get("register") for cell in cells]:
            word = model.pin_value(values, points[key])
        else:
            pins = netlist.instances[key[4:]]
            enable = values[pins["SE"]]
            word = (enable & values[pins["SI"]]) | (~enable & eco.MASK & values[pins["D"]])
        if word != new_words[key]:
            failures.append(key)
    log.append("check of the patched base netlist against the new one: %d of %d endpoints differ"
               % (len(failures), len(new_points)))
    if failures:
        raise SystemExit("patched netlist differs at %s" % ", ".join(failures[:20]))


# =============================================================================
# Main
# =============================================================================

def read_timing(path):
    slack, arrivals = {}, {}
    if not path:
        return slack, arrivals
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                continue
            try:
                entry = tuple(float(field) if field != "-" else 0.0 for field in fields[1:])
            except ValueError:
                continue
            slack[fields[0]] = entry
    return slack, arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--slack")
    parser.add_argument("--mapper", required=True, help="command that maps VERILOG TOP LIBERTY OUT")
    parser.add_argument("--plant", action="store_true", help="check a copy of the patch with one join changed")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    log = LOG

    library = eco.Library(arguments.liberty)
    base = eco.Model(eco.Netlist(arguments.base), library)
    new = eco.Model(eco.Netlist(arguments.new), library)
    hold = {"scan_en": 0}
    slack, _ = read_timing(arguments.slack)

    # Endpoints of both netlists, from the same source words
    base_values = base.simulate(fixed=hold)
    new_values = new.simulate(fixed=hold)
    base_points = base.endpoints()
    new_points = new.endpoints()
    base_words = endpoint_words(base, base_values, base_points)
    new_words = endpoint_words(new, new_values, new_points)
    added = sorted(key for key in new_points if key not in base_points and key.startswith("reg:"))
    missing = sorted(key for key in base_points if key not in new_points and not key.startswith("reg:spare"))
    if missing:
        raise SystemExit("endpoints missing from the new netlist: %s" % ", ".join(missing[:20]))
    changed = sorted(key for key in new_points if key in base_words and base_words[key] != new_words[key]
                     and not key.startswith("port:scan_out"))
    log.append("registers added: %s" % ", ".join(key[4:] for key in added))
    log.append("endpoints changed: %d" % len(changed))

    # Arrival and slack of each base net at its driver
    arrivals = {}
    net_slack = {}
    for net, (name, pin) in base.driver.items():
        entry = slack.get("%s/%s" % (name, pin))
        if entry:
            net_slack[net], arrivals[net] = entry[0], entry[1]

    # New registers: their output nets in the new netlist
    states = {}
    signals = {}
    for key in added:
        name = next(cell for cell in new.registers if eco.register_key(cell) == key[4:])
        output = new.netlist.instances[name]["QN"]
        states[output] = key[4:]
        signals[key[4:]] = (eco.MASK ^ new_values[output], 520.0)

    # Endpoints that the new registers do not reach: their words stay the
    # same when the registers' outputs are inverted
    inverted = new.simulate(fixed=dict(hold, **{net: eco.MASK ^ new_values[net] for net in states}))
    inverted_words = endpoint_words(new, inverted, new_points)
    protected = {key for key in changed if inverted_words[key] == new_words[key]}
    log.append("endpoints changed without the new registers: %s" % (", ".join(sorted(key[4:] for key in protected)) or "none"))

    # Joins of the new registers into existing pins
    targets = {key: new_words[key] for key in changed}
    reach = Reach(base, base_points, changed)
    register_gates, override, current = search_register_gates(base, base_values, base_points, targets, changed,
                                                               reach, signals, slack, log, protected)

    # Nets that the joins change cannot stand for new nets
    forcer = Forcer(base, base_values, base_points)
    touched = set()
    for name, pin in override:
        if name in base._comb_set:
            for cell in forcer.cone(name):
                for output in library.cells[base.netlist.masters[cell]]["outputs"]:
                    touched.add(base.netlist.instances[cell].get(output))

    # Cones of the new registers, cut at nets that the base netlist has. Of
    # equal nets the earliest is taken, but not one without slack to spare.
    def leaf_rank(net):
        return (net_slack.get(net, 0.0) < 3 * MARGIN_PS, arrivals.get(net, 1e9))

    signatures = {}
    for net in sorted(base_values):
        word = base_values[net]
        if net.startswith("1'b") or word in (0, eco.MASK) or net in touched:
            continue
        if net not in base.driver and net not in base.netlist.inputs:
            continue
        if net.startswith("spare_") or base.driver.get(net, ("",))[0].startswith("spare_"):
            continue
        known = signatures.get(word)
        if known is None or leaf_rank(net) < leaf_rank(known):
            signatures[word] = net

    builder = Builder(new, arrivals, arguments.out, os.path.join(arguments.out, "spare_kinds.lib"), log)
    builder.mapper = os.path.abspath(arguments.mapper)
    builder.signatures = signatures
    builder.net_slack = net_slack
    builder.base_values = base_values
    spare_liberty(arguments.liberty, builder.liberty)
    cuts = []
    registers = []
    shared = {}
    extra = {}
    for key in added:
        point = new_points[key]
        root = new.netlist.instances[point[0]][point[1]]
        cells, leaves = cut_cone(new, new_values, root, states, signatures, log)
        log.append("cone of %s: %d cells, leaves %s" % (key[4:], len(cells), ", ".join(
            "%s%s" % ("!" if leaf[0] == "base" and leaf[2] else "", leaf[1]) for net, leaf in sorted(leaves.items()))))
        builder.root = root
        if key in added:
            register = key[4:]
            clock = new.netlist.instances[point[0]]["CLK"]
            state, state_n = "new:%s" % register, "new:%s_n" % register
            outputs = {}
            for role, expression in (("enable", "y0 | ~y1"), ("data", "y0")):
                fixed = {}
                word = builder._evaluate(cells, leaves, expression,
                                         dict({leaf[1]: base_values[leaf[1]] for leaf in leaves.values() if leaf[0] == "base"},
                                              __mask__=eco.MASK), fixed, {})
                if word in shared:
                    outputs[role] = shared[word]
                    log.append("   %s %s: shared with %s" % (register, role, shared[word]))
                    continue
                net = builder.net("%s_%s" % (register.split(".")[-1], role))
                care = "y0 | ~y1" if role == "data" else None
                outputs[role] = builder.function("%s_%s" % (register.split(".")[-1], role), cells, leaves, expression,
                                                 net, {}, care)
                shared[word] = outputs[role]
                if outputs[role].startswith("new:"):
                    extra[outputs[role]] = (word, {leaf[1] for leaf in leaves.values() if leaf[0] == "base"})
            builder.cells.append({"kind": "SDFHx1", "role": register, "register": register,
                                  "pins": {"CLK": "clock:" + clock, "D": state, "SE": outputs["enable"],
                                           "SI": outputs["data"], "QN": state_n}})
            builder.cells.append({"kind": "INVx2", "role": register, "pins": {"A": state_n, "Y": state}})
            registers.append({"name": register, "instance": point[0], "clock": clock, "state": state, "state_n": state_n,
                              "enable": outputs["enable"], "data": outputs["data"]})

    # Endpoints that differ at reset values: a gate under a net, or the cone rebuilt
    net_gates, rebuilt = search_net_gates(base, base_values, base_points, targets, changed, reach, override, current,
                                          slack, arrivals, log, extra)
    for key in rebuilt:
        point = new_points[key]
        root = new.netlist.instances[point[0]][point[1]]
        cells, leaves = cut_cone(new, new_values, root, states, signatures, log)
        builder.root = root
        if True:
            output = builder.net(key[4:].split(".")[-1])
            output = builder.function(key[4:].split(".")[-1], cells, leaves, "y0", output, {})
            base_point = base_points[key]
            cuts.append({"pin": "%s/%s" % base_point, "net": "base:" + base.netlist.instances[base_point[0]][base_point[1]],
                         "join": output, "reason": "endpoint rebuilt from the new netlist's cone"})

    # Joins of the registers into existing pins
    for fix in register_gates:
        register = next(entry for entry in registers if entry["name"] == fix["register"])
        output = builder.net("join")
        signal = register["state"] if fix["operation"] == "and" else register["state_n"]
        builder.cells.append({"kind": fix["operation"] + "2", "role": "join " + fix["register"],
                              "pins": {"A": "base:" + fix["net"], "B": signal, "Y": output}})
        cuts.append({"pin": fix["pin"], "net": "base:" + fix["net"], "join": output,
                     "reason": "%s with %s%s" % (fix["operation"], "" if fix["operation"] == "and" else "!", fix["register"])})
    for fix in net_gates:
        output = builder.net("join")
        signal = fix["signal"] if fix["signal"].startswith("new:") else "base:" + fix["signal"]
        if fix["invert"]:
            inverse = builder.net("join_n")
            builder.cells.append({"kind": "INVx2", "role": "join", "pins": {"A": signal, "Y": inverse}})
            signal = inverse
        builder.cells.append({"kind": fix["operation"] + "2", "role": "join",
                              "pins": {"A": "base:" + fix["net"], "B": signal, "Y": output}})
        cuts.append({"pin": fix["pin"], "net": "base:" + fix["net"], "join": output,
                     "reason": "%s with %s" % (fix["operation"], fix["signal"])})

    for index, cell in enumerate(builder.cells):
        cell["name"] = "patch_%d" % index
    checked = builder.cells
    if arguments.plant:
        # a copy whose first OR join is an AND, which the check must reject
        checked = json.loads(json.dumps(builder.cells))
        next(cell for cell in checked if cell["kind"] == "or2")["kind"] = "and2"
    verify(library, arguments.base, new, new_values, new_points, new_words, checked, cuts, log)
    # Copies of each base net that the patch reads, through buffers and
    # inverter pairs, so that the mapping can take the nearest one
    roots = {}

    def root(net):
        parity = 0
        seen = 0
        while seen < 64:
            driver = base.driver.get(net)
            if not driver or driver[0] not in base._comb_set:
                break
            master = base.netlist.masters[driver[0]]
            if not master.startswith(("BUF", "INV", "HB")):
                break
            parity ^= master.startswith("INV")
            net = base.netlist.instances[driver[0]]["A"]
            seen += 1
        return net, parity

    for net in base.driver:
        roots.setdefault(root(net), []).append(net)
    equivalents = {}
    for cell in builder.cells:
        for reference in cell["pins"].values():
            if reference.startswith("base:") and reference[5:] not in equivalents:
                equivalents[reference[5:]] = sorted(roots.get(root(reference[5:]), [reference[5:]]))
    for cut in cuts:
        equivalents.setdefault(cut["net"][5:], [cut["net"][5:]])

    patch = {"base": os.path.basename(arguments.base), "new": os.path.basename(arguments.new),
             "registers": registers, "cells": builder.cells, "cuts": cuts, "equivalents": equivalents}
    with open(os.path.join(arguments.out, "patch.json"), "w") as handle:
        json.dump(patch, handle, indent=1, sort_keys=True)
    with open(os.path.join(arguments.out, "patch.txt"), "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py; do not edit.\n")
        handle.write("\n".join(log) + "\n\n")
        for cell in builder.cells:
            handle.write("cell %-10s %-8s %s  (%s)\n" % (cell["name"], cell["kind"], " ".join(
                "%s=%s" % item for item in sorted(cell["pins"].items())), cell["role"]))
        for cut in cuts:
            handle.write("cut  %s from %s, join %s  (%s)\n" % (cut["pin"], cut["net"], cut["join"], cut["reason"]))
    print("\n".join(log))


LOG = []

if __name__ == "__main__":
    try:
        main()
    except SystemExit as stop:
        if stop.code not in (None, 0):
            print("\n".join(LOG))
        raise
