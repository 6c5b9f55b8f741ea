#!/usr/bin/env python3
# ===========================================================================
# stamp.py : content stamps that decide whether a stage runs again
# ===========================================================================

import argparse
import hashlib
import pathlib
import sys


def digest(values, files):
    total = hashlib.sha256()
    for value in values:
        total.update(b"value\0" + value.encode() + b"\0")
    for name in files:
        path = pathlib.Path(name)
        total.update(b"file\0" + name.encode() + b"\0")
        if path.is_file():
            total.update(hashlib.sha256(path.read_bytes()).digest())
        else:
            total.update(b"missing")
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Compare or write the content stamp of a stage.")
    parser.add_argument("action", choices=["check", "write"])
    parser.add_argument("stamp")
    parser.add_argument("--value", action="append", default=[], help="a setting, NAME=VALUE")
    parser.add_argument("--output", action="append", default=[], help="a result that must exist")
    parser.add_argument("files", nargs="*")
    options = parser.parse_intermixed_args()

    stamp = pathlib.Path(options.stamp)
    wanted = digest(sorted(options.value), options.files)
    if options.action == "write":
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(wanted + "\n")
        return 0
    missing = [name for name in options.output if not pathlib.Path(name).is_file()]
    if stamp.is_file() and stamp.read_text().strip() == wanted and not missing:
        print(f"{stamp}: inputs unchanged")
        return 0
    return 1


if __name__ == "__main__":
    sys.exit(main())
