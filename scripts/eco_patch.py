#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : functional patch from a new netlist onto a routed one
# ============================================================================
"""Compare the routed netlist (old) with the synthesis of the changed RTL
(new) endpoint by endpoint, and write the cells and connections that bring
the changed cones into the routed database.

Registers, macros and ports are matched by name. A register's value is its
state, so a scan flop with QN matches a plain flop with QN or Q. Every
endpoint (register data pin, macro input, output port) whose cone differs
under random simulation gets the new cone, which reuses every old net of
equal value and copies the rest. A splice makes a new net stand for an old
register's output: the old root net of that register is then driven by the
new cone, in the polarity that its loads expect.
"""

import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------


def liberty_cells(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            start = match.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            cells[name] = parse_cell(body)
    return cells


def parse_cell(body):
    cell = {"inputs": [], "outputs": {}, "sequential": False, "clock": None}
    if re.search(r"\b(ff|latch|statetable)\s*\(", body):
        cell["sequential"] = True
    for match in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth and index < len(body):
            if body[index] == "{":
                depth += 1
            elif body[index] == "}":
                depth -= 1
            index += 1
        pin = body[start:index]
        direction = re.search(r"direction\s*:\s*(\w+)", pin)
        direction = direction.group(1) if direction else "input"
        if re.search(r"\bclock\s*:\s*true", pin):
            cell["clock"] = name
        if direction == "output":
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin)
            cell["outputs"][name] = function.group(1) if function else None
        else:
            cell["inputs"].append(name)
    return cell


