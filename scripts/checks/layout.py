# ============================================================================
# layout.py : cell sizes from LEF, cells and nets from DEF
# ============================================================================

import re
from fnmatch import fnmatch

# Cells without a function, left out of the standard-cell area
PHYSICAL = ("sg13g2_fill*", "sg13g2_decap*", "*tap*")
PLACE = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def spare_pattern(prefix):
    """Spare instance names: prefix, group index of three digits, kind"""
    return re.compile("^" + re.escape(prefix) + r"(\d{3})_(\S+)$")


def read_masters(paths):
    """{master: (width_um, height_um, class)}"""
    masters = {}
    for path in paths:
        name = None
        kind = ""
        with open(path, errors="replace") as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    kind = ""
                elif name and words[0] == "CLASS" and len(words) > 1:
                    kind = words[1].rstrip(";")
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    masters[name] = (float(words[1]), float(words[3]), kind)
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_cells(paths):
    """{master: {"size", "class", "pins": {pin: (direction, use)}}}"""
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(path, errors="replace") as text:
            for line in text:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    pin = None
                    cells[name] = {"size": None, "class": (), "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cells[name]["class"] = tuple(words[1:])
                elif words[0] == "SIZE" and len(words) >= 4 and pin is None:
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    cells[name]["pins"][pin] = ("INPUT", "SIGNAL")
                elif pin and words[0] == "DIRECTION" and len(words) > 1:
                    cells[name]["pins"][pin] = (words[1], cells[name]["pins"][pin][1])
                elif pin and words[0] == "USE" and len(words) > 1:
                    cells[name]["pins"][pin] = (cells[name]["pins"][pin][0], words[1])
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    for name, cell in cells.items():
        if cell["size"] is None:
            raise ValueError(f"no SIZE for {name} in the LEF files")
    return cells


class Layout:
    def __init__(self, path, with_nets=False):
        self.units = None
        self.components = {}
        self.places = {}
        self.rows = []
        self.nets = {}
        self.routed = False
        section = None
        entry = []
        with open(path, errors="replace") as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    self.units = int(words[3])
                elif words[0] == "ROW":
                    x, y, count_x, count_y, step_x, step_y = (int(words[i]) for i in (3, 4, 7, 9, 11, 12))
                    self.rows.append((x, y, count_x, count_y, step_x, step_y))
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    entry = []
                elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                    section = None
                elif section == "COMPONENTS":
                    entry.append(line)
                    if line.rstrip().endswith(";"):
                        self._component(" ".join(entry))
                        entry = []
                elif section == "NETS":
                    if "+ ROUTED" in line or "NEW " in line:
                        self.routed = True
                    if not with_nets:
                        continue
                    entry.append(line)
                    if line.rstrip().endswith(";"):
                        self._net(" ".join(entry))
                        entry = []
        if self.units is None:
            raise ValueError(f"{path}: no UNITS")

    def _component(self, text):
        words = text.split()
        if len(words) < 3 or words[0] != "-":
            return
        self.components[words[1]] = words[2]
        place = PLACE.search(text)
        if place:
            self.places[words[1]] = (place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
        else:
            self.places[words[1]] = ("UNPLACED", None, None, None)

    def _net(self, text):
        match = re.match(r"\s*-\s+(\S+)", text)
        if match:
            head = text.split("+", 1)[0]
            self.nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)

    def core_area(self):
        """Bounding box of the rows in um2, the top row one row pitch high"""
        heights = sorted({row[1] for row in self.rows})
        if len(heights) < 2:
            raise ValueError("fewer than two rows")
        pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))
        left = min(row[0] for row in self.rows)
        right = max(row[0] + row[2] * row[4] for row in self.rows)
        bottom = heights[0]
        top = heights[-1] + pitch
        return (right - left) * (top - bottom) / self.units ** 2

    def areas(self, masters):
        """(standard-cell area, macro area) in um2, fill, tap and decap aside"""
        cells = 0.0
        macros = 0.0
        for name, master in self.components.items():
            if master not in masters:
                raise ValueError(f"no LEF size for {master} ({name})")
            width, height, kind = masters[master]
            if kind == "BLOCK":
                macros += width * height
            elif not any(fnmatch(master, pattern) for pattern in PHYSICAL):
                cells += width * height
        return cells, macros

    def spare_area(self, masters, prefix):
        """(count, area in um2) of the spare cells named with prefix"""
        pattern = spare_pattern(prefix)
        count = 0
        area = 0.0
        for name, master in self.components.items():
            if pattern.match(name.replace("\\", "")):
                width, height, _ = masters[master]
                count += 1
                area += width * height
        return count, area

    def widest_clock_net(self, clock_pins):
        """(net, count) with the most register clock pins"""
        widest = ("", 0)
        for net, pins in self.nets.items():
            count = sum(1 for instance, pin in pins
                        if pin in clock_pins.get(self.components.get(instance, ""), ()))
            if count > widest[1]:
                widest = (net, count)
        return widest
