#!/usr/bin/env python3
# ============================================================================
# pins.py : pin places of a level, written as place_pin commands
# ============================================================================

import argparse
import fnmatch
import re
from pathlib import Path

from outline import COLUMN_WIDTH

# Pin plan, by edge and in the order given (west and east from north to
# south, north and south from west to east). Every port must match a group.
PLANS = {
    "flk_stream": {
        "west": [
            ["in_valid", "in_tag*", "in_data*"],
            ["core_clk", "core_rst_n", "tx_ls_clk", "tx_rst_n"],
            ["scan_mode", "scan_en", "scan_in*", "scan_out*"],
            ["ref_*"],
            ["cfg_*"],
            ["sts_*"],
        ],
        "east": [
            ["pix_valid", "pix_de", "pix_hsync", "pix_vsync", "pix_data*"],
            ["dptx_mvid*", "dptx_nvid*"],
        ],
    },
    "flk_top": {
        "west": [
            ["rx_symbols*"],
        ],
        "north": [
            ["s_axi_aw*", "s_axi_w*", "s_axi_b*"],
            ["s_axi_ar*", "s_axi_r*"],
            ["master_vsync"],
            ["core_rst_n", "aresetn", "rx_rst_n", "tx_rst_n"],
            ["scan_mode", "scan_en"],
            ["core_clk", "aclk", "rx_ls_clk", "tx_ls_clk", "scan_clk"],
        ],
        "south": [
            ["scan_in*", "scan_out*"],
        ],
        # East ports face the matching pin of their partition
        "east": [],
    },
}

# Span of each edge that the groups are centred in, in um along the edge
# from its south or west end. The top's link pins face the framer in the
# upper part of the west edge, and its north and south pins lie over the
# column.
def spans(level, height):
    if level == "flk_stream":
        return {"west": (20.0, height - 20.0), "east": (20.0, height - 20.0)}
    return {"west": (height - 560.0, height - 20.0),
            "north": (20.0, COLUMN_WIDTH - 20.0),
            "south": (20.0, COLUMN_WIDTH - 20.0)}


LAYERS = {"west": "Metal3", "east": "Metal3", "north": "Metal2", "south": "Metal2"}

# Pitch by edge. The partition's east pins take eight tracks each, so that
# the top's port buffers, which sit in the narrow strip beside them, find a
# row each. Its 313 west pins take two tracks each, because at three they
# would need 413 um of an edge that offers 391.
PITCH = {
    "flk_stream": {"west": 0.84, "east": 3.36},
    "flk_top": {"west": 1.26, "north": 1.44, "south": 1.44},
}
GROUP_GAP = 4.0


def def_ports(path):
    text = Path(path).read_text()
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    return re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET", pins, re.M)


def def_components(path):
    text = Path(path).read_text()
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    found = {}
    for entry in body.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            found[name] = (master, int(x), int(y), orient)
    return found


def def_units(path):
    return int(re.search(r"UNITS DISTANCE MICRONS (\d+)", Path(path).read_text()).group(1))


def def_die(path):
    text = Path(path).read_text()
    x0, y0, x1, y1 = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                               text).groups()
    return int(x0), int(y0), int(x1), int(y1)


def lef_pins(path):
    text = Path(path).read_text()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        rect = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
        if rect and "USE POWER" not in body and "USE GROUND" not in body:
            layer = rect.group(1)
            x0, y0, x1, y1 = (float(v) for v in rect.groups()[1:])
            pins[name] = (layer, (x0 + x1) / 2, (y0 + y1) / 2)
    return pins, float(size.group(1)), float(size.group(2))


def bit_key(port):
    match = re.match(r"(.*)\[(\d+)\]$", port)
    return (match.group(1), -int(match.group(2))) if match else (port, 0)


def groups_of(plan, ports):
    placed = set()
    edges = {}
    for edge, groups in plan.items():
        edges[edge] = []
        for patterns in groups:
            members = []
            for pattern in patterns:
                hits = [p for p in ports if p not in placed and fnmatch.fnmatchcase(p, pattern)]
                hits.sort(key=bit_key)
                members += hits
                placed.update(hits)
            if members:
                edges[edge].append(members)
    return edges, [p for p in ports if p not in placed]


def spread(groups, span, pitch):
    count = sum(len(g) for g in groups)
    length = (count - 1) * pitch + (len(groups) - 1) * GROUP_GAP
    if length > span[1] - span[0]:
        raise SystemExit(f"pins.py: {count} pins need {length:.1f} um, the edge has {span[1] - span[0]:.1f}")
    start = (span[0] + span[1] - length) / 2
    places = []
    for group in groups:
        for port in group:
            places.append((port, start))
            start += pitch
        start += GROUP_GAP - pitch
    return places


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--block-lef", default=None)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    ports = def_ports(args.def_file)
    units = def_units(args.def_file)
    x0, y0, x1, y1 = (v / units for v in def_die(args.def_file))
    edges, rest = groups_of(PLANS[args.level], ports)
    edge_spans = spans(args.level, y1 - y0)

    lines = []
    for edge, groups in edges.items():
        if not groups:
            continue
        layer = LAYERS[edge]
        low, high = edge_spans[edge]
        along = spread(groups, (low, high), PITCH[args.level][edge])
        for port, position in along:
            if edge in ("west", "east"):
                x = x0 if edge == "west" else x1
                lines.append((port, layer, x, snap(low + high - position, 0.42)))
            else:
                y = y1 if edge == "north" else y0
                lines.append((port, layer, snap(position, 0.48), y))

    # East ports of the top meet their partition's pin at the same height
    if args.block_lef:
        block_pins, _, _ = lef_pins(args.block_lef)
        blocks = def_components(args.def_file)
        left = []
        for port in rest:
            match = re.match(r"(pix|dptx)(\d+)_(.*)$", port)
            instance = f"u_stream{match.group(2)}" if match else None
            if not match or instance not in blocks:
                left.append(port)
                continue
            _, bx, by, orient = blocks[instance]
            if orient != "N":
                raise SystemExit(f"pins.py: {instance} is placed {orient}, the plan has R0")
            layer, _, py = block_pins[f"{match.group(1)}_{match.group(3)}"]
            lines.append((port, layer, x1, snap(by / units + py, 0.42)))
        rest = left

    if rest:
        raise SystemExit("pins.py: no place planned for " + " ".join(sorted(rest)[:20]))

    with open(args.output, "w") as out:
        for port, layer, x, y in lines:
            out.write(f"place_pin -pin_name {{{port}}} -layer {layer} -location {{{x} {y}}}"
                      f" -force_to_die_boundary\n")


if __name__ == "__main__":
    main()
