#!/usr/bin/env python3
# SLVT share check

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 32.0
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
SPARE = "spare_"


# Count the instances of a DEF by master, spares apart
def def_masters(path):
    masters = Counter()
    spares = Counter()
    inside = False
    declared = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                declared = int(line.split()[1])
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                _, name, master = line.split()[:3]
                (spares if name.startswith(SPARE) else masters)[master] += 1
    if declared is None or sum(masters.values()) + sum(spares.values()) != declared:
        raise ValueError(f"{path}: COMPONENTS section unread or incomplete")
    return masters, spares


# Count the instances of a flat netlist by master, spares apart
def netlist_masters(path):
    masters = Counter()
    spares = Counter()
    text = Path(path).read_text()
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match and match[1] not in ("module", "input", "output", "inout", "wire", "assign"):
            (spares if match[2].lstrip("\\").startswith(SPARE) else masters)[match[1]] += 1
    if not masters:
        raise ValueError(f"{path}: no instance read")
    return masters, spares


def share(masters):
    flavours = Counter()
    physical = Counter()
    macros = 0
    for master, count in masters.items():
        match = FLAVOUR.search(master)
        if not match:
            macros += count
        elif master.startswith(PHYSICAL):
            physical[match[1]] += count
        else:
            flavours[match[1]] += count
    return flavours, physical, macros


def listing(flavours):
    return ", ".join(f"{flavour} {flavours[flavour]}" for flavour in ("L", "SL", "R", "SRAM") if flavours[flavour])


def main():
    parser = argparse.ArgumentParser(description="Count threshold flavours and hold SLVT to its share")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--netlist")
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT)
    arguments = parser.parse_args()

    # A negative test may tighten the limit, never loosen it
    if arguments.limit_pct > LIMIT_PCT or arguments.limit_pct < 0:
        print(f"slvt share: a limit of {arguments.limit_pct}% is not within 0 to {LIMIT_PCT}%")
        print("0 passed, 1 failed")
        return 1
    sources = [("layout", arguments.def_file, def_masters), ("netlist", arguments.netlist, netlist_masters)]
    sources = [source for source in sources if source[1]]
    if not sources:
        print("slvt share: give a DEF, a netlist or both")
        print("0 passed, 1 failed")
        return 1

    passed = 0
    failed = 0
    for label, path, reader in sources:
        print(f"slvt share: counting the instances of {path}")
        try:
            masters, spare_masters = reader(path)
            flavours, physical, macros = share(masters)
            spares = share(spare_masters)[0]
        except (OSError, ValueError) as error:
            print(f"FAIL {label}: {error}")
            failed += 1
            continue
        cells = sum(flavours.values())
        if cells == 0:
            print(f"FAIL {label}: no standard cell found")
            failed += 1
            continue
        slvt = flavours["SL"]
        percent = 100.0 * slvt / cells
        spare_count = sum(spare_masters.values())
        total = cells + spare_count + sum(physical.values()) + macros
        every = 100.0 * (slvt + spares["SL"] + physical["SL"]) / total
        print(f"slvt share: {label}: {cells} logic cells ({listing(flavours)}), {sum(physical.values())} fillers and taps, {macros} macros")
        if spare_count:
            print(f"slvt share: {label}: {spare_count} spare cells ({listing(spares)}), left out of the share")
        else:
            print(f"slvt share: {label}: no spare cells")
        ok = percent <= arguments.limit_pct
        print(f"{'PASS' if ok else 'FAIL'} {label}: SLVT {slvt} of {cells} logic cells, {percent:.2f}%, "
              f"limit {arguments.limit_pct:g}% ({every:.2f}% of all {total} instances, fillers included)")
        passed += ok
        failed += not ok

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
