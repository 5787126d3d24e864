#!/usr/bin/env python3
# ============================================================================
# spares.py : spare cell groups of one level against their plan
# ============================================================================

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from layout import Layout, read_cells, spare_pattern

# Plan values and the make settings that hold them
SETTINGS = {
    "prefix": "SPARE_PREFIX",
    "mix": "SPARE_MIX",
    "control_mix": "SPARE_CONTROL_MIX",
    "narrow_mix": "SPARE_NARROW_MIX",
    "tie": "SPARE_TIE",
    "tie_fanout": "SPARE_TIE_FANOUT",
    "groups": "SPARE_GROUPS",
    "control_groups": "SPARE_CONTROL_GROUPS",
    "narrow_groups": "SPARE_NARROW_GROUPS",
    "reach": "SPARE_REACH",
}
TIE_NAME = re.compile(r"tie_\d+$")
SUPPLY = ("POWER", "GROUND")
ROTATED = ("E", "W", "FE", "FW")


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
def read_settings(path):
    """NAME := value lines of a make file, continuation lines joined"""
    text = re.sub(r"\\\n", " ", Path(path).read_text())
    values = {}
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        match = re.match(r"^\s*(?:export\s+)?([A-Za-z_]\w*)\s*:?=\s*(.*)$", line)
        if match:
            value = re.sub(r"\$\((\w+)\)", lambda ref: values.get(ref.group(1), ref.group(0)), match.group(2))
            values[match.group(1)] = " ".join(value.split())
    return values


def read_mix(text, name):
    words = text.split()
    if len(words) % 2 or not all(count.isdigit() for count in words[1::2]):
        raise ValueError(f"{name} '{text}' is not a list of master and count")
    mix = Counter()
    for master, count in zip(words[::2], words[1::2]):
        mix[master] += int(count)
    return mix


def read_plan(args):
    settings = read_settings(args.settings) if args.settings else {}
    raw = {}
    for key, name in SETTINGS.items():
        value = getattr(args, key)
        if value is None:
            value = settings.get(name)
        if value is None:
            where = f"in {args.settings} or " if args.settings else ""
            raise ValueError(f"no plan for {name}: give it {where}as --{key.replace('_', '-')}")
        if "$(" in value:
            raise ValueError(f"{name} '{value}' refers to a variable that is not set before it")
        raw[key] = value.strip()
    try:
        plan = {
            "prefix": raw["prefix"],
            "mix": read_mix(raw["mix"], "SPARE_MIX"),
            "control_mix": read_mix(raw["control_mix"], "SPARE_CONTROL_MIX"),
            "narrow_mix": read_mix(raw["narrow_mix"], "SPARE_NARROW_MIX"),
            "tie": raw["tie"],
            "tie_fanout": int(raw["tie_fanout"]),
            "groups": int(raw["groups"]),
            "control_groups": int(raw["control_groups"]),
            "narrow_groups": int(raw["narrow_groups"]),
            "reach": float(raw["reach"]),
        }
    except ValueError as error:
        raise ValueError(f"spare plan: {error}") from None
    if not plan["prefix"] or not plan["mix"] or plan["tie_fanout"] < 1 or plan["groups"] < 1:
        raise ValueError("spare plan: empty prefix or mix, or no tie fanout or group")
    return plan


