#!/usr/bin/env python3

import argparse
import gzip
import hashlib
import itertools
import os
import re
import subprocess
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_]\w*)[ \t]*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", re.M)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)


def fail(message):
    sys.exit(f"eco patch: {message}")


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


# liberty functions

def tokens(text):
    return re.findall(r"[A-Za-z_]\w*|[!'()*+^&|01]", text)


def parse_function(text):
    items = tokens(text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                fail(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def xor():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor())
        return node

    node = expression()
    if position != len(items):
        fail(f"unparsed function {text}")
    return node


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(variables(child) for child in node[1:]))


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = cells.setdefault(found.group(1), {"inputs": [], "outputs": {}, "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                    cell["sequential"] = True
                found = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if found and pin:
                    if found.group(1) == "input" and pin not in cell["inputs"]:
                        cell["inputs"].append(pin)
                    elif found.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and pin:
                    cell["outputs"][pin] = parse_function(found.group(1))
    for name, cell in cells.items():
        for pin, function in cell["outputs"].items():
            if function is None or not variables(function) <= set(cell["inputs"]):
                cell["sequential"] = True
    return cells


# netlists

class Netlist:
    def __init__(self, path, cells):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.digest = hashlib.sha256(text.encode()).hexdigest()
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.inputs = set()
        for kind, high, low, name in DECLARATION.findall(text):
            name = plain(name)
            bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
            if kind == "input":
                self.inputs.update(bits)
        for target, source in ASSIGN.findall(text):
            self.drivers[plain(target)] = ("assign", plain(source))
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = plain(name)
            pins = {pin: plain(net) for pin, net in PIN.findall(body) if net.strip()}
            self.instances[name] = (master, pins)
            cell = cells.get(master)
            for pin, net in pins.items():
                if cell and pin in cell["outputs"]:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.cells = cells

    def node(self, net):
        """What drives a net: ('const', v), ('leaf', key) or ('gate', master, inputs, function)."""
        if net in ("1'b0", "1'h0", "0"):
            return ("const", 0)
        if net in ("1'b1", "1'h1", "1"):
            return ("const", 1)
        if net in self.inputs:
            return ("leaf", ("port", net))
        driver = self.drivers.get(net)
        if driver is None:
            fail(f"net {net} of {self.path} has no driver")
        if driver[0] == "assign":
            return ("gate", "assign", {"A": driver[1]}, ("var", "A"))
        name, pin = driver
        master, pins = self.instances[name]
        if master.startswith("TIELO"):
            return ("const", 0)
        if master.startswith("TIEHI"):
            return ("const", 1)
        cell = self.cells.get(master)
        if cell is None or cell["sequential"]:
            return ("leaf", ("pin", name, pin))
        function = cell["outputs"][pin]
        return ("gate", master, {input_pin: pins[input_pin] for input_pin in variables(function)}, function)

    def cone(self, net):
        """Nets of the combinational cone of a net, in an order where each follows its inputs."""
        order = []
        seen = set()
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            if done:
                order.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            stack.append((current, True))
            node = self.node(current)
            if node[0] == "gate":
                for source in node[2].values():
                    if source not in seen:
                        stack.append((source, False))
        return order

    def leaf_net(self, key):
        if key[0] == "port":
            return key[1]
        master, pins = self.instances.get(key[1], (None, {}))
        return pins.get(key[2])


# formulas for the solver

def smt(function, pins, name):
    kind = function[0]
    if kind == "var":
        return name(pins[function[1]])
    if kind == "const":
        return "true" if function[1] else "false"
    if kind == "not":
        return f"(not {smt(function[1], pins, name)})"
    operator = {"and": "and", "or": "or", "xor": "xor"}[kind]
    return f"({operator} {smt(function[1], pins, name)} {smt(function[2], pins, name)})"


class Solver:
    def __init__(self, work):
        self.process = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        text=True, bufsize=1)
        self.log = open(os.path.join(work, "solver.smt2"), "w")
        self.send("(set-option :print-success false)")

    def send(self, text):
        self.log.write(text + "\n")
        self.process.stdin.write(text + "\n")

    def check(self, assumptions=()):
        self.send(f"(check-sat-assuming ({' '.join(assumptions)}))" if assumptions else "(check-sat)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat"):
            fail(f"solver answered '{answer}'")
        return answer == "sat"


def define_cone(solver, netlist, net, prefix, leaf_name, defined):
    """Define each net of a cone as a solver function; leaves come from leaf_name."""
    def name(source):
        return f"|{prefix}:{source}|"

    for current in netlist.cone(net):
        if (prefix, current) in defined:
            continue
        defined.add((prefix, current))
        node = netlist.node(current)
        if node[0] == "const":
            body = "true" if node[1] else "false"
        elif node[0] == "leaf":
            body = leaf_name(node[1])
        else:
            body = smt(node[3], node[2], name)
        solver.send(f"(define-fun {name(current)} () Bool {body})")
    return name(net)


def leaves_of(netlist, net):
    return {netlist.node(current)[1] for current in netlist.cone(net) if netlist.node(current)[0] == "leaf"}


# two-level minimization of a small truth table

def minimize(size, ones, dont_cares):
    if not ones:
        return []
    terms = {(value, 0) for value in ones | dont_cares}
    primes = set()
    while terms:
        merged = set()
        used = set()
        for (value, mask), (other, other_mask) in itertools.combinations(sorted(terms), 2):
            if mask != other_mask:
                continue
            difference = value ^ other
            if difference & (difference - 1) == 0:
                merged.add((value & ~difference, mask | difference))
                used.add((value, mask))
                used.add((other, other_mask))
        primes |= terms - used
        terms = merged
    cover = []
    left = set(ones)
    while left:
        best = max(sorted(primes), key=lambda term: (sum(1 for one in left if one & ~term[1] == term[0]), term[1]))
        covered = {one for one in left if one & ~best[1] == best[0]}
        if not covered:
            fail("minimization found no cover")
        cover.append(best)
        left -= covered
    return cover


def sop(cover, names):
    if not cover:
        return "1'b0"
    products = []
    for value, mask in cover:
        literals = [(names[bit] if value >> bit & 1 else f"~{names[bit]}") for bit in range(len(names)) if not mask >> bit & 1]
        products.append("(" + " & ".join(literals) + ")" if literals else "1'b1")
    return " | ".join(products)


# the function of a register's next state on a care set, over as few leaves as serve

def reduce_support(solver, candidates, care, target, tag):
    """Leaves that the target depends on where the care set holds, removed one at a time."""
    solver.send(f"(push 1)")
    solver.send(f"(assert {care('x')})")
    solver.send(f"(assert {care('y')})")
    solver.send(f"(assert (not (= {target('x')} {target('y')})))")
    selectors = {}
    for index, leaf in enumerate(candidates):
        selector = f"|same:{tag}:{index}|"
        selectors[leaf] = selector
        solver.send(f"(declare-const {selector} Bool)")
        solver.send(f"(assert (=> {selector} (= {leaf_var(leaf, 'x')} {leaf_var(leaf, 'y')})))")
    kept = list(candidates)
    if solver.check([selectors[leaf] for leaf in kept]):
        fail(f"{tag}: the new function is not a function of the leaves")
    for leaf in list(candidates):
        trial = [other for other in kept if other != leaf]
        if not solver.check([selectors[other] for other in trial]):
            kept = trial
    solver.send("(pop 1)")
    return kept


def leaf_var(key, copy):
    return f"|leaf:{copy}:{'/'.join(key[1:])}|"


def truth_table(solver, support, care, target, limit):
    if len(support) > limit:
        fail(f"a patch function needs {len(support)} inputs, more than {limit}")
    ones, dont_cares = set(), set()
    solver.send("(push 1)")
    solver.send(f"(assert {care('x')})")
    for value in range(1 << len(support)):
        literals = [leaf_var(leaf, "x") if value >> bit & 1 else f"(not {leaf_var(leaf, 'x')})"
                    for bit, leaf in enumerate(support)]
        solver.send(f"(declare-const |tt:{value}| Bool)")
        solver.send(f"(assert (= |tt:{value}| (and true {' '.join(literals)})))")
        can_be_one = solver.check([f"|tt:{value}|", "|tt:target|"])
        can_be_zero = solver.check([f"|tt:{value}|", "(not |tt:target|)"])
        if can_be_one and can_be_zero:
            fail("the patch function is not decided by its support")
        if can_be_one:
            ones.add(value)
        elif not can_be_zero:
            dont_cares.add(value)
    solver.send("(pop 1)")
    return ones, dont_cares


# spare cells of the base layout

def read_spares(netlist, spare_pattern, tie_net_pattern):
    free = {}
    for name, (master, pins) in netlist.instances.items():
        if not re.match(spare_pattern, name) or master.startswith("TIE"):
            continue
        cell = netlist.cells[master]
        inputs_tied = all(re.match(tie_net_pattern, pins.get(pin, "")) for pin in cell["inputs"])
        output_free = all(pin not in pins for pin in cell["outputs"])
        if inputs_tied and output_free:
            free[name] = master
    return free


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for name, master, x, y in COMPONENT.findall(section):
        places[plain(name)] = (int(x) / units, int(y) / units)
    return places


def write_spare_liberty(paths, types, output):
    """The kit's cell groups of the spare types, under the header of the first library."""
    header = None
    groups = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        first = re.search(r"^\s*cell\s*\(", text, re.M)
        if first and header is None:
            header = text[:first.start()]
        for found in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
            if found.group(1) not in types or found.group(1) in groups:
                continue
            depth = 0
            for position in range(found.end() - 1, len(text)):
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                    if depth == 0:
                        groups[found.group(1)] = text[found.start():position + 1]
                        break
    missing = sorted(set(types) - set(groups))
    if missing or header is None:
        fail(f"no liberty group for the spare types {' '.join(missing)}")
    with open(output, "w") as handle:
        handle.write(header + "\n".join(groups[name] for name in sorted(groups)) + "\n}\n")


def apply_patch(source, output, lines):
    """The patch applied to a netlist's text: each listed pin moves to its new net."""
    with open(source) as handle:
        text = handle.read()
    moves = {}
    nets = []
    for line in lines:
        fields = line.split()
        if fields[0] == "net":
            nets.append(fields[1])
        elif fields[0] == "pin":
            moves.setdefault(fields[1], {})[fields[2]] = fields[3]
    pieces = []
    last = 0
    found = set()
    for match in INSTANCE.finditer(text):
        name = plain(match.group(2))
        if name not in moves:
            continue
        found.add(name)
        master, body = match.group(1), match.group(3)
        pins = {pin: net for pin, net in PIN.findall(body)}
        for pin, net in moves[name].items():
            pins[pin] = net
        connections = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
        pieces.append(text[last:match.start()])
        pieces.append(f" {master} {match.group(2)} ({connections});")
        last = match.end()
    pieces.append(text[last:])
    missing = sorted(set(moves) - found)
    if missing:
        fail(f"{source} has no instance {missing[0]}")
    text = "".join(pieces)
    declarations = "".join(f" wire {net};\n" for net in nets)
    header = re.search(r"^module\s+\w+\s*\(.*?\);\n", text, re.S | re.M)
    text = text[:header.end()] + declarations + text[header.end():]
    with open(output, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-netlist", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--new-netlist", required=True)
    parser.add_argument("--points", required=True, help="registers whose next state differs, one a line")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--spare-libs", nargs="+", required=True, help="libraries of the spare cells' own flavour")
    parser.add_argument("--spare-pattern", default=r"spare_\w+_\d+_\d+$")
    parser.add_argument("--tie-net-pattern", default=r"spare_\w+_\d+_low$")
    parser.add_argument("--limit-um", type=float, required=True)
    parser.add_argument("--support-limit", type=int, default=12)
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--apply-to", nargs=2, action="append", default=[], metavar=("NETLIST", "OUTPUT"))
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    cells = read_liberty(args.libs)
    base = Netlist(args.base_netlist, cells)
    new = Netlist(args.new_netlist, cells)
    with open(args.points) as handle:
        points = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
    if not points:
        fail(f"{args.points} lists no register")

    # each point must be a register of both netlists
    registers = []
    for point in points:
        if point not in new.instances:
            fail(f"{point} is not a register of the new netlist")
        if point not in base.instances:
            fail(f"{point} would need a register that the base lacks")
        for netlist in (new, base):
            master, pins = netlist.instances[point]
            if not cells.get(master, {}).get("sequential") or "D" not in pins:
                fail(f"{point} of {netlist.path} is not a flip-flop with a D pin")
        registers.append(point)

    solver = Solver(args.work)
    defined = set()
    declared = set()

    def declare(key):
        for copy in ("x", "y"):
            variable = leaf_var(key, copy)
            if variable not in declared:
                declared.add(variable)
                solver.send(f"(declare-const {variable} Bool)")

    # leaves are matched by name, so each must exist in the base
    functions = []
    for register in registers:
        new_net = new.instances[register][1]["D"]
        old_net = base.instances[register][1]["D"]
        leaves = sorted(leaves_of(new, new_net) | leaves_of(base, old_net))
        for key in leaves:
            if base.leaf_net(key) is None:
                fail(f"{register}: leaf {'/'.join(key[1:])} has no net in the base")
            declare(key)
        cones = {}
        for copy in ("x", "y"):
            cones["new", copy] = define_cone(solver, new, new_net, f"new:{copy}",
                                             lambda key, copy=copy: leaf_var(key, copy), defined)
            cones["old", copy] = define_cone(solver, base, old_net, f"old:{copy}",
                                             lambda key, copy=copy: leaf_var(key, copy), defined)

        # new = old ? high : low, each on its own care set
        parts = {}
        for part, polarity in (("high", ""), ("low", "not ")):
            def care(copy, polarity=polarity):
                return f"({polarity}{cones['old', copy]})" if polarity else cones["old", copy]
            target = lambda copy: cones["new", copy]
            solver.send("(push 1)")
            solver.send(f"(assert {care('x')})")
            always_one = not solver.check([f"(not {target('x')})"])
            always_zero = not solver.check([target("x")])
            solver.send("(pop 1)")
            if always_one or always_zero:
                parts[part] = ("const", 1 if always_one else 0)
                continue
            support = reduce_support(solver, leaves, care, target, f"{register}:{part}")
            solver.send("(push 1)")
            solver.send(f"(declare-const |tt:target| Bool)")
            solver.send(f"(assert (= |tt:target| {target('x')}))")
            ones, dont_cares = truth_table(solver, support, care, target, args.support_limit)
            solver.send("(pop 1)")
            parts[part] = ("table", support, ones, dont_cares)
        functions.append((register, old_net, parts))
        print(f"eco patch: {register}: high {describe(parts['high'])}, low {describe(parts['low'])}")

    # the patch as logic over base nets, mapped onto the spare types
    inputs = {}

    def net_port(net):
        return inputs.setdefault(net, f"in{len(inputs)}")

    lines = []
    outputs = []
    for index, (register, old_net, parts) in enumerate(functions):
        old = net_port(old_net)
        expressions = {}
        for part, value in parts.items():
            if value[0] == "const":
                expressions[part] = f"1'b{value[1]}"
            else:
                support, ones, dont_cares = value[1:]
                names = [net_port(base.leaf_net(key)) for key in support]
                expressions[part] = "(" + sop(minimize(len(names), ones, dont_cares), names) + ")"
        outputs.append(f"out{index}")
        lines.append(f"  assign out{index} = ({old} & {expressions['high']}) | (~{old} & {expressions['low']});")
    ports = list(inputs.values()) + outputs
    source = os.path.join(args.work, "patch.v")
    with open(source, "w") as handle:
        handle.write(f"module patch({', '.join(ports)});\n")
        handle.write("".join(f"  input {port};\n" for port in inputs.values()))
        handle.write("".join(f"  output {port};\n" for port in outputs))
        handle.write("\n".join(lines) + "\nendmodule\n")
    spare_types = sorted({master for name, (master, pins) in base.instances.items()
                          if re.match(args.spare_pattern, name) and not master.startswith("TIE")})
    if not spare_types:
        fail("the base holds no spare cell")
    args.spare_lib = os.path.join(args.work, "spares.lib")
    write_spare_liberty(args.spare_libs, spare_types, args.spare_lib)
    mapped = os.path.join(args.work, "patch_mapped.v")
    script = (f"read_verilog {source}; synth -top patch -flatten; "
              f"abc -liberty {args.spare_lib}; opt_clean -purge; "
              f"stat -liberty {args.spare_lib}; write_verilog -noattr -noexpr {mapped}")
    log = os.path.join(args.work, "map.log")
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp")).returncode
    if status:
        fail(f"mapping failed, see {log}")

    # mapped cells, with every net named after the base net or as a new net
    spare_cells = read_liberty([args.spare_lib])
    mapped_netlist = Netlist(mapped, spare_cells)
    port_net = {port: net for net, port in inputs.items()}
    for index, (register, old_net, parts) in enumerate(functions):
        port_net[f"out{index}"] = f"eco_{register_tag(register)}"
    patch_cells = []
    placed_nets = set(inputs.values())
    waiting = sorted(mapped_netlist.instances.items())
    while waiting:
        ready = [(name, cell) for name, cell in waiting
                 if all(net in placed_nets or pin in spare_cells.get(cell[0], {}).get("outputs", {})
                        for pin, net in cell[1].items())]
        if not ready:
            fail("the mapped patch has a loop")
        for name, (master, pins) in ready:
            if master not in spare_cells:
                fail(f"the mapped patch holds {master}, which is not a spare type")
            patch_cells.append((name, master, pins))
            placed_nets.update(pins.values())
        waiting = [(name, cell) for name, cell in waiting if name not in dict(ready)]
    rename = {}
    for target, source_net in ASSIGN.findall(open(mapped).read()):
        target, source_net = plain(target), plain(source_net)
        if source_net in port_net or source_net.startswith("1'"):
            fail(f"the patch output {target} maps to no cell")
        port_net[source_net] = port_net[target]
        mapped_netlist.drivers[target] = mapped_netlist.drivers.get(source_net)

    def patch_net(net):
        if net.startswith("1'"):
            fail("the mapped patch ties a pin to a constant")
        if net in port_net:
            return port_net[net]
        return rename.setdefault(net, f"eco_net_{len(rename)}")

    # an output driven straight by an input or a constant would need no cell
    for index in range(len(functions)):
        driver = mapped_netlist.drivers.get(f"out{index}")
        if driver is None:
            fail(f"the patch of {functions[index][0]} maps to no cell")

    # spares: nearest free one of each type to the pins that the cell connects
    places = read_def(args.base_def)
    free = read_spares(base, args.spare_pattern, args.tie_net_pattern)
    sinks = {f"eco_{register_tag(register)}": register for register, old_net, parts in functions}

    def net_points(net, assigned):
        found = []
        if net in sinks:
            found.append(places[sinks[net]])
        elif net.startswith("eco_net_"):
            for other, cell in assigned.items():
                if net in (patch_net(value) for value in cell[2].values()):
                    found.append(places[other])
        else:
            driver = base.drivers.get(net)
            if driver and driver[0] != "assign" and driver[0] in places:
                found.append(places[driver[0]])
        return found

    assignment = {}
    for attempt in range(2):
        chosen = {}
        taken = set()
        for name, master, pins in patch_cells:
            points_here = []
            neighbours = {spare: cell for spare, cell in assignment.items() if cell[0] != name and cell[0] not in
                          {other[0] for other in chosen.values()}}
            neighbours.update(chosen)
            for pin, net in pins.items():
                points_here += net_points(patch_net(net), neighbours)
            if not points_here:
                fail(f"patch cell {name} connects no placed pin")
            x = sum(point[0] for point in points_here) / len(points_here)
            y = sum(point[1] for point in points_here) / len(points_here)
            options = [(sum(abs(places[spare][0] - point[0]) + abs(places[spare][1] - point[1]) for point in points_here),
                        abs(places[spare][0] - x) + abs(places[spare][1] - y), spare)
                       for spare, spare_master in free.items() if spare_master == master and spare not in taken]
            if not options:
                fail(f"no free spare {master} is left")
            wire, distance, spare = min(options)
            if distance > args.limit_um:
                fail(f"the nearest free spare {master} for {name} is {distance:.1f} um from its pins, over {args.limit_um} um")
            taken.add(spare)
            chosen[spare] = (name, master, pins, distance, (x, y))
        assignment = chosen

    # the patch file
    used = sorted(assignment.items(), key=lambda item: item[0])
    patch_lines = []
    with open(args.output, "w") as handle:
        handle.write(f"# generated by flow/eco_patch.py from the base netlist (sha256 {base.digest[:16]})\n")
        handle.write(f"# and the new synthesized netlist (sha256 {new.digest[:16]}); do not edit\n")
        for register, old_net, parts in functions:
            handle.write(f"# register {register}: old data net {old_net}, new {describe(parts['high'])} where old is 1, "
                         f"{describe(parts['low'], base)} where old is 0\n")
        nets = sorted({patch_net(net) for spare, (name, master, pins, distance, center) in used for net in pins.values()
                       if patch_net(net).startswith("eco_")})
        for net in nets:
            handle.write(f"net {net}\n")
            patch_lines.append(f"net {net}")
        for spare, (name, master, pins, distance, center) in used:
            handle.write(f"# {spare} {master} {distance:.1f} um from its pins\n")
            for pin, net in sorted(pins.items()):
                handle.write(f"pin {spare} {pin} {patch_net(net)}\n")
                patch_lines.append(f"pin {spare} {pin} {patch_net(net)}")
        for register, old_net, parts in functions:
            handle.write(f"pin {register} D eco_{register_tag(register)}\n")
            patch_lines.append(f"pin {register} D eco_{register_tag(register)}")
    print(f"eco patch: {len(functions)} registers, {len(used)} spare cells, written to {args.output}")
    for spare, (name, master, pins, distance, center) in used:
        print(f"eco patch: {spare} {master} at {places[spare][0]:.2f} {places[spare][1]:.2f}, {distance:.1f} um from its pins")

    # the patched base must equal the new netlist on every register of the patch
    check_patch(solver, base, new, functions, assignment, patch_net, spare_cells, defined, declare)
    for source, output in args.apply_to:
        apply_patch(source, output, patch_lines)
        print(f"eco patch: applied to {source} as {output}")
    solver.process.stdin.close()
    solver.process.wait()


def register_tag(register):
    return re.sub(r"\W+", "_", register.split("$")[0]).strip("_")


def describe(value, base=None):
    if value[0] == "const":
        return f"constant {value[1]}"
    support, ones, dont_cares = value[1:]
    return f"a function of {len(support)} leaves ({', '.join('/'.join(key[1:]) for key in support)})"


def check_patch(solver, base, new, functions, assignment, patch_net, spare_cells, defined, declare):
    drivers = {}
    for spare, (name, master, pins, distance, center) in assignment.items():
        cell = spare_cells[master]
        for pin, net in pins.items():
            if pin in cell["outputs"]:
                drivers[patch_net(net)] = (cell["outputs"][pin], {key: patch_net(value) for key, value in pins.items()})

    def value(net):
        if net in drivers:
            function, pins = drivers[net]
            return smt(function, pins, value)
        return define_cone(solver, base, net, "old:x", lambda key: leaf_var(key, "x"), defined)

    for register, old_net, parts in functions:
        new_net = new.instances[register][1]["D"]
        target = define_cone(solver, new, new_net, "new:x", lambda key: leaf_var(key, "x"), defined)
        if solver.check([f"(not (= {target} {value('eco_' + register_tag(register))}))"]):
            fail(f"the patched {register} differs from the new netlist")
        print(f"eco patch: {register}: the patched base equals the new netlist")


if __name__ == "__main__":
    main()
