#!/usr/bin/env python3
import argparse
import random
import re
import subprocess
import sys
import tempfile
from pathlib import Path

WIDTH = 4096                       # random patterns in one simulation word
SEED = 11
MAX_PROOF_ROUNDS = 12
FUNCTIONS = {}


class PatchError(Exception):
    pass


# LIBERTY
# Pin directions and functions of every cell, and which cells hold state.

def tcl_word(text):
    if text and re.fullmatch(r"[\w.:/$-]+", text):
        return text
    return "{" + text + "}"


def read_liberty(paths):
    cells = {}
    token = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{|\b(direction)\s*:\s*(\w+)'
                       r'|\bfunction\s*:\s*"([^"]*)"|\b(ff|latch|statetable|clock_gating_integrated_cell)\b')
    for path in paths:
        text = Path(path).read_text()
        cell = None
        pin = None
        for match in token.finditer(text):
            if match.group(1) == "cell":
                cell = cells.setdefault(match.group(2), {"pins": {}, "state": False})
                pin = None
            elif match.group(1) in ("pin", "bus") and cell is not None:
                pin = cell["pins"].setdefault(match.group(2), {"direction": None, "function": None})
            elif match.group(3) and pin is not None and pin["direction"] is None:
                pin["direction"] = match.group(4)
            elif match.group(5) is not None and pin is not None and pin["function"] is None:
                pin["function"] = match.group(5)
            elif match.group(6) and cell is not None:
                cell["state"] = True
    return cells


