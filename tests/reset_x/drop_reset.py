#!/usr/bin/env python3
# RTL copy with one reset taken out

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy an RTL file without the reset assignment of one flop")
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--signal", default="out_valid")
    arguments = parser.parse_args()

    # Remove the one assignment of the reset value, so that the flop holds
    # whatever it had while the reset is asserted
    lines = Path(arguments.source).read_text().splitlines(keepends=True)
    pattern = re.compile(rf"^\s*{re.escape(arguments.signal)}\s*<=\s*1'b0\s*;\s*$")
    matches = [index for index, line in enumerate(lines) if pattern.match(line)]
    if len(matches) != 1:
        sys.exit(f"drop reset: {len(matches)} reset assignments of {arguments.signal} in {arguments.source}, 1 wanted")
    inside = any(re.search(r"if\s*\(\s*rst\s*\)", line) for line in lines[max(0, matches[0] - 16):matches[0]])
    if not inside:
        sys.exit(f"drop reset: the assignment of {arguments.signal} is not in a reset branch")
    del lines[matches[0]]
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text("".join(lines))
    print(f"drop reset: {arguments.output} has no reset of {arguments.signal} (line {matches[0] + 1} removed)")


if __name__ == "__main__":
    main()
