#!/usr/bin/env python3
# ============================================================================
# reset_sim.py : four-state reset simulation of the block's outputs
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
from fnmatch import fnmatch
from pathlib import Path

import netlist

# Outputs that may stay unknown after reset: the pixel data follows the line
# buffer's SRAM contents and the register read data follows the addressed
# register, so neither is a control output. Every other output is checked:
# the AXI4-Lite handshakes and responses, the pixel ports' DE, syncs and
# valid, the Mvid and Nvid ports, and the scan outputs, which carry the last
# flop of each chain in functional use.
DATA_OUTPUTS = ["pix*_data", "s_axi_rdata"]

RESET_NS = 1000.0
RUN_NS = 4000.0
SETTLE_NS = 200.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", default="flk_top")
    parser.add_argument("--model", action="append", required=True, help="simulation models of cells and macros")
    parser.add_argument("--clock", action="append", required=True, help="PORT=PERIOD_NS[@PHASE_NS]")
    parser.add_argument("--reset", action="append", required=True, help="active-low reset port")
    parser.add_argument("--data", action="append", default=None, help="output allowed to stay unknown")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", default=os.environ.get("FLK_CHECK_SIM", ""))
    args = parser.parse_args()
    data = args.data if args.data is not None else DATA_OUTPUTS

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failed = False

    def item(verdict, name, figure, detail=""):
        nonlocal failed
        failed |= verdict == "FAIL"
        print(f"{verdict:4s}  {name:44s} {figure:>12}  {detail}".rstrip())

    if not args.simulator:
        item("FAIL", "reset simulation", "none", "no simulator command (--simulator or FLK_CHECK_SIM)")
        return 1
    try:
        top = netlist.Reader(args.netlist[:1]).modules[args.top]
    except (OSError, ValueError, KeyError, IndexError) as error:
        item("FAIL", "reset netlist", "none", str(error))
        return 1

    clocks = {}
    for entry in args.clock:
        port, _, timing = entry.partition("=")
        period, _, phase = timing.partition("@")
        clocks[port] = (float(period), float(phase or 0))
    ports = {name: (direction, msb, lsb) for name, direction, msb, lsb in top.ports}
    for name in list(clocks) + args.reset:
        if ports.get(name, ("",))[0] != "input":
            item("FAIL", "reset ports", "none", f"{name} is no input of {args.top}")
            return 1
    checked = [name for name, (direction, _, _) in ports.items()
               if direction == "output" and not any(fnmatch(name, pattern) for pattern in data)]
    if not checked:
        item("FAIL", "reset outputs", "none", "no control output to check")
        return 1

    bench = work / "reset_tb.sv"
    bench.write_text(testbench(top, args, clocks, checked))
    files = work / "files.f"
    files.write_text("\n".join(list(args.model) + list(args.netlist) + [str(bench)]) + "\n")
    log = work / "reset.log"
    command = [word.format(files=files, top="reset_tb") for word in shlex.split(args.simulator)]
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    results = {}
    for line in open(log, errors="replace"):
        match = re.match(r"OUTPUT (\S+) SAMPLES (\d+) UNKNOWN (\d+) LAST (\S+)", line)
        if match:
            results[match.group(1)] = (int(match.group(2)), int(match.group(3)), match.group(4))
    if status != 0:
        item("FAIL", "reset simulation", f"exit {status}", f"see {log}")

    unknown_ports = []
    for name in checked:
        if name not in results:
            item("FAIL", f"{name} after reset", "none", f"no result in {log}")
            continue
        samples, unknown, last = results[name]
        ok = samples > 0 and unknown == 0
        item("PASS" if ok else "FAIL", f"{name} unknown samples", unknown, f"of {samples}, last value {last}")
        if not ok:
            unknown_ports.append(name)
    if unknown_ports:
        print("unknown after reset: " + " ".join(unknown_ports))
    print(f"reset_sim: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def testbench(top, args, clocks, checked):
    lines = ["`timescale 1ns/1ps", "", "module reset_tb;", ""]
    for name, direction, msb, lsb in top.ports:
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {width}{name};")
    lines.append("")
    connections = ",\n    ".join(f".{name}({name})" for name, _, _, _ in top.ports)
    lines.append(f"  {args.top} dut (\n    {connections}\n  );")
    lines.append("")

    # Clocks
    for port, (period, phase) in clocks.items():
        lines += [
            "  initial begin",
            f"    {port} = 0;",
            f"    #{phase:.3f};",
            f"    forever #{period / 2:.3f} {port} = ~{port};",
            "  end",
            "",
        ]

    # Sampling on the first clock's falling edge after the settling time
    first = next(iter(clocks))
    lines += ["  bit sampling;", ""]
    for name in checked:
        lines += [f"  int samples_{name};", f"  int unknown_{name};"]
    lines += ["", f"  always @(negedge {first}) begin", "    if (sampling) begin"]
    for name in checked:
        lines += [
            f"      samples_{name}++;",
            f"      if ($isunknown({name}))",
            f"        unknown_{name}++;",
        ]
    lines += ["    end", "  end", ""]

    # Stimulus: every other input at 0, the resets asserted, then released
    others = [name for name, direction, _, _ in top.ports
              if direction == "input" and name not in clocks and name not in args.reset]
    lines += ["  initial begin"]
    lines += [f"    {name} = '0;" for name in others]
    lines += [f"    {name} = 0;" for name in args.reset]
    lines += [
        f"    #{RESET_NS:.1f};",
    ]
    lines += [f"    {name} = 1;" for name in args.reset]
    lines += [
        f"    #{SETTLE_NS:.1f};",
        "    sampling = 1;",
        f"    #{RUN_NS:.1f};",
    ]
    for name in checked:
        lines.append(f'    $display("OUTPUT {name} SAMPLES %0d UNKNOWN %0d LAST %b", '
                     f"samples_{name}, unknown_{name}, {name});")
    lines += ["    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


if __name__ == "__main__":
    sys.exit(main())
