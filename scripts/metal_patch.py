import argparse
import random
import re
import subprocess
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
import eco_patch
from eco_patch import Design, read_liberty, smt_cone

SOLVER = "z3"

# SPARE GATES FOR ONE TERM
# Each way to build op(L, N) from the spare types, as gates in order: (master, inputs), where an input
# is L, N or the output of an earlier gate by its index.
INV = "INVx2_ASAP7_75t_L"
NAND2 = "NAND2x1_ASAP7_75t_L"
NOR2 = "NOR2x1_ASAP7_75t_L"
AO22 = "AO22x1_ASAP7_75t_L"
BUILDS = {
    "or": [[(NOR2, ["L", "N"]), (INV, [0])], [(INV, ["L"]), (INV, ["N"]), (NAND2, [0, 1])]],
    "andnot": [[(INV, ["L"]), (NOR2, [0, "N"])], [(INV, ["N"]), (NAND2, ["L", 0]), (INV, [1])]],
    "and": [[(NAND2, ["L", "N"]), (INV, [0])], [(INV, ["L"]), (INV, ["N"]), (NOR2, [0, 1])]],
    "ornot": [[(INV, ["L"]), (NAND2, [0, "N"])], [(INV, ["N"]), (NOR2, ["L", 0]), (INV, [1])]],
    "xor": [[(INV, ["L"]), (INV, ["N"]), (AO22, ["L", 1, 0, "N"])]],
    "not": [[(INV, ["L"])]],
}
PINS = {INV: ["A"], NAND2: ["A", "B"], NOR2: ["A", "B"], AO22: ["A1", "A2", "B1", "B2"]}
OPS = {"or": "(or {l} {n})", "andnot": "(and {l} (not {n}))", "and": "(and {l} {n})",
       "ornot": "(or {l} (not {n}))", "xor": "(xor {l} {n})"}


def proved(lines, target, term):
    return solve(lines + ["(assert (not (= %s %s)))" % (target, term), "(check-sat)"]).split()[:1] == ["unsat"]


def solve(lines):
    result = subprocess.run([SOLVER, "-smt2", "-in", "-T:120"], input="\n".join(lines), capture_output=True, text=True)
    return result.stdout


def differ(first, first_net, second, second_net):
    """'unsat' if the two nets are equal, 'sat' if they differ; anything else is undecided."""
    lines, names, leaves = [], {}, {}
    one = smt_cone(first, first_net, "a", lines, names, leaves)
    other = smt_cone(second, second_net, "b", lines, names, leaves)
    lines += ["(assert (not (= %s %s)))" % (one, other), "(check-sat)"]
    answer = solve(lines).split()
    return answer[0] if answer else "unknown"


# VALUES
# Every net of a list on the same patterns, sharing the work of their common cones.
def evaluate_all(design, nets, leaves, width):
    mask = (1 << width) - 1
    values = {}
    for net in nets:
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            key = design.leaf_key(current)
            if key is not None:
                if key[0] == "const":
                    values[current] = mask if design.constants.get(current, 0) else 0
                else:
                    values[current] = (mask ^ leaves[key]) if key[0] == "flop" else leaves[key]
                stack.pop()
                continue
            name, pin = design.driver[current]
            master, pins = design.instances[name]
            inputs = [p for p, (d, _) in design.cells[master]["pins"].items() if d == "input"]
            missing = [pins[p] for p in inputs if p in pins and pins[p] not in values]
            if missing:
                stack.extend(missing)
                continue
            function = eco_patch.compile_function(design.cells[master]["pins"][pin][1], inputs)
            values[current] = function({p: values.get(pins.get(p), 0) for p in inputs}) & mask
            stack.pop()
    return values


def cone_nets(design, net):
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if design.leaf_key(current) is not None:
            continue
        name, _ = design.driver[current]
        master, pins = design.instances[name]
        stack.extend(pins[p] for p, (d, _) in design.cells[master]["pins"].items() if d == "input" and p in pins)
    return seen


