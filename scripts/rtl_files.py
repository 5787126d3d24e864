#!/usr/bin/env python3
# ============================================================================
# rtl_files.py : RTL files below a top module
# ============================================================================

import re
import sys
from pathlib import Path

# One module per file, named as the file, so a module's children are the
# other file names that its text mentions
RTL = Path("rtl")
PACKAGE = RTL / "flk_pkg.sv"


def children(text, modules):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//.*", "", text)
    words = set(re.findall(r"\b\w+\b", text))
    return sorted(name for name in modules if name in words)


def main(argv):
    # --base DIR: files of DIR stand in for the same-named RTL files
    base = None
    if argv[:1] == ["--base"]:
        base = Path(argv[1])
        argv = argv[2:]
    top = argv[0]
    boxes = set(argv[1:])
    modules = {path.stem: path for path in RTL.glob("*.sv") if path != PACKAGE}
    if top not in modules:
        sys.exit(f"rtl_files.py: no {top}.sv in {RTL}")

    found = []
    pending = [top]
    while pending:
        name = pending.pop()
        if name in found:
            continue
        found.append(name)
        if name in boxes:
            continue
        text = modules[name].read_text()
        pending += [child for child in children(text, modules) if child != name]

    files = [PACKAGE] + sorted(modules[name] for name in found)
    if base is not None:
        files = [base / path.name if (base / path.name).exists() else path for path in files]
    print(" ".join(str(path) for path in files))


if __name__ == "__main__":
    main(sys.argv[1:])
