#!/usr/bin/env python3
# ============================================================================
# cut_crossings.py : nets across horizontal cuts of the top column
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

VERTICAL = {"Metal2", "Metal4", "TopMetal1"}
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate|antenna)")
UNITS = {"u_framer": "framer", "u_xfifo": "FIFO", "u_dist": "distributor", "u_regs": "register file",
         "u_ref_timer": "reference timer"}

# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components, the units of measure and each net's pins and wires."""
    masters = {}
    places = {}
    nets = {}
    units = 1000.0
    section = None
    current = None
    layer = None
    last = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("NETS "):
                section = "nets"
            elif text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
            elif section == "components" and text.startswith("- "):
                fields = text.split()
                masters[unescape(fields[1])] = fields[2]
                place = re.search(r"(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if place:
                    places[unescape(fields[1])] = (int(place.group(1)), int(place.group(2)))
            elif section == "nets":
                if text.startswith("- "):
                    name = unescape(text.split()[1])
                    current = {"pins": [], "wires": []}
                    nets[name] = current
                    layer = None
                if current is None:
                    continue
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                    if not re.match(r"^-?[\d*]+$", inst):
                        current["pins"].append((unescape(inst), unescape(pin)))
                match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", text)
                if match:
                    layer = match.group(1)
                    last = None
                    points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(2))
                    coords = []
                    for x, y in points:
                        if not re.match(r"^-?[\d*]+$", x) or not re.match(r"^-?[\d*]+$", y):
                            coords = []
                            break
                        px = last[0] if x == "*" else int(x)
                        py = last[1] if y == "*" else int(y)
                        last = (px, py)
                        coords.append(last)
                    for (x0, y0), (x1, y1) in zip(coords, coords[1:]):
                        current["wires"].append((layer, x0 / units, y0 / units, x1 / units, y1 / units))
                if text.endswith(";"):
                    current = None
    places = {inst: (x / units, y / units) for inst, (x, y) in places.items()}
    return masters, places, nets, units


def read_guides(path, units):
    """Route guides of a global route, in database units: boxes by layer for
    each net."""
    guides = defaultdict(list)
    name = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) == 1 and fields[0] not in ("(", ")"):
                name = unescape(fields[0])
            elif len(fields) == 5 and name:
                x0, y0, x1, y1 = (float(v) / units for v in fields[:4])
                guides[name].append((fields[4], x0, y0, x1, y1))
    return guides


# ----------------------------------------------------------------------------
# Net kinds
# ----------------------------------------------------------------------------
def kind_of(endpoints, masters):
    """Kind of a net from the named cells, macros and partition pins that it
    reaches through buffers and inverters."""
    streams = sorted({inst for inst, _ in endpoints if masters.get(inst) == "flk_stream"})
    for inst, pin in endpoints:
        if masters.get(inst) == "flk_stream":
            prefix = re.match(r"^([a-z]+_?)", pin).group(1)
            if pin in ("core_clk", "tx_ls_clk"):
                return "clock to partitions"
            if prefix == "scan_":
                return "scan"
            if pin == "core_rst_n" or pin == "tx_rst_n":
                return "partition resets"
            return f"partition {prefix}* ({len(streams)} partition{'s' if len(streams) > 1 else ''})"
    for inst, pin in endpoints:
        if masters.get(inst, "").startswith("RM_IHPSG13"):
            if pin.startswith("A_DIN"):
                return "FIFO write data"
            if pin.startswith("B_DOUT"):
                return "FIFO read data"
            return "FIFO address and control"
    if any(pin in ("CLK", "GATE") for _, pin in endpoints):
        return "clock"
    units = Counter(inst.split(".")[0] for inst, _ in endpoints if "." in inst)
    for unit in ("u_dist", "u_regs"):
        if unit in units:
            return f"{UNITS[unit]} registers"
    if units:
        unit = units.most_common(1)[0][0]
        return f"{UNITS.get(unit, unit)} registers"
    return None


def endpoints_of(name, nets, masters, driver_nets):
    """Named pins reached from a net through pass-through cells."""
    seen = {name}
    queue = [name]
    found = []
    while queue:
        net = queue.pop()
        for inst, pin in nets[net]["pins"]:
            if inst == "PIN":
                found.append((inst, pin))
                continue
            if PASS_THROUGH.match(masters.get(inst, "")) and not inst.startswith("u_"):
                for other in driver_nets.get(inst, ()):
                    if other not in seen:
                        seen.add(other)
                        queue.append(other)
            else:
                found.append((inst, pin))
    return found


