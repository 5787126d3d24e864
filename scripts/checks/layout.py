# ============================================================================
# layout.py : cell sizes from LEF, cells and nets from DEF
# ============================================================================

import re
from fnmatch import fnmatch

# Cells without a function, left out of the standard-cell area
PHYSICAL = ("sg13g2_fill*", "sg13g2_decap*", "*tap*")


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


class Layout:
    def __init__(self, path, with_nets=False):
        self.units = None
        self.components = {}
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
                elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                    section = None
                elif section == "COMPONENTS" and words[0] == "-":
                    self.components[words[1]] = words[2]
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

    def widest_clock_net(self, clock_pins):
        """(net, count) with the most register clock pins"""
        widest = ("", 0)
        for net, pins in self.nets.items():
            count = sum(1 for instance, pin in pins
                        if pin in clock_pins.get(self.components.get(instance, ""), ()))
            if count > widest[1]:
                widest = (net, count)
        return widest
