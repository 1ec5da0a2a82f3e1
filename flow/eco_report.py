#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter, defaultdict

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(message):
    sys.exit(f"eco report: {message}")


def section(text, name):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    end = text.find(f"END {name}")
    if not start or end < 0:
        fail(f"no {name} section")
    return text[start.end():end]


def statements(body):
    items = {}
    for chunk in body.split(";"):
        chunk = chunk.strip()
        if not chunk.startswith("-"):
            continue
        name = chunk[1:].split()[0]
        items[name.replace("\\", "")] = " ".join(chunk.split())
    return items


def wires(statement, units):
    """Length of wire by layer (um) and count of vias by name."""
    lengths = Counter()
    vias = Counter()
    for part in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER | NEW ", statement)[1:]:
        fields = part.split()
        if not fields:
            continue
        layer = fields[0]
        rest = " ".join(fields[1:])
        if rest.startswith("("):
            rest = re.split(r"\s\+\s", rest)[0]
        previous = None
        for match in POINT.finditer(rest):
            x, y = match.groups()
            if previous is not None:
                x = previous[0] if x == "*" else x
                y = previous[1] if y == "*" else y
                lengths[layer] += (abs(int(x) - int(previous[0])) + abs(int(y) - int(previous[1]))) / units
            elif x == "*" or y == "*":
                fail("a wire starts with '*'")
            previous = (x, y)
            tail = rest[match.end():].split()
            if tail and not tail[0].startswith("(") and tail[0] not in ("+", "NEW"):
                if re.match(r"^[A-Za-z]", tail[0]) and not tail[0].startswith("RECT") and tail[0] != "MASK":
                    vias[tail[0]] += 1
    return lengths, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    texts = {}
    for key, path in (("base", args.base_def), ("eco", args.eco_def)):
        with open(path) as handle:
            texts[key] = handle.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", texts["base"]).group(1))
    components = {key: statements(section(text, "COMPONENTS")) for key, text in texts.items()}
    nets = {key: statements(section(text, "NETS")) for key, text in texts.items()}
    special = {key: section(text, "SPECIALNETS") for key, text in texts.items()}

    # cells: every component of the base unchanged, none added
    added = sorted(set(components["eco"]) - set(components["base"]))
    removed = sorted(set(components["base"]) - set(components["eco"]))
    changed_cells = sorted(name for name in set(components["base"]) & set(components["eco"])
                           if components["base"][name] != components["eco"][name])

    # nets that the patch names
    with open(args.patch) as handle:
        patch = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    used = {}
    for fields in patch:
        if fields[0] == "pin" and fields[1].startswith("spare_"):
            used[fields[1]] = True
    new_nets = {fields[1] for fields in patch if fields[0] == "net"}

    changed_nets = sorted(name for name in set(nets["base"]) | set(nets["eco"])
                          if nets["base"].get(name) != nets["eco"].get(name))
    patch_nets = set(new_nets)
    for fields in patch:
        if fields[0] == "pin":
            patch_nets.add(fields[3])
    tie_nets = {re.sub(r"_\d+$", "_low", spare) for spare in used}
    expected = patch_nets | tie_nets
    other = [name for name in changed_nets if name not in expected]

    # a net outside the patch may have had a wire moved by the router, but never another pin
    def connections(statement):
        return statement.split(" + ")[0]
    rewired = [name for name in other if connections(nets["base"].get(name, "")) != connections(nets["eco"].get(name, ""))]

    lines = []
    lines.append(f"cells: {len(components['base'])} in the base, {len(added)} added, {len(removed)} removed, "
                 f"{len(changed_cells)} moved, resized or turned")
    lines.append(f"special nets (power grid): {'unchanged' if special['base'] == special['eco'] else 'CHANGED'}")
    lines.append(f"nets: {len(changed_nets)} with other wires or pins, {len(new_nets)} of them new, "
                 f"{len(other)} outside the patch and the spares' tie nets ({len(rewired)} with other pins)")
    for name in other[:20]:
        lines.append(f"  outside the patch, wire moved by the router: {name}")

    # wire of the changed nets, by layer, against the base
    totals = {"base": Counter(), "eco": Counter()}
    via_totals = {"base": Counter(), "eco": Counter()}
    lines.append("")
    lines.append(f"{'net':<40} {'base um':>9} {'eco um':>9}  layers of the ECO's wire")
    for name in changed_nets:
        row = {}
        for key in ("base", "eco"):
            lengths, vias = wires(nets[key].get(name, ""), units)
            totals[key].update(lengths)
            via_totals[key].update(vias)
            row[key] = lengths
        layers = " ".join(f"{layer} {value:.1f}" for layer, value in sorted(row["eco"].items()))
        lines.append(f"{name:<40} {sum(row['base'].values()):>9.1f} {sum(row['eco'].values()):>9.1f}  {layers}")
    lines.append("")
    layers = sorted(set(totals["base"]) | set(totals["eco"]))
    lines.append("wire of the changed nets by layer (um): " +
                 ", ".join(f"{layer} {totals['base'][layer]:.1f} -> {totals['eco'][layer]:.1f}" for layer in layers))
    lines.append("vias of the changed nets: " +
                 ", ".join(f"{via} {via_totals['base'][via]} -> {via_totals['eco'][via]}"
                           for via in sorted(set(via_totals["base"]) | set(via_totals["eco"]))))

    # spares used by type and cluster, and left by unit
    master = {name: statement.split()[2] for name, statement in components["base"].items()}
    lines.append("")
    lines.append("spares used, by cluster and type:")
    by_cluster = defaultdict(list)
    for spare in sorted(used):
        by_cluster[re.sub(r"_\d+$", "", spare)].append(master[spare].replace("_ASAP7_75t_L", ""))
    for cluster, types in sorted(by_cluster.items()):
        lines.append(f"  {cluster}: {' '.join(sorted(types))}")
    used_types = Counter(master[spare].replace("_ASAP7_75t_L", "") for spare in used)
    lines.append("spares used, by type: " + ", ".join(f"{kind} {count}" for kind, count in sorted(used_types.items())))
    left = defaultdict(Counter)
    for name in components["base"]:
        found = re.match(r"spare_(\w+?)_\d+_\d+$", name)
        if found and name not in used:
            left[found.group(1)][master[name].replace("_ASAP7_75t_L", "")] += 1
    lines.append("spares left, by unit region:")
    for unit, counts in sorted(left.items()):
        lines.append(f"  {unit}: {sum(counts.values())} ({', '.join(f'{kind} {count}' for kind, count in sorted(counts.items()))})")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:4]))
    if added or removed or changed_cells or special["base"] != special["eco"]:
        fail("the ECO changed cells or the power grid of the base")
    if rewired:
        fail(f"{len(rewired)} nets outside the patch have other pins, the first {rewired[0]}")


if __name__ == "__main__":
    main()
