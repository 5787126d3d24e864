#!/usr/bin/env python3
# ============================================================================
# equiv_job.py : equivalence job of one level's netlist
# ============================================================================

import argparse
import re
import shutil
import sys
from pathlib import Path

CLOCK_PORT = re.compile(r"^\s*create_(?:generated_)?clock\b.*\[get_ports\s+\{?\s*(\w+)\s*\}?\s*\]\s*$")


def clock_ports(sdc_files):
    ports = []
    for sdc in sdc_files:
        for line in Path(sdc).read_text().splitlines():
            match = CLOCK_PORT.match(line)
            if match and match.group(1) not in ports:
                ports.append(match.group(1))
    return ports


# The named outputs of the top module become plain wires, so that the
# netlist's ports match a reference written without them
def without_ports(text, top, ports):
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, flags=re.M)
    if start is None:
        sys.exit(f"equiv_job.py: no module {top} in the netlist")
    header_end = text.index(";", start.end())
    end = text.index("endmodule", header_end)
    header = text[start.start():header_end]
    body = text[header_end:end]

    for port in ports:
        header, count = re.subn(rf"([(,]\s*){re.escape(port)}\s*(?=[,)])", r"\1", header)
        if count != 1:
            sys.exit(f"equiv_job.py: no port {port} in the header of {top}")
        header = re.sub(r",\s*,", ",", header)
        header = re.sub(r"\(\s*,\s*", "(", header)
        header = re.sub(r",\s*\)", ")", header)

        declaration = rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;"
        body, count = re.subn(declaration, rf"\1wire\g<2>{port};", body, flags=re.M)
        if count != 1:
            sys.exit(f"equiv_job.py: no output declaration of {port} in {top}")

    return text[:start.start()] + header + body + text[end:]


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--stages")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--sdc", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1200)
    parser.add_argument("--run", required=True)
    options = parser.parse_args()

    # Working folder on its real path, inputs one folder below it
    run = Path(options.run).resolve()
    if run.exists():
        shutil.rmtree(run)
    inputs = run / "in"
    inputs.mkdir(parents=True)

    netlist = Path(options.netlist).read_text()
    netlist = without_ports(netlist, options.top, options.remove_port)
    (inputs / "netlist.v").write_text(netlist)

    reference = Path(options.reference)
    shutil.copyfile(reference, inputs / "reference.v")
    shutil.copyfile(reference.with_name(reference.name + ".boxes"), inputs / "reference.v.boxes")

    hints = []
    if options.stages:
        shutil.copytree(Path(options.stages).resolve(), inputs / "stages")
        hints.append("in/stages")

    clocks = clock_ports(options.sdc)
    if not clocks:
        sys.exit("equiv_job.py: no clock port in " + " ".join(options.sdc))
    constants = ", ".join(item.replace("=", ": ") for item in options.constant)

    # Job
    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{options.top}'",
        f"verilog_design2_top: '{options.top}'",
        f"liberty_files: {quoted(Path(lib).resolve() for lib in options.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
    ]
    # With several clocks the prover gives no answer while it looks for
    # pulses, so glitches and crossings are left to the crossing check
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if hints:
        lines.append(f"hints: {quoted(hints)}")
    lines += [
        f"threads: {options.threads}",
        f"budget_wall_s: {options.wall}",
        "report_json: 'report.json'",
        "log_file: 'equiv.log'",
        "trace_vcd: 'difference.vcd'",
    ]
    (run / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
