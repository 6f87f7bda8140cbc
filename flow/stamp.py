#!/usr/bin/env python3
# ==============================================================================
# stamp.py  Content hash of a stage's inputs
# ==============================================================================

import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="sha256 of a stage's files and settings")
    parser.add_argument("stamp", type=Path)
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[])
    arguments = parser.parse_args()

    digest = hashlib.sha256()
    for name in sorted(set(arguments.files)):
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: input {name} does not exist")
        digest.update(name.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    for setting in arguments.settings:
        digest.update(b"setting\0" + setting.encode() + b"\0")
    text = digest.hexdigest() + "\n"

    # The stamp keeps its date while the hash holds, so that make redoes a
    # stage for new content and never for a new date alone
    stamp = arguments.stamp
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp.py: {stamp} changed")


if __name__ == "__main__":
    main()
