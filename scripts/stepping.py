#!/usr/bin/env python3
"""Design descriptions of stepping A1, which name the patched copies of the RTL, testbench and cases."""

import argparse
import json
import sys

PATCHED = "build/a1/src/"
COPIED = ("rtl/", "tb/", "tests/cases", "tests/unit/", "model/")

# The reset order run powers up from random initial values with the front end released first. The
# RTL's assertions are off in that run, because they judge the random state before reset acts.
PLUSARGS = {"+test=reset_order": "+test=reset_order +release=fe_first +verilator+rand+reset+2 +verilator+noassert"}


def patched_path(path):
    return PATCHED + path if path.startswith(COPIED) else path


def stepping_design(base_path):
    with open(base_path) as base_file:
        design = json.load(base_file)
    design["files"] = [patched_path(path) for path in design["files"]]
    design["inc"] = [patched_path(path) for path in design["inc"]]
    design["model"] = patched_path(design["model"])
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [patched_path(path) for path in bench[key]]
    bench["plusargs"] = [PLUSARGS.get(entry, entry) for entry in bench["plusargs"]]
    return json.dumps(design, indent=1) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="the grade's A0 design description")
    parser.add_argument("output")
    parser.add_argument("--check", action="store_true", help="fail if the output differs instead of writing it")
    args = parser.parse_args()

    text = stepping_design(args.base)
    if args.check:
        with open(args.output) as output_file:
            if output_file.read() != text:
                print(f"stepping: {args.output} differs from what {args.base} gives; run make steppings")
                return 1
        print(f"stepping: {args.output} matches {args.base}")
        return 0
    with open(args.output, "w") as output_file:
        output_file.write(text)
    print(f"stepping: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
