#!/usr/bin/env python3
"""Content stamp of a build stage."""

import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", type=pathlib.Path, help="stamp file, rewritten only when the inputs change")
    parser.add_argument("--text", action="append", default=[], help="settings that count as inputs")
    parser.add_argument("inputs", nargs="*", type=pathlib.Path)
    args = parser.parse_intermixed_args()

    digest = hashlib.sha256()
    for text in args.text:
        digest.update(b"text\0" + text.encode() + b"\0")
    for path in args.inputs:
        if not path.is_file():
            sys.exit(f"stamp: input {path} is missing")
        digest.update(b"file\0" + str(path).encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    value = digest.hexdigest() + "\n"

    name = args.stamp.name
    if args.stamp.is_file() and args.stamp.read_text() == value:
        print(f"stamp: {name} inputs unchanged")
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(value)
    print(f"stamp: {name} inputs changed")


if __name__ == "__main__":
    main()
