#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift simulation through every scan chain
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import liberty
import netlist

EXTRA_CYCLES = 160


class Level:
    """Loads and drivers of one module's nets"""

    def __init__(self, module, cells, modules):
        self.module = module
        self.loads = defaultdict(list)
        self.outputs = {bit for bit, direction in netlist.port_bits(module).items() if direction == "output"}
        alias = {}
        for left, right in module.assigns:
            alias[left] = right
        self.alias = alias
        for instance, cell, pins in module.instances:
            if cell in modules:
                directions = netlist.port_bits(modules[cell])
                for pin, bits in pins.items():
                    names = modules[cell].bits(pin)
                    for name, bit in zip(names, bits):
                        if directions.get(name) == "input":
                            self.loads[self.net(bit)].append((instance, cell, name))
            elif cell in cells:
                for pin, bits in pins.items():
                    if cells[cell].get(pin, {}).get("direction") == "input" and bits:
                        self.loads[self.net(bits[0])].append((instance, cell, pin))
            else:
                raise ValueError(f"{module.name}: cell {cell} of {instance} is in no Liberty file")
        self.pins = {instance: pins for instance, cell, pins in module.instances}

    def net(self, bit):
        seen = 0
        while bit in self.alias and seen < 64:
            bit = self.alias[bit]
            seen += 1
        return bit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", default="flk_top")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--model", action="append", required=True, help="simulation models of cells and macros")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--clock", default="scan_clk")
    parser.add_argument("--high", action="append", default=[], help="input held at 1")
    parser.add_argument("--reset", action="append", default=[], help="active-low reset pulsed before the shift")
    parser.add_argument("--spare-prefix", default="spare_g")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", default=os.environ.get("FLK_CHECK_SIM", ""))
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failed = False

    def item(verdict, name, figure, detail=""):
        nonlocal failed
        failed |= verdict == "FAIL"
        print(f"{verdict:4s}  {name:44s} {figure:>12}  {detail}".rstrip())

    if not args.simulator:
        item("FAIL", "scan shift", "none", "no simulator command (--simulator or FLK_CHECK_SIM)")
        return 1
    try:
        cells = liberty.read_pins(args.lib)
        modules = netlist.Reader(args.netlist).modules
        top = modules[args.top]
        levels = {name: Level(module, cells, modules) for name, module in modules.items()}
    except (OSError, ValueError, KeyError, IndexError) as error:
        item("FAIL", "scan netlists", "none", str(error))
        return 1

    scan_pin = {cell: next((pin for pin, data in pins.items() if data.get("nextstate_type") == "scan_in"), None)
                for cell, pins in cells.items()}
    followers = {cell: liberty.follower(pins) for cell, pins in cells.items()}
    scan_in_port = re.compile(re.escape(args.scan_in) + r"\[\d+\]$")
    scan_out_port = re.compile(re.escape(args.scan_out) + r"(\[\d+\])?$")

    # Next element of a chain from a net: a scan flop's scan input, a
    # partition's scan input, or a scan output, through buffers and
    # inverters. path is the stack of (instance, module) above this module.
    def next_elements(path, net, inverted):
        level = levels[path[-1][1]]
        found = []
        stack = [(net, inverted)]
        seen = set()
        while stack:
            bit, flip = stack.pop()
            bit = level.net(bit)
            if bit in seen:
                continue
            seen.add(bit)
            if bit in level.outputs and scan_out_port.match(bit):
                if len(path) == 1:
                    found.append(("port", bit, path, flip))
                else:
                    instance = path[-1][0]
                    parent = levels[path[-2][1]]
                    module = modules[path[-1][1]]
                    pins = parent.pins[instance]
                    pin = bit.split("[")[0]
                    names = module.bits(pin)
                    outer = pins[pin][names.index(bit)]
                    found += next_elements(path[:-1], outer, flip)
            for instance, cell, pin in level.loads.get(bit, ()):
                if cell in modules:
                    if scan_in_port.match(pin):
                        found += next_elements(path + [(instance, cell)], pin, flip)
                elif scan_pin.get(cell) == pin:
                    found.append(("flop", instance, path, flip))
                elif followers.get(cell) and followers[cell][0] == pin:
                    out_pin = followers[cell][1]
                    out = level.pins[instance].get(out_pin)
                    if out:
                        stack.append((out[0], flip ^ followers[cell][2]))
        return found

    # Trace every chain from its scan input
    inputs = sorted((bit for bit, direction in netlist.port_bits(top).items()
                     if direction == "input" and scan_in_port.match(bit)),
                    key=lambda bit: int(bit.split("[")[1].rstrip("]")))
    chains = []
    on_chains = 0
    stitched = set()
    for bit in inputs:
        number = int(bit.split("[")[1].rstrip("]"))
        elements = next_elements([(None, args.top)], bit, False)
        length = 0
        visited = set()
        end = None
        while True:
            if len(elements) != 1:
                where = ", ".join(f"{kind} {name}" for kind, name, _, _ in elements) or "nothing"
                item("FAIL", f"chain {number} trace", length, f"reaches {where}")
                break
            kind, name, path, flip = elements[0]
            if kind == "port":
                end = (name, flip)
                break
            key = "/".join(p[0] for p in path[1:]) + "/" + name
            if key in visited:
                item("FAIL", f"chain {number} trace", length, f"loops at {key}")
                break
            visited.add(key)
            stitched.add(key)
            length += 1
            level = levels[path[-1][1]]
            cell = next(c for i, c, _ in level.module.instances if i == name)
            elements = []
            for out_pin in liberty.outputs(cells[cell]):
                bits = level.pins[name].get(out_pin)
                if bits:
                    function = cells[cell][out_pin].get("function", "")
                    inverted = function.startswith("!") or function == "IQN"
                    elements += next_elements(path, bits[0], flip ^ inverted)
        if end is None:
            continue
        expected = f"{args.scan_out}[{number}]"
        if end[0] != expected:
            item("FAIL", f"chain {number} trace", length, f"ends at {end[0]}, not {expected}")
            continue
        chains.append((number, length, end[1]))
        on_chains += length

    # Every scan flop on a chain, except the spares, which must be on none
    spare = re.compile(re.escape(args.spare_prefix) + r"\d{3}_")
    total = 0
    spares = []
    for instance, cell, pins in top.instances:
        if cell in modules:
            for name, inner, _ in modules[cell].instances:
                if not scan_pin.get(inner):
                    continue
                if spare.match(name.lstrip("\\")):
                    spares.append(f"{instance}/{name}")
                else:
                    total += 1
        elif scan_pin.get(cell):
            if spare.match(instance.lstrip("\\")):
                spares.append(f"/{instance}")
            else:
                total += 1
    verdict = "PASS" if on_chains == total and total > 0 else "FAIL"
    detail = f"of {total} scan flops in the netlists"
    if spares:
        detail += f", {len(spares)} spare flops aside"
    item(verdict, "scan flops on a chain", on_chains, detail)
    if spares:
        chained = [name for name in spares if name in stitched]
        detail = f"of {len(spares)} spare flops"
        if chained:
            detail += f", {len(chained)} on a chain, first {chained[0]}"
        item("PASS" if not chained else "FAIL", "spare flops off every chain", len(spares) - len(chained), detail)
    if not chains or failed:
        print("scan_shift: FAIL")
        return 1

    # Testbench and simulation
    bench = work / "scan_shift_tb.sv"
    bench.write_text(testbench(top, args, chains))
    files = work / "files.f"
    files.write_text("\n".join(list(args.model) + list(args.netlist) + [str(bench)]) + "\n")
    log = work / "scan_shift.log"
    command = [word.format(files=files, top="scan_shift_tb") for word in shlex.split(args.simulator)]
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    results = {}
    for line in open(log, errors="replace"):
        match = re.match(r"CHAIN (\d+) LENGTH (\d+) CHECKED (\d+) ERRORS (\d+) UNKNOWN (\d+)", line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    if status != 0:
        item("FAIL", "scan shift simulation", f"exit {status}", f"see {log}")
    for number, length, inverted in chains:
        name = f"chain {number} length"
        if number not in results:
            item("FAIL", name, length, f"no result in {log}")
            continue
        _, checked, errors, unknown = results[number]
        detail = f"{checked} bits checked, {errors} wrong, {unknown} unknown"
        if inverted:
            detail += ", inverting"
        ok = checked >= EXTRA_CYCLES and errors == 0 and unknown == 0
        item("PASS" if ok else "FAIL", name, length, detail)
    print(f"scan_shift: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def testbench(top, args, chains):
    ports = top.ports
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for name, direction, msb, lsb in ports:
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {width}{name};")
    lines.append("")
    connections = ",\n    ".join(f".{name}({name})" for name, _, _, _ in ports)
    lines.append(f"  {args.top} dut (\n    {connections}\n  );")
    count = len(chains)
    cycles = max(length for _, length, _ in chains) + EXTRA_CYCLES
    lengths = ", ".join(str(length) for _, length, _ in chains)
    inverts = ", ".join(str(int(inverted)) for _, _, inverted in chains)
    numbers = ", ".join(str(number) for number, _, _ in chains)
    others = [name for name, direction, _, _ in ports
              if direction == "input" and name not in args.high + args.reset + [args.clock, args.scan_in]]
    lines += [
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int NUMBER [CHAINS] = '{{{numbers}}};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit INVERT [CHAINS] = '{{{inverts}}};",
        "",
        "  bit sent [CHAINS][CYCLES];",
        "  int checked [CHAINS];",
        "  int errors [CHAINS];",
        "  int unknown [CHAINS];",
        "  logic [31:0] pattern [CHAINS];",
        "  logic out;",
        "",
        "  initial begin",
        f"    {args.clock} = 0;",
        f"    {args.scan_in} = '0;",
    ]
    lines += [f"    {name} = '0;" for name in others]
    lines += [f"    {name} = 1;" for name in args.high]
    lines += [f"    {name} = 0;" for name in args.reset]
    lines += [
        "",
        "    // Resets pass straight through in scan mode and clear the flops",
        "    repeat (4) begin",
        f"      #25 {args.clock} = 1;",
        f"      #25 {args.clock} = 0;",
        "    end",
    ]
    lines += [f"    {name} = 1;" for name in args.reset]
    lines += [
        "    repeat (4) begin",
        f"      #25 {args.clock} = 1;",
        f"      #25 {args.clock} = 0;",
        "    end",
        "",
        "    // Shift a pseudo-random pattern, one bit a cycle on every chain",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      pattern[c] = 32'h1d872b41 ^ (c * 32'h9e3779b9);",
        "    end",
        "    for (int t = 0; t < CYCLES; t++) begin",
        "      #5;",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        pattern[c] = {pattern[c][30:0], pattern[c][31] ^ pattern[c][21] ^ pattern[c][1] ^ pattern[c][0]};",
        "        sent[c][t] = pattern[c][0];",
        f"        {args.scan_in}[NUMBER[c]] = pattern[c][0];",
        "      end",
        "      #15;",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        if (t >= LENGTH[c]) begin",
        f"          out = {args.scan_out}[NUMBER[c]];",
        "          checked[c]++;",
        "          if (out !== 1'b0 && out !== 1'b1)",
        "            unknown[c]++;",
        "          else if (out != (sent[c][t - LENGTH[c]] ^ INVERT[c]))",
        "            errors[c]++;",
        "        end",
        "      end",
        f"      #5 {args.clock} = 1;",
        f"      #25 {args.clock} = 0;",
        "    end",
        "",
        "    for (int c = 0; c < CHAINS; c++) begin",
        '      $display("CHAIN %0d LENGTH %0d CHECKED %0d ERRORS %0d UNKNOWN %0d",',
        "               NUMBER[c], LENGTH[c], checked[c], errors[c], unknown[c]);",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


if __name__ == "__main__":
    sys.exit(main())
