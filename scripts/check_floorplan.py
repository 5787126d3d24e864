#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against the floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

import outline

# ----------------------------------------------------------------------------
# Targets of the plan
# ----------------------------------------------------------------------------
# Partition: both line-buffer banks R0 along the north edge in the east part,
# 66% utilization after routing. Top: a rectangle near 1.6:1 within its outline's area, a
# column in the west, four partitions stacked in the east with u_stream0 at
# the north and channels of at most 40 um, the FIFO slices R90 in two
# columns against the west edge below the link pins, with their pins facing
# east. Sizes come from the outline of both levels.
#
# The partition is sized for 66% after routing. The tree, hold buffers and
# routing repair took it from 63.5% placed to 65.7% routed, so a placement
# between 60% and 64% lands near the target.
TARGETS = {
    "flk_stream": {
        "die": outline.die("flk_stream"),
        "utilization_pct": (60.0, 64.0),
        "max_signal_layer": "Metal5",
        "supply_layers": {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"},
        "supply_pin_layer": "TopMetal1",
        "pins": {
            "west": ["in_*", "ref_*", "cfg_*", "sts_*", "scan_*",
                     "core_clk", "core_rst_n", "tx_ls_clk", "tx_rst_n"],
            "east": ["pix_*", "dptx_*"],
        },
        "chains": {0: "core_clk", 1: "tx_ls_clk"},
    },
    "flk_top": {
        "die": outline.die("flk_top"),
        "utilization_pct": None,
        "max_signal_layer": "TopMetal1",
        "supply_layers": {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5",
                          "TopMetal1", "TopMetal2"},
        "supply_pin_layer": "TopMetal2",
        "pins": {
            "west": ["rx_symbols*"],
            "north": ["s_axi_*", "master_vsync", "core_clk", "aclk", "rx_ls_clk",
                      "tx_ls_clk", "scan_clk", "core_rst_n", "aresetn", "rx_rst_n",
                      "tx_rst_n", "scan_mode", "scan_en"],
            "south": ["scan_in*", "scan_out*"],
            "east": ["pix*", "dptx*"],
        },
        "chains": {0: "u_cmux_core", 1: "u_cmux_aclk", 2: "u_cmux_rx"},
    },
}
# Near 1.6:1 is taken as within 5% of it
OUTLINE = {"aspect": (1.52, 1.68), "area_max_mm2": outline.AREA_MAX_MM2}

# The unpacker and its input queue hold about 40% of the partition's
# registers and fill the full height of the west part beside the input
# pins. On the 1813.44 um partition the banks leave that part 418 um, 23%
# of the width, and the check allows down to 22%. The odd bank keeps only
# the core inset, its halo and a row piece too short for cells from the
# east edge, so that the read data meets the output stage beside the pixel
# pins.
LINE_BUFFER = {"master": "RM_IHPSG13_2P_512x32_c2_bm_bist", "west_fraction": 0.22,
               "east_margin": 25.0}
# The western column's pins face a channel of at least 30 um to the eastern
# column, and the group stands within 30 um of the core's west edge.
FIFO = {"master": "RM_IHPSG13_2P_256x32_c2_bm_bist", "count": 4, "channel_min": 30.0, "west_max": 30.0}
STREAM = {"master": "flk_stream", "size": outline.STREAM_SIZE, "channel_max": 40.0}
COLUMN_WIDTH = outline.COLUMN_WIDTH
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SCAN_EXCLUDED = ["rst_boundary_q*", "*u_rst_sync_*"]
EDGE_TOLERANCE = 2.0


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_config(level):
    settings = {}
    for line in Path(f"flow/{level}/config.mk").read_text().splitlines():
        match = re.match(r"^(?:export\s+)?(\w+)\s*:?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            klass = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else "INPUT"
            macros[name] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "class": klass.group(1) if klass else "CORE",
                "pins": pins,
            }
    return macros


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    rows = []
    for x, y, orient, count, step in re.findall(
            r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)",
            text, re.M):
        rows.append((int(x) / units, int(y) / units, int(count) * int(step) / units))

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        components[match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for entry in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pins[match.group(1)] = {
            "net": match.group(2),
            "special": "+ SPECIAL" in entry,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
        }

    nets = {}
    for entry in section(text, "NETS").split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry[match.end():])
    wired_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", section(text, "NETS")))
    supply_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", section(text, "SPECIALNETS")))

    return {"units": units, "die": die, "rows": rows, "components": components, "pins": pins,
            "nets": nets, "wired_layers": wired_layers, "supply_layers": supply_layers}


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self, name="", pending=()):
        self.failed = 0
        self.passed = 0
        self.open = 0
        self.name = name
        self.pending = set(pending)

    def check(self, ok, what, detail=""):
        # A failed check whose row the pending list names is reported as open
        row = f"{self.name}:floorplan:{what.replace(' ', '_')}"
        text = f"{what}{': ' + detail if detail else ''}"
        if ok:
            print(f"PASS  {text}")
            self.passed += 1
        elif row in self.pending:
            print(f"OPEN  {text}, listed as pending ({row})")
            self.open += 1
        else:
            print(f"FAIL  {text}")
            self.failed += 1


