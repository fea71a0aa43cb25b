#!/usr/bin/env python3
# Derives the netlist change of a functional ECO. The registers whose next state differs between the
# frozen and the patched synthesis are found by simulation; for each, the patched synthesis' fan-in
# cone is copied into the layout netlist down to the first nets that the layout already has. A net is
# reused only when enumeration over its whole support proves it equal.
import argparse
import random
import re
import sys

sys.setrecursionlimit(100000)

WIDTH = 4096
MAX_SUPPORT = 22


def fail(message):
    print(f"ECO PATCH FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# LIBERTY
def read_liberty(path):
    cells = {}
    name = None
    depth = 0
    pin = None
    pin_depth = None
    for line in open(path):
        text = line.strip()
        match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', text)
        if match and depth == 1:
            name = match.group(1)
            cells[name] = {"pins": {}, "sequential": False}
        elif name and re.match(r'(ff|latch|ff_bank|latch_bank|statetable)\s*\(', text):
            cells[name]["sequential"] = True
        elif name:
            match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text)
            if match:
                pin = match.group(1)
                pin_depth = depth
                cells[name]["pins"][pin] = {"direction": None, "function": None}
            elif pin:
                match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                if match:
                    cells[name]["pins"][pin]["direction"] = match.group(1)
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match:
                    cells[name]["pins"][pin]["function"] = match.group(1)
        depth += text.count("{") - text.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if depth <= 1:
            name = None
    return cells


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*+|^()]", text)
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
            node = expression()
            if take() != ")":
                fail(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def term():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, primary())
        return node

    def xor_term():
        node = term()
        while peek() == "^":
            take()
            node = ("xor", node, term())
        return node

    def expression():
        node = xor_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor_term())
        return node

    tree = expression()
    if position != len(tokens):
        fail(f"unparsed function {text}")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# VERILOG
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def constant_bits(token):
    width, value = token.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    number = int(value[1:].replace("_", "").replace("x", "0").replace("X", "0"), base)
    return [f"const{(number >> bit) & 1}" for bit in reversed(range(int(width)))]


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.ranges = {}
        self.inputs = []
        self.cells = {}
        self.aliases = {}
        self.parse()

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def peek(self):
        return self.tokens[self.position]

    def expect(self, token):
        if self.take() != token:
            fail(f"expected {token} near token {self.position}: {self.tokens[self.position - 5:self.position + 5]}")

    def name(self, token):
        return token[1:] if token.startswith("\\") else token

    def signal(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.signal()
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        base = self.name(token)
        if self.peek() == "[":
            self.take()
            index = self.take()
            if self.peek() == ":":
                fail(f"part select on {base}")
            self.expect("]")
            return [f"{base}[{index}]"]
        if base in self.ranges:
            high, low = self.ranges[base]
            step = -1 if high >= low else 1
            return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
        return [base]

    def parse(self):
        while self.position < len(self.tokens):
            token = self.take()
            if token == "module":
                while self.take() != ";":
                    pass
            elif token in ("input", "output", "wire", "inout"):
                declared = None
                if self.peek() == "[":
                    self.take()
                    high = int(self.take())
                    self.expect(":")
                    low = int(self.take())
                    self.expect("]")
                    declared = (high, low)
                while True:
                    base = self.name(self.take())
                    if declared:
                        self.ranges[base] = declared
                    if token == "input":
                        if declared:
                            high, low = declared
                            step = -1 if high >= low else 1
                            self.inputs += [f"{base}[{bit}]" for bit in range(high, low + step, step)]
                        else:
                            self.inputs.append(base)
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.signal()
                self.expect("=")
                right = self.signal()
                self.expect(";")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif token == "endmodule":
                pass
            else:
                master = token
                instance = self.name(self.take())
                self.expect("(")
                pins = {}
                while self.peek() != ")":
                    self.expect(".")
                    pin = self.take()
                    self.expect("(")
                    pins[pin] = self.signal() if self.peek() != ")" else []
                    self.expect(")")
                    if self.peek() == ",":
                        self.take()
                self.expect(")")
                self.expect(";")
                self.cells[instance] = (master, pins)

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


# SIMULATION
class Simulator:
    """Values of nets as bit vectors over the cut points: input ports, sequential outputs, macro outputs."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.drivers = {}
        self.functions = {}
        for instance, (master, pins) in netlist.cells.items():
            cell = library.get(master)
            for pin, nets in pins.items():
                if cell is None:
                    fail(f"cell {master} of {instance} is not in the Liberty")
                info = cell["pins"].get(pin)
                if info is None:
                    fail(f"pin {pin} of {master} is not in the Liberty")
                if info["direction"] != "output":
                    continue
                for index, net in enumerate(nets):
                    net = netlist.resolve(net)
                    if net.startswith("const"):
                        continue
                    if cell["sequential"] or info["function"] is None or len(nets) > 1:
                        self.drivers[net] = ("cut", (instance, pin, index))
                    else:
                        self.drivers[net] = ("cell", instance, pin)
        for port in netlist.inputs:
            self.drivers[port] = ("cut", ("port", port))

    def cone_support(self, net, seen=None):
        net = self.netlist.resolve(net)
        support = set()
        stack = [net]
        visited = set()
        while stack:
            current = stack.pop()
            if current in visited or current.startswith("const"):
                continue
            visited.add(current)
            driver = self.drivers.get(current)
            if driver is None:
                support.add(("undriven", current))
            elif driver[0] == "cut":
                support.add(driver[1])
            else:
                master, pins = self.netlist.cells[driver[1]]
                for pin, nets in pins.items():
                    if pin != driver[2] and self.library[master]["pins"][pin]["direction"] == "input":
                        stack += nets
        return support

    def inputs_of(self, instance, output):
        master, pins = self.netlist.cells[instance]
        return {pin: nets[0] for pin, nets in pins.items()
                if pin != output and self.library[master]["pins"][pin]["direction"] == "input" and nets}

    def value(self, net, variables, mask, memo):
        net = self.netlist.resolve(net)
        if net in memo:
            return memo[net]
        if net.startswith("const"):
            return mask if net == "const1" else 0
        order = []
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None or driver[0] == "cut":
                key = ("undriven", current) if driver is None else driver[1]
                memo[current] = variables(key)
                stack.pop()
                continue
            pending = [self.netlist.resolve(source) for source in self.inputs_of(driver[1], driver[2]).values()]
            pending = [source for source in pending if source not in memo and not source.startswith("const")]
            if pending:
                stack += pending
                continue
            master, _ = self.netlist.cells[driver[1]]
            tree = self.functions.get((master, driver[2]))
            if tree is None:
                tree = parse_function(self.library[master]["pins"][driver[2]]["function"])
                self.functions[(master, driver[2])] = tree
            values = {}
            for pin, source in self.inputs_of(driver[1], driver[2]).items():
                source = self.netlist.resolve(source)
                values[pin] = (mask if source == "const1" else 0) if source.startswith("const") else memo[source]
            memo[current] = evaluate(tree, values, mask)
            stack.pop()
        return memo[net]


def random_variables(seed):
    table = {}

    def variable(key):
        if key not in table:
            table[key] = random.Random(f"{seed}:{key}").getrandbits(WIDTH)
        return table[key]

    return variable


def enumerated_variables(support):
    order = sorted(support, key=str)
    size = 1 << len(order)
    patterns = {}
    for index, key in enumerate(order):
        block = (1 << (1 << index)) - 1
        period = 1 << (index + 1)
        pattern = 0
        for start in range(1 << index, size, period):
            pattern |= block << start
        patterns[key] = pattern
    return (lambda key: patterns.get(key, 0)), (1 << size) - 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen-synth", required=True)
    parser.add_argument("--patched-synth", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    library = read_liberty(options.liberty)
    for extra in ("RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"):
        library[extra] = None
    frozen = Netlist(options.frozen_synth)
    patched = Netlist(options.patched_synth)
    layout = Netlist(options.layout)
    report = []

    # Macros are cut points: their outputs are variables and their inputs are not followed.
    for netlist in (frozen, patched, layout):
        for instance, (master, pins) in netlist.cells.items():
            if master.startswith("RM_IHPSG13"):
                library[master] = {"sequential": True, "pins": {
                    pin: {"direction": "output" if pin.endswith("DOUT") else "input", "function": None}
                    for pin in pins}}
    missing = sorted({master for netlist in (frozen, patched, layout)
                      for master, _ in netlist.cells.values() if library.get(master) is None})
    if missing:
        fail(f"cells without Liberty: {' '.join(missing)}")

    simulators = {label: Simulator(netlist, library)
                  for label, netlist in (("frozen", frozen), ("patched", patched), ("layout", layout))}
    mask = (1 << WIDTH) - 1
    variables = random_variables("eco")

    # CHANGED REGISTERS
    def registers(netlist):
        found = {}
        for instance, (master, pins) in netlist.cells.items():
            if library[master]["sequential"] and "D" in pins and not master.startswith("RM_"):
                found[instance] = pins["D"][0]
        return found

    frozen_registers = registers(frozen)
    patched_registers = registers(patched)
    layout_registers = registers(layout)
    if set(frozen_registers) != set(patched_registers):
        fail("register names differ: "
             f"{sorted(set(frozen_registers) ^ set(patched_registers))[:10]}")
    memo_frozen = {}
    memo_patched = {}
    changed = []
    for instance in sorted(patched_registers):
        new = simulators["patched"].value(patched_registers[instance], variables, mask, memo_patched)
        old = simulators["frozen"].value(frozen_registers[instance], variables, mask, memo_frozen)
        if new != old:
            changed.append(instance)
    report.append(f"registers compared: {len(patched_registers)} by next state over {WIDTH} random vectors")
    report.append(f"registers changed: {len(changed)}")
    for instance in changed:
        report.append(f"  {instance}")
    if not changed:
        fail("no register changed between the frozen and the patched synthesis")
    for instance in changed:
        if instance not in layout_registers:
            fail(f"changed register {instance} is not in the layout")

    # LAYOUT SIGNATURES
    memo_layout = {}
    index = {}
    for net in simulators["layout"].drivers:
        signature = simulators["layout"].value(net, variables, mask, memo_layout)
        index.setdefault(signature, []).append(net)

    def proven_equal(new_net, layout_net):
        support = simulators["patched"].cone_support(new_net) | simulators["layout"].cone_support(layout_net)
        if len(support) > MAX_SUPPORT:
            return None
        exhaustive, full = enumerated_variables(support)
        new = simulators["patched"].value(new_net, exhaustive, full, {})
        old = simulators["layout"].value(layout_net, exhaustive, full, {})
        return new == old

    # PATCH
    cells = []
    tapped = {}
    realized = {}
    counter = [0]
    skipped = []

    def realize(net, preferred):
        net = patched.resolve(net)
        if net in realized:
            return realized[net]
        if net.startswith("const"):
            fail(f"constant {net} in a changed cone")
        signature = simulators["patched"].value(net, variables, mask, memo_patched)
        candidates = sorted(index.get(signature, []), key=lambda name: (name not in preferred, name))[:50]
        for candidate in candidates:
            verdict = proven_equal(net, candidate)
            if verdict:
                realized[net] = candidate
                tapped[candidate] = net
                return candidate
            if verdict is None:
                skipped.append((net, candidate))
        driver = simulators["patched"].drivers.get(net)
        if driver is None or driver[0] == "cut":
            fail(f"net {net} of the patched synthesis has no equal in the layout and no gate to copy")
        master, _ = patched.cells[driver[1]]

        # Buffers of the synthesis carry no function, so the cone is copied without them.
        sources = simulators["patched"].inputs_of(driver[1], driver[2])
        function = library[master]["pins"][driver[2]]["function"]
        if len(sources) == 1 and parse_function(function) == ("pin", next(iter(sources))):
            realized[net] = realize(next(iter(sources.values())), preferred)
            return realized[net]

        connections = {}
        for pin, source in simulators["patched"].inputs_of(driver[1], driver[2]).items():
            connections[pin] = realize(source, preferred)
        counter[0] += 1
        cell = f"{options.prefix}_cell_{counter[0]}"
        output = f"{options.prefix}_net_{counter[0]}"
        connections[driver[2]] = output
        cells.append((cell, master, connections, driver[1]))
        realized[net] = output
        return output

    reconnect = []
    for instance in changed:
        old_d = layout.resolve(layout_registers[instance])
        preferred = set()
        stack = [old_d]
        while stack and len(preferred) < 2000:
            current = stack.pop()
            if current in preferred:
                continue
            preferred.add(current)
            driver = simulators["layout"].drivers.get(current)
            if driver and driver[0] == "cell":
                stack += [layout.resolve(source) for source in
                          simulators["layout"].inputs_of(driver[1], driver[2]).values()]
        new_d = realize(patched_registers[instance], preferred)
        reconnect.append((instance, "D", old_d, new_d))

    # REPORT
    report.append(f"cells added: {len(cells)}")
    for cell, master, connections, source in cells:
        pins = " ".join(f"{pin}={net}" for pin, net in sorted(connections.items()))
        report.append(f"  {cell} {master} {pins} (patched synthesis {source})")
    report.append(f"layout nets tapped: {len(tapped)}")
    for net in sorted(tapped):
        report.append(f"  {net} equals {tapped[net]} of the patched synthesis, "
                      f"support {len(simulators['layout'].cone_support(net))}")
    for instance, pin, old, new in reconnect:
        report.append(f"reconnected: {instance}/{pin} from {old} to {new}")
    if skipped:
        report.append(f"candidates left unproven (support over {MAX_SUPPORT}): {len(skipped)}")
    print("\n".join(report))
    with open(options.report, "w") as stream:
        stream.write("\n".join(report) + "\n")

    with open(options.tcl, "w") as stream:
        stream.write("# Written by scripts/eco_patch.py from the frozen and patched synthesis and the layout netlist.\n")
        stream.write("set eco_cells {\n")
        for cell, master, connections, source in cells:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))
            stream.write(f"    {{{cell} {master} {{{pins}}}}}\n")
        stream.write("}\n")
        stream.write("set eco_reconnect {\n")
        for instance, pin, old, new in reconnect:
            stream.write(f"    {{{{{instance}}} {pin} {{{old}}} {{{new}}}}}\n")
        stream.write("}\n")


if __name__ == "__main__":
    main()