def parse_function(text, inputs):
    """A Liberty function as a tree of ("not", x), ("and", x, y), ("or", x, y),
    ("xor", x, y), ("pin", name) and ("const", 0 or 1)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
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
            return ("not", primary())
        if token == "(":
            result = alternative()
            if take() != ")":
                raise PatchError("unbalanced function " + text)
        elif token in ("0", "1"):
            result = ("const", int(token))
        elif token in inputs:
            result = ("pin", token)
        else:
            raise PatchError("function %s reads %s, which is no input" % (text, token))
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def conjunction():
        result = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            result = ("and", result, primary())
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = ("xor", result, conjunction())
        return result

    def alternative():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = ("or", result, exclusive())
        return result

    tree = alternative()
    if position != len(tokens):
        raise PatchError("unparsed function " + text)
    return tree


# Python over the dict v with every word masked by m, or Verilog over %(pin)s.
OPERATORS = {"and": "&", "or": "|", "xor": "^"}


def render(tree, verilog):
    kind = tree[0]
    if kind == "pin":
        return "%%(%s)s" % tree[1] if verilog else "v[%r]" % tree[1]
    if kind == "const":
        if verilog:
            return "1'b%d" % tree[1]
        return "m" if tree[1] else "0"
    if kind == "not":
        return "(~%s)" % render(tree[1], verilog) if verilog else "(m ^ %s)" % render(tree[1], verilog)
    return "(%s %s %s)" % (render(tree[1], verilog), OPERATORS[kind], render(tree[2], verilog))


# NETLISTS
# A flat netlist as Yosys or OpenROAD writes it. Names lose their escapes, so
# that both sides read alike: \u_a.b[3] and u_a.b[3] are one name.

def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.cells = {}            # name: (master, {pin: [nets]})
        self.inputs = []
        self.outputs = []
        self.driver = {}           # net: (cell, pin, bit) or ("", port, 0)
        self.loads = {}            # net: [(cell, pin, bit)]
        self.alias = {}
        self.read(Path(path).read_text())

    def read(self, text):
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index("module"):]
        body = body[body.index(";") + 1:]
        widths = {}
        for statement in self.split(body):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "wire", "inout"):
                match = re.match(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
                kind, high, low, names = match.groups()
                for name in re.split(r"\s*,\s*", names.strip()):
                    name = plain(name)
                    bits = [name] if high is None else [
                        "%s[%d]" % (name, bit) for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                    widths[name] = bits
                    if kind == "input":
                        self.inputs.extend(bits)
                    elif kind == "output":
                        self.outputs.extend(bits)
                continue
            if words[0] == "assign":
                match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
                left = self.expand(match.group(1), widths)
                right = self.expand(match.group(2), widths)
                for target, source in zip(left, right):
                    self.alias[target] = source
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise PatchError("unread statement: " + statement[:80])
            master, name, connections = match.group(1), plain(match.group(2)), match.group(3)
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)", connections):
                pins[pin] = self.expand(value, widths) if value else []
            self.cells[name] = (master, pins)
        for net in self.inputs:
            self.driver[self.resolve(net)] = ("", net, 0)
        for name, (master, pins) in self.cells.items():
            cell = self.library.get(master)
            if cell is None:
                raise PatchError("cell %s of %s is in no Liberty file" % (master, name))
            for pin, nets in pins.items():
                direction = cell["pins"].get(pin, {}).get("direction")
                if direction is None:
                    raise PatchError("%s has no pin %s" % (master, pin))
                for bit, net in enumerate(reversed(nets)):
                    if net is None:
                        continue
                    net = self.resolve(net)
                    pins[pin][len(nets) - 1 - bit] = net
                    if direction == "output":
                        if net in self.driver:
                            raise PatchError("net %s has two drivers" % net)
                        self.driver[net] = (name, pin, bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin, bit))
        for net in self.outputs:
            self.loads.setdefault(self.resolve(net), []).append(("", net, 0))

    @staticmethod
    def split(body):
        statements = []
        current = []
        index = 0
        while index < len(body):
            char = body[index]
            if char == "\\":
                end = index
                while end < len(body) and not body[end].isspace():
                    end += 1
                current.append(body[index:end])
                index = end
                continue
            if char == ";":
                statements.append("".join(current))
                current = []
            else:
                current.append(char)
            index += 1
        statements.append("".join(current))
        return statements

    def expand(self, value, widths):
        value = value.strip()
        if value.startswith("{"):
            parts = []
            for part in re.findall(r"\\\S+(?:\s*\[\d+\])?|[^,{}\s]+(?:\s*\[\d+\])?", value[1:-1]):
                parts.extend(self.expand(part, widths))
            return parts
        constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxXzZ]+)", value)
        if constant:
            size = int(constant.group(1))
            number = int(constant.group(3), {"b": 2, "h": 16, "d": 10}[constant.group(2)])
            return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(size))]
        name = plain(value)
        if name in widths and len(widths[name]) > 1:
            return list(reversed(widths[name]))
        return [name]

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 100:
                raise PatchError("assign loop at " + net)
        return net

    def is_state(self, name):
        return self.library[self.cells[name][0]]["state"]

    def is_macro(self, name):
        return self.cells[name][0].startswith("fakeram")

    def is_flop(self, name):
        return self.is_state(name) and "CLK" in self.cells[name][1] and "D" in self.cells[name][1]

    def is_gate(self, name):
        return self.cells[name][0].startswith("ICG")

    def is_leaf_driver(self, name):
        return name == "" or self.is_state(name) or self.is_macro(name)

    def leaf_id(self, net):
        """The name both netlists give a register output, macro output or input port."""
        cell, pin, bit = self.driver[net]
        if cell == "":
            return "port:" + pin
        return "%s/%s#%d" % (cell, pin, bit)

    def function(self, name, pin, verilog=False):
        master = self.cells[name][0]
        key = (master, pin)
        if key not in FUNCTIONS:
            cell = self.library[master]
            inputs = [other for other, entry in cell["pins"].items() if entry["direction"] == "input"]
            text = cell["pins"][pin]["function"]
            if text is None:
                raise PatchError("%s/%s has no function" % (master, pin))
            FUNCTIONS[key] = parse_function(text, inputs)
        return render(FUNCTIONS[key], verilog)

    def input_nets(self, name):
        master, pins = self.cells[name]
        cell = self.library[master]
        return [nets[0] for pin, nets in pins.items()
                if cell["pins"][pin]["direction"] == "input" and nets and nets[0] is not None]

    def cone(self, roots):
        """Combinational cells behind the roots, up to the leaves."""
        cells = []
        seen = set()
        pending = list(roots)
        while pending:
            net = pending.pop()
            if net.startswith("1'b") or net not in self.driver:
                continue
            cell = self.driver[net][0]
            if self.is_leaf_driver(cell) or cell in seen:
                continue
            seen.add(cell)
            cells.append(cell)
            pending.extend(self.input_nets(cell))
        return cells


# SIMULATION
# Random words on every leaf, the same word for a leaf of the same name in
# both netlists. Nets of equal words are candidates for one another.

def simulate(netlist, leaf_words):
    mask = (1 << leaf_words.width) - 1
    values = {"1'b0": 0, "1'b1": mask}
    for net, (cell, pin, bit) in netlist.driver.items():
        if netlist.is_leaf_driver(cell):
            values[net] = leaf_words(netlist.leaf_id(net))
    compiled = {}
    waiting = {}
    ready = []
    for name in netlist.cells:
        if netlist.is_leaf_driver(name):
            continue
        count = sum(1 for net in netlist.input_nets(name) if net not in values)
        waiting[name] = count
        if count == 0:
            ready.append(name)
    readers = {}
    for name in waiting:
        for net in netlist.input_nets(name):
            if net not in values:
                readers.setdefault(net, []).append(name)
    undriven = [net for net in readers if net not in netlist.driver]
    for net in undriven:
        values[net] = 0
        for reader in readers[net]:
            waiting[reader] -= 1
            if waiting[reader] == 0:
                ready.append(reader)
    while ready:
        name = ready.pop()
        master, pins = netlist.cells[name]
        inputs = {}
        for pin, nets in pins.items():
            entry = netlist.library[master]["pins"][pin]
            if entry["direction"] == "input":
                inputs[pin] = values[nets[0]] if nets and nets[0] is not None else 0
        for pin, nets in pins.items():
            entry = netlist.library[master]["pins"][pin]
            if entry["direction"] != "output" or not nets or nets[0] is None:
                continue
            key = (master, pin)
            if key not in compiled:
                compiled[key] = eval("lambda v, m: " + netlist.function(name, pin))
            values[nets[0]] = compiled[key](inputs, mask)
            for reader in readers.get(nets[0], []):
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
    stuck = [name for name, count in waiting.items() if count > 0]
    if stuck:
        raise PatchError("%d cells lie on a loop or read an unknown net, first %s" % (len(stuck), stuck[0]))
    return values


class LeafWords:
    """Random bits for each leaf, and above them the bits of the patterns that
    earlier proofs gave as counterexamples, so that signatures that matched
    by chance split.

    Half of the random patterns set a leaf with a probability of 1/2, and the
    rest with 1/8, 7/8, 1/32 or 31/32, so that a wide compare (a counter at
    all ones, one register address) is met in some of them."""

    def __init__(self, seed):
        self.generator = random.Random(seed)
        self.random = {}
        self.patterns = []
        classes = [self.generator.choice((0, 0, 0, 0, 1, 2, 3, 4)) for bit in range(WIDTH)]
        self.classes = [sum(1 << bit for bit in range(WIDTH) if classes[bit] == kind) for kind in range(5)]

    @property
    def width(self):
        return WIDTH + len(self.patterns)

    def biased(self):
        words = [self.generator.getrandbits(WIDTH) for index in range(5)]
        sparse = words[0] & words[1] & words[2]
        dense = words[0] | words[1] | words[2]
        sparser = sparse & words[3] & words[4]
        denser = dense | words[3] | words[4]
        return ((words[4] & self.classes[0]) | (sparse & self.classes[1]) | (dense & self.classes[2])
                | (sparser & self.classes[3]) | (denser & self.classes[4]))

    def __call__(self, leaf):
        if leaf not in self.random:
            self.random[leaf] = (self.biased(), self.generator.getrandbits(4096))
        word, spare = self.random[leaf]
        for index, pattern in enumerate(self.patterns):
            bit = pattern.get(leaf, (spare >> (index % 4096)) & 1)
            word |= bit << (WIDTH + index)
        return word


# PROOFS
# Each pair is the same net in both netlists; Yosys proves each pair equal
# over the leaves, or names those that are not.

def cone_assigns(netlist, outputs, prefix, leaves):
    """Assignments for the cones of outputs, [(port, net)], with every leaf an
    input named by its leaf_id. Returns the assignments and the wires."""
    wires = {}

    def ref(net):
        if net.startswith("1'b"):
            return net
        if net not in netlist.driver:
            return "1'b0"
        if netlist.is_leaf_driver(netlist.driver[net][0]):
            return leaves.setdefault(netlist.leaf_id(net), "leaf_%d" % len(leaves))
        return wires.setdefault(net, "%s%d" % (prefix, len(wires)))

    assigns = []
    for name in netlist.cone([net for port, net in outputs]):
        master, pins = netlist.cells[name]
        arguments = {}
        for pin, nets in pins.items():
            if netlist.library[master]["pins"][pin]["direction"] == "input":
                arguments[pin] = ref(nets[0]) if nets and nets[0] is not None else "1'b0"
        for pin, nets in pins.items():
            if netlist.library[master]["pins"][pin]["direction"] == "output" and nets and nets[0] is not None:
                assigns.append("  assign %s = %s;" % (ref(nets[0]), netlist.function(name, pin, True) % arguments))
    for port, net in outputs:
        assigns.append("  assign %s = %s;" % (port, ref(net)))
    return assigns, sorted(wires.values())


def prove(gold, gate, pairs, work):
    """pairs: [(gold net, gate net)]. Returns the indices that are not proved,
    and for them leaf values on which the two nets differ and values that set
    the gold net to 0 and to 1. The last two split the gold net at once from
    every start net of a rarely set function."""
    if not pairs:
        return [], []
    leaves = {}
    ports = ["p%d" % index for index in range(len(pairs))]
    modules = []
    for module, netlist, side, prefix in (("gold", gold, 0, "g"), ("gate", gate, 1, "d")):
        assigns, wires = cone_assigns(netlist, [(port, pair[side]) for port, pair in zip(ports, pairs)], prefix, leaves)
        modules.append((module, assigns, wires))
    inputs = sorted(leaves.values())
    text = []
    for module, assigns, wires in modules:
        text.append("module %s(%s);" % (module, ", ".join(inputs + ports)))
        text.extend("  input %s;" % name for name in inputs)
        text.extend("  output %s;" % name for name in ports)
        text.extend("  wire %s;" % name for name in wires)
        text.extend(assigns)
        text.append("endmodule\n")
    source = Path(work) / "proof.v"
    source.write_text("\n".join(text))
    (Path(work) / "proof_points.txt").write_text(
        "".join("%s\t%s\t%s\n" % (port, gold_net, gate_net) for port, (gold_net, gate_net) in zip(ports, pairs)))
    names = {name: leaf for leaf, name in leaves.items()}

    def run(targets, tag):
        script = Path(work) / (tag + ".ys")
        log = Path(work) / (tag + ".log")
        lines = ["read_verilog %s" % source, "proc",
                 "miter -equiv -make_outputs -flatten gold gate miter", "hierarchy -top miter"]
        lines.extend("sat -prove gold_%s %s -show-inputs miter" % target for target in targets)
        script.write_text("\n".join(lines) + "\n")
        result = subprocess.run(["yosys", "-q", "-s", str(script), "-l", str(log)], capture_output=True, text=True)
        blocks = log.read_text().split("Executing SAT pass")[1:] if log.exists() else []
        if result.returncode != 0 or len(blocks) != len(targets):
            raise PatchError("the proof did not run, see " + str(log))
        found = []
        for block in blocks:
            if "SAT proof finished - no model found: SUCCESS!" in block:
                found.append(None)
            elif "SAT proof finished - model found: FAIL!" in block:
                found.append({names[name]: int(value)
                              for name, value in re.findall(r"^\s*\\in_(leaf_\d+)\s+(\d+)\s", block, re.M)})
            else:
                raise PatchError("unread proof result, see " + str(log))
        return found

    results = run([(port, "gate_" + port) for port in ports], "proof")
    failed = [index for index, result in enumerate(results) if result is not None]
    patterns = [results[index] for index in failed]
    if failed:
        values = run([("p%d" % index, value) for index in failed for value in ("0", "1")], "values")
        patterns.extend(pattern for pattern in values if pattern is not None)
    return failed, patterns


# THE PATCH

def changed_registers(synth, start):
    """New registers, registers whose cone reads one, and gates that clock only new ones."""
    new = sorted(name for name in synth.cells if synth.is_flop(name) and name not in start.cells)
    tainted = set()
    pending = []
    for name in new:
        for pin, nets in synth.cells[name][1].items():
            if synth.library[synth.cells[name][0]]["pins"][pin]["direction"] == "output" and nets and nets[0]:
                pending.append(nets[0])
    while pending:
        net = pending.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for cell, pin, bit in synth.loads.get(net, []):
            if cell == "" or synth.is_leaf_driver(cell):
                continue
            pending.extend(nets[0] for pin, nets in synth.cells[cell][1].items()
                           if synth.library[synth.cells[cell][0]]["pins"][pin]["direction"] == "output"
                           and nets and nets[0])
    changed = sorted(name for name in synth.cells if synth.is_flop(name) and name not in new
                     and synth.cells[name][1]["D"][0] in tainted)
    gates = {}
    for name in synth.cells:
        if not synth.is_gate(name):
            continue
        clocked = [cell for cell, pin, bit in synth.loads.get(synth.cells[name][1]["GCLK"][0], [])]
        if clocked and all(cell in new for cell in clocked):
            gates[name] = sorted(clocked)
        elif synth.cells[name][1]["ENA"][0] in tainted:
            raise PatchError("the enable of gate %s, which clocks start registers, reads a new register" % name)
    for name in changed:
        clock = synth.driver[synth.cells[name][1]["CLK"][0]][0]
        if clock in gates:
            raise PatchError("start register %s is clocked by a new gate" % name)
    return new, changed, gates


def port_net(start, port):
    """The net past an input port's buffer, which the logic reads."""
    net = start.resolve(port)
    loads = start.loads.get(net, [])
    if len(loads) == 1 and loads[0][0] and start.cells[loads[0][0]][0].startswith("BUF"):
        return start.cells[loads[0][0]][1]["Y"][0]
    return net