def compile_function(text, inputs):
    """Liberty boolean expression to a Python expression over ints."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!'()*&+|^]|\d", text)
    output = []
    previous = None
    for token in tokens:
        operand_start = re.match(r"[A-Za-z_(!01]", token)
        if previous is not None and operand_start and (re.match(r"[A-Za-z_\w)']", previous) or previous in "01"):
            output.append("&")
        if token == "!":
            output.append("~")
        elif token == "'":
            # postfix negation of the last operand
            depth = 0
            for back in range(len(output) - 1, -1, -1):
                if output[back] == ")":
                    depth += 1
                elif output[back] == "(":
                    depth -= 1
                if depth == 0:
                    output.insert(back, "~")
                    break
        elif token in ("*", "&"):
            output.append("&")
        elif token in ("+", "|"):
            output.append("|")
        elif token == "^":
            output.append("^")
        elif token == "0":
            output.append("ZERO")
        elif token == "1":
            output.append("ONE")
        elif token in ("(", ")"):
            output.append(token)
        else:
            if token not in inputs:
                raise ValueError(f"function {text!r} names {token}, not an input")
            output.append(f"v[{token!r}]")
        previous = token
    return " ".join(output)


def lef_inputs(paths):
    """Input pins of each macro, by their names without bit indexes."""
    inputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1].startswith("INPUT"):
                inputs[macro].add(pin.split("[")[0])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
        if not inputs:
            raise SystemExit(f"{path}: no input pins read")
    return inputs


# ----------------------------------------------------------------------------
# Verilog netlists
# ----------------------------------------------------------------------------
IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def split_bits(expression, buses):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        parts = []
        depth = 0
        current = ""
        for char in expression[1:-1]:
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            if char == "{":
                depth += 1
            if char == "}":
                depth -= 1
            current += char
        parts.append(current)
        bits = []
        for part in parts:
            bits.extend(split_bits(part, buses))
        return bits
    constant = re.fullmatch(r"(\d+)'[bB]([01xz_]+)", expression)
    if constant:
        digits = constant.group(2).replace("_", "")
        return ["1'b" + d for d in digits.rjust(int(constant.group(1)), "0")]
    ranged = re.fullmatch(r"(\\\S+\s|[A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]", expression)
    if ranged:
        base = clean(ranged.group(1))
        high, low = int(ranged.group(2)), int(ranged.group(3))
        step = -1 if high >= low else 1
        return [f"{base}[{i}]" for i in range(high, low + step, step)]
    name = clean(expression)
    if name in buses and not expression.strip().startswith("\\"):
        high, low = buses[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    if re.fullmatch(r"[A-Za-z_][\w$]*\s*\[\d+\]", expression):
        return [re.sub(r"\s+", "", expression)]
    return [name]


class Netlist:
    def __init__(self, path, cells, top=None):
        self.cells = cells
        self.instances = {}       # name -> (master, {pin: net})
        self.inputs = []
        self.outputs = []
        self.alias = {}
        self.bus_pins = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule", text, flags=re.S)
        body = None
        for name, module_body in modules:
            if top is None or name == top:
                body = module_body
        if body is None:
            raise SystemExit(f"{path}: module {top} not found")
        statements = [s.strip() for s in re.split(r";\s*\n", body)]
        buses = {}
        for statement in statements:
            declaration = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)", statement, flags=re.S)
            if not declaration:
                continue
            names = [clean(n) for n in re.split(r",\s*", declaration.group(4).strip()) if n.strip()]
            for name in names:
                if declaration.group(2) is not None:
                    buses[name] = (int(declaration.group(2)), int(declaration.group(3)))
                    high, low = buses[name]
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{i}]" for i in range(high, low + step, step)]
                else:
                    bits = [name]
                if declaration.group(1) == "input":
                    self.inputs.extend(bits)
                elif declaration.group(1) == "output":
                    self.outputs.extend(bits)
        for statement in statements:
            assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)", statement, flags=re.S)
            if assign:
                left = split_bits(assign.group(1), buses)
                right = split_bits(assign.group(2), buses)
                for a, b in zip(left, right):
                    self.alias[a] = b
                continue
            instance = re.match(rf"({IDENT})\s+({IDENT})\s*\((.*)\)\s*$", statement, flags=re.S)
            if not instance or instance.group(1) in ("module", "input", "output", "wire", "inout"):
                continue
            master = clean(instance.group(1))
            name = clean(instance.group(2))
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", instance.group(3)):
                bits = split_bits(net, buses)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                elif len(bits) > 1:
                    width = len(bits)
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{width - 1 - offset}]"] = bit
                    self.bus_pins.setdefault(master, {})[pin] = width
            self.instances[name] = (master, pins)
        self.resolve_aliases()
        self.index()

    def resolve_aliases(self):
        def root(net):
            seen = set()
            while net in self.alias and net not in seen:
                seen.add(net)
                net = self.alias[net]
            return net
        # An output port driven through an assign keeps the port's name as an alias.
        self.port_net = {port: root(port) for port in self.outputs}
        for name, (master, pins) in self.instances.items():
            for pin in pins:
                pins[pin] = root(pins[pin])

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = self.cells.get(master)
            for pin, net in pins.items():
                if cell and pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                elif cell is None and not self.is_input_pin(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    macro_inputs = {}

    def is_input_pin(self, master, pin):
        base = pin.split("[")[0]
        return base in self.macro_inputs.get(master, set())


def register_key(name):
    """A register's name without the synthesis suffix of its kind."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# ----------------------------------------------------------------------------
