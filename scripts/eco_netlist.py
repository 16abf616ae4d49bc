# -----------------------------------------------------------------------------
# eco_netlist.py : gate netlist reader and word-parallel simulator
# -----------------------------------------------------------------------------

import glob
import gzip
import hashlib
import os
import re

import numpy

# =============================================================================
# Liberty functions
# =============================================================================

WIDTH = 64 * 256
MASK = (1 << WIDTH) - 1


def _tokens(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)


def function_to_python(text):
    """Liberty function to a Python expression over names and MASK."""
    tokens = _tokens(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return "(MASK ^ %s)" % primary()
        if token == "(":
            value = expr_or()
            take()
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        else:
            value = "v_" + token
        while peek() == "'":
            take()
            value = "(MASK ^ %s)" % value
        return value

    def term_and():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = "(%s & %s)" % (value, primary())
        return value

    def term_xor():
        value = term_and()
        while peek() == "^":
            take()
            value = "(%s ^ %s)" % (value, term_and())
        return value

    def expr_or():
        value = term_xor()
        while peek() in ("+", "|"):
            take()
            value = "(%s | %s)" % (value, term_xor())
        return value

    return expr_or()


class Library:
    """Cells by name: pin directions, output functions and the kind of cell."""

    def __init__(self, folder, corner="TT"):
        self.cells = {}
        paths = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_%s_nldm_*.lib*" % corner)))
        for path in paths:
            if "FAKE" in path or "SRAM" in path:
                continue
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self._read(handle.read())

    def _read(self, text):
        text = re.sub(r"\\\n", " ", text)
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            following = text.find("\n  cell (", start)
            body = text[start:following if following > 0 else len(text)]
            cell = {"inputs": [], "outputs": {}, "kind": "comb"}
            if re.search(r"\bff\s*\(", body):
                cell["kind"] = "flop"
            elif "clock_gating_integrated_cell" in body or "statetable" in body or re.search(r"\blatch\s*\(", body):
                cell["kind"] = "gate"
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_name = pin.group(1)
                pin_body = body[pin.end():body.find("\n    pin (", pin.end()) if body.find("\n    pin (", pin.end()) > 0 else len(body)]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin_name)
                elif direction.group(1) == "output":
                    function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                    cell["outputs"][pin_name] = function.group(1) if function else None
            self.cells[name] = cell


# =============================================================================
# Verilog netlist
# =============================================================================

_NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def _clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