def build_patch(synth, start, prefix, work):
    new, changed, gates = changed_registers(synth, start)
    if not new:
        raise PatchError("the synthesized netlist has no register that the start lacks")
    new_leaves = set()
    for name in new:
        for pin, nets in synth.cells[name][1].items():
            if synth.library[synth.cells[name][0]]["pins"][pin]["direction"] == "output" and nets and nets[0]:
                new_leaves.add(nets[0])

    # Nets of the start that the patch may read: no port net, tie, clock or
    # memory output, preferring a net that no buffer drives.
    readable = []
    for net, (cell, pin, bit) in start.driver.items():
        if cell == "" or net in start.outputs or any(load[0] == "" for load in start.loads.get(net, [])):
            continue
        master = start.cells[cell][0]
        if master.startswith(("TIE", "ICG")) or start.is_macro(cell):
            continue
        if start.is_state(cell) and not start.is_flop(cell):
            continue
        readable.append(((0 if not master.startswith(("BUF", "HB")) else 1, len(start.loads.get(net, [])), net), net))
    readable.sort()

    depends = {}

    def reads_new(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in depends:
                stack.pop()
                continue
            driver = synth.driver.get(current)
            if current in new_leaves:
                depends[current] = True
            elif driver is None or synth.is_leaf_driver(driver[0]):
                depends[current] = False
            else:
                inputs = synth.input_nets(driver[0])
                missing = [other for other in inputs if other not in depends]
                if missing:
                    stack.extend(missing)
                    continue
                depends[current] = any(depends[other] for other in inputs)
            stack.pop()
        return depends[net]

    roots = [synth.cells[name][1]["D"][0] for name in new + changed]
    roots += [synth.cells[name][1]["ENA"][0] for name in gates]
    words = LeafWords(SEED)
    banned = set()
    for attempt in range(MAX_PROOF_ROUNDS):
        synth_values = simulate(synth, words)
        start_values = simulate(start, words)
        candidates = {}
        for rank, net in readable:
            candidates.setdefault(start_values[net], []).append(net)
        cuts = {}
        copied = []
        seen = set()
        pending = list(roots)
        while pending:
            net = pending.pop()
            if net in seen or net.startswith("1'b"):
                continue
            seen.add(net)
            driver = synth.driver.get(net)
            if driver is None:
                raise PatchError("net %s of the cone has no driver" % net)
            cell = driver[0]
            if synth.is_leaf_driver(cell):
                continue
            if not synth.cells[cell][0].startswith("TIE") and not reads_new(net):
                match = [other for other in candidates.get(synth_values[net], []) if (net, other) not in banned]
                if match:
                    cuts[net] = match[0]
                    continue
            if cell not in copied:
                copied.append(cell)
            pending.extend(synth.input_nets(cell))
        pairs = sorted(cuts.items())
        failed, patterns = prove(synth, start, pairs, work)
        print("eco_patch: attempt %d, %d cells copied, %d start nets read, %d not proved"
              % (attempt + 1, len(copied), len(pairs), len(failed)))
        if not failed:
            break
        banned.update(pairs[index] for index in failed)
        words.patterns.extend(patterns)
    else:
        raise PatchError("cut points still unproved after %d attempts" % MAX_PROOF_ROUNDS)

    # NAMES
    used_names = set(start.cells) | set(start.driver) | set(net for net in start.loads)

    def fresh(name):
        base = prefix + re.sub(r"[^A-Za-z0-9_]+", "_", name).strip("_")
        candidate = base
        number = 1
        while candidate in used_names:
            candidate = "%s_%d" % (base, number)
            number += 1
        used_names.add(candidate)
        return candidate

    net_names = {}

    def reference(net):
        if net in cuts:
            return ("start", cuts[net])
        driver = synth.driver.get(net)
        if driver is not None and synth.is_leaf_driver(driver[0]) and net not in new_leaves:
            cell, pin, bit = driver
            if cell == "":
                return ("start", port_net(start, pin))
            if cell not in start.cells:
                raise PatchError("leaf %s is not in the start netlist" % cell)
            nets = start.cells[cell][1].get(pin)
            if not nets or nets[len(nets) - 1 - bit] is None:
                raise PatchError("start cell %s has nothing on %s" % (cell, pin))
            return ("start", nets[len(nets) - 1 - bit])
        if net not in net_names:
            net_names[net] = fresh(net.strip("_") if net.startswith("_") else net)
        return ("new", net_names[net])

    cells = []
    for cell in sorted(copied):
        master, pins = synth.cells[cell]
        connections = []
        for pin, nets in sorted(pins.items()):
            if not nets or nets[0] is None:
                continue
            net = nets[0]
            if net.startswith("1'b"):
                raise PatchError("%s/%s is tied by a constant, not a tie cell" % (cell, pin))
            connections.append((pin,) + reference(net))
        cells.append((fresh(cell.strip("_")), master, connections))

    def clock_port(net):
        cell, pin, bit = synth.driver[net]
        if cell == "":
            return pin
        if synth.is_gate(cell):
            return clock_port(synth.cells[cell][1]["CLK"][0])
        raise PatchError("the clock of %s comes from %s, neither a port nor a gate" % (net, cell))

    registers = []
    for name in new:
        master, pins = synth.cells[name]
        clock = synth.driver[pins["CLK"][0]][0]
        registers.append((name, master, reference(pins["D"][0]), reference(pins["QN"][0]),
                          clock if clock in gates else "", clock_port(pins["CLK"][0])))
    rewired = [(name, "D") + reference(synth.cells[name][1]["D"][0]) for name in changed]
    enables = [(name, reference(synth.cells[name][1]["ENA"][0]), members, clock_port(synth.cells[name][1]["CLK"][0]))
               for name, members in sorted(gates.items())]
    return {"cells": cells, "registers": registers, "rewired": rewired, "gates": enables,
            "cuts": pairs, "new_nets": sorted(net_names.values())}


def write_patch(patch, path):
    def connection(entry):
        return "{%s %s %s}" % (entry[0], entry[1], tcl_word(entry[2]))

    lines = ["set patch_new_nets {"]
    lines.extend("  " + tcl_word(name) for name in patch["new_nets"])
    lines.append("}")
    lines.append("set patch_cells {")
    for name, master, connections in patch["cells"]:
        lines.append("  {%s %s {%s}}" % (tcl_word(name), master, " ".join(connection(entry) for entry in connections)))
    lines.append("}")
    lines.append("set patch_registers {")
    for name, master, data, output, gate, clock in patch["registers"]:
        lines.append("  {%s %s {%s %s} {%s %s} %s %s}" % (tcl_word(name), master, data[0], tcl_word(data[1]),
                                                            output[0], tcl_word(output[1]), tcl_word(gate), clock))
    lines.append("}")
    lines.append("set patch_rewired {")
    for name, pin, kind, net in patch["rewired"]:
        lines.append("  {%s %s %s %s}" % (tcl_word(name), pin, kind, tcl_word(net)))
    lines.append("}")
    lines.append("set patch_gates {")
    for name, enable, members, clock in patch["gates"]:
        lines.append("  {%s {%s %s} {%s} %s}" % (tcl_word(name), enable[0], tcl_word(enable[1]),
                                                 " ".join(tcl_word(member) for member in members), clock))
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


# CHECK
# After the patch, each new or changed register's next state and each new
# register's gate enable in the layout's netlist against the synthesized one.

def compare_registers(synth, final, names, work):
    pairs = []
    labels = []
    for name in names:
        if name not in final.cells:
            raise PatchError("register %s is not in the layout" % name)
        pairs.append((synth.cells[name][1]["D"][0], final.cells[name][1]["D"][0]))
        labels.append(name + "/D")
        gate = synth.driver[synth.cells[name][1]["CLK"][0]][0]
        layout_gate = final.driver.get(final.cells[name][1]["CLK"][0], ("",))[0]
        if gate and synth.is_gate(gate):
            if not layout_gate or not final.is_gate(layout_gate):
                raise PatchError("register %s lost its clock gate" % name)
            pairs.append((synth.cells[gate][1]["ENA"][0], final.cells[layout_gate][1]["ENA"][0]))
            labels.append(name + " gate enable")
        elif layout_gate and final.is_gate(layout_gate):
            raise PatchError("free register %s is gated in the layout" % name)
    failed, patterns = prove(synth, final, pairs, work)
    return [labels[index] for index in failed], len(pairs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="the resynthesized netlist")
    parser.add_argument("--start", required=True, help="the start layout's netlist")
    parser.add_argument("--liberty", required=True, help="a file that lists the Liberty files")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--patch", help="the patch to write, as Tcl lists")
    parser.add_argument("--registers", required=True,
                        help="the new and changed registers, one a line: written with --patch, read with --check")
    parser.add_argument("--check", action="store_true",
                        help="compare those registers in --start, the patched layout's netlist, instead")
    parser.add_argument("--work", default=None)
    arguments = parser.parse_args()
    work = arguments.work or tempfile.mkdtemp(prefix="eco_patch_")
    Path(work).mkdir(parents=True, exist_ok=True)
    library = read_liberty(Path(arguments.liberty).read_text().split())
    synth = Netlist(arguments.synth, library)
    start = Netlist(arguments.start, library)
    if arguments.check:
        names = Path(arguments.registers).read_text().split()
        failed, count = compare_registers(synth, start, names, work)
        if failed:
            print("eco_patch: %d of %d points differ: %s" % (len(failed), count, ", ".join(failed[:10])))
            return 1
        print("eco_patch: %d points of %d registers proved equal" % (count, len(names)))
        return 0
    patch = build_patch(synth, start, arguments.prefix, work)
    write_patch(patch, arguments.patch)
    names = [entry[0] for entry in patch["registers"]] + [entry[0] for entry in patch["rewired"]]
    Path(arguments.registers).write_text("\n".join(names) + "\n")
    print("eco_patch: %d registers new, %d rewired, %d gates, %d cells, %d start nets read"
          % (len(patch["registers"]), len(patch["rewired"]), len(patch["gates"]), len(patch["cells"]), len(patch["cuts"])))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PatchError, OSError) as error:
        print("eco_patch: " + str(error), file=sys.stderr)
        sys.exit(1)
