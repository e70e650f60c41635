#!/usr/bin/env python3
# Scan chains of a routed netlist

import argparse
import os
import re
import sys
import time
from pathlib import Path

HEADER = "# chain index clock scan_in scan_out length, then each flop from scan_in to scan_out"

# Cell classes by master name
# Every ASAP7 output pin is one of OUTPUTS, and rdata_out is the SRAM's.
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rdata_out"}
SCAN_FLOP = re.compile(r"SDF[HL]x")
BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"(INV|CKINV)")
LATCH = re.compile(r"D[HL]Lx")
CLOCK_GATE = re.compile(r"ICGx")
AND_GATE = re.compile(r"AND2x")
TIE = re.compile(r"TIE(HI|LO)x")

STATEMENT = re.compile(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.DOTALL)
DECLARATION = re.compile(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$", re.DOTALL)
PORT_BIT = re.compile(r"(scan_in|scan_out)\[(\d+)\]$")


class Fault(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# Read a chain list
# The tree stage of a level that orders its chains by leaf writes each chain
# line from a Tcl list, which braces the port names ({scan_in[0]}), so the
# braces are dropped.
def read_chain_list(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = [field.strip("{}") for field in line.split()]
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain" and len(fields) == 6:
            chains[int(fields[1])] = {"clock": fields[2], "scan_in": fields[3], "scan_out": fields[4],
                                      "length": int(fields[5]), "flops": []}
        elif fields[0] == "flop" and len(fields) == 4 and int(fields[1]) in chains:
            chain = chains[int(fields[1])]
            if int(fields[2]) != len(chain["flops"]):
                raise Fault(f"{path} line {number}: position {fields[2]} out of order")
            chain["flops"].append(fields[3])
        else:
            raise Fault(f"{path} line {number}: unread line: {line}")
    for index, chain in chains.items():
        if chain["length"] != len(chain["flops"]):
            raise Fault(f"{path}: chain {index} has length {chain['length']} and {len(chain['flops'])} flops")
    return chains


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        start = text.find(");", text.find("module "))
        end = text.rfind("endmodule")
        if start < 0 or end < 0:
            raise Fault(f"{path} holds no module")
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.ports = set()
        for statement in text[start + 2:end].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword == "wire":
                continue
            if keyword == "assign":
                raise Fault(f"{path}: assign statements are not read: {statement[:80]}")
            if keyword in ("input", "output", "inout"):
                self.declare(statement)
                continue
            match = STATEMENT.match(statement)
            if not match:
                raise Fault(f"{path}: unread statement: {statement[:80]}")
            master, name = match[1], plain(match[2])
            pins = {}
            for pin, value in CONNECTION.findall(match[3]):
                nets = [plain(net) for net in value.strip("{}").split(",") if net.strip()]
                nets = [net for net in nets if not re.match(r"\d+'[bh]", net)]
                pins[pin] = nets
                table = self.drivers if pin in OUTPUTS else self.loads
                for net in nets:
                    table.setdefault(net, []).append((name, pin))
            self.instances[name] = (master, pins)

    # Read a port declaration
    # An input port drives its net and an output port loads it, each under
    # the empty instance name.
    def declare(self, statement):
        match = DECLARATION.match(statement)
        if not match:
            raise Fault(f"unread declaration: {statement[:80]}")
        direction, high, low, names = match.groups()
        for name in (plain(name) for name in names.split(",")):
            if high is None:
                bits = [name]
            else:
                step = 1 if int(low) <= int(high) else -1
                bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
            for bit in bits:
                self.ports.add(bit)
                table = self.drivers if direction == "input" else self.loads
                table.setdefault(bit, []).append(("", bit))

    def master(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            raise Fault(f"net {net} has {len(drivers)} drivers")
        return drivers[0]

    # Walk back from a net through buffers and inverters to a port
    # The port is returned with the number of inversions on the way.
    def source_port(self, net):
        inversions = 0
        for _ in range(64):
            if net is None or len(self.drivers.get(net, [])) != 1:
                return "", 0
            name, pin = self.drivers[net][0]
            if not name:
                return pin, inversions
            master = self.master(name)
            if INVERTER.match(master):
                inversions += 1
            elif not BUFFER.match(master):
                return "", 0
            net = self.net(name, "A")
        return "", 0


# Follow a scan net to the stops that it reaches
# The search passes buffers, inverters, lockup latches and an AND with
# scan_en, and ignores every other load, so that the functional fan-out of
# a flop drops out. A stop is the SI pin of a scan flop or a scan_out port,
# each with the cells passed on the way to it.
def scan_stops(netlist, start):
    reached = {start: None}
    pending = [start]
    stops = []
    while pending:
        net = pending.pop()
        for name, pin in netlist.loads.get(net, ()):
            if not name:
                if PORT_BIT.match(pin) and pin.startswith("scan_out"):
                    stops.append((pin, net))
                continue
            master = netlist.master(name)
            following = None
            if SCAN_FLOP.match(master):
                if pin == "SI":
                    stops.append((name, net))
                continue
            if (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                following = netlist.net(name, "Y")
            elif LATCH.match(master) and pin == "D":
                following = netlist.net(name, "Q")
            elif AND_GATE.match(master) and pin in ("A", "B"):
                other = netlist.net(name, "B" if pin == "A" else "A")
                port, inversions = netlist.source_port(other)
                if port == "scan_en" and inversions % 2 == 0:
                    following = netlist.net(name, "Y")
            if following is not None and following not in reached:
                reached[following] = (name, net)
                pending.append(following)
    found = []
    for stop, net in stops:
        cells = []
        while reached[net] is not None:
            name, net = reached[net]
            cells.append(netlist.master(name))
        found.append((stop, cells))
    return found


# Trace a clock pin back to its port
# The walk passes clock buffers, inverters and clock gates from GCLK to CLK.
def clock_port(netlist, net, known):
    walked = []
    port = None
    for _ in range(64):
        if net in known:
            port = known[net]
            break
        walked.append(net)
        if net is None:
            raise Fault("an open clock pin on the way")
        name, pin = netlist.driver(net)
        if not name:
            port = pin
            break
        master = netlist.master(name)
        if BUFFER.match(master) or INVERTER.match(master):
            net = netlist.net(name, "A")
        elif CLOCK_GATE.match(master) and pin == "GCLK":
            net = netlist.net(name, "CLK")
        else:
            raise Fault(f"net {net} is driven by {name} ({master})")
    if port is None:
        raise Fault(f"no clock port within 64 cells of {walked[0]}")
    for net in walked:
        known[net] = port
    return port


def trace_chain(netlist, index, owners, clocks):
    where = f"scan_in[{index}]"
    net = where
    flops = []
    cells = []
    while True:
        stops = scan_stops(netlist, net)
        if not stops:
            raise Fault(f"ends nowhere after {where}: net {net} reaches no SI pin and no scan output")
        if len(stops) > 1:
            names = " and ".join(stop for stop, _ in stops[:4])
            raise Fault(f"forks after {where}: net {net} reaches {len(stops)} scan inputs ({names})")
        stop, passed = stops[0]
        cells += passed
        if stop in netlist.ports:
            break
        if stop in owners:
            owner, position = owners[stop]
            if owner == index:
                raise Fault(f"loops after {where} back to {stop}, position {position}")
            raise Fault(f"joins chain {owner} after {where} at {stop}, position {position}")
        owners[stop] = (index, len(flops))
        flops.append(stop)
        net = netlist.net(stop, "QN")
        where = stop
        if net is None:
            raise Fault(f"ends at {stop}, whose QN is open")

    # Name the clock of the chain
    ports = {}
    for flop in flops:
        try:
            port = clock_port(netlist, netlist.net(flop, "CLK"), clocks)
        except Fault as fault:
            raise Fault(f"clock of {flop} reaches no port: {fault}")
        ports.setdefault(port, []).append(flop)
    if len(ports) != 1:
        mixed = ", ".join(f"{port} ({len(members)} flops, first {members[0]})" for port, members in ports.items())
        raise Fault(f"mixes clocks: {mixed}" if ports else "holds no flop")
    return {"clock": next(iter(ports)), "scan_in": f"scan_in[{index}]", "scan_out": stop,
            "length": len(flops), "flops": flops,
            "buffers": sum(1 for master in cells if BUFFER.match(master)),
            "inverters": sum(1 for master in cells if INVERTER.match(master)),
            "latches": sum(1 for master in cells if LATCH.match(master))}


# Compare the traced chains with a chain list
def compare(traced, listed, path):
    faults = []
    for index in sorted(set(traced) | set(listed)):
        if index not in traced:
            faults.append((index, f"listed in {path}, not in the netlist"))
            continue
        if index not in listed:
            faults.append((index, f"in the netlist, not listed in {path}"))
            continue
        ours, theirs = traced[index], listed[index]
        for field in ("clock", "scan_in", "scan_out", "length"):
            if ours[field] != theirs[field]:
                faults.append((index, f"{field} is {ours[field]} in the netlist and {theirs[field]} in {path}"))
        for position, (flop, other) in enumerate(zip(ours["flops"], theirs["flops"])):
            if flop != other:
                faults.append((index, f"position {position} is {flop} in the netlist and {other} in {path}"))
                break
    return faults


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a routed netlist into a chain list")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--compare", help="chain list that the traced chains must equal")
    parser.add_argument("--output", help="chain list to write when every chain traces")
    arguments = parser.parse_args()
    started = time.time()

    # Read the netlist
    print(f"chain list: reading {arguments.netlist}")
    try:
        netlist = Netlist(arguments.netlist)
        listed = read_chain_list(arguments.compare) if arguments.compare else None
    except (Fault, OSError, ValueError) as fault:
        print(f"FAIL input: {fault}")
        return 1
    scan_flops = sorted(name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master))
    indices = sorted(int(PORT_BIT.match(port)[2]) for port in netlist.ports
                     if PORT_BIT.match(port) and port.startswith("scan_in"))
    print(f"chain list: {len(netlist.instances)} instances, {len(scan_flops)} scan flops, "
          f"{len(indices)} scan inputs, read in {time.time() - started:.1f} s")
    if not indices:
        print("FAIL input: the netlist has no scan_in port")
        return 1

    # Trace every chain from its scan input
    traced = {}
    owners = {}
    clocks = {}
    ends = {}
    faults = 0
    for index in indices:
        try:
            chain = trace_chain(netlist, index, owners, clocks)
            if chain["scan_out"] in ends:
                raise Fault(f"ends at {chain['scan_out']}, the end of chain {ends[chain['scan_out']]}")
        except Fault as fault:
            print(f"FAIL chain {index}: {fault}")
            faults += 1
            continue
        ends[chain["scan_out"]] = index
        traced[index] = chain
        print(f"chain list: chain {index} on {chain['clock']}, {chain['scan_in']} to {chain['scan_out']}, "
              f"{chain['length']} flops, {chain['buffers']} buffers, {chain['inverters']} inverters, "
              f"{chain['latches']} latches")

    # Check the scan flops off the chains
    # Each must have its SI on a tie cell, as a spare does.
    if not faults:
        tied = 0
        loose = []
        for flop in scan_flops:
            if flop in owners:
                continue
            net = netlist.net(flop, "SI")
            drivers = netlist.drivers.get(net, []) if net else []
            if len(drivers) == 1 and drivers[0][0] and TIE.match(netlist.master(drivers[0][0])):
                tied += 1
            else:
                source = ", ".join(f"{name or 'port'} {pin}" for name, pin in drivers) or "no driver"
                loose.append(f"FAIL flop {flop}: SI on net {net} is not reached from any scan input ({source})")
        for line in loose[:10]:
            print(line)
        if len(loose) > 10:
            print(f"FAIL flops: {len(loose) - 10} more scan flops whose SI is not reached")
        faults += len(loose)
        print(f"chain list: {len(owners)} scan flops on the chains, {tied} off them with a tied SI")

    # Compare with the flow's own list
    if not faults and listed is not None:
        differences = compare(traced, listed, arguments.compare)
        for index, text in differences:
            print(f"FAIL chain {index}: {text}")
        faults += len(differences)
        if not differences:
            print(f"chain list: equal to {arguments.compare}")

    if faults:
        print(f"chain list: {faults} {'fault' if faults == 1 else 'faults'}, nothing written")
        return 1

    # Write the traced list
    if arguments.output:
        lines = [HEADER]
        for index, chain in traced.items():
            lines.append(f"chain {index} {chain['clock']} {chain['scan_in']} {chain['scan_out']} {chain['length']}")
            lines += [f"flop {index} {position} {flop}" for position, flop in enumerate(chain["flops"])]
        output = Path(arguments.output)
        output.parent.mkdir(parents=True, exist_ok=True)
        partial = output.with_name(f"{output.name}.{os.getpid()}")
        partial.write_text("\n".join(lines) + "\n")
        partial.replace(output)
        print(f"chain list: wrote {output}")
    print(f"chain list: {len(traced)} chains, {len(owners)} flops, in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
