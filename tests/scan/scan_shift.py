#!/usr/bin/env python3
# Scan shift check

import argparse
import random
import subprocess
import sys
import time
from pathlib import Path

from netlist import Netlist, pin_directions

CHAINS = 16
INVERTERS = ("INV", "CKINV")
BUFFERS = ("BUF", "HB")


def read_chain_list(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] == "#":
            continue
        if fields[0] == "chain" and len(fields) == 6:
            chains[int(fields[1])] = {"clock": fields[2], "length": int(fields[5]), "flops": []}
        elif fields[0] == "flop" and len(fields) == 4 and int(fields[1]) in chains:
            chains[int(fields[1])]["flops"].append(fields[3])
        else:
            raise ValueError(f"unread line in {path}: {line}")
    return chains


# Walk a chain back from its scan output
# Each step passes a buffer, an inverter or a scan flop from its output to
# its SI pin. The walk ends at the chain's scan input, and anything else on
# the way is a fault.
def trace_chain(netlist, index):
    net = f"scan_out[{index}]"
    flops = []
    buffers = 0
    inverters = 0
    inversions = 0
    for _ in range(100000):
        if net == f"scan_in[{index}]":
            return {"flops": flops[::-1], "buffers": buffers, "inverters": inverters,
                    "parity": inversions % 2, "problem": ""}
        if net not in netlist.drivers:
            break
        name, pin = netlist.drivers[net]
        master = netlist.master(name)
        if "SI" in netlist.instances[name][1]:
            flops.append(name)
            inversions += pin == "QN"
            net = netlist.net(name, "SI")
        elif master.startswith(INVERTERS):
            inverters += 1
            inversions += 1
            net = netlist.net(name, "A")
        elif master.startswith(BUFFERS):
            buffers += 1
            net = netlist.net(name, "A")
        elif name.startswith("scan_out_gate_") and master.startswith("AND2"):
            net = netlist.net(name, "A")
        else:
            return {"flops": flops[::-1], "parity": None,
                    "problem": f"net {net} is driven by {name} ({master})"}
        if net is None:
            return {"flops": flops[::-1], "parity": None, "problem": f"{name} has an open input"}
    return {"flops": flops[::-1], "parity": None,
            "problem": f"net {net} has no driver" if net else "the walk does not end"}


# Make the two patterns of a chain
# The flush pattern alternates after a marker of four ones and four zeros,
# so that it lines up with its echo at one latency and polarity only. The
# second pattern is random and differs from chain to chain.
def flush_pattern(length):
    return [1, 1, 1, 1, 0, 0, 0, 0] + [cycle % 2 for cycle in range(length - 8)]


def random_pattern(index, length):
    generator = random.Random(7919 * (index + 1))
    return [generator.getrandbits(1) for _ in range(length)]


