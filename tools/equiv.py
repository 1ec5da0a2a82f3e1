#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def remove_outputs(text, top, ports):
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"equiv: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"equiv: the netlist has no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # the port stays behind as a wire, because the last flop of each chain still drives it
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port),
                              r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equiv: no output declaration of {port}")
    return text


def break_gate(text, register):
    drivers = {}
    data_inputs = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if "D" in pins and "QN" in pins:
            if register in name:
                data_inputs.append((pins["D"], name))
        elif "Y" in pins:
            drivers[pins["Y"]] = (cell, match, pins)

    # walk back from each D input through buffers to the first two-input AND
    for net, flop in data_inputs:
        for _ in range(8):
            if net not in drivers:
                break
            cell, match, pins = drivers[net]
            if cell.startswith("AND2"):
                start = match.start(1)
                print(f"equiv: {match.group(2)} changed from {cell} to OR2{cell[4:]}, "
                      f"on the data input of {flop}")
                return text[:start] + "OR2" + text[start + 4:]
            if not cell.startswith("BUF"):
                break
            net = pins["A"]
    sys.exit(f"equiv: no AND2 feeds a flop of {register}")


def synthesized_gates(text):
    # the gate instance that clocks each register of the synthesized netlist, through buffers
    drivers = {}
    clocks = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        name = name.lstrip("\\")
        if cell.startswith("ICG") and "GCLK" in pins:
            drivers[pins["GCLK"]] = name
        elif cell.startswith("BUF") and "Y" in pins:
            drivers[pins["Y"]] = ("BUF", pins["A"])
        elif "CLK" in pins and not cell.startswith("ICG"):
            clocks[name] = pins["CLK"]
    gates = {}
    for register, net in clocks.items():
        for _ in range(64):
            driver = drivers.get(net)
            if isinstance(driver, tuple):
                net = driver[1]
                continue
            if driver is not None:
                gates[register] = driver
            break
    return gates


