#!/usr/bin/env python3
"""Copy a gate netlist for the equivalence check, turning the named output ports of the top into wires."""
import argparse
import re
import sys


def drop_port(text, top, port):
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if header is None:
        sys.exit(f"module {top} not found")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"{port} is not a port of {top}")
    ports.remove(port)

    end = text.find("endmodule", header.end())
    body = text[header.end():end]
    declaration = re.compile(r"\boutput\s+(?:wire\s+)?(\[[^\]]*\]\s*)?%s\s*;" % re.escape(port))
    body, count = declaration.subn(lambda match: "wire " + (match.group(1) or "") + port + ";", body)
    if count != 1:
        sys.exit(f"no single output declaration of {port}")

    return text[:header.start(1)] + ", ".join(ports) + ");" + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove", action="append", default=[])
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    text = open(args.source).read()
    for port in args.remove:
        text = drop_port(text, args.top, port)
    open(args.target, "w").write(text)


if __name__ == "__main__":
    main()
