#!/usr/bin/env python3

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("cut_link.py: give the name of a scan flop and the constant for its SCD pin; the netlist comes on stdin")
    name, constant = sys.argv[1:]
    text = sys.stdin.read()
    pattern = re.compile(r"(sg13g2_sdf\w+\s+\\?" + re.escape(name) + r"(?:\$\S*)?\s+\([^;]*?\.SCD\()([^)]*)(\))", re.S)
    text, count = pattern.subn(lambda match: match.group(1) + constant + match.group(3), text)
    if count != 1:
        sys.exit(f"cut_link.py: {count} scan flops named {name}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
