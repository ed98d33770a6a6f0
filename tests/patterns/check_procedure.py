#!/usr/bin/env python3
"""Test procedure against the mode constraints"""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from stil import Stil, StilError  # noqa: E402

CASE = re.compile(r"^set_case_analysis\s+(\S+)\s+\[get_ports\s+(?:\{([^}]*)\}|(\S+?))\]\s*$")
VALUES = {"0": 0, "1": 1, "zero": 0, "one": 1}


def read_cases(path):
    """Return the case value of each port in an SDC, failing on a case line that cannot be read"""
    cases = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line.startswith("set_case_analysis"):
            continue
        match = CASE.match(line)
        if not match or match.group(1) not in VALUES:
            raise ValueError(f"{path} line {number}: cannot read '{line}'")
        for port in (match.group(2) or match.group(3)).split():
            if port in cases and cases[port] != VALUES[match.group(1)]:
                raise ValueError(f"{path}: {port} has two case values")
            cases[port] = VALUES[match.group(1)]
    return cases


def procedure_levels(stil):
    """Return test_mode in test_setup and every procedure, and scan_en in each capture, vector by vector"""
    test_mode = []
    scan_en = []
    names = ["test_setup", *stil.procedures]
    captures = [f"capture_{clock}" for clock in stil.members("clocks")]
    for name in captures:
        if name not in stil.procedures:
            raise StilError(f"no procedure {name}")
    for name in names:
        vectors = stil.run(name)
        if not vectors:
            raise StilError(f"{name} applies no vector")
        for number, vector in enumerate(vectors, 1):
            test_mode.append((f"{name} vector {number}", stil.level(vector, "test_mode")))
            if name in captures:
                scan_en.append((f"{name} vector {number}", stil.level(vector, "scan_en")))
    return test_mode, scan_en


def main():
    parser = argparse.ArgumentParser(description="Check test_mode and scan_en of a STIL procedure against the "
                                                 "case values of the capture and at-speed constraints")
    parser.add_argument("stil")
    parser.add_argument("capture_sdc")
    parser.add_argument("atspeed_sdc")
    args = parser.parse_args()

    # Read the three files
    try:
        for path in (args.stil, args.capture_sdc, args.atspeed_sdc):
            if not pathlib.Path(path).is_file():
                raise ValueError(f"no file at {path}")
        test_mode, scan_en = procedure_levels(Stil(pathlib.Path(args.stil).read_text()))
        capture = read_cases(args.capture_sdc)
        atspeed = read_cases(args.atspeed_sdc)
    except (ValueError, StilError) as error:
        print(f"check_procedure: {error}")
        print("PROCEDURE CHECK FAIL")
        sys.exit(1)

    # Compare
    faults = []
    for where, level in test_mode:
        if level != 1:
            faults.append(f"test_mode is {level} in {where}, the specification holds it at 1 in test")
    for where, level in scan_en:
        if level != 0:
            faults.append(f"scan_en is {level} in {where}, a capture needs 0")
    expected = [(args.capture_sdc, capture, "test_mode", 1), (args.capture_sdc, capture, "scan_en", None),
                (args.atspeed_sdc, atspeed, "test_mode", 1), (args.atspeed_sdc, atspeed, "scan_en", 0)]
    for path, cases, port, value in expected:
        found = cases.get(port)
        if found != value:
            wanted = "no case value" if value is None else f"case value {value}"
            faults.append(f"{path}: {port} has {'no case value' if found is None else f'case value {found}'}, "
                          f"expected {wanted}")
    print(f"check_procedure: {args.stil}: test_mode in {len(test_mode)} vectors of test_setup and the procedures, "
          f"scan_en in {len(scan_en)} capture vectors")
    print(f"check_procedure: {args.capture_sdc}: test_mode {capture.get('test_mode', 'free')}, "
          f"scan_en {capture.get('scan_en', 'free')}")
    print(f"check_procedure: {args.atspeed_sdc}: test_mode {atspeed.get('test_mode', 'free')}, "
          f"scan_en {atspeed.get('scan_en', 'free')}")
    for fault in faults:
        print(f"check_procedure: {fault}")
    if faults:
        print("PROCEDURE CHECK FAIL")
        sys.exit(1)
    print("PROCEDURE CHECK PASS")


if __name__ == "__main__":
    main()
