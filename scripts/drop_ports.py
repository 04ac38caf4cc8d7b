#!/usr/bin/env python3

import re
import sys


def main():
    ports = set(sys.argv[1:])
    if not ports:
        sys.exit("drop_ports.py: name at least one port")
    text = sys.stdin.read()
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("drop_ports.py: no module header found")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit("drop_ports.py: no such ports: " + " ".join(sorted(missing)))
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + "\n    " + kept + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit("drop_ports.py: no output declaration of " + port)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
