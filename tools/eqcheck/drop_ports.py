#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drop_ports.py    Turn top-level output ports into wires
# ----------------------------------------------------------------------
"""Copy a netlist with some outputs of its top module made internal.

The checker compares ports one to one, and the reference has no scan
outputs, so the copy that it reads must lose them too. The logic that
drives them stays in place.
"""

import argparse
import re
import sys


def drop_ports(text, top, ports):
    header = re.compile(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"drop_ports: module {top} not found")

    names = [name.strip() for name in match.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: {top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    head = text[:match.start(1)] + ", ".join(kept) + text[match.end(1):]

    body_start = match.start(1) + len(", ".join(kept))
    body_end = head.find("endmodule", body_start)
    body = head[body_start:body_end]
    for port in ports:
        declaration = re.compile(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(lambda found: "wire" + (found.group(1) or "") + " " + port + ";", body)
        if count != 1:
            sys.exit(f"drop_ports: no single output declaration of {port} in {top}")
    return head[:body_start] + body + head[body_end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    with open(args.copy, "w") as target:
        target.write(drop_ports(text, args.top, args.port))


if __name__ == "__main__":
    main()
