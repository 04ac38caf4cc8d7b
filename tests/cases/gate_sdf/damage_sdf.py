#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="a copy of a delay file made bad")
    parser.add_argument("--scale", type=float, help="every cell and wire delay times this")
    parser.add_argument("--drop", type=int, help="the last cells of the file left out")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    text = pathlib.Path(args.source).read_text()

    # timing-check limits stay as they are
    if args.scale:
        delay = re.compile(r"\(DELAY.*?\n  \)\n", re.S)
        number = re.compile(r"(?<![\w.])(\d+\.\d+)")

        def scaled(match):
            return number.sub(lambda value: f"{float(value.group(1)) * args.scale:.3f}", match.group(0))
        text, count = delay.subn(scaled, text)
        if count == 0:
            sys.exit("no DELAY section in the file")

    if args.drop:
        starts = [match.start() for match in re.finditer(r"^ \(CELL\n", text, re.M)]
        if len(starts) <= args.drop:
            sys.exit("fewer cells in the file than to leave out")
        text = text[:starts[-args.drop]] + ")\n"
    pathlib.Path(args.target).write_text(text)


if __name__ == "__main__":
    main()
