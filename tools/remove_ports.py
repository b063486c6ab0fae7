"""Copy of a flat netlist with some output ports turned into internal wires."""
import argparse
import re
import sys


def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"remove_ports: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"remove_ports: {top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    head = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):header.end()]
    body = text[header.end():]

    # Declarations become wires, so the drivers and readers inside stay as they are
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\g<2>" + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port}")
    return head + body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    text = remove_ports(text, args.top, args.port)
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
