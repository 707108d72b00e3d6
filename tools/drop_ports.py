#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# drop_ports.py  Netlist copy without the given output ports
# ---------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", nargs="+", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    text = open(args.netlist).read()
    for port in args.ports:
        name = re.escape(port)
        declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{name}\s*;", re.M)
        if not declaration.search(text):
            sys.exit(f"drop_ports: no output {port}")

        # The port becomes an inner wire of the same width
        text = declaration.sub(lambda found: f"{found.group(1)}wire{found.group(2) or ''} {port};", text, count=1)
        header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
        names = [word.strip() for word in header.group(1).split(",")]
        kept = ",\n    ".join(word for word in names if word != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