def pending_rows(path):
    rows = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            rows.add(line.split()[0])
    return rows


def box(component, lef):
    width, height = lef[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def check_outline(report, design, target, level):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    report.check(abs(width - target["die"][0]) < 0.01 and abs(height - target["die"][1]) < 0.01,
                 "die outline", f"{width:.2f} x {height:.2f} um, plan {target['die'][0]} x {target['die'][1]}")
    if level == "flk_top":
        low, high = OUTLINE["aspect"]
        report.check(low <= width / height <= high, "aspect ratio near 1.6:1",
                     f"{width / height:.3f}, allowed {low} to {high}")
        area = width * height / 1e6
        report.check(area <= OUTLINE["area_max_mm2"], "outline area",
                     f"{area:.3f} mm2, limit {OUTLINE['area_max_mm2']}")


def check_utilization(report, design, lef, target, spare):
    # Core is the rows' extent, before the cuts around macros
    x0 = min(x for x, _, _ in design["rows"])
    y0 = min(y for _, y, _ in design["rows"])
    x1 = max(x + width for x, _, width in design["rows"])
    y1 = max(y for _, y, _ in design["rows"]) + 3.78
    core_area = (x1 - x0) * (y1 - y0)
    cell_area = 0.0
    macro_area = 0.0
    spares = 0
    spare_area = 0.0
    for name, component in design["components"].items():
        macro = lef[component["master"]]
        area = macro["size"][0] * macro["size"][1]
        if macro["class"] == "BLOCK":
            macro_area += area
        elif not re.match(r"sg13g2_(fill|decap)", component["master"]):
            cell_area += area
            if spare.match(name):
                spares += 1
                spare_area += area
    utilization = 100.0 * cell_area / (core_area - macro_area)
    counted = f", spares {spares} cells of {spare_area:.0f} um2 counted" if spares else ""
    print(f"INFO  standard-cell area {cell_area:.0f} um2 over {core_area - macro_area:.0f} um2"
          f" of core less macros, utilization {utilization:.2f}%{counted}")
    if target["utilization_pct"] is not None:
        low, high = target["utilization_pct"]
        report.check(low <= utilization <= high, "placed utilization",
                     f"{utilization:.2f}%, allowed {low} to {high}% for 66% after routing")


def report_column(design, lef):
    # The top's own cells in the west column, over its core less the FIFO slices
    y0 = min(y for _, y, _ in design["rows"])
    y1 = max(y for _, y, _ in design["rows"]) + 3.78
    x0 = min(x for x, _, _ in design["rows"])
    column_area = (COLUMN_WIDTH - x0) * (y1 - y0)
    cell_area = 0.0
    fifo_area = 0.0
    for component in design["components"].values():
        macro = lef[component["master"]]
        area = macro["size"][0] * macro["size"][1]
        if component["master"] == FIFO["master"]:
            fifo_area += area
        elif macro["class"] != "BLOCK" and component["x"] is not None and component["x"] < COLUMN_WIDTH \
                and not re.match(r"sg13g2_(fill|decap)", component["master"]):
            cell_area += area
    print(f"INFO  column: standard-cell area {cell_area:.0f} um2 over {column_area - fifo_area:.0f} um2"
          f" of column core less FIFO slices, utilization {100.0 * cell_area / (column_area - fifo_area):.2f}%")


def check_placed(report, design):
    unplaced = [name for name, c in design["components"].items() if c["status"] == "UNPLACED"]
    report.check(not unplaced, "every instance placed", f"{len(unplaced)} unplaced {unplaced[:5]}")


def check_keepouts(report, design, lef, halo):
    # Partitions keep their east edge open for the top's port buffers
    macros = []
    for name, component in design["components"].items():
        if lef[component["master"]]["class"] != "BLOCK":
            continue
        east = 0.0 if component["master"] == STREAM["master"] else halo
        x0, y0, x1, y1 = box(component, lef)
        macros.append((name, (x0 - halo, y0 - halo, x1 + east, y1 + halo)))
    intruders = []
    for name, component in design["components"].items():
        if lef[component["master"]]["class"] == "BLOCK" or component["x"] is None:
            continue
        cx0, cy0, cx1, cy1 = box(component, lef)
        for macro, (kx0, ky0, kx1, ky1) in macros:
            if cx1 > kx0 + 0.01 and cx0 < kx1 - 0.01 and cy1 > ky0 + 0.01 and cy0 < ky1 - 0.01:
                intruders.append(f"{name} at {macro}")
    report.check(not intruders, f"no cell within the {halo} um keep-outs of the macros",
                 f"{len(intruders)} such cells, {intruders[:3]}")
    macros = [(name, box(c, lef)) for name, c in design["components"].items()
              if lef[c["master"]]["class"] == "BLOCK"]
    overlaps = []
    for i, (name_a, a) in enumerate(macros):
        for name_b, b in macros[i + 1:]:
            if a[2] > b[0] and a[0] < b[2] and a[3] > b[1] and a[1] < b[3]:
                overlaps.append(f"{name_a} and {name_b}")
    report.check(not overlaps, "macros apart", ", ".join(overlaps))


def check_pins(report, design, target):
    x0, y0, x1, y1 = design["die"]
    wrong = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        edge = None
        if pin["x"] is not None:
            if abs(pin["x"] - x0) < EDGE_TOLERANCE:
                edge = "west"
            elif abs(pin["x"] - x1) < EDGE_TOLERANCE:
                edge = "east"
            elif abs(pin["y"] - y1) < EDGE_TOLERANCE:
                edge = "north"
            elif abs(pin["y"] - y0) < EDGE_TOLERANCE:
                edge = "south"
        plan = [side for side, patterns in target["pins"].items()
                if any(fnmatch.fnmatchcase(name.replace("\\", ""), p) for p in patterns)]
        if not plan:
            wrong.append(f"{name} has no side in the plan")
        elif edge != plan[0]:
            wrong.append(f"{name} on {edge}, plan {plan[0]}")
    report.check(not wrong, "pin sides", f"{len(wrong)} wrong, {wrong[:4]}")


def check_line_buffer(report, design, lef):
    banks = {n: c for n, c in design["components"].items() if c["master"] == LINE_BUFFER["master"]}
    report.check(len(banks) == 2, "two line-buffer macros", f"{len(banks)} found")
    die_x0, _, die_x1, die_y1 = design["die"]
    west = die_x0 + LINE_BUFFER["west_fraction"] * (die_x1 - die_x0)
    for name, bank in sorted(banks.items()):
        bx0, by0, bx1, by1 = box(bank, lef)
        report.check(bank["orient"] == "N", f"{name} orientation", f"{bank['orient']}, plan R0 (N)")
        report.check(west <= bx0 and bx1 <= die_x1, f"{name} in the east part",
                     f"x {bx0:.2f} to {bx1:.2f} um, plan {west:.2f} to {die_x1:.2f}")
        report.check(die_y1 - by1 < 10.0, f"{name} along the north edge",
                     f"top at {by1:.2f} um, die {die_y1:.2f}")
    if len(banks) == 2:
        even, odd = (banks[n] for n in sorted(banks, key=lambda n: "u_sram_odd" in n))
        report.check(abs(even["y"] - odd["y"]) < 0.01 and even["x"] < odd["x"],
                     "banks side by side, even to the west", f"even x {even['x']}, odd x {odd['x']}")
        margin = die_x1 - box(odd, lef)[2]
        report.check(margin <= LINE_BUFFER["east_margin"], "odd bank against the east edge",
                     f"{margin:.2f} um from it, plan at most {LINE_BUFFER['east_margin']}")


def check_top_macros(report, design, lef):
    streams = {n: c for n, c in design["components"].items() if c["master"] == STREAM["master"]}
    report.check(len(streams) == 4, "four partitions", f"{len(streams)} found")
    order = sorted(streams, key=lambda n: -streams[n]["y"])
    report.check(order == sorted(streams), "u_stream0 at the north, in order", " ".join(order))
    die_x1 = design["die"][2]
    boxes = [box(streams[n], lef) for n in order]
    for name, (sx0, sy0, sx1, sy1) in zip(order, boxes):
        report.check(streams[name]["orient"] == "N", f"{name} orientation", streams[name]["orient"])
        report.check(abs(sx1 - sx0 - STREAM["size"][0]) < 0.01 and abs(sy1 - sy0 - STREAM["size"][1]) < 0.01,
                     f"{name} size", f"{sx1 - sx0:.2f} x {sy1 - sy0:.2f} um")
        report.check(die_x1 - sx1 <= outline.EAST_STRIP + 0.01, f"{name} at the east edge",
                     f"{die_x1 - sx1:.2f} um from it, plan {outline.EAST_STRIP}")
        report.check(sx0 - COLUMN_WIDTH <= STREAM["channel_max"] + 0.01,
                     f"{name} channel to the column", f"{sx0 - COLUMN_WIDTH:.2f} um")
    for (upper, lower) in zip(boxes, boxes[1:]):
        gap = upper[1] - lower[3]
        report.check(0 <= gap <= STREAM["channel_max"] + 0.01, "channel between partitions", f"{gap:.2f} um")

    slices = {n: c for n, c in design["components"].items() if c["master"] == FIFO["master"]}
    report.check(len(slices) == FIFO["count"], "four FIFO slices", f"{len(slices)} found")
    order = sorted(slices)
    orients = [slices[n]["orient"] for n in order]
    report.check(orients == ["W"] * FIFO["count"], "FIFO slices R90 (W), pins facing east",
                 " ".join(orients))
    boxes = [box(slices[n], lef) for n in order]
    report.check(all(b[2] <= COLUMN_WIDTH for b in boxes), "FIFO slices in the column",
                 " ".join(f"{b[2]:.1f}" for b in boxes))
    if len(boxes) == FIFO["count"]:
        west = min(x for x, _, _ in design["rows"])
        report.check(min(b[0] for b in boxes) - west <= FIFO["west_max"], "FIFO against the west edge",
                     f"{min(b[0] for b in boxes) - west:.1f} um from the core's west edge, at most {FIFO['west_max']}")
        columns = sorted({round(b[0], 2) for b in boxes})
        report.check(len(columns) == 2, "FIFO slices in two columns", " ".join(f"{c:.1f}" for c in columns))
        if len(columns) == 2:
            width = max(b[2] - b[0] for b in boxes)
            channel = columns[1] - columns[0] - width
            report.check(channel >= FIFO["channel_min"], "channel before the western column's pins",
                         f"{channel:.1f} um, at least {FIFO['channel_min']}")
        links = [pin["y"] for name, pin in design["pins"].items() if fnmatch.fnmatch(name, "rx_symbols*")]
        if links:
            report.check(max(b[3] for b in boxes) < min(links), "FIFO below the link pins",
                         f"top {max(b[3] for b in boxes):.1f} um, lowest link pin {min(links):.1f} um")
    inside = [n for n, c in design["components"].items()
              if c["x"] is not None and lef[c["master"]]["class"] != "BLOCK"
              and any(b[0] < c["x"] < b[2] and b[1] < c["y"] < b[3]
                      for b in (box(streams[s], lef) for s in streams))]
    report.check(not inside, "no top cell over a partition", f"{len(inside)} cells, {inside[:3]}")

    # Pixel and Mvid ports face their own partition
    astray = []
    for name, pin in design["pins"].items():
        match = re.match(r"(pix|dptx)(\d+)_", name)
        stream = streams.get(f"u_stream{match.group(2)}") if match else None
        if stream and not stream["y"] <= pin["y"] <= stream["y"] + STREAM["size"][1]:
            astray.append(name)
    report.check(not astray, "east ports beside their partition", f"{len(astray)} astray, {astray[:3]}")


def check_port_buffers(report, design, lef):
    # The top only buffers the pixel and Mvid outputs to its pins, from the
    # strip between its own partition and the east edge
    streams = {n: box(c, lef) for n, c in design["components"].items() if c["master"] == STREAM["master"]}
    astray = []
    for name, pin in design["pins"].items():
        match = re.match(r"(pix|dptx)(\d+)_", name)
        if not match or pin["net"] not in design["nets"]:
            continue
        x0, y0, x1, y1 = streams.get(f"u_stream{match.group(2)}", (0, 0, 0, 0))
        for inst, _ in design["nets"][pin["net"]]:
            cell = design["components"].get(inst)
            if cell and not (cell["x"] >= x1 and y0 - STREAM["channel_max"] <= cell["y"] <= y1 + STREAM["channel_max"]):
                astray.append(name)
    report.check(not astray, "pixel and Mvid ports buffered beside their partition",
                 f"{len(astray)} buffered elsewhere, {astray[:3]}")


def check_layers(report, design, settings, target):
    layers = settings.get("ROUTING_LAYERS", "")
    top = layers.split("-")[-1] if layers else ""
    report.check(top == target["max_signal_layer"], "highest signal layer in the settings",
                 f"{top}, plan {target['max_signal_layer']}")
    limit = LAYER_ORDER.index(target["max_signal_layer"])
    above = [layer for layer in design["wired_layers"] if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit]
    report.check(not above, "no signal wire above the highest layer", " ".join(above))
    for name, pin in design["pins"].items():
        if not pin["special"] and pin["layer"] in LAYER_ORDER and LAYER_ORDER.index(pin["layer"]) > limit:
            report.check(False, f"pin {name} layer", pin["layer"])
    stray = design["supply_layers"] - target["supply_layers"]
    report.check(not stray, "supply straps on the planned layers",
                 " ".join(sorted(design["supply_layers"])))
    supply_pins = {p["layer"] for p in design["pins"].values() if p["special"]}
    report.check(supply_pins == {target["supply_pin_layer"]}, "supply pins",
                 f"{' '.join(sorted(l for l in supply_pins if l))}, plan {target['supply_pin_layer']}")


def check_chains(report, design, lef, target, spare):
    components = design["components"]
    pin_net = defaultdict(dict)
    loads = defaultdict(list)
    driver = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                pin_net["PIN"][pin] = net
                continue
            if inst not in components:
                continue
            pin_net[inst][pin] = net
            direction = lef[components[inst]["master"]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    for port, pin in design["pins"].items():
        if pin["net"] in design["nets"]:
            pin_net["PIN"][port] = pin["net"]

    def through_buffers(net):
        """Loads of a net, looking through the buffers and inverter pairs of repair."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                master = components[inst]["master"]
                if re.match(r"sg13g2_(buf|dlygate)", master) and pin_net[inst].get("X"):
                    pending.append((pin_net[inst]["X"], inversions))
                elif re.match(r"sg13g2_inv", master) and pin_net[inst].get("Y"):
                    pending.append((pin_net[inst]["Y"], inversions + 1))
                else:
                    found.append((inst, pin, inversions % 2))
        return found, seen

    def clock_root(net, roots):
        for _ in range(64):
            for port, port_net in pin_net["PIN"].items():
                if port_net == net and port in roots:
                    return port
            if net not in driver:
                return None
            inst, _ = driver[net]
            for root in roots:
                if inst.startswith(root + "."):
                    return root
            net = pin_net[inst].get("CLK") or pin_net[inst].get("A")
            if net is None:
                return None
        return None

    # Spare flops are scan flops that belong on no chain
    scan_flops = {n for n, c in components.items() if c["master"].startswith("sg13g2_sdf")}
    spare_flops = {n for n in scan_flops if spare.match(n)}
    scan_flops -= spare_flops
    plain_flops = {n for n, c in components.items() if re.match(r"sg13g2_df", c["master"])}
    misplaced = [n for n in scan_flops if any(fnmatch.fnmatchcase(n, p) for p in SCAN_EXCLUDED)]
    report.check(not misplaced, "boundary and reset synchronizer flops out of the chains",
                 f"{len(misplaced)} in, {misplaced[:3]}")
    print(f"INFO  {len(scan_flops)} scan flops, {len(plain_flops)} plain flops")

    roots = list(target["chains"].values())
    stitched = set()
    for chain, root in sorted(target["chains"].items()):
        net = pin_net["PIN"].get(f"scan_in\\[{chain}\\]") or pin_net["PIN"].get(f"scan_in[{chain}]")
        order = []
        domains = set()
        ending = None
        inverted = 0
        while net:
            sinks, nets = through_buffers(net)
            outs = [p for p, n in pin_net["PIN"].items() if n in nets and p.startswith("scan_out")]
            scan_sinks = [inst for inst, pin, _ in sinks if pin == "SCD"]
            inverted += sum(odd for _, pin, odd in sinks if pin == "SCD")
            if outs:
                ending = outs[0]
            if len(scan_sinks) != 1 or scan_sinks[0] in stitched or outs:
                break
            flop = scan_sinks[0]
            stitched.add(flop)
            order.append(flop)
            domains.add(clock_root(pin_net[flop].get("CLK"), roots))
            net = pin_net[flop].get("Q")
        expected = f"scan_out[{chain}]"
        report.check(ending is not None and ending.replace("\\", "") == expected,
                     f"chain {chain} from scan_in to scan_out", f"{len(order)} flops, ends at {ending}")
        report.check(domains == {root}, f"chain {chain} on {root} alone", " ".join(str(d) for d in domains))
        if inverted:
            print(f"INFO  chain {chain} inverts at {inverted} links")
        if order:
            last = order[-1]
            q_loads, _ = through_buffers(pin_net[last].get("Q"))
            first_stage = "u_sync_" in last and any(
                pin == "D" and "u_sync_" in inst for inst, pin, _ in q_loads)
            report.check(not first_stage, f"chain {chain} does not end on a synchronizer's first stage", last)
    report.check(stitched - spare_flops == scan_flops, "every scan flop in a chain",
                 f"{len(scan_flops - stitched)} left out")
    if spare_flops:
        chained = sorted(spare_flops & stitched)
        report.check(not chained, "spare flops off every chain",
                     f"{len(spare_flops)} spare flops, {len(chained)} on a chain {chained[:3]}")

    # A synchronizer stage feeds the next stage and nothing else
    shared = []
    for flop in scan_flops | plain_flops:
        if "u_sync_" not in flop:
            continue
        q_loads, _ = through_buffers(pin_net[flop].get("Q"))
        next_stages = {inst for inst, pin, _ in q_loads if pin == "D" and "u_sync_" in inst}
        if len(next_stages) == 1 and {inst for inst, _, _ in q_loads} != next_stages:
            shared.append(flop)
    report.check(not shared, "synchronizer stages feed only their next stage",
                 f"{len(shared)} stages with other loads, {shared[:3]}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", default=None)
    parser.add_argument("--spare-prefix", default="spare_g")
    parser.add_argument("--pending", default=None, help="pending list, whose rows LEVEL_REL:floorplan:CHECK stay open")
    args = parser.parse_args()

    target = TARGETS[args.level]
    settings = read_config(args.level)
    def_file = args.def_file or f"build/{args.level}{outline.SUFFIX}/7_place.def"
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef"
    sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    lefs = [platform / "sg13g2_stdcell.lef", sram / f"{LINE_BUFFER['master']}.lef"]
    if args.level == "flk_top":
        lefs += [sram / f"{FIFO['master']}.lef", Path(f"build/flk_stream{outline.SUFFIX}/flk_stream.lef")]

    report = Report(f"{args.level}{outline.SUFFIX}", pending_rows(args.pending) if args.pending else ())
    for path in [Path(def_file)] + lefs:
        if not path.is_file():
            report.check(False, "input present", str(path))
    if report.failed:
        print(f"{report.passed} passed, {report.failed} failed")
        return 1

    print(f"INFO  {args.level}: {def_file}")
    lef = read_lef(lefs)
    design = read_def(def_file)
    halo = float(settings.get("MACRO_HALO", "0"))

    check_outline(report, design, target, args.level)
    check_placed(report, design)
    spare = re.compile(re.escape(args.spare_prefix) + r"\d{3}_")
    check_utilization(report, design, lef, target, spare)
    if args.level == "flk_top":
        report_column(design, lef)
    check_keepouts(report, design, lef, halo)
    check_pins(report, design, target)
    if args.level == "flk_stream":
        check_line_buffer(report, design, lef)
    else:
        check_top_macros(report, design, lef)
        check_port_buffers(report, design, lef)
    check_layers(report, design, settings, target)
    check_chains(report, design, lef, target, spare)

    opened = f", {report.open} open" if report.open else ""
    print(f"{report.passed} passed, {report.failed} failed{opened}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
