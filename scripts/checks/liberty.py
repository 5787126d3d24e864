# ============================================================================
# liberty.py : pin directions, functions and clock flags from Liberty
# ============================================================================

import re

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?(.*?)"?\s*;')


def read_pins(paths):
    """{cell: {pin: {"direction", "function", "clock"}}} of every file"""
    cells = {}
    for path in paths:
        stack = []
        with open(path, errors="replace") as text:
            for line in text:
                group = GROUP.match(line)
                if group:
                    stack.append((group.group(1), group.group(2)))
                    if group.group(1) == "cell":
                        cells.setdefault(group.group(2), {})
                else:
                    attribute = ATTRIBUTE.match(line)
                    if attribute and stack and stack[-1][0] in ("pin", "bus"):
                        cell = next((name for kind, name in reversed(stack) if kind == "cell"), None)
                        if cell is not None:
                            pin = cells[cell].setdefault(stack[-1][1], {})
                            pin[attribute.group(1)] = attribute.group(2)
                    elif "{" in line:
                        stack.append(("", ""))
                for _ in range(line.count("}")):
                    if stack:
                        stack.pop()
    return cells


def outputs(pins):
    return {name for name, pin in pins.items() if pin.get("direction") == "output"}


def clock_pins(pins):
    return {name for name, pin in pins.items() if pin.get("clock") == "true"}


def follower(pins):
    """(input, output, inverted) of a buffer or an inverter, else None"""
    ins = [name for name, pin in pins.items() if pin.get("direction") == "input"]
    outs = [name for name, pin in pins.items() if pin.get("direction") == "output"]
    if len(ins) != 1 or len(outs) != 1:
        return None
    function = pins[outs[0]].get("function", "").replace(" ", "")
    if function in (ins[0], "(" + ins[0] + ")"):
        return ins[0], outs[0], False
    if function in ("!" + ins[0], "!(" + ins[0] + ")", "(!" + ins[0] + ")", ins[0] + "'"):
        return ins[0], outs[0], True
    return None
