"""Functional patch from a layout's netlist to a new synthesis of the RTL.

Both netlists are simulated on the same random patterns, registers and SRAM outputs paired by name.
Endpoints whose next-state function differs are rebuilt from the new netlist's gates, reusing every
layout net that already carries a needed function, and the patch is written as Tcl lists for the ECO
script. Matching by simulation only proposes the patch: the equivalence proof of the patched layout
decides it.
"""

import argparse
import gzip
import random
import re
import sys

WIDTH = 8192
MASK = (1 << WIDTH) - 1

# Below this many ones or zeros in WIDTH patterns a function is too rare to match on simulation alone.
RARE = 24


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block[: block.index(")")].strip().strip('"')
            pins = {}
            for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", block, re.S):
                pin, body = match.group(1), match.group(2)
                direction = re.search(r"direction\s*:\s*(\w+)", body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
                pins[pin] = (direction.group(1) if direction else "", function.group(1) if function else None)
            kind = "comb"
            if re.search(r"\bff\s*\(", block):
                kind = "flop"
            elif re.search(r"\bclock_gating_integrated_cell\b", block):
                kind = "gate"
            elif re.search(r"\blatch\s*\(", block):
                kind = "latch"
            cells[name] = {"pins": pins, "kind": kind}
    return cells


def compile_function(text, inputs):
    text = text.strip()
    if text in ("1", "1'b1"):
        return lambda values: -1
    if text in ("0", "1'b0"):
        return lambda values: 0
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|").replace("^", "^")
    for pin in sorted(inputs, key=len, reverse=True):
        expression = re.sub(r"\b%s\b" % re.escape(pin), "values['%s']" % pin, expression)
    code = compile(expression, "<liberty>", "eval")
    # Unmasked: the caller cuts the result to its own pattern width.
    return lambda values: eval(code)


# NETLIST
def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    instances = {}
    statements = text.split(";")
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        if head:
            direction = head.group(1)
            for name in head.group(5).split(","):
                name = clean(name)
                if head.group(2):
                    high, low = int(head.group(3)), int(head.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports["%s[%d]" % (name, bit)] = direction
                else:
                    ports[name] = direction
            continue
        if statement.startswith(("module", "wire", "endmodule", "assign")):
            if statement.startswith("assign"):
                raise SystemExit("assign statements are not expected: " + statement[:80])
            continue
        cell = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not cell:
            continue
        master, name, body = cell.group(1), clean(cell.group(2)), cell.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body, re.S):
            value = pin.group(2).strip()
            if value.startswith("{"):
                nets = [clean(net) for net in value[1:-1].split(",")]
                width = len(nets)
                for index, net in enumerate(nets):
                    pins["%s[%d]" % (pin.group(1), width - 1 - index)] = net
            elif value:
                pins[pin.group(1)] = clean(value)
        instances[name] = (master, pins)
    return ports, instances


class Design:
    def __init__(self, path, cells, state, constants):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.state = state
        self.constants = constants
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                base = pin.split("[")[0]
                direction = self.direction(master, base)
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {}
        self.functions = {}
        self.supports = {}

    def direction(self, master, pin):
        if master in self.cells:
            return self.cells[master]["pins"].get(pin, ("", None))[0]
        return "output" if pin in ("rd_out",) else "input"

    def kind(self, master):
        if master in self.cells:
            return self.cells[master]["kind"]
        return "macro"

    def leaf(self, key):
        if key not in self.state:
            self.state[key] = random.getrandbits(WIDTH)
        return self.state[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.constants:
                self.values[current] = self.constants[current]
                stack.pop()
                continue
            if current not in self.driver:
                if self.ports.get(current) == "input":
                    self.values[current] = self.leaf(("port", current))
                else:
                    self.values[current] = 0
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            kind = self.kind(master)
            if kind == "macro":
                self.values[current] = self.leaf(("macro", name, pin))
                stack.pop()
                continue
            if kind in ("flop", "latch"):
                self.values[current] = MASK ^ self.leaf(("flop", name))
                stack.pop()
                continue
            if kind == "gate":
                self.values[current] = self.leaf(("clock", name))
                stack.pop()
                continue
            inputs = [p for p, (d, _) in self.cells[master]["pins"].items() if d == "input"]
            missing = [pins[p] for p in inputs if p in pins and pins[p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.cells[master]["pins"][pin][1]
            key = (master, pin)
            if key not in self.functions:
                self.functions[key] = compile_function(function, inputs)
            values = {p: self.values.get(pins.get(p), 0) for p in inputs}
            self.values[current] = self.functions[key](values) & MASK
            stack.pop()
        return self.values[net]

    def leaf_key(self, net):
        """The leaf that drives a net, or None for a gate output."""
        if net in self.constants:
            return ("const", net)
        if net not in self.driver:
            return ("port", net) if self.ports.get(net) == "input" else ("const", net)
        name, pin = self.driver[net]
        kind = self.kind(self.instances[name][0])
        if kind == "macro":
            return ("macro", name, pin)
        if kind in ("flop", "latch"):
            return ("flop", name)
        if kind == "gate":
            return ("clock", name)
        return None

    def support(self, net):
        if net in self.supports:
            return self.supports[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                self.supports[current] = frozenset() if key[0] == "const" else frozenset([key])
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            inputs = [pins[p] for p, (d, _) in self.cells[master]["pins"].items() if d == "input" and p in pins]
            missing = [n for n in inputs if n not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            self.supports[current] = frozenset().union(*[self.supports[n] for n in inputs])
            stack.pop()
        return self.supports[net]

    def evaluate(self, net, leaves, width):
        """Value of a net with its leaves given as a dict, on patterns of the given width."""
        mask = (1 << width) - 1
        values = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                if key[0] == "const":
                    values[current] = mask if self.constants.get(current, 0) else 0
                else:
                    value = leaves[key]
                    values[current] = (mask ^ value) if key[0] == "flop" else value
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            inputs = [p for p, (d, _) in self.cells[master]["pins"].items() if d == "input"]
            missing = [pins[p] for p in inputs if p in pins and pins[p] not in values]
            if missing:
                stack.extend(missing)
                continue
            function = self.cells[master]["pins"][pin][1]
            expression = compile_function(function, inputs)
            values[current] = expression({p: values.get(pins.get(p), 0) for p in inputs}) & mask
            stack.pop()
        return values[net]

    def endpoints(self):
        """Every compared point: register data and enable pins, SRAM inputs, output ports."""
        points = {}
        for name, (master, pins) in self.instances.items():
            kind = self.kind(master)
            if kind in ("flop", "latch"):
                points[("flop", name)] = pins.get("D")
            elif kind == "gate":
                points[("gate", name)] = pins.get("ENA")
            elif kind == "macro":
                for pin, net in pins.items():
                    if self.direction(master, pin.split("[")[0]) != "output":
                        points[("macro", name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[("port", port)] = port
        return points


EXHAUSTIVE = 16


def smt_function(text, pins):
    """A Liberty function as an SMT-LIB term over the given pin terms."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()']|[01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return "(not %s)" % primary()
        if token == "(":
            term = disjunction()
            take()
        elif token in ("0", "1"):
            term = "true" if token == "1" else "false"
        else:
            term = pins[token]
        while peek() == "'":
            take()
            term = "(not %s)" % term
        return term

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "^") or (peek() not in (None, "+", ")")):
            if peek() == "^":
                take()
                terms = ["(xor %s %s)" % ("(and %s)" % " ".join(terms) if len(terms) > 1 else terms[0], primary())]
                continue
            if peek() == "*":
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else "(and %s)" % " ".join(terms)

    def disjunction():
        terms = [conjunction()]
        while peek() == "+":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else "(or %s)" % " ".join(terms)

    return disjunction()


def smt_cone(design, net, prefix, lines, names, leaves):
    """Declares the cone of a net; leaves are shared between designs by their keys."""
    stack = [net]
    while stack:
        current = stack[-1]
        if (prefix, current) in names:
            stack.pop()
            continue
        key = design.leaf_key(current)
        if key is not None:
            if key[0] == "const":
                names[(prefix, current)] = "true" if design.constants.get(current, 0) else "false"
            else:
                if key not in leaves:
                    leaves[key] = "l%d" % len(leaves)
                    lines.append("(declare-const %s Bool)" % leaves[key])
                names[(prefix, current)] = ("(not %s)" % leaves[key]) if key[0] == "flop" else leaves[key]
            stack.pop()
            continue
        name, pin = design.driver[current]
        master, pins = design.instances[name]
        inputs = [p for p, (d, _) in design.cells[master]["pins"].items() if d == "input"]
        missing = [pins[p] for p in inputs if p in pins and (prefix, pins[p]) not in names]
        if missing:
            stack.extend(missing)
            continue
        terms = {p: names[(prefix, pins[p])] if p in pins else "false" for p in inputs}
        symbol = "%s%d" % (prefix, len(names))
        lines.append("(define-fun %s () Bool %s)" % (symbol, smt_function(design.cells[master]["pins"][pin][1], terms)))
        names[(prefix, current)] = symbol
        stack.pop()
    return names[(prefix, net)]


def proved_equal(first, first_net, second, second_net, invert=False, solver="z3"):
    """Asks the SMT solver whether two nets can differ; only 'unsat' proves them equal."""
    import subprocess
    lines = []
    names = {}
    leaves = {}
    one = smt_cone(first, first_net, "a", lines, names, leaves)
    other = smt_cone(second, second_net, "b", lines, names, leaves)
    if invert:
        other = "(not %s)" % other
    lines.append("(assert (not (= %s %s)))" % (one, other))
    lines.append("(check-sat)")
    result = subprocess.run([solver, "-smt2", "-in", "-T:60"], input="\n".join(lines), capture_output=True, text=True)
    return result.stdout.strip() == "unsat"


def exhaustive_patterns(support):
    """Truth-table inputs over a small support: leaf i toggles every 2^i patterns."""
    width = 1 << len(support)
    leaves = {}
    for index, key in enumerate(sorted(support, key=str)):
        block = (1 << (1 << index)) - 1
        period = 1 << (index + 1)
        value = 0
        for start in range(1 << index, width, period):
            value |= block << start
        leaves[key] = value
    return leaves, width


def same_function(first, first_net, second, second_net, strict=True):
    """Equal signatures, and equal truth tables where the support is small. The supports must be
    equal, or for an endpoint the first must lie within the second, since the layout can keep a
    redundant input that synthesis dropped."""
    support = first.support(first_net)
    other = second.support(second_net)
    if support != other and (strict or not support <= other):
        return False
    if first.value(first_net) != second.value(second_net):
        return False
    support = support | other
    if len(support) <= EXHAUSTIVE:
        leaves, width = exhaustive_patterns(support)
        return first.evaluate(first_net, leaves, width) == second.evaluate(second_net, leaves, width)
    return strict is not True or proved_equal(first, first_net, second, second_net)


def remap(cells, new_cells, connections, rewires, late_ns, abc, libs, work):
    """Maps the new logic again for depth, with the ports' late arrival given, and returns the new
    cells and connections. Synthesis builds it against ideal clocks, which leaves the port paths
    several gates too deep for the routed layout."""
    import os
    import subprocess
    master_of = dict(new_cells)
    inputs_of = {}
    outputs_of = {}
    for name, pin, net in connections:
        direction = cells[master_of[name]]["pins"][pin][0]
        (outputs_of if direction == "output" else inputs_of).setdefault(name, {})[pin] = net
    internal = {net for pins in outputs_of.values() for net in pins.values()}
    external = sorted({net for pins in inputs_of.values() for net in pins.values() if net not in internal})
    wanted = sorted({net for _, _, net in rewires if net in internal})
    alias = {net: "n%d" % index for index, net in enumerate(sorted(internal | set(external)))}
    lines = [".model cone", ".inputs " + " ".join(alias[n] for n in external),
             ".outputs " + " ".join("o_" + alias[n] for n in wanted)]
    for net in external:
        arrival = late_ns * 1000 if net.startswith("PORT:") else 0
        lines.append(".input_arrival %s %d %d" % (alias[net], arrival, arrival))
    for name, master in new_cells:
        pins = cells[master]["pins"]
        ins = sorted(p for p, (d, _) in pins.items() if d == "input")
        for pin, net in outputs_of.get(name, {}).items():
            function = compile_function(pins[pin][1], ins)
            rows = []
            for code in range(1 << len(ins)):
                values = {p: (MASK if code >> i & 1 else 0) for i, p in enumerate(ins)}
                if function(values) & 1:
                    rows.append("".join("1" if code >> i & 1 else "0" for i in range(len(ins))) + " 1")
            lines.append(".names " + " ".join(alias[inputs_of[name][p]] for p in ins) + " " + alias[net])
            lines.extend(rows)
    for net in wanted:
        lines.append(".names %s o_%s" % (alias[net], alias[net]))
        lines.append("1 1")
    lines.append(".end")
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, "cone.blif"), "w") as file:
        file.write("\n".join(lines) + "\n")
    barred = sorted(name for name in cells if re.search(r"(x1p|xp)\d*_ASAP7", name) or cells[name]["kind"] != "comb"
                    or not name.endswith("_SL"))
    script = "; ".join(["read_lib -w %s %s" % ("" if index == 0 else "-m", " ".join("-X " + b for b in barred) + " " + lib)
                        for index, lib in enumerate(libs)] +
                       ["read_blif cone.blif", "strash", "dch", "map", "topo", "upsize", "dnsize", "stime -p",
                        "write_blif mapped.blif"])
    result = subprocess.run([abc, "-c", script], cwd=work, capture_output=True, text=True)
    with open(os.path.join(work, "abc.log"), "w") as file:
        file.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(os.path.join(work, "mapped.blif")):
        raise SystemExit("remapping the new logic failed, see %s/abc.log" % work)
    back = {value: key for key, value in alias.items()}
    for net in wanted:
        back["o_" + alias[net]] = net
    mapped_cells = []
    mapped_connections = []
    with open(os.path.join(work, "mapped.blif")) as file:
        text = file.read().replace("\\\n", " ")
    count = 0
    for line in text.splitlines():
        fields = line.split()
        if not fields or fields[0] != ".gate":
            continue
        name = "eco_cell_%d" % count
        count += 1
        mapped_cells.append((name, fields[1]))
        for pair in fields[2:]:
            pin, net = pair.split("=")
            mapped_connections.append((name, pin, back.get(net, "eco_net_" + net)))
    for line in text.splitlines():
        fields = line.split()
        if fields and fields[0] == ".names":
            raise SystemExit("the remapped logic holds a plain function: " + line)
    return mapped_cells, mapped_connections


def rare(signature):
    ones = bin(signature).count("1")
    return ones < RARE or WIDTH - ones < RARE


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="input port held at 0")
    parser.add_argument("--ignore", action="append", default=[], help="output port that scan rewires")
    parser.add_argument("--late", type=float, default=0.0, help="arrival of the input ports in ns, to remap for")
    parser.add_argument("--abc", default="")
    parser.add_argument("--work", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    random.seed(options.seed)

    cells = read_liberty(options.lib)
    state = {}
    constants = {port: 0 for port in options.hold}
    layout = Design(options.layout, cells, state, constants)
    synth = Design(options.synth, cells, state, constants)

    # CHANGED ENDPOINTS
    layout_points = layout.endpoints()
    synth_points = synth.endpoints()
    changed = []
    added = []
    for key, net in sorted(synth_points.items(), key=str):
        if key[0] == "port" and any(re.fullmatch(pattern, key[1]) for pattern in options.ignore):
            continue
        if key not in layout_points:
            if key[0] == "flop":
                added.append(key)
            changed.append(key)
            continue
        if net is None or layout_points[key] is None:
            continue
        if not same_function(synth, net, layout, layout_points[key], strict=False):
            changed.append(key)
    missing = [key for key in layout_points if key not in synth_points and key[0] == "flop"]
    if missing:
        print("layout registers without a twin in synthesis: %d, such as %s" % (len(missing), missing[:3]))

    # LAYOUT NETS BY FUNCTION
    # Every signal net of the layout, by its signature. Buffered copies share one; the net that
    # synthesis named is preferred.
    by_signature = {}
    for net in sorted(set(layout.driver) | {p for p, d in layout.ports.items() if d == "input"}):
        name = layout.driver.get(net, ("", ""))[0]
        master = layout.instances[name][0] if name else ""
        if layout.kind(master) == "gate":
            continue
        signature = layout.value(net)
        by_signature.setdefault(signature, []).append(net)

    def pick(candidates, wanted):
        if wanted in candidates:
            return wanted
        # the source of buffered copies, ahead of any hold delay
        def delayed(net):
            driver = layout.driver.get(net)
            return bool(driver) and layout.instances[driver[0]][0].startswith(("HB", "BUF"))
        return sorted(candidates, key=lambda net: (delayed(net), not net.startswith("_"), len(net), net))[0]

    # NEW LOGIC
    new_cells = []
    new_nets = []
    connections = []
    mapping = {}
    counts = {"inverters": 0}

    def resolve(net):
        if net in mapping:
            return mapping[net]
        if net in synth.ports and synth.ports[net] == "input":
            # The port's own net, ahead of the input buffer and any hold delay on it
            mapping[net] = "PORT:" + net
            return mapping[net]
        driver = synth.driver.get(net)
        if driver is None:
            raise SystemExit("synthesis net %s has no driver" % net)
        name, pin = driver
        master, pins = synth.instances[name]
        kind = synth.kind(master)
        if master.startswith("BUF") and synth.ports.get(pins.get("A")) == "input":
            mapping[net] = resolve(pins["A"])
            return mapping[net]
        if kind in ("flop", "latch", "macro"):
            if ("flop", name) in added:
                mapping[net] = "eco_" + re.sub(r"\W", "_", name) + "_" + pin
                return mapping[net]
            if name not in layout.instances:
                raise SystemExit("register or SRAM %s is not in the layout" % name)
            mapping[net] = layout.instances[name][1][pin]
            return mapping[net]
        signature = synth.value(net)
        if not rare(signature) or len(synth.support(net)) <= EXHAUSTIVE:
            matches = [n for n in by_signature.get(signature, []) if same_function(synth, net, layout, n)]
            if matches:
                mapping[net] = pick(matches, net)
                return mapping[net]
            inverse = MASK ^ signature
            inverses = [n for n in by_signature.get(inverse, []) if layout.support(n) == synth.support(net)
                        and proved_equal(synth, net, layout, n, invert=True)]
            if inverses and not master.startswith("INV"):
                source = pick(inverses, net)
                result = "eco_net_%d" % len(new_nets)
                new_nets.append(result)
                instance = "eco_cell_%d" % len(new_cells)
                new_cells.append((instance, "INVx1_ASAP7_75t_L"))
                counts["inverters"] += 1
                connections.append((instance, "A", source))
                connections.append((instance, "Y", result))
                mapping[net] = result
                return result
        result = "eco_net_%d" % len(new_nets)
        new_nets.append(result)
        mapping[net] = result
        instance = "eco_cell_%d" % len(new_cells)
        new_cells.append((instance, master))
        for input_pin, input_net in sorted(pins.items()):
            if synth.direction(master, input_pin) == "input":
                connections.append((instance, input_pin, resolve(input_net)))
            elif input_net == net:
                connections.append((instance, input_pin, result))
            else:
                extra = "eco_net_%d" % len(new_nets)
                new_nets.append(extra)
                mapping[input_net] = extra
                connections.append((instance, input_pin, extra))
        return result

    rewires = []
    for key in changed:
        net = synth_points[key]
        if key[0] == "flop":
            rewires.append((key[1], "D", resolve(net)))
        elif key[0] == "gate":
            rewires.append((key[1], "ENA", resolve(net)))
        elif key[0] == "macro":
            rewires.append((key[1], key[2], resolve(net)))
        else:
            rewires.append(("PORT", key[1], resolve(net)))

    if options.late and new_cells:
        new_cells, connections = remap(cells, new_cells, connections, rewires, options.late, options.abc,
                                       sorted((lib for lib in options.lib if "_SLVT_" in lib and "_SEQ_" not in lib),
                                              key=lambda lib: "_INVBUF_" in lib), options.work)
        new_nets = sorted({net for _, _, net in connections if net.startswith("eco_net_")})

    flops = []
    for key in added:
        master, pins = synth.instances[key[1]]
        qn = mapping.get(pins["QN"]) or "eco_" + re.sub(r"\W", "_", key[1]) + "_QN"
        flops.append((key[1], master, qn))

    with open(options.out, "w") as file:
        file.write("# Generated by scripts/eco_patch.py from %s and %s.\n" % (options.layout, options.synth))
        file.write("set changed_points {\n%s}\n" % "".join("    {%s}\n" % " ".join(map(str, key)) for key in changed))
        file.write("set new_flops {\n%s}\n" % "".join("    {{%s} %s %s}\n" % flop for flop in flops))
        file.write("set new_cells {\n%s}\n" % "".join("    {%s %s}\n" % cell for cell in new_cells))
        file.write("set new_nets {\n%s}\n" % "".join("    %s\n" % net for net in new_nets))
        file.write("set connections {\n%s}\n" % "".join("    {%s %s {%s}}\n" % c for c in connections))
        file.write("set rewires {\n%s}\n" % "".join("    {{%s} %s {%s}}\n" % r for r in rewires))

    print("changed endpoints: %d" % len(changed))
    for key in changed:
        print("    " + " ".join(map(str, key)))
    print("new registers: %d" % len(flops))
    print("new cells: %d (%d of them inverters of a layout net)" % (len(new_cells), counts["inverters"]))
    if len(changed) == 0:
        sys.exit("no endpoint changed")


if __name__ == "__main__":
    main()
