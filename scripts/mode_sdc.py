#!/usr/bin/env python3
"""Constraint files and variables of one sign-off mode, as Tcl."""

import sys
import tomllib


def tcl_word(text):
    return "{" + str(text) + "}"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: mode_sdc.py CONFIG MODE")
    config_path, mode_name = sys.argv[1:]
    with open(config_path, "rb") as config_file:
        config = tomllib.load(config_file)

    modes = {mode["name"]: mode for mode in config.get("mode", [])}
    if mode_name not in modes:
        sys.exit(f"mode_sdc: {config_path} has no mode {mode_name} (modes: {', '.join(modes)})")
    mode = modes[mode_name]

    # Give each variable as Tcl and as environment, as the sign-off does
    for name, value in mode.get("vars", {}).items():
        print(f"set {name} {tcl_word(value)}")
        print(f"set ::env({name}) {tcl_word(value)}")
    print("set mode_sdc_files [list " + " ".join(tcl_word(path) for path in mode["sdc"]) + "]")


main()