class Netlist:
    """A flat gate netlist: instances with pin to net maps, ports and buses."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.instances = {}
        self.masters = {}
        self.inputs = []
        self.outputs = []
        self.buses = {}
        self.assigns = []
        module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, re.S).group(1)
        for statement in self._statements(module):
            self._statement(statement)

    @staticmethod
    def _statements(module):
        statement = []
        position = 0
        length = len(module)
        while position < length:
            character = module[position]
            if character == "\\":
                end = position
                while end < length and not module[end].isspace():
                    end += 1
                statement.append(module[position:end] + " ")
                position = end
                continue
            if character == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(character)
            position += 1

    def _expand(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            parts = []
            depth = 0
            current = ""
            for character in expression[1:-1]:
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                if character == "," and depth == 0:
                    parts.append(current)
                    current = ""
                else:
                    current += character
            parts.append(current)
            nets = []
            for part in parts:
                nets.extend(self._expand(part))
            return nets
        constant = re.match(r"(\d+)'([bh])([0-9a-fA-FxzXZ_]+)$", expression)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3).replace("_", ""), 2 if constant.group(2) == "b" else 16)
            return ["1'b%d" % ((value >> bit) & 1) for bit in reversed(range(width))]
        indexed = re.match(r"(" + _NAME + r")\s*\[(\d+)\]$", expression)
        if indexed:
            return ["%s[%s]" % (_clean(indexed.group(1)), indexed.group(2))]
        ranged = re.match(r"(" + _NAME + r")\s*\[(\d+):(\d+)\]$", expression)
        if ranged:
            name = _clean(ranged.group(1))
            high, low = int(ranged.group(2)), int(ranged.group(3))
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        name = _clean(expression)
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return [name]

    def _statement(self, statement):
        words = statement.split(None, 1)
        if not words:
            return
        keyword = words[0]
        rest = words[1] if len(words) > 1 else ""
        if keyword in ("input", "output", "wire", "inout"):
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)$", rest, re.S)
            names = width.group(3) if width else rest
            for name in names.split(","):
                name = _clean(name)
                if not name:
                    continue
                if width:
                    self.buses[name] = (int(width.group(1)), int(width.group(2)))
                    bits = self._expand(name)
                else:
                    bits = [name]
                if keyword == "input":
                    self.inputs.extend(bits)
                elif keyword == "output":
                    self.outputs.extend(bits)
            return
        if keyword == "assign":
            left, right = rest.split("=", 1)
            for target, source in zip(self._expand(left), self._expand(right)):
                self.assigns.append((target, source))
            return
        instance = re.match(r"(" + _NAME + r")\s+(" + _NAME + r")\s*\((.*)\)$", statement, re.S)
        if not instance:
            return
        master = instance.group(1)
        name = _clean(instance.group(2))
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", instance.group(3)):
            nets = self._expand(pin.group(2))
            if len(nets) == 1:
                pins[pin.group(1)] = nets[0]
            else:
                width = len(nets)
                for index, net in enumerate(nets):
                    pins["%s[%d]" % (pin.group(1), width - 1 - index)] = net
        self.instances[name] = pins
        self.masters[name] = master


# =============================================================================
# Simulation model
# =============================================================================

def register_key(name):
    """Register names without the synthesis suffix, which may differ."""
    return name.split("$", 1)[0]


def _generator(key, salt):
    digest = hashlib.sha256((salt + key).encode()).digest()
    return numpy.random.default_rng(int.from_bytes(digest[:8], "little")), digest


def _pack(bits):
    return int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")


def source_word(key, salt="karst"):
    """Biased random word of a lone source, the same for a key in every netlist."""
    generator, digest = _generator(key, salt)
    chunk = WIDTH // 8
    biases = numpy.repeat([(0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97)[(digest[8 + index] + index) % 8]
                           for index in range(8)], chunk)
    return _pack(generator.random(WIDTH) < biases)


def bus_words(key, width, salt="karst"):
    """Words of a bus whose value in each pattern is drawn by mode.

    Decoders of a bus match one value, which uniform bits seldom give, so
    half of the patterns hold a value with one bit set or clear, all bits
    equal, or a small count."""
    generator, _ = _generator(key, salt)
    mode = generator.integers(0, 8, WIDTH)
    bits = generator.random((WIDTH, width)) < 0.5
    position = generator.integers(0, width, WIDTH)
    one_hot = numpy.zeros((WIDTH, width), dtype=bool)
    one_hot[numpy.arange(WIDTH), position] = True
    small = generator.integers(0, 16, WIDTH)
    counts = ((small[:, None] >> numpy.arange(width)[None, :]) & 1).astype(bool)
    bits = numpy.where((mode == 4)[:, None], one_hot, bits)
    bits = numpy.where((mode == 5)[:, None], ~one_hot, bits)
    bits = numpy.where((mode == 6)[:, None], (generator.random(WIDTH) < 0.5)[:, None], bits)
    bits = numpy.where((mode == 7)[:, None], counts, bits)
    return [_pack(bits[:, index]) for index in range(width)]


def source_words(sources, salt="karst"):
    """Words of every source net, buses by bus, the same in every netlist."""
    buses = {}
    words = {}
    for net, key in sources.items():
        match = re.match(r"^(.*)\[(\d+)\](/\w+)?$", key)
        if match:
            buses.setdefault(match.group(1) + (match.group(3) or ""), []).append((int(match.group(2)), net))
        else:
            words[net] = source_word(key, salt)
    for bus, members in buses.items():
        width = max(index for index, _ in members) + 1
        values = bus_words(bus, width, salt)
        for index, net in members:
            words[net] = values[index]
    return words


class Model:
    """Cells in topological order; registers, clock gates and macros cut loops."""

    def __init__(self, netlist, library, tie_low=()):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = {}
        self.comb = []
        self.registers = {}
        self.gates = {}
        self.macros = {}
        self.functions = {}
        for name, pins in sorted(netlist.instances.items()):
            master = netlist.masters[name]
            cell = library.cells.get(master)
            if cell is None:
                self.macros[name] = master
                for pin, net in pins.items():
                    if self._is_output_pin(master, pin):
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
                continue
            for pin, net in pins.items():
                if pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if cell["kind"] == "flop":
                self.registers[name] = master
            elif cell["kind"] == "gate":
                self.gates[name] = master
            else:
                self.comb.append(name)
        for target, source in netlist.assigns:
            self.driver[target] = ("=assign", source)
        self._order()

    @staticmethod
    def _is_output_pin(master, pin):
        return pin.split("[", 1)[0].endswith("_out")

    def _order(self):
        pending = {}
        ready = []
        users = {}
        for name in self.comb:
            cell = self.library.cells[self.netlist.masters[name]]
            count = 0
            for pin in cell["inputs"]:
                net = self.netlist.instances[name].get(pin)
                if net is None:
                    continue
                source = self.driver.get(net)
                if source and source[0] in pending_names(self):
                    count += 1
                    users.setdefault(source[0], []).append(name)
            pending[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, []):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(self.comb):
            raise RuntimeError("combinational loop in %d cells" % (len(self.comb) - len(order)))
        self.order = order

    def compiled(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = self.library.cells[master]
            expression = function_to_python(cell["outputs"][pin])
            names = sorted(set(re.findall(r"v_(\w+)", expression)))
            self.functions[key] = (eval("lambda %s: %s" % (", ".join("v_" + n for n in names), expression),
                                        {"MASK": MASK}), names)
        return self.functions[key]

    def source_nets(self):
        """Every net driven by a register, clock gate, macro or input port."""
        sources = {}
        for net in self.netlist.inputs:
            sources[net] = "port:" + net
        for name in list(self.registers) + list(self.gates) + list(self.macros):
            for pin, net in self.netlist.instances[name].items():
                if self.driver.get(net, (None,))[0] == name:
                    key = register_key(name) if name in self.registers else name
                    sources[net] = "%s/%s" % (key, pin)
        return sources

    def simulate(self, fixed=None, override=None):
        """Values of every net; fixed maps nets to words, override (instance, pin) to words."""
        values = {"1'b0": 0, "1'b1": MASK}
        values.update(source_words(self.source_nets()))
        if fixed:
            values.update(fixed)
        self.propagate(values, self.order, override)
        return values

    def propagate(self, values, order, override=None):
        instances = self.netlist.instances
        masters = self.netlist.masters
        for name in order:
            pins = instances[name]
            master = masters[name]
            for pin, function_text in self.library.cells[master]["outputs"].items():
                if function_text is None or pin not in pins:
                    continue
                function, names = self.compiled(master, pin)
                arguments = []
                for input_pin in names:
                    if override and (name, input_pin) in override:
                        arguments.append(override[(name, input_pin)])
                    else:
                        arguments.append(values.get(pins.get(input_pin, "1'b0"), 0))
                values[pins[pin]] = function(*arguments)
        for target, source in self.netlist.assigns:
            values[target] = values.get(source, 0)
        return values

    def endpoints(self):
        """Inputs of registers (data), clock gates (enable), macros and output ports."""
        points = {}
        for name in self.registers:
            pins = self.netlist.instances[name]
            if "D" in pins:
                points["reg:%s" % register_key(name)] = (name, "D")
        for name in self.gates:
            pins = self.netlist.instances[name]
            if "ENA" in pins:
                points["gate:%s" % name] = (name, "ENA")
        for name in self.macros:
            for pin, net in self.netlist.instances[name].items():
                if self.driver.get(net, (None,))[0] != name:
                    points["macro:%s/%s" % (name, pin)] = (name, pin)
        for net in self.netlist.outputs:
            points["port:%s" % net] = ("=port", net)
        return points

    def pin_value(self, values, point, override=None):
        name, pin = point
        if name == "=port":
            return values.get(pin, 0)
        if override and point in override:
            return override[point]
        return values.get(self.netlist.instances[name].get(pin, "1'b0"), 0)


def pending_names(model):
    if not hasattr(model, "_comb_set"):
        model._comb_set = set(model.comb)
    return model._comb_set
