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


def children(text, modules):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//.*", "", text)
    words = set(re.findall(r"\b\w+\b", text))
    return sorted(name for name in modules if name in words)


def main(argv):
    # --grade MHZ: the grade whose package of rtl/grade_MHZ comes first
    rtl = RTL
    grade = "130"
    if argv[:1] == ["--grade"]:
        grade = argv[1]
        argv = argv[2:]
    grade_package = rtl / f"grade_{grade}" / "flk_grade_pkg.sv"
    if not grade_package.is_file():
        sys.exit(f"rtl_files.py: no {grade_package}")
    package = rtl / "flk_pkg.sv"
    top = argv[0]
    boxes = set(argv[1:])
    modules = {path.stem: path for path in rtl.glob("*.sv") if path != package}
    if top not in modules:
        sys.exit(f"rtl_files.py: no {top}.sv in {rtl}")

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

    files = [grade_package, package] + sorted(modules[name] for name in found)
    print(" ".join(str(path) for path in files))


if __name__ == "__main__":
    main(sys.argv[1:])
