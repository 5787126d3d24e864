#!/usr/bin/env python3
# ============================================================================
# hold_report.py : hold buffers of each routed level by group
# ============================================================================

import argparse
import re
import sys
from fnmatch import fnmatch
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
import liberty  # noqa: E402
from layout import Layout, read_masters  # noqa: E402

GROUPS = ("link inputs", "clock crossings", "macro inputs", "partition inputs", "other")
sys.setrecursionlimit(200000)


class Netlist:
    """Drivers, loads and clock domains of a routed DEF"""

    def __init__(self, layout, cells, masters, partitions):
        self.components = layout.components
        self.cells = cells
        self.masters = masters
        self.partitions = partitions
        self.nets = layout.nets
        self.net_of = {}
        for net, pins in self.nets.items():
            for pin in pins:
                self.net_of[pin] = net
        self.sources_of = {}
        self.sinks_of = {}
        self.domain_of = {}

    # Cell kinds
    def pins(self, instance):
        return self.cells.get(self.components.get(instance, ""), {})

    def direction(self, instance, pin):
        pins = self.pins(instance)
        entry = pins.get(pin, {})
        if "direction" not in entry:
            entry = pins.get(re.sub(r"\[\d+\]$", "", pin), {})
        return entry.get("direction", "")

    def kind(self, instance):
        master = self.components.get(instance, "")
        if master in self.partitions:
            return "partition"
        if self.masters.get(master, (0, 0, ""))[2] == "BLOCK":
            return "macro"
        if liberty.clock_pins(self.pins(instance)):
            return "register"
        return "logic"

    def inputs(self, instance):
        return [pin for pin, entry in self.pins(instance).items() if entry.get("direction") == "input"]

    def outputs(self, instance):
        return sorted(liberty.outputs(self.pins(instance)))

    # Net ends
    def driver(self, net):
        port = None
        for instance, pin in self.nets.get(net, ()):
            if instance == "PIN":
                port = pin
            elif self.direction(instance, pin) == "output":
                return instance, pin
        return ("PIN", port) if port else None

    def loads(self, net):
        driver = self.driver(net)
        return [end for end in self.nets.get(net, ()) if end != driver
                and (end[0] == "PIN" or self.direction(*end) == "input")]

    # Clock of a register: its clock pin traced back through buffers,
    # clock gates (CLK) and clock muxes (the functional input A0)
    def domain(self, instance):
        clocks = liberty.clock_pins(self.pins(instance))
        net = self.net_of.get((instance, sorted(clocks)[0])) if clocks else None
        start = net
        if net in self.domain_of:
            return self.domain_of[net]
        name = "unclocked"
        for _ in range(1000):
            driver = self.driver(net) if net else None
            if driver is None:
                break
            if driver[0] == "PIN":
                name = driver[1]
                break
            cell, _ = driver
            pins = self.pins(cell)
            follower = liberty.follower(pins)
            if follower:
                net = self.net_of.get((cell, follower[0]))
            elif "GCLK" in pins:
                net = self.net_of.get((cell, "CLK"))
            elif "A0" in pins and "S" in pins:
                net = self.net_of.get((cell, "A0"))
            else:
                name = cell
                break
        self.domain_of[start] = name
        return name

    # Launch points behind a net and capture points ahead of it, through
    # combinational cells
    def sources(self, net):
        if net in self.sources_of:
            return self.sources_of[net]
        self.sources_of[net] = found = set()
        driver = self.driver(net)
        if driver is None:
            return found
        instance, pin = driver
        if instance == "PIN":
            found.add(("port", pin))
            return found
        kind = self.kind(instance)
        if kind == "register":
            found.add(("clock", self.domain(instance)))
        elif kind != "logic":
            found.add((kind, instance))
        else:
            for name in self.inputs(instance):
                if (instance, name) in self.net_of:
                    found |= self.sources(self.net_of[(instance, name)])
        return found

    def sinks(self, net):
        if net in self.sinks_of:
            return self.sinks_of[net]
        self.sinks_of[net] = found = set()
        for instance, pin in self.loads(net):
            if instance == "PIN":
                found.add(("port", pin))
                continue
            kind = self.kind(instance)
            if kind == "register":
                if pin not in liberty.clock_pins(self.pins(instance)):
                    found.add(("clock", self.domain(instance)))
            elif kind != "logic":
                found.add((kind, instance))
            else:
                for name in self.outputs(instance):
                    if (instance, name) in self.net_of:
                        found |= self.sinks(self.net_of[(instance, name)])
        return found


# Groups in order of precedence
def group(sources, sinks, link, crossing, level_is_partition):
    clocks_in = {name for kind, name in sources if kind == "clock"}
    clocks_out = {name for kind, name in sinks if kind == "clock"}
    if any(kind == "port" and fnmatch(name, link) for kind, name in sources):
        return "link inputs"
    if any(kind == "macro" for kind, _ in sinks):
        return "macro inputs"
    if any(kind == "partition" for kind, _ in sinks):
        return "partition inputs"
    if level_is_partition and any(kind == "port" for kind, _ in sources):
        return "partition inputs"
    first, second = crossing
    if (first in clocks_in and second in clocks_out) or (second in clocks_in and first in clocks_out):
        return "clock crossings"
    return "other"


