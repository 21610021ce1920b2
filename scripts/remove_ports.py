#!/usr/bin/env python3
# ----------------------------------------------------------------------
# remove_ports.py   Output ports turned into wires in a netlist
# ----------------------------------------------------------------------

import re
import sys


def remove_ports(text, top, ports):
    start = re.search(r"^module\s+" + re.escape(top) + r"\s*\(", text, re.M)
    if not start:
        raise ValueError(f"module {top} not found")
    header_end = text.index(");", start.end())
    header = text[start.end():header_end]
    names = [name.strip() for name in header.split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError("ports not in the header: " + " ".join(missing))
    kept = [name for name in names if name not in ports]
    body_end = text.index("endmodule", header_end)
    body = text[header_end + 2:body_end]
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = pattern.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            raise ValueError(f"no single output declaration of {port}")
    return (text[:start.end()] + ",\n    ".join(kept) + ");" + body + text[body_end:])


def main():
    if len(sys.argv) < 5:
        print("usage: remove_ports.py NETLIST OUT TOP PORT...", file=sys.stderr)
        return 2
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    try:
        text = remove_ports(text, top, ports)
    except ValueError as error:
        print(f"remove_ports.py: {error}", file=sys.stderr)
        return 1
    with open(target, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