def give_up(message):
    print(f"scan shift: {message}")
    print("0 passed, 1 failed")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("simulator", nargs=argparse.REMAINDER,
                        help="simulator command after --, to which files and plusargs are added")
    arguments = parser.parse_args()
    simulator = arguments.simulator[1:] if arguments.simulator[:1] == ["--"] else arguments.simulator
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Read the inputs
    for path in [arguments.netlist, arguments.chains, arguments.bench] + arguments.models:
        if not Path(path).is_file():
            return give_up(f"{path} is missing")
    if not simulator:
        return give_up("no simulator command")
    try:
        chains = read_chain_list(arguments.chains)
        netlist = Netlist(arguments.netlist, pin_directions(arguments.models))
    except ValueError as error:
        return give_up(str(error))
    print(f"scan shift: {len(chains)} chains listed in {arguments.chains}")
    print(f"scan shift: {len(netlist.instances)} instances in {arguments.netlist}")
    if netlist.unknown:
        return give_up(f"cells without a model: {' '.join(sorted(netlist.unknown))}")
    count = len(chains)
    if sorted(chains) != list(range(CHAINS)):
        return give_up(f"chains {sorted(chains)} listed, the bench drives 0 to {CHAINS - 1}")

    # Trace every chain in the netlist
    traces = {}
    for index in range(count):
        trace = trace_chain(netlist, index)
        listed = chains[index]
        flops = trace["flops"]
        if not trace["problem"] and len(flops) != listed["length"]:
            trace["problem"] = f"{len(flops)} flops traced, {listed['length']} listed"
        elif not trace["problem"] and flops != listed["flops"]:
            trace["problem"] = "the traced flops differ from the listed ones"
        traces[index] = trace
        if trace["parity"] is None:
            print(f"scan shift: chain {index} not traced: {trace['problem']}")
        else:
            print(f"scan shift: chain {index} traced, {len(flops)} flops, {trace['buffers']} buffers, "
                  f"{trace['inverters']} inverters, {'inverting' if trace['parity'] else 'non-inverting'}"
                  + (f"; {trace['problem']}" if trace["problem"] else ""))

    # Write the stimulus
    longest = max(chain["length"] for chain in chains.values())
    first_length = longest + 32
    second_length = longest + 32
    cycles = first_length + second_length + longest + 8
    streams = {}
    for index in range(count):
        stream = flush_pattern(first_length) + random_pattern(index, second_length)
        streams[index] = stream + [0] * (cycles - len(stream))
    stimulus = work / "stimulus.mem"
    with open(stimulus, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[index][cycle]) for index in reversed(range(count))) + "\n")

    # Simulate the shift
    log = work / "simulation.log"
    command = simulator + arguments.models + [arguments.netlist, arguments.bench,
                                              f"+stimulus={stimulus}", f"+cycles={cycles}"]
    print(f"scan shift: simulating {cycles} shift cycles, log in {log}")
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    observed = {}
    for line in log.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "out" and len(fields[2]) == 16:
            observed[int(fields[1])] = fields[2]
    if status != 0 or len(observed) != cycles:
        print(log.read_text()[-2000:])
        return give_up(f"the simulation ended with status {status} after {len(observed)} of {cycles} cycles")
    print(f"scan shift: simulated in {time.time() - started:.1f} s")

    # Judge each chain
    passed = 0
    failed = 0
    for index in range(count):
        length = chains[index]["length"]
        parity, problem = traces[index]["parity"], traces[index]["problem"]
        expected_parity = parity if parity is not None else length % 2
        output = [observed[cycle][CHAINS - 1 - index] for cycle in range(cycles)]
        stream = streams[index]

        # Measure latency and polarity from the flush
        found = []
        for latency in range(1, first_length + 1):
            for polarity in (0, 1):
                if all(output[cycle + latency - 1] == str(stream[cycle] ^ polarity)
                       for cycle in range(first_length)):
                    found.append((latency, polarity))
        if len(found) == 1:
            latency, polarity = found[0]
            flush = f"flush latency {latency}, {'inverted' if polarity else 'not inverted'}"
            flush_ok = latency == length and polarity == expected_parity
        else:
            flush = "flush echo not found" if not found else f"flush echo at {len(found)} latencies"
            flush_ok = False

        # Check the second pattern at the listed length and the traced polarity
        errors = 0
        unknown = 0
        for cycle in range(first_length, first_length + second_length):
            seen = output[cycle + length - 1]
            if seen not in "01":
                unknown += 1
            elif int(seen) != stream[cycle] ^ expected_parity:
                errors += 1
        pattern = f"pattern {second_length - errors - unknown} of {second_length} bits right"
        if unknown:
            pattern += f", {unknown} unknown"
        pattern_ok = errors == 0 and unknown == 0

        ok = not problem and flush_ok and pattern_ok
        detail = f"{length} flops, {'inverting' if expected_parity else 'non-inverting'}; {flush}; {pattern}"
        if problem:
            detail += f"; trace: {problem}"
        print(f"{'PASS' if ok else 'FAIL'} chain {index}: {detail}")
        passed += ok
        failed += not ok

    print(f"scan shift: {time.time() - started:.1f} s in all")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