def ends(found):
    """Launch or capture points in words: clocks, ports, macros, partitions"""
    names = {name for kind, name in found if kind == "clock"}
    names |= {kind for kind, _ in found if kind != "clock"}
    return ",".join(sorted(names)) or "none"


def report(level, layout, masters, cells, partitions, args):
    # Spare cells stay out of the area, as in the hold-buffer check
    standard, _ = layout.areas(masters)
    spares = layout.spare_area(masters, args.spare_prefix)
    standard -= spares[1]
    if standard <= 0:
        raise ValueError(f"{level}: no standard cells")
    netlist = Netlist(layout, cells, masters, partitions)

    # Hold cells are named by the repair, whatever the hierarchy above them
    pattern = re.compile(r"(^|[./])" + re.escape(args.prefix) + r"[0-9_]")
    counts = {name: [0, 0.0] for name in GROUPS}
    pairs = {}
    for instance, master in layout.components.items():
        if not pattern.search(instance.replace("\\", "")):
            continue
        follower = liberty.follower(cells.get(master, {}))
        if not follower:
            raise ValueError(f"{instance} ({master}) is named as a hold buffer but is no buffer")
        before = netlist.net_of.get((instance, follower[0]))
        after = netlist.net_of.get((instance, follower[1]))
        sources = netlist.sources(before) if before else set()
        sinks = netlist.sinks(after) if after else set()
        name = group(sources, sinks, args.link, args.crossing, level in partitions)
        width, height, _ = masters[master]
        counts[name][0] += 1
        counts[name][1] += width * height
        if name == "other":
            pair = (ends(sources), ends(sinks))
            pairs[pair] = pairs.get(pair, 0) + 1
    return standard, counts, pairs, spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", action="append", required=True, help="LEVEL=DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", default="hold")
    parser.add_argument("--spare-prefix", default="spare_g")
    parser.add_argument("--link", default="rx_symbols*", help="pattern of the link input ports")
    parser.add_argument("--crossing", default="aclk,core_clk", help="the two clocks of the timed crossing")
    parser.add_argument("--max", type=float, required=True, help="percent of the standard-cell area")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    args.crossing = tuple(args.crossing.split(","))
    if len(args.crossing) != 2:
        sys.exit("hold_report: --crossing wants two clocks")

    designs = []
    for value in args.design:
        level, sep, def_file = value.partition("=")
        if not sep:
            sys.exit(f"hold_report: --design wants LEVEL=DEF, not {value}")
        designs.append((level, def_file))
    # A level is a partition where another level places it as a cell
    results = []
    try:
        masters = read_masters(args.lef)
        cells = liberty.read_pins(args.lib)
        layouts = {level: Layout(def_file, with_nets=True) for level, def_file in designs}
        placed = {master for layout in layouts.values() for master in layout.components.values()}
        partitions = set(layouts) & placed
        for level, layout in layouts.items():
            results.append((level, *report(level, layout, masters, cells, partitions, args)))
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"hold_report: {error}", file=sys.stderr)
        return 1

    first, second = args.crossing
    titles = {"link inputs": f"link inputs ({args.link})",
              "clock crossings": f"{first} and {second} crossings"}
    lines = [
        "Hold buffers of the routed levels",
        "",
        f"{'level':<12} {'cells':>6} {'area_um2':>10} {'std_cells_um2':>14} {'share_pct':>10} {'limit_pct':>10}  verdict",
    ]
    for level, standard, counts, _, _ in results:
        cells_total = sum(count for count, _ in counts.values())
        area = sum(area for _, area in counts.values())
        share = 100.0 * area / standard
        verdict = "within" if share <= args.max else "over"
        lines.append(f"{level:<12} {cells_total:>6} {area:>10.1f} {standard:>14.1f} {share:>10.2f} {args.max:>10.1f}  {verdict}")
    spared = [(level, count, area) for level, _, _, _, (count, area) in results if count]
    if spared:
        lines += ["", "Spare cells, not in std_cells_um2", "", f"{'level':<12} {'cells':>6} {'area_um2':>10}"]
        lines += [f"{level:<12} {count:>6} {area:>10.1f}" for level, count, area in spared]
    lines += [
        "",
        "Groups, each buffer in the first group that its driver or loads match",
        "",
        f"{'level':<12} {'group':<28} {'cells':>6} {'area_um2':>10} {'share_pct':>10}",
    ]
    for level, standard, counts, _, _ in results:
        for name in GROUPS:
            count, area = counts[name]
            lines.append(f"{level:<12} {titles.get(name, name):<28} {count:>6} {area:>10.1f} {100.0 * area / standard:>10.3f}")
    lines += [
        "",
        "Other buffers, by where their paths start and end",
        "",
        f"{'level':<12} {'launch':<28} {'capture':<28} {'cells':>6}",
    ]
    for level, _, _, pairs, _ in results:
        for (launch, capture), count in sorted(pairs.items(), key=lambda item: -item[1]):
            lines.append(f"{level:<12} {launch:<28} {capture:<28} {count:>6}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