# WITNESSES
# Patterns on which the new function and the layout's differ, from the solver, each under a random
# half of the leaves held to random values so that they spread.
def witnesses(layout, old_net, synth, new_net, count):
    found = []
    lines, names, leaves = [], {}, {}
    one = smt_cone(layout, old_net, "a", lines, names, leaves)
    other = smt_cone(synth, new_net, "b", lines, names, leaves)
    lines.append("(assert (not (= %s %s)))" % (one, other))
    symbols = sorted(leaves.items(), key=lambda item: str(item[0]))
    tries = 0
    while len(found) < count and tries < 4 * count:
        tries += 1
        share = max(0.0, 0.5 - 0.1 * (tries // count))
        held = [(symbol, random.random() < 0.5) for _, symbol in symbols if random.random() < share]
        assumptions = " ".join(symbol if value else "(not %s)" % symbol for symbol, value in held)
        query = lines + ["(check-sat-assuming (%s))" % assumptions if assumptions else "(check-sat)",
                         "(get-value (%s))" % " ".join(symbol for _, symbol in symbols)]
        answer = solve(query)
        if not answer.startswith("sat"):
            continue
        values = dict(re.findall(r"\((l\d+) (true|false)\)", answer))
        found.append({key: values.get(symbol) == "true" for key, symbol in symbols})
    return found


def patterns(found, keys, width):
    """Leaf values with the witnesses in the low bits and random values above them."""
    leaves = {}
    for key in keys:
        value = random.getrandbits(width)
        for bit, witness in enumerate(found):
            if key in witness:
                value &= ~(1 << bit)
                value |= int(witness[key]) << bit
        leaves[key] = value
    return leaves


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist of the spare layout")
    parser.add_argument("--before", required=True, help="synthesis of the RTL that the layout holds")
    parser.add_argument("--after", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="input port held at 0")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scope", action="append", required=True, help="name prefix of a patched module's cells")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    random.seed(options.seed)

    cells = read_liberty(options.lib)
    constants = {port: 0 for port in options.hold}
    state = {}
    layout = Design(options.layout, cells, state, constants)
    before = Design(options.before, cells, state, constants)
    after = Design(options.after, cells, state, constants)

    # CHANGED ENDPOINTS
    # The two syntheses are compared on random patterns everywhere. Inside the patched module a change
    # can be too rare for patterns (one register address of 65,536), so there the solver decides each
    # endpoint. The equivalence proof of the finished layout judges the rest.
    before_points = before.endpoints()
    after_points = after.endpoints()
    layout_points = layout.endpoints()
    if set(before_points) != set(after_points):
        sys.exit("the two syntheses differ in their registers, SRAM inputs or ports; a metal fix adds none")
    changed = []
    solved = 0
    for key, net in sorted(after_points.items(), key=str):
        old = before_points[key]
        if net is None or old is None:
            continue
        if before.value(old) != after.value(net):
            changed.append(key)
            continue
        if not key[1].startswith(tuple(options.scope)):
            continue
        solved += 1
        verdict = differ(before, old, after, net)
        if verdict == "sat":
            changed.append(key)
        elif verdict != "unsat":
            sys.exit("the solver did not decide endpoint %s" % (key,))
    print("endpoints decided by the solver in %s: %d" % (" ".join(options.scope), solved))
    print("changed endpoints: %d" % len(changed))
    for key in changed:
        print("    " + " ".join(map(str, key)))
    if not changed:
        sys.exit("no endpoint changed")

    # ONE TERM PER ENDPOINT
    # Each new function must be the inverse of L, the endpoint's net in the layout, or op(L, N) with N
    # another layout net in the cones of the changed endpoints. Any other change, a register added or
    # a rewire inside a cone among them, is refused and left to a fix by hand. Candidates are sifted on witnesses and random
    # patterns, and the solver proves the one that is taken.
    region = set()
    for key in changed:
        if key[0] != "flop":
            sys.exit("endpoint %s is not a register input" % (key,))
        region |= cone_nets(layout, layout_points[key])
    keys = set()
    for net in region:
        keys |= layout.support(net)
    for key in changed:
        keys |= after.support(after_points[key])
    terms = []
    for key in changed:
        old, new = layout_points[key], after_points[key]
        found = witnesses(layout, old, after, new, 32)
        if not found:
            sys.exit("no witness for endpoint %s" % (key,))
        width = 512
        leaves = patterns(found, keys, width)
        mask = (1 << width) - 1
        target = evaluate_all(after, [new], leaves, width)[new]
        values = evaluate_all(layout, sorted(region), leaves, width)
        left = values.pop(old)
        values = {net: values[net] for net in region if net in values}
        chosen = None
        # An inverted bit needs no second net.
        if target == mask ^ left:
            lines, names, shared = [], {}, {}
            l_term = smt_cone(layout, old, "a", lines, names, shared)
            t_term = smt_cone(after, new, "b", lines, names, shared)
            if proved(lines, t_term, "(not %s)" % l_term):
                chosen = ("not", "")
        for op in OPS if not chosen else []:
            for net, value in sorted(values.items(), key=lambda item: (len(layout.support(item[0])), item[0])):
                combined = {"or": left | value, "andnot": left & ~value, "and": left & value,
                            "ornot": left | (mask ^ value), "xor": left ^ value}[op] & mask
                if combined != target:
                    continue
                lines, names, shared = [], {}, {}
                l_term = smt_cone(layout, old, "a", lines, names, shared)
                n_term = smt_cone(layout, net, "a", lines, names, shared)
                t_term = smt_cone(after, new, "b", lines, names, shared)
                if proved(lines, t_term, OPS[op].format(l=l_term, n=n_term)):
                    chosen = (op, net)
                    break
            if chosen:
                break
        if not chosen:
            sys.exit("endpoint %s is no single term of a layout net; a larger fix is needed" % (key,))
        print("    %s = %s(%s, %s), proved" % (key[1], chosen[0], old, chosen[1]))
        terms.append((key[1], old, chosen[0], chosen[1]))

    with open(options.out, "w") as file:
        file.write("# Generated by scripts/metal_patch.py from %s, %s and %s.\n" % (options.layout, options.before,
                                                                                    options.after))
        file.write("set terms {\n%s}\n" % "".join("    {{%s} {%s} %s {%s}}\n" % term for term in terms))
        file.write("set builds {\n")
        for op in BUILDS:
            file.write("    %s {\n" % op)
            for build in BUILDS[op]:
                file.write("        {%s}\n" % " ".join("{%s {%s}}" % (master, " ".join(map(str, inputs)))
                                                       for master, inputs in build))
            file.write("    }\n")
        file.write("}\n")
        file.write("set spare_pins {\n%s}\n" % "".join("    %s {%s}\n" % (master, " ".join(pins))
                                                    for master, pins in PINS.items()))


if __name__ == "__main__":
    main()
