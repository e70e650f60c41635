#!/usr/bin/env python3
# Broken scan chain for the negative test

import argparse
import re
import sys
from pathlib import Path

from scan_shift import read_chain_list


# Find the text of one instance statement
def statement_span(text, name):
    for pattern in (re.escape("\\" + name) + r"\s", r"\s" + re.escape(name) + r"\s*\("):
        match = re.search(pattern, text)
        if match:
            return match.start(), text.index(";", match.start())
    raise ValueError(f"instance {name} not found")


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one scan flop bypassed")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=5)
    arguments = parser.parse_args()

    chain = read_chain_list(arguments.chains)[arguments.chain]
    position = chain["length"] // 2
    previous, target = chain["flops"][position - 1], chain["flops"][position]
    text = Path(arguments.netlist).read_text()

    # Re-tie the SI pin of the middle flop to the scan input of the flop
    # before it, so that the chain skips one flop
    start, end = statement_span(text, previous)
    source = re.search(r"\.SI\((.*?)\)", text[start:end], re.DOTALL)
    start, end = statement_span(text, target)
    old = re.search(r"\.SI\((.*?)\)", text[start:end], re.DOTALL)
    if not source or not old:
        sys.exit("break chain: SI pin not found")
    text = text[:start + old.start(1)] + source[1] + text[start + old.end(1):]
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text(text)
    print(f"break chain: chain {arguments.chain}, SI of {target} (position {position}) "
          f"re-tied from {old[1].strip()} to {source[1].strip()}, written to {arguments.output}")


if __name__ == "__main__":
    main()