def fold_gate_copies(text, prefix, synthesized=None):
    # a copy of a clock gate is the same function of the same inputs as its original, so its loads
    # go back onto the original's output; gates are matched by the sources of their clock, enable
    # and test enable
    instances = []
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances.append((cell, name.lstrip("\\"), pins, match))
        for pin in ("Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = (cell, pins)

    # a net is known by its source through buffers and pairs of inverters, and a logic cell by its
    # function and the sources of its inputs, so a copy of a driver made by timing repair reads as
    # the driver itself
    def source(net, depth=4):
        for _ in range(64):
            if net not in drivers:
                return net
            cell, pins = drivers[net]
            if cell.startswith("BUF"):
                net = pins["A"]
            elif cell.startswith("INV") and pins["A"] in drivers and drivers[pins["A"]][0].startswith("INV"):
                net = drivers[pins["A"]][1]["A"]
            else:
                break
        else:
            sys.exit(f"equiv: buffer chain from {net} does not end")
        if depth == 0 or cell.startswith("ICG"):
            return net
        function = re.match(r"(.*?)x(p?\d+f?)_", cell)
        if not function:
            return net
        inputs = tuple(sorted((pin, source(value, depth - 1)) for pin, value in pins.items() if pin not in ("Y", "GCLK")))
        return (function.group(1), inputs)

    # a copy goes back onto the gate that it was made from, the one of its function that clocks
    # registers of the same module instance, so that every register keeps its own gate
    loads = {}
    for cell, name, pins, match in instances:
        for pin, net in pins.items():
            if pin not in ("Y", "GCLK", "QN", "Q"):
                loads.setdefault(net, []).append((cell, name, pin, pins))

    def registers(net):
        found = set()
        for cell, name, pin, pins in loads.get(net, []):
            if cell.startswith("BUF") and pin == "A":
                found |= registers(pins["Y"])
            elif pin == "CLK" and not cell.startswith("ICG"):
                found.add(name.rsplit(".", 1)[0])
        return found

    originals = {}
    gate_outputs = {}
    copies = []
    for cell, name, pins, match in instances:
        if not cell.startswith("ICG"):
            continue
        key = tuple(source(pins[pin]) for pin in ("CLK", "ENA", "SE"))
        if name.startswith(prefix):
            copies.append((name, key, pins["GCLK"], match))
        else:
            originals.setdefault(key, []).append((pins["GCLK"], registers(pins["GCLK"])))
            gate_outputs[name.lstrip("\\")] = (key, pins["GCLK"])
    if not copies:
        print(f"equiv: no clock gate named {prefix}*, nothing folded")
        return text

    # where the module does not single out one gate, as for registers that a gate of another module
    # clocks, the synthesized netlist names the gate of the copy's registers
    def own_registers(net):
        found = set()
        for cell, name, pin, pins in loads.get(net, []):
            if cell.startswith("BUF") and pin == "A":
                found |= own_registers(pins["Y"])
            elif pin == "CLK" and not cell.startswith("ICG"):
                found.add(name.lstrip("\\"))
        return found

    renames = {}
    decided = 0
    for name, key, output, match in copies:
        own = registers(output)
        targets = [gate for gate, held in originals.get(key, []) if held & own]
        if len(targets) != 1 and synthesized is not None:
            named = {synthesized.get(register) for register in own_registers(output)}
            if len(named) == 1 and None not in named and next(iter(named)) in gate_outputs:
                gate_key, gate_output = gate_outputs[next(iter(named))]
                if gate_key == key:
                    targets = [gate_output]
                    decided += 1
        if len(targets) != 1:
            sys.exit(f"equiv: clock gate copy {name} matches {len(targets)} gates by its inputs and its registers' module")
        renames[output] = targets[0]
    if synthesized is not None:
        print(f"equiv: {decided} clock gate copies matched by the synthesized netlist's gate of their registers")
    spans = sorted((match.start(), match.end()) for name, key, output, match in copies)
    pieces = []
    last = 0
    for start, end in spans:
        pieces.append(text[last:start])
        last = end
    pieces.append(text[last:])
    text = "".join(pieces)
    text = PIN.sub(lambda found: f".{found.group(1)}({renames.get(found.group(2).strip(), found.group(2))})", text)
    print(f"equiv: {len(copies)} clock gate copies folded into {len(set(renames.values()))} gates")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--hints", nargs="+", default=[])
    parser.add_argument("--remove-port", nargs="+", default=[])
    parser.add_argument("--constants", nargs="+", default=[])
    parser.add_argument("--ignore-cells", nargs="+", default=[])
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--memory", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--break-register")
    parser.add_argument("--fold-gate-copies", help="instance name prefix of the clock gate copies")
    parser.add_argument("--synthesized", help="the synthesized netlist, whose gates decide a copy that the module leaves open")
    parser.add_argument("--golden-netlist", help="a netlist in place of the reference of the RTL, as in/ref.v")
    parser.add_argument("--paired", action="store_true", help="registers compared one to one by name")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]

    with open(args.netlist) as handle:
        text = handle.read()
    text = remove_outputs(text, top, args.remove_port)
    if args.fold_gate_copies:
        synthesized = None
        if args.synthesized:
            with open(args.synthesized) as handle:
                synthesized = synthesized_gates(handle.read())
        text = fold_gate_copies(text, args.fold_gate_copies, synthesized)
    if args.break_register:
        text = break_gate(text, args.break_register)

    work = os.path.realpath(args.work)
    if args.golden_netlist:
        with open(args.golden_netlist) as handle:
            golden = remove_outputs(handle.read(), top, args.remove_port)
        with open(os.path.join(work, "in/ref.v"), "w") as handle:
            handle.write(golden)
    netlist = f"in/{args.name}.v"
    with open(os.path.join(work, netlist), "w") as handle:
        handle.write(text)

    # macros come from their liberty files in both designs and are compared at their pins
    job = [
        "input_paths:",
        "  - ['in/ref.v']",
        f"  - ['{netlist}']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(args.libs)}",
        "registers: paired" if args.paired else "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        # with several clocks the control rule is off, so glitches on clocks and
        # resets and the clock-domain crossings are not checked here but by the
        # crossings check of sign-off
        "control_rule: off",
        "constants: {" + ", ".join(f"{name}: 0" for name in args.constants) + "}",
        f"ignored_cells: {quoted(args.ignore_cells)}",
        *([f"hints: {quoted(args.hints)}"] if args.hints else []),
        f"report_json: '{args.name}.json'",
        f"log_file: '{args.name}.detail.log'",
        f"budget_wall_s: {args.budget}",
        f"budget_rss_gb: {args.memory}",
        f"threads: {args.threads}",
    ]
    with open(os.path.join(work, args.name + ".yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
