#!/usr/bin/env python3
"""Constraint files and variables of one sign-off mode, as Tcl."""

import sys
import tomllib


def tcl_word(text):
    return "{" + str(text) + "}"


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: mode_sdc.py CONFIG MODE [EXTRA_MODES]")
    config_path, mode_name = sys.argv[1:3]
    with open(config_path, "rb") as config_file:
        config = tomllib.load(config_file)
    modes = {mode["name"]: mode for mode in config.get("mode", [])}
    if not modes:
        sys.exit(f"mode_sdc: {config_path} has no mode")
    variables = dict(config["mode"][0].get("vars", {}))

    # Take a mode that is handed off but not signed off from the extra file, with the main mode's variables
    # beneath its own
    if mode_name not in modes and len(sys.argv) == 4:
        with open(sys.argv[3], "rb") as extra_file:
            extra = {mode["name"]: mode for mode in tomllib.load(extra_file).get("mode", [])}
        if mode_name in extra:
            modes[mode_name] = extra[mode_name]
    if mode_name not in modes:
        sys.exit(f"mode_sdc: {config_path} has no mode {mode_name} (modes: {', '.join(modes)})")
    mode = modes[mode_name]
    if mode_name in {entry["name"] for entry in config["mode"]}:
        variables = {}
    variables.update(mode.get("vars", {}))

    # Give each variable as Tcl and as environment, as the sign-off does
    for name, value in variables.items():
        print(f"set {name} {tcl_word(value)}")
        print(f"set ::env({name}) {tcl_word(value)}")
    print("set mode_sdc_files [list " + " ".join(tcl_word(path) for path in mode["sdc"]) + "]")


main()
