#!/usr/bin/env python3
# Register names for the proof of rev C1

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser(description="Name the spare flops of a netlist after the registers they hold")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Read the spare flops and their registers
    pairs = []
    for line in Path(arguments.changes).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "register":
            if len(fields) != 3:
                sys.exit(f"name spares: cannot read '{line}'")
            pairs.append((fields[1], fields[2]))
    if not pairs:
        sys.exit(f"name spares: {arguments.changes} lists no register")

    # Find each register's name in the synthesized netlist
    synthesized = {}
    for name in INSTANCE.findall(Path(arguments.synth).read_text()):
        name = name.lstrip("\\")
        synthesized.setdefault(re.sub(r"\$_.*$", "", name), []).append(name)

    # Rename the spares in a copy of the netlist
    text = Path(arguments.netlist).read_text()
    for spare, register in pairs:
        names = synthesized.get(register, [])
        if len(names) != 1:
            sys.exit(f"name spares: {register} names {len(names)} flops in {arguments.synth}")
        text, count = re.subn(rf"(?<=\s){re.escape(spare)}(?=\s*\()", lambda match: f"\\{names[0]} ", text)
        if count != 1:
            sys.exit(f"name spares: {spare} is instantiated {count} times in {arguments.netlist}")
        print(f"name spares: {spare} is {names[0]}")
    Path(arguments.output).write_text(text)


if __name__ == "__main__":
    main()