# Simulation by words of random bits
# ----------------------------------------------------------------------------
class Simulator:
    def __init__(self, netlist, width, seed_values, splice_values=None):
        self.net = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.values = {}
        self.seed_values = seed_values
        self.splice_values = splice_values or {}
        self.compiled = {}

    def cut_value(self, net):
        netlist = self.net
        if net in self.splice_values:
            return self.splice_values[net]
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return self.mask
        if net in netlist.inputs:
            return self.seed_values("port:" + net)
        driver = netlist.driver.get(net)
        if driver is None:
            return 0
        name, pin = driver
        master, pins = netlist.instances[name]
        cell = netlist.cells.get(master)
        if cell is None:
            return self.seed_values(f"macro:{name}:{pin}")
        if cell["sequential"]:
            state = self.seed_values("reg:" + register_key(name))
            function = cell["outputs"].get(pin) or ""
            return (~state & self.mask) if ("N" in pin or function.startswith("!") or "IQN" in function) else state
        return None

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            cut = self.cut_value(current)
            if cut is not None:
                self.values[current] = cut & self.mask
                stack.pop()
                continue
            name, pin = self.net.driver[current]
            master, pins = self.net.instances[name]
            cell = self.net.cells[master]
            missing = [pins[i] for i in cell["inputs"] if i in pins and pins[i] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = self.evaluate(name, pin)
            stack.pop()
        return self.values[net]

    def evaluate(self, name, pin):
        master, pins = self.net.instances[name]
        cell = self.net.cells[master]
        key = (master, pin)
        if key not in self.compiled:
            function = cell["outputs"][pin]
            if function is None:
                raise SystemExit(f"{master}.{pin} has no function")
            self.compiled[key] = eval("lambda v, ZERO, ONE: " + compile_function(function, cell["inputs"]))
        values = {i: self.values.get(pins.get(i), 0) if i in pins else 0 for i in cell["inputs"]}
        return self.compiled[key](values, 0, self.mask) & self.mask


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def tcl_word(text):
    text = str(text)
    if any(c in text for c in "{}\\ "):
        raise SystemExit(f"name {text!r} can't be written as a Tcl word")
    return "{" + text + "}"


def write_tcl(patch, path):
    """The patch as Tcl lists, for the layout tool's script."""
    def rows(name, items, keys):
        lines = [f"set {name} {{"]
        for item in items:
            fields = []
            for key in keys:
                value = item.get(key, "")
                if isinstance(value, list):
                    fields.append("{" + " ".join(tcl_word(v) for v in value) + "}")
                elif isinstance(value, bool):
                    fields.append("1" if value else "0")
                else:
                    fields.append(tcl_word(value) if value != "" else "{}")
            lines.append("  {" + " ".join(fields) + "}")
        lines.append("}")
        return "\n".join(lines)

    reconnect = [dict(r, kind="port" if "port" in r else "pin") for r in patch["reconnect"]]
    with open(path, "w") as handle:
        handle.write("# generated by scripts/eco_patch.py\n")
        handle.write(rows("eco_instances", patch["instances"], ["name", "master"]) + "\n")
        handle.write(rows("eco_connections", patch["connections"], ["instance", "pin", "net"]) + "\n")
        handle.write(rows("eco_splices", patch["splices"], ["register", "pin", "own", "source", "invert"]) + "\n")
        handle.write(rows("eco_reconnect", reconnect, ["kind", "instance", "pin", "port", "net"]) + "\n")
        handle.write(rows("eco_scan_moves", patch.get("scan_moves", []), ["instance", "pin", "own", "invert"]) + "\n")
        handle.write(rows("eco_registers", patch["new_registers"],
                          ["name", "clock_pin", "sibling_clock_pin", "siblings"]) + "\n")




def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the macros, for their pin directions")
    parser.add_argument("--splice", action="append", default=[],
                        help="INSTANCE/PIN=REGISTER: the new cell's output stands for the old register's state")
    parser.add_argument("--inserted", action="append", default=[],
                        help="pattern of output ports that the layout adds or rewires (scan), not compared")
    parser.add_argument("--force", action="append", default=[],
                        help="pattern of endpoints whose new cone is copied even where simulation finds no change")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--words", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="patch as JSON")
    parser.add_argument("--report", required=True)
    parser.add_argument("--named", help="the new netlist with its registers named as in the routed one")
    args = parser.parse_args()

    wanted = set()
    for path in (args.old, args.new):
        wanted.update(re.findall(r"^\s*(\w+_ASAP7_\w+)\s", open(path).read(), flags=re.M))
    cells = liberty_cells(args.liberty, wanted)
    missing = sorted(m for m in wanted if m not in cells)
    if missing:
        raise SystemExit(f"no Liberty for {missing[:5]}")
    Netlist.macro_inputs = lef_inputs(args.lef)
    old = Netlist(args.old, cells, args.top)
    new = Netlist(args.new, cells, args.top)

    rng = random.Random(args.seed)
    cache = {}

    def seed_values(key):
        if key not in cache:
            cache[key] = rng.getrandbits(args.words)
        return cache[key]

    # register names in both netlists
    old_registers = {register_key(n): n for n, (m, p) in old.instances.items()
                     if m in cells and cells[m]["sequential"] and cells[m]["clock"]}
    new_registers = {register_key(n): n for n, (m, p) in new.instances.items()
                     if m in cells and cells[m]["sequential"] and cells[m]["clock"]}

    splices = {}          # new net -> register key, or None for a net splice
    net_splices = {}      # new net -> new net of the cell's input that it stands for
    for item in args.splice:
        target, register = item.split("=", 1)
        instance, pin = target.rsplit("/", 1)
        if instance not in new.instances or pin not in new.instances[instance][1]:
            raise SystemExit(f"splice: {target} is not in the new netlist")
        net = new.instances[instance][1][pin]
        if register.startswith("@"):
            # @PIN, or @* for whichever input an old net carries (synthesis
            # may swap the inputs of a kept cell)
            master, pins = new.instances[instance]
            choices = cells[master]["inputs"] if register == "@*" else [register[1:]]
            net_splices[net] = [pins[p] for p in choices if p in pins]
            splices[net] = None
            continue
        if register not in old_registers:
            raise SystemExit(f"splice: register {register} is not in the routed netlist")
        splices[net] = register

    register_splices = {net: reg for net, reg in splices.items() if reg is not None}
    mask = (1 << args.words) - 1
    new_sim = Simulator(new, args.words, seed_values)
    old_before = Simulator(old, args.words, seed_values)

    # Roots: the old nets that carry what each splice replaces. A register's
    # is the net on its output; a net splice's are the old nets of the value
    # of the cell's input that no other such net drives.
    splice_roots = {}     # register -> (output pin, old root net, inverted)
    for net, register in register_splices.items():
        old_name = old_registers[register]
        old_master, old_pins = old.instances[old_name]
        state = seed_values("reg:" + register)
        for old_pin, old_net in old_pins.items():
            if old_pin in cells[old_master]["outputs"] and old_net in old.driver:
                value = old_before.value(old_net)
                if value in (state, ~state & mask):
                    splice_roots[register] = (old_pin, old_net, value != state)
        if register not in splice_roots:
            raise SystemExit(f"splice: no output of {old_name} carries its state")
    # Net splices are found on the old netlist with its registers spliced.
    overrides = {}
    for net, register in register_splices.items():
        old_pin, root, inverted = splice_roots[register]
        value = new_sim.value(net)
        overrides[root] = (~value & mask) if inverted else value
    old_before = Simulator(old, args.words, seed_values, dict(overrides))
    net_roots = {}        # new net -> [(driver, pin, root, inverted)]
    for net, inputs in list(net_splices.items()):
      for input_net in inputs:
        value = new_sim.value(input_net)
        matches = {}
        for old_net in old.driver:
            name, pin = old.driver[old_net]
            master = old.instances[name][0]
            if master not in cells or (cells[master]["sequential"] and cells[master]["clock"]):
                continue
            old_value = old_before.value(old_net)
            if old_value == value or old_value == ~value & mask:
                matches[old_net] = old_value != value
        roots = []
        for old_net, inverted in matches.items():
            name, pin = old.driver[old_net]
            master, pins = old.instances[name]
            if any(pins.get(i) in matches for i in cells[master]["inputs"]):
                continue
            roots.append((name, pin, old_net, inverted))
        if roots:
            net_roots[net] = sorted(roots, key=lambda r: r[2])
            net_splices[net] = input_net
            break
      if net not in net_roots:
          raise SystemExit(f"splice: no old net carries the value of an input of the cell on {net}")

    # The old netlist as it will be once spliced: each root carries the new
    # cell's value, and everything behind it follows. Endpoints are compared
    # and nets reused on these values, so that old logic that computes a
    # spliced value on its own, without the root, is found as changed.
    for net, roots in net_roots.items():
        value = new_sim.value(net)
        for name, pin, root, inverted in roots:
            overrides[root] = (~value & mask) if inverted else value
    old_sim = Simulator(old, args.words, seed_values, overrides)

    # endpoints of the new netlist and their partners in the old
    def data_pins(master):
        cell = cells.get(master)
        if cell is None:
            return None
        return [p for p in cell["inputs"] if p != cell["clock"]]

    endpoints = []   # (kind, key, new pin or port, old pin or port)
    for key, name in new_registers.items():
        master, pins = new.instances[name]
        for pin in data_pins(master):
            if pin in pins:
                endpoints.append(("reg", key, (name, pin), (old_registers.get(key), pin)))
    for name, (master, pins) in new.instances.items():
        if master in cells:
            continue
        for pin, net in pins.items():
            if new.is_input_pin(master, pin):
                endpoints.append(("macro", name, (name, pin), (name, pin)))
    for port in new.outputs:
        if any(re.fullmatch(pattern, port) for pattern in args.inserted):
            continue
        endpoints.append(("port", port, port, port))

    def new_net_of(target):
        if isinstance(target, str):
            return new.port_net[target]
        name, pin = target
        return new.instances[name][1][pin]

    def old_net_of(target):
        if isinstance(target, str):
            return old.port_net.get(target)
        name, pin = target
        if name is None or name not in old.instances:
            return None
        return old.instances[name][1].get(pin)

    # Which splices a net's cone reads (new netlist), and which splice roots
    # a net's cone reaches (old netlist), back to the registers and macros.
    def cone_sets(netlist, marks):
        memo = {}

        def of(net):
            if net in memo:
                return memo[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in memo:
                    stack.pop()
                    continue
                own = frozenset([marks[current]]) if current in marks else frozenset()
                driver = netlist.driver.get(current)
                cell = None
                if driver is not None and current not in marks:
                    master, pins = netlist.instances[driver[0]]
                    cell = netlist.cells.get(master)
                if cell is None or cell["sequential"]:
                    memo[current] = own
                    stack.pop()
                    continue
                inputs = [pins[i] for i in cell["inputs"] if i in pins]
                missing = [i for i in inputs if i not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                result = own
                for i in inputs:
                    result = result | memo[i]
                memo[current] = result
                stack.pop()
            return memo[net]
        return of

    new_marks = {net: net for net in splices}
    old_marks = {}
    for net, register in register_splices.items():
        old_marks[splice_roots[register][1]] = net
    for net, roots in net_roots.items():
        for _, _, root, _ in roots:
            old_marks[root] = net
    new_splices_of = cone_sets(new, new_marks)
    old_splices_of = cone_sets(old, old_marks)

    def splices_agree(new_net, old_net):
        """An old net may stand for a new one only if its cone goes through
        the roots of exactly the splices that the new net's cone reads."""
        return new_splices_of(new_net) == old_splices_of(old_net)

    changed = []
    for kind, key, new_target, old_target in endpoints:
        new_net = new_net_of(new_target)
        new_value = new_sim.value(new_net)
        old_net = old_net_of(old_target)
        if old_net is None or old_sim.value(old_net) != new_value:
            changed.append((kind, key, new_target, old_target))
            continue
        if any(re.fullmatch(pattern, key) for pattern in args.force):
            changed.append(("forced " + kind, key, new_target, old_target))
            continue
        # Simulation sees a rare change poorly: an endpoint whose new cone
        # reads a splice while its old cone reaches none of that splice's
        # roots computes the spliced signal on its own, and is changed.
        if not splices_agree(new_net, old_net):
            changed.append((kind, key, new_target, old_target))

    # splice cones are endpoints too
    for net, register in splices.items():
        changed.append(("splice", register if register else net, net, None))

    # old nets by value, for reuse; values of low entropy are not reused
    least = max(8, args.words // 256)
    by_value = {}
    for net in list(old.driver):
        name, pin = old.driver[net]
        master = old.instances[name][0]
        if master in cells and cells[master]["sequential"] and not cells[master]["clock"]:
            continue
        try:
            value = old_sim.value(net)
        except KeyError:
            continue
        ones = bin(value).count("1")
        if least <= ones <= args.words - least:
            by_value.setdefault(value, net)

    # The values that the splices replace are never reused.
    for net, register in register_splices.items():
        state = seed_values("reg:" + register)
        by_value.pop(state, None)
        by_value.pop(~state & mask, None)
    for net, input_net in net_splices.items():
        value = new_sim.value(input_net)
        by_value.pop(value, None)
        by_value.pop(~value & mask, None)

    patch = {"instances": [], "connections": [], "reconnect": [], "splices": [], "new_registers": [],
             "removed": []}
    copied = {}
    net_names = {}
    counter = [0]

    def fresh_net():
        counter[0] += 1
        return f"{args.prefix}n{counter[0]}"

    def old_net_for(net, reuse=True):
        """An old net, existing or created, that carries the new net's value."""
        if net in net_names:
            return net_names[net]
        if net in splices:
            name, pin = new.driver[net]
            return copy_cell(name, pin, net)
        if net in ("1'b0", "1'b1"):
            return net
        if net in new.inputs:
            net_names[net] = net
            return net
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"{net}: no driver in the new netlist")
        name, pin = driver
        master, pins = new.instances[name]
        cell = cells.get(master)
        if cell is None:
            old_net = old.instances[name][1].get(pin)
            if old_net is None:
                raise SystemExit(f"macro pin {name}/{pin} not in the routed netlist")
            net_names[net] = old_net
            return old_net
        if cell["sequential"] and cell["clock"]:
            key = register_key(name)
            function = cell["outputs"].get(pin) or ""
            wants_inverted = "N" in pin or function.startswith("!") or "IQN" in function
            if key in splice_roots:
                old_pin, root, inverted = splice_roots[key]
                source = f"{args.prefix}{key}_own"
                if inverted == wants_inverted:
                    net_names[net] = source
                else:
                    net_names[net] = copy_inverter(source)
                return net_names[net]
            if key in old_registers:
                old_name = old_registers[key]
                old_master, old_pins = old.instances[old_name]
                state = seed_values("reg:" + key)
                for old_pin, old_net in old_pins.items():
                    if old_pin in cells[old_master]["outputs"] and old_net in old.driver:
                        inverted = old_sim.value(old_net) != state
                        if inverted == wants_inverted:
                            net_names[net] = old_net
                            return old_net
                for old_pin, old_net in old_pins.items():
                    if old_pin in cells[old_master]["outputs"] and old_net in old.driver:
                        net_names[net] = copy_inverter(old_net)
                        return net_names[net]
                raise SystemExit(f"register {old_name} drives no net")
            return copy_cell(name, pin, net, reuse)
        if reuse:
            value = new_sim.value(net)
            if value in by_value and splices_agree(net, by_value[value]):
                net_names[net] = by_value[value]
                return by_value[value]
        return copy_cell(name, pin, net, reuse)

    def copy_inverter(old_net):
        counter[0] += 1
        name = f"{args.prefix}inv{counter[0]}"
        out = fresh_net()
        patch["instances"].append({"name": name, "master": "INVx2_ASAP7_75t_R", "register": False})
        patch["connections"].append({"instance": name, "pin": "A", "net": old_net})
        patch["connections"].append({"instance": name, "pin": "Y", "net": out})
        return out

    def copy_cell(name, pin, net, reuse=True):
        master, pins = new.instances[name]
        cell = cells[master]
        if name in copied:
            return copied[name][pin]
        counter[0] += 1
        is_register = bool(cell["sequential"] and cell["clock"])
        new_name = name if is_register else f"{args.prefix}c{counter[0]}"
        outputs = {p: fresh_net() for p in cell["outputs"] if p in pins}
        copied[name] = outputs
        patch["instances"].append({"name": new_name, "master": master, "register": is_register,
                                   "source": name})
        if is_register:
            patch["new_registers"].append({"name": new_name, "clock_pin": cell["clock"],
                                           "clock_net_new": pins.get(cell["clock"])})
        for out_pin, out_net in outputs.items():
            patch["connections"].append({"instance": new_name, "pin": out_pin, "net": out_net})
        # inputs after the outputs are named, so that loops through registers close
        for in_pin in cell["inputs"]:
            if in_pin not in pins or in_pin == cell["clock"]:
                continue
            source = old_net_for(pins[in_pin], reuse)
            patch["connections"].append({"instance": new_name, "pin": in_pin, "net": source})
        return outputs[pin]

    # A splice's own cone reuses old nets by the same rule as every other
    # cone, so an old net that reaches a splice's root never feeds that
    # splice, and no loop closes through the root.
    for kind, key, new_target, old_target in changed:
        if kind == "splice":
            net = new_target
            driver_name, driver_pin = new.driver[net]
            if net in net_roots:
                roots = net_roots[net]
                name, pin, root, inverted = roots[0]
                own = f"{args.prefix}{root}_own"
                net_names[net_splices[net]] = copy_inverter(own) if inverted else own
                source = copy_cell(driver_name, driver_pin, net)
                for index, (name, pin, root, inverted) in enumerate(roots):
                    patch["splices"].append({"register": name, "pin": pin, "root": root,
                                             "own": own if index == 0 else f"{args.prefix}{root}_dead",
                                             "source": source, "invert": inverted})
                continue
            source = copy_cell(driver_name, driver_pin, net)
            old_pin, root, inverted = splice_roots[key]
            patch["splices"].append({"register": old_registers[key], "pin": old_pin, "root": root,
                                     "own": f"{args.prefix}{key}_own", "source": source,
                                     "invert": inverted})
            continue
        if kind == "reg" and old_target[0] is None:
            # a new register: copied with its cone
            name, pin = new_target
            master, pins = new.instances[name]
            output = next(p for p in cells[master]["outputs"] if p in pins)
            old_net_for(pins[output])
            continue
        # A forced cone is copied whole, so that it is the new netlist's.
        forced = kind.startswith("forced ")
        kind = kind.replace("forced ", "")
        source = old_net_for(new_net_of(new_target), reuse=not forced)
        if kind == "reg":
            old_name, pin = old_target
            patch["reconnect"].append({"instance": old_name, "pin": pin, "net": source})
        elif kind == "macro":
            name, pin = old_target
            patch["reconnect"].append({"instance": name, "pin": pin, "net": source})
        else:
            patch["reconnect"].append({"port": key, "net": source})

    # estimate of the dead old cells: drivers left without a reader
    readers = {net: set((n, p) for n, p in loads) for net, loads in old.loads.items()}
    for net in old.port_net.values():
        readers.setdefault(net, set()).add(("port", net))
    losing = []
    for item in patch["reconnect"]:
        if "port" in item:
            continue
        net = old.instances[item["instance"]][1].get(item["pin"])
        if net is not None:
            readers[net].discard((item["instance"], item["pin"]))
            losing.append(net)
    removed = set()
    while losing:
        net = losing.pop()
        if readers.get(net) or net not in old.driver:
            continue
        name, pin = old.driver[net]
        master, pins = old.instances[name]
        cell = cells.get(master)
        if cell is None or name in removed or (cell["sequential"] and cell["clock"]):
            continue
        if any(readers.get(pins[o]) for o in cell["outputs"] if o in pins):
            continue
        removed.add(name)
        for i in cell["inputs"]:
            if i in pins:
                readers.get(pins[i], set()).discard((name, i))
                losing.append(pins[i])
    patch["removed_estimate"] = sorted(removed)

    # clock siblings: old registers on the same clock net in the new netlist
    by_clock = defaultdict(list)
    for key, name in new_registers.items():
        master, pins = new.instances[name]
        clock = pins.get(cells[master]["clock"])
        if key in old_registers and key not in splices.values():
            by_clock[clock].append(old_registers[key])
    for item in patch["new_registers"]:
        siblings = sorted(by_clock.get(item["clock_net_new"], []))
        if not siblings:
            raise SystemExit(f"{item['name']}: no old register shares its clock {item['clock_net_new']}")
        item["siblings"] = siblings
        old_master = old.instances[siblings[0]][0]
        item["sibling_clock_pin"] = cells[old_master]["clock"]

    # Scan inputs that the spliced registers feed, straight or through
    # buffers and inverters, stay on the register's own output.
    patch["scan_moves"] = []
    for item in patch["splices"]:
        if item["own"].endswith("_dead"):
            continue
        frontier = [(item["root"], False)]
        seen = set()
        while frontier:
            net, inverted = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in old.loads.get(net, []):
                master, pins = old.instances[name]
                cell = cells.get(master)
                if cell is None:
                    continue
                if pin == "SI":
                    patch["scan_moves"].append({"instance": name, "pin": pin, "own": item["own"],
                                                "invert": inverted})
                    continue
                if len(cell["inputs"]) == 1 and len(cell["outputs"]) == 1 and not cell["sequential"]:
                    out_pin, function = next(iter(cell["outputs"].items()))
                    if function and out_pin in pins and function.replace(" ", "") in ("A", "!A", "(!A)"):
                        frontier.append((pins[out_pin], inverted ^ function.startswith("!")
                                         ^ function.startswith("(!")))

    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=1)
    write_tcl(patch, args.out.rsplit(".", 1)[0] + ".tcl")

    # Synthesis may give a register another suffix of its kind than the
    # routed netlist has; the copy for equivalence takes the routed names.
    if args.named:
        text = open(args.new).read()
        renamed = 0
        for key, name in new_registers.items():
            old_name = old_registers.get(key)
            if old_name and old_name != name:
                escaped = "\\" + name + " "
                if text.count(escaped) != 1:
                    raise SystemExit(f"register {name} is not named once in {args.new}")
                text = text.replace(escaped, "\\" + old_name + " ")
                renamed += 1
        with open(args.named, "w") as handle:
            handle.write(text)
        print(f"{renamed} registers renamed in {args.named}")
    with open(args.report, "w") as handle:
        handle.write(f"endpoints compared      {len(endpoints)}\n")
        handle.write(f"endpoints changed       {len(changed)}\n")
        for kind, key, new_target, old_target in changed:
            handle.write(f"  {kind:7s} {key}\n")
        handle.write(f"cells copied            {len(patch['instances'])}\n")
        handle.write(f"registers added         {len(patch['new_registers'])}\n")
        handle.write(f"pins reconnected        {len(patch['reconnect'])}\n")
        handle.write(f"splices                 {len(patch['splices'])}\n")
        handle.write(f"cells removed, estimate {len(patch['removed_estimate'])}\n")
        added = len(patch["instances"]) + len(patch["splices"]) + sum(1 for r in patch["reconnect"] if "port" in r)
        handle.write(f"cells added, estimate   {added}\n")
        nets = {c["net"] for c in patch["connections"]}
        for item in patch["reconnect"]:
            nets.add(item["net"])
            if "instance" in item:
                nets.add(old.instances[item["instance"]][1].get(item["pin"]))
        for item in patch["splices"]:
            nets.update((item["root"], item["own"], item["source"]))
        # The removed cells' nets go, or lose a pin, and are routed again too.
        for name in patch["removed_estimate"]:
            nets.update(net for net in old.instances[name][1].values() if net is not None)
        nets.discard(None)
        handle.write(f"nets rerouted, estimate {len(nets)}\n")
    print(open(args.report).read())


if __name__ == "__main__":
    main()