def mix_text(counts):
    return " ".join(f"{master} {count}" for master, count in sorted(counts.items()))


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--placed", required=True, help="DEF of the placement that inserted the spares")
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", help="make file with the SPARE_ settings")
    parser.add_argument("--prefix")
    parser.add_argument("--mix", help="master count ... of a group")
    parser.add_argument("--control-mix", help="master count ... added to a group at a control unit")
    parser.add_argument("--narrow-mix", help="master count ... of a group in rows too narrow for the mix")
    parser.add_argument("--tie", help="tie-low master")
    parser.add_argument("--tie-fanout")
    parser.add_argument("--groups")
    parser.add_argument("--control-groups")
    parser.add_argument("--narrow-groups")
    parser.add_argument("--reach", help="um, Manhattan, cell center to group center")
    args = parser.parse_args()
    failed = False

    def item(verdict, name, figure, detail=""):
        nonlocal failed
        failed |= verdict == "FAIL"
        print(f"{verdict:4s}  {args.level + ' ' + name:44s} {figure:>12}  {detail}".rstrip())

    try:
        plan = read_plan(args)
        cells = read_cells(args.lef)
        final = Layout(args.def_file, with_nets=True)
        placed = Layout(args.placed)
        for layout, path in ((final, args.def_file), (placed, args.placed)):
            unknown = sorted({master for master in layout.components.values() if master not in cells})
            if unknown:
                raise ValueError(f"{path}: no LEF for {', '.join(unknown[:3])}")
    except (OSError, ValueError, IndexError) as error:
        item("FAIL", "spares", "none", str(error))
        return 1

    prefix = plan["prefix"]
    fanout = plan["tie_fanout"]
    pattern = spare_pattern(prefix)

    def group_of(name):
        match = pattern.match(name.replace("\\", ""))
        return int(match.group(1)) if match else None

    def is_tie(name):
        return bool(TIE_NAME.match(pattern.match(name.replace("\\", "")).group(2)))

    def pins_of(name, direction):
        pins = cells[final.components[name]]["pins"]
        return [pin for pin, (way, use) in pins.items()
                if use not in SUPPLY and (way == "INPUT") == (direction == "INPUT")]

    groups = defaultdict(list)
    for name in final.components:
        index = group_of(name)
        if index is not None:
            groups[index].append(name)
    spares = {name for names in groups.values() for name in names}
    if not spares:
        item("FAIL", "spare groups", 0, f"no instance named {prefix}NNN_ in {args.def_file}")
        return 1
    indices = sorted(groups)

    pin_net = {}
    for net, pins in final.nets.items():
        for instance, pin in pins:
            if instance in spares:
                pin_net[(instance, pin)] = net
    tie_nets = defaultdict(set)
    idle = []
    for index in indices:
        for name in groups[index]:
            if not is_tie(name):
                continue
            nets = {pin_net[(name, pin)] for pin in pins_of(name, "OUTPUT") if (name, pin) in pin_net}
            if not nets:
                idle.append(f"{name} drives no net")
            tie_nets[index] |= nets

    # Group count and kinds
    absent = [f"{index:03d}" for index in range(plan["groups"]) if index not in groups]
    beyond = [f"{index:03d}" for index in indices if index >= plan["groups"]]
    detail = f"plan {plan['groups']}"
    if absent:
        detail += ", missing " + " ".join(absent[:8])
    if beyond:
        detail += ", beyond the plan " + " ".join(beyond[:8])
    item("PASS" if not absent and not beyond else "FAIL", "spare groups", len(groups), detail)

    base = plan["mix"]
    control = base + plan["control_mix"]
    narrow = plan["narrow_mix"]
    mixes = {"base": base, "control": control, "narrow": narrow}
    kinds = {}
    wrong = []
    for index in indices:
        logic = [name for name in groups[index] if not is_tie(name)]
        ties = [name for name in groups[index] if is_tie(name)]
        counts = Counter(final.components[name] for name in logic)
        kinds[index] = next((kind for kind, mix in mixes.items() if counts == mix), None)
        problems = []
        if kinds[index] is None:
            kind = min(mixes, key=lambda kind: sum(((counts - mixes[kind]) + (mixes[kind] - counts)).values()))
            nearer = mixes[kind]
            lacks = f"lacks {mix_text(nearer - counts)}" if nearer - counts else ""
            extra = f"has extra {mix_text(counts - nearer)}" if counts - nearer else ""
            problems.append(" and ".join(part for part in (lacks, extra) if part) + f" against the {kind} mix")
        inputs = sum(len(pins_of(name, "INPUT")) for name in logic)
        needed = math.ceil(inputs / fanout)
        tie_masters = Counter(final.components[name] for name in ties)
        if tie_masters != Counter({plan["tie"]: needed}):
            problems.append(f"ties {mix_text(tie_masters) or 'none'}, plan {plan['tie']} {needed} for {inputs} inputs")
        if problems:
            wrong.append(f"{prefix}{index:03d} " + ", ".join(problems))
    controls = sum(1 for kind in kinds.values() if kind == "control")
    narrows = sum(1 for kind in kinds.values() if kind == "narrow")
    bases = sum(1 for kind in kinds.values() if kind == "base")
    item("PASS" if controls == plan["control_groups"] else "FAIL", "spare control groups", controls,
         f"plan {plan['control_groups']}, {bases} base groups")
    item("PASS" if narrows == plan["narrow_groups"] else "FAIL", "spare narrow groups", narrows,
         f"plan {plan['narrow_groups']}")
    item("PASS" if not wrong else "FAIL", "spare groups off their mix", len(wrong),
         "; ".join(wrong[:2]) if wrong else f"base, control or narrow mix and one {plan['tie']} per {fanout} inputs in each")

    # Placement status
    loose = sorted(name for name in spares if final.places[name][0] != "FIXED")
    detail = f"of {len(spares)} spare cells"
    if loose:
        detail += f", first {loose[0]} {final.places[loose[0]][0]}"
    item("PASS" if not loose else "FAIL", "spare cells not fixed", len(loose), detail)

    # Inputs on their own group's tie nets
    untied = list(idle)
    for index in indices:
        for name in groups[index]:
            if is_tie(name):
                continue
            for pin in pins_of(name, "INPUT"):
                net = pin_net.get((name, pin))
                if net is None:
                    untied.append(f"{name}/{pin} open")
                elif net not in tie_nets[index]:
                    untied.append(f"{name}/{pin} on {net}")
        for net in sorted(tie_nets[index]):
            loads = [(instance, pin) for instance, pin in final.nets[net]
                     if not (group_of(instance) == index and is_tie(instance))]
            if len(loads) > fanout:
                untied.append(f"{net} has {len(loads)} loads")
            for instance, pin in loads:
                if group_of(instance) != index or pin not in pins_of(instance, "INPUT"):
                    untied.append(f"{net} reaches {instance}/{pin}")
    item("PASS" if not untied else "FAIL", "spare inputs not tied", len(untied),
         ", ".join(untied[:3]) if untied else f"{sum(len(nets) for nets in tie_nets.values())} tie nets "
         f"of at most {fanout} loads, each within its group")

    # Outputs open
    outputs = [(name, pin) for name in sorted(spares) if not is_tie(name) for pin in pins_of(name, "OUTPUT")]
    driving = [f"{name}/{pin} on {pin_net[(name, pin)]}" for name, pin in outputs if (name, pin) in pin_net]
    item("PASS" if not driving else "FAIL", "spare outputs on a net", len(driving),
         ", ".join(driving[:3]) if driving else f"of {len(outputs)} outputs")

    # Clock, reset, scan or any other net
    supply = {(name, pin) for name in spares
              for pin, (_, use) in cells[final.components[name]]["pins"].items() if use in SUPPLY}
    other = sorted(f"{name}/{pin} on {net}" for (name, pin), net in pin_net.items()
                   if net not in tie_nets[group_of(name)] and (name, pin) not in supply)
    item("PASS" if not other else "FAIL", "spare pins on other nets", len(other),
         ", ".join(other[:3]) if other else "none on a clock, reset, scan or logic net")

    # Unchanged since placement
    def spare_places(layout):
        return {name: (master, layout.places[name][1:]) for name, master in layout.components.items()
                if group_of(name) is not None}

    before = spare_places(placed)
    after = spare_places(final)
    units = final.units
    changes = []
    for name in sorted(before.keys() | after.keys()):
        if name not in after:
            changes.append(f"{name} removed")
        elif name not in before:
            changes.append(f"{name} added")
        elif before[name][0] != after[name][0]:
            changes.append(f"{name} {before[name][0]} became {after[name][0]}")
        elif before[name][1] != after[name][1]:
            (x0, y0, way0), (x1, y1, way1) = before[name][1], after[name][1]
            where = [f"({value / units:g} {other_value / units:g}) {way}" if value is not None else "unplaced"
                     for value, other_value, way in ((x0, y0, way0), (x1, y1, way1))]
            changes.append(f"{name} moved from {where[0]} to {where[1]}")
    if not before:
        changes.insert(0, f"no spare cell in {args.placed}")
    item("PASS" if not changes else "FAIL", "spares changed since placement", len(changes),
         ", ".join(changes[:3]) if changes else f"{len(before)} cells as in {args.placed}")

    # Reach from every standard cell
    def center(name):
        _, x, y, orient = final.places[name]
        width, height = cells[final.components[name]]["size"]
        if orient in ROTATED:
            width, height = height, width
        return x / units + width / 2, y / units + height / 2

    centers = {}
    for index in indices:
        points = [center(name) for name in groups[index] if final.places[name][1] is not None]
        if points:
            centers[index] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    worst = (-1.0, "", 0, 0.0, 0.0)
    unplaced = []
    count = 0
    for name, master in final.components.items():
        if name in spares or cells[master]["class"] != ("CORE",) or "fill" in master:
            continue
        if final.places[name][1] is None:
            unplaced.append(name)
            continue
        x, y = center(name)
        distance, index = min((abs(x - gx) + abs(y - gy), index) for index, (gx, gy) in centers.items())
        count += 1
        if distance > worst[0]:
            worst = (distance, name, index, x, y)
    distance, name, index, x, y = worst
    if count == 0 or unplaced:
        item("FAIL", "spare reach um", "none",
             f"{len(unplaced)} unplaced cells, first {unplaced[0]}" if unplaced else "no standard cell to reach")
    else:
        item("PASS" if distance <= plan["reach"] else "FAIL", "spare reach um", f"{distance:.1f}",
             f"limit {plan['reach']:g}, {name} at ({x:.1f} {y:.1f}) from {prefix}{index:03d}, {count} cells")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
