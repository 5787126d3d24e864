#!/usr/bin/env python3
# ============================================================================
# stamp.py : content signature of a flow stage's inputs
# ============================================================================

import hashlib
import sys
from pathlib import Path


def signature(files, settings):
    digest = hashlib.sha256()
    for name in files:
        path = Path(name)
        digest.update(name.encode())
        if path.is_file():
            digest.update(hashlib.sha256(path.read_bytes()).digest())
        else:
            digest.update(b"missing")
    for setting in settings:
        digest.update(b"\0" + setting.encode())
    return digest.hexdigest()


def main(argv):
    stamp = Path(argv[0])
    words = argv[1:]
    if "--" in words:
        split = words.index("--")
        files, settings = words[:split], words[split + 1:]
    else:
        files, settings = words, []

    # Leave an unchanged stamp untouched, so that its date stays old
    line = signature(files, settings) + "\n"
    if stamp.is_file() and stamp.read_text() == line:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(line)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