def kind_of_crossing(name, cut, nets, masters, places, driver_nets):
    """A flop's output net that reaches the next flop of a scan chain counts
    as scan where only that scan input lies across the cut."""
    pins = nets[name]["pins"]
    scan = [inst for inst, pin in pins if pin == "SCD"]
    other = [inst for inst, pin in pins if pin != "SCD"]
    if scan and all(inst in places and masters.get(inst) != "flk_stream" for inst in other):
        heights = [places[inst][1] for inst in other]
        if heights and (max(heights) < cut or min(heights) > cut):
            return "scan chain link"
    kind = kind_of(endpoints_of(name, nets, masters, driver_nets), masters)
    return kind or unit_nearby(name, nets, driver_nets)


def unit_nearby(name, nets, driver_nets, depth=4):
    """Unit of the named cells nearest to a net between unnamed gates, found
    through up to four levels of cells, as logic of that unit."""
    seen = {name}
    frontier = [name]
    for _ in range(depth):
        units = Counter()
        following = []
        for net in frontier:
            for inst, _ in nets[net]["pins"]:
                if "." in inst and inst.startswith("u_"):
                    units[inst.split(".")[0]] += 1
                    continue
                for other in driver_nets.get(inst, ()):
                    if other not in seen:
                        seen.add(other)
                        following.append(other)
        if units:
            unit = units.most_common(1)[0][0]
            return f"{UNITS.get(unit, unit)} logic"
        frontier = following
    return "other logic"


def report_boundary(nets, masters, count):
    """Routed length of the nets that end on a partition pin, longest first,
    with the longest of each pin group."""
    lengths = []
    for name, net in nets.items():
        pins = [(inst, pin) for inst, pin in net["pins"] if masters.get(inst) == "flk_stream"]
        if not pins:
            continue
        length = sum(abs(x1 - x0) + abs(y1 - y0) for _, x0, y0, x1, y1 in net["wires"])
        inst, pin = pins[0]
        lengths.append((length, name, f"{inst}/{pin}", len(pins)))
    lengths.sort(reverse=True)
    print(f"nets to partition pins: {len(lengths)}")
    for length, name, pin, fanout in lengths[:count]:
        print(f"  {length:8.1f} um  {pin}  ({name}, {fanout} partition pin{'s' if fanout > 1 else ''})")
    groups = {}
    for length, name, pin, _ in lengths:
        group = re.sub(r"\[\d+\]$", "", pin.split("/")[1]).split("[")[0]
        groups.setdefault(group, (length, pin))
    print("longest net of each pin group:")
    for group, (length, pin) in sorted(groups.items(), key=lambda item: -item[1][0]):
        print(f"  {length:8.1f} um  {group:20s} {pin}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--guides", default=None, help="route guides in place of the DEF's wires")
    parser.add_argument("--x", type=float, nargs=2, required=True, metavar=("X0", "X1"),
                        help="the column's span (um)")
    parser.add_argument("--cut", type=float, action="append", required=True, help="height of a cut (um)")
    parser.add_argument("--top", type=int, default=12, help="kinds listed for each cut")
    parser.add_argument("--boundary", type=int, default=0, metavar="N",
                        help="list the N longest routed nets to the partitions' pins")
    args = parser.parse_args()

    masters, places, nets, units = read_def(args.def_file)
    if not nets:
        print(f"cut_crossings: no nets read from {args.def_file}", file=sys.stderr)
        return 1
    shapes = {name: net["wires"] for name, net in nets.items()}
    if args.guides:
        shapes = read_guides(args.guides, units)
        if not shapes:
            print(f"cut_crossings: no guides read from {args.guides}", file=sys.stderr)
            return 1

    driver_nets = defaultdict(list)
    for name, net in nets.items():
        for inst, _ in net["pins"]:
            driver_nets[inst].append(name)

    if args.boundary:
        report_boundary(nets, masters, args.boundary)

    x0, x1 = args.x
    for cut in args.cut:
        crossing = {}
        for name, boxes in shapes.items():
            if name not in nets:
                continue
            layers = set()
            for layer, bx0, by0, bx1, by1 in boxes:
                low, high = min(by0, by1), max(by0, by1)
                if layer in VERTICAL and low < cut < high and x0 <= min(bx0, bx1) and max(bx0, bx1) <= x1:
                    layers.add(layer)
            if layers:
                crossing[name] = layers
        kinds = Counter()
        per_layer = Counter()
        for name, layers in crossing.items():
            kinds[kind_of_crossing(name, cut, nets, masters, places, driver_nets)] += 1
            per_layer.update(layers)
        print(f"cut y = {cut:.1f} um, x {x0:.1f} to {x1:.1f} um: {len(crossing)} nets")
        print("  by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(per_layer.items())))
        for kind, count in kinds.most_common(args.top):
            print(f"  {count:6d}  {kind}")
        rest = sum(kinds.values()) - sum(count for _, count in kinds.most_common(args.top))
        if rest:
            print(f"  {rest:6d}  other kinds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
