#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into wires, for the equivalence job."""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: strip_ports.py NETLIST COPY PORT...")
    source, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()
    for port in ports:
        header = re.compile(r"(module\s+\w+\s*\()([^;]*?)(\);)", re.S)
        match = header.search(text)
        names = [name.strip() for name in match.group(2).split(",")]
        if port not in names:
            sys.exit(f"strip_ports: {port} is no port of the top")
        kept = ",\n    ".join(name for name in names if name != port)
        text = text[:match.start(2)] + kept + text[match.end(2):]
        text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)};", rf"\1wire\2 {port};", text, flags=re.M)
        if count != 1:
            sys.exit(f"strip_ports: no single declaration of {port}")
        print(f"strip_ports: {port} is a wire in {copy}")
    open(copy, "w").write(text)


if __name__ == "__main__":
    main()
