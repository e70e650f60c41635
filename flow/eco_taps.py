#!/usr/bin/env python3
# Tap nets of the rev C1 change

import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from cell_models import Expression, library_files, read_cells, read_text  # noqa: E402

VECTORS = 4096
ROUNDS = 4
MASK = (1 << VECTORS) - 1

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", re.M)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# Turn a Liberty function into bitwise Python
def bitwise(node):
    kind = node[0]
    if kind == "var":
        return f"v[{node[1]!r}]"
    if kind == "const":
        return "MASK" if node[1] else "0"
    if kind == "not":
        return f"(MASK ^ {bitwise(node[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({bitwise(node[1])} {operator} {bitwise(node[2])})"


def read_library(lib_dir):
    cells = {}
    for path in library_files(Path(lib_dir)):
        cells.update(read_cells(read_text(path)))
    functions = {}
    for name, cell in cells.items():
        outputs = {}
        for pin, attributes in cell["pins"].items():
            if attributes.get("direction") == "output" and "function" in attributes and cell["state"] is None:
                code = bitwise(Expression(attributes["function"]).tree)
                outputs[pin] = eval(f"lambda v: {code}", {"MASK": MASK})
        functions[name] = (outputs, cell["state"] is not None or "clock_gating_integrated_cell" in cell["attributes"])
    return functions


# Read the netlist
def read_netlist(path):
    text = Path(path).read_text()
    ports = {}
    for direction, high, low, name in DECLARATION.findall(text):
        bits = [name] if high == "" else [f"{name}[{index}]" for index in range(int(low), int(high) + 1)]
        for bit in bits:
            ports[bit] = direction
    instances = []
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "wire", "input", "output", "inout", "assign"):
            continue
        pins = {pin: clean(net) for pin, net in CONNECTION.findall(body) if net.strip()}
        instances.append((cell, clean(name), pins))
    aliases = {clean(left): clean(right) for left, right in ASSIGN.findall(text)}
    return ports, instances, aliases


def register_name(instance):
    return re.sub(r"\$_.*$", "", instance)


class Netlist:
    def __init__(self, netlist, lib_dir, seed):
        self.ports, instances, self.aliases = read_netlist(netlist)
        functions = read_library(lib_dir)
        self.random = random.Random(seed)
        self.drivers = {}
        self.loads = {}
        self.state = {}
        self.registers = {}
        self.sources = {}
        for cell, name, pins in instances:
            outputs, sequential = functions.get(cell, ({}, True))
            inputs = {pin: net for pin, net in pins.items() if pin not in outputs and pin not in ("QN", "Q", "GCLK")}
            for pin, net in pins.items():
                if pin in outputs:
                    self.drivers[net] = (outputs[pin], inputs)
                elif pin in inputs:
                    self.loads.setdefault(net, []).append((name, pin))
            if sequential or not outputs:
                # Outputs of flops, clock gates and macros are free variables
                for pin, net in pins.items():
                    if pin in ("QN", "Q") and cell.startswith(("SDF", "DFF")):
                        self.registers[register_name(name)] = (net, pin)
                    elif pin not in outputs:
                        continue
                self.sources[name] = (cell, pins)
        self.values = {}

    def free(self, net):
        return self.random.getrandbits(VECTORS)

    # Set each register's state and each input's value
    def assign_state(self, held, fields, bias):
        self.values = {}
        for name, probability in bias.items():
            self.state[name] = pack([self.random.random() < probability for _ in range(VECTORS)])
        for name, value in held.items():
            self.values[name] = MASK if value else 0
        for name, (net, pin) in self.registers.items():
            if name not in self.state:
                self.state[name] = self.free(net)
        for base, (width, generate) in fields.items():
            samples = [generate(self.random) for _ in range(VECTORS)]
            for bit in range(width):
                packed = 0
                for index, sample in enumerate(samples):
                    packed |= ((sample >> bit) & 1) << index
                self.state[f"{base}[{bit}]"] = packed
        for name, (net, pin) in self.registers.items():
            self.values[net] = self.state[name] if pin == "Q" else MASK ^ self.state[name]

    def value(self, net):
        net = self.aliases.get(net, net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                # Primary inputs and macro outputs are free
                self.values[current] = self.free(current)
                stack.pop()
                continue
            function, inputs = driver
            missing = [input_net for input_net in inputs.values() if input_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = function({pin: self.values[input_net] for pin, input_net in inputs.items()})
            stack.pop()
        return self.values[net]

    def evaluate_all(self):
        for net in self.drivers:
            self.value(net)


# Per-vector integers of a register field
def field(netlist, base, width, signed=False):
    bits = [netlist.state[f"{base}[{index}]"] for index in range(width)]
    values = []
    for vector in range(VECTORS):
        number = 0
        for index in range(width):
            number |= ((bits[index] >> vector) & 1) << index
        if signed and number >> (width - 1):
            number -= 1 << width
        values.append(number)
    return values


def pack(flags):
    packed = 0
    for index, flag in enumerate(flags):
        if flag:
            packed |= 1 << index
    return packed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--package", default=str(Path(__file__).resolve().parent.parent / "rtl" / "seille_eq_pkg.sv"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    taps = re.search(r"localparam\s+int\s+LINEAR_TAPS\s*=\s*(\d+)\s*;", Path(arguments.package).read_text())
    if not taps:
        sys.exit(f"eco taps: no LINEAR_TAPS in {arguments.package}")
    linear_taps = int(taps[1])
    print(f"eco taps: reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist, arguments.lib_dir, arguments.seed)
    print(f"eco taps: {len(netlist.drivers)} driven nets, {len(netlist.registers)} registers")

    # Draw sums around the clamp threshold
    def near_threshold(generator):
        magnitude = generator.randint(8, 26)
        return generator.randint(-(1 << magnitude), (1 << magnitude) - 1) & ((1 << 27) - 1)

    # Draw register offsets that hit ID and STATUS often
    def offset(generator):
        word = generator.choice([0, 3, generator.randint(0, 63)])
        kernel = generator.random() < 0.25
        return word | (int(kernel) << 10) | (generator.getrandbits(4) << 6)

    merge = "u_datapath.u_merge_tree"
    fields = {f"{merge}.{name}": (27, near_threshold)
              for name in ("linear_group_re", "linear_group_im", "nonlinear_group_re", "nonlinear_group_im")}
    fields["u_host.u_bridge_core.address"] = (11, offset)
    held = {"scan_en": 0, "test_mode": 0}

    # Keep the bridge out of reset in most vectors
    bridge = "u_host.u_bridge_core.u_reset"
    bias = {f"{bridge}.{name}": 0.1 for name in ("event_pending", "local_event", "local_ack", "u_ack_sync.stage[1]",
                                                 "u_event_sync.stage[1]", "release_delay[0]", "release_delay[1]")}
    bias["u_core_reset.align_n[1]"] = 0.8
    missing = [name for name in [f"{base}[0]" for base in fields] + [f"{merge}.group_valid"] + list(bias)
               if name not in netlist.registers]
    if missing:
        sys.exit(f"eco taps: registers not found: {' '.join(missing)}")
    # Draw one round of register states and compute the terms
    def draw_round():
        netlist.state = {}
        netlist.assign_state(held, fields, bias)
        netlist.evaluate_all()

        # Reference functions of the taps
        def bit(name):
            return netlist.state[name]

        def clamp(part, low=True, high=True):
            linear = field(netlist, f"{merge}.linear_group_{part}", 27, True)
            nonlinear = field(netlist, f"{merge}.nonlinear_group_{part}", 27, True)
            return pack([(low and (a + b + 4) >> 3 < -8192) or (high and (a + b + 4) >> 3 > 8191)
                         for a, b in zip(linear, nonlinear)])

        core = "u_host.u_bridge_core"
        address = field(netlist, f"{core}.address", 11)
        word = [value & 63 for value in address]
        kernel = bit(f"{core}.address[10]")
        rst = MASK ^ bit("u_core_reset.align_n[1]")
        bridge_rst = rst
        for name in ("event_pending", "local_event", "local_ack", "u_ack_sync.stage[1]", "u_event_sync.stage[1]",
                     "release_delay[0]", "release_delay[1]"):
            bridge_rst |= bit(f"{bridge}.{name}")
        start = bit(f"{core}.starting") & (MASK ^ bridge_rst)
        register_write = start & bit(f"{core}.write") & (MASK ^ kernel)
        select_status = pack([value == 3 for value in word])
        select_id = pack([value == 0 for value in word])

        # Read data of the registers before the kernel select
        control = "u_host.u_control"
        id_value = (0x5E1E << 16) | (0x01 << 8) | linear_taps

        def read_bit(position):
            flags = []
            states = {}
            for vector, value in enumerate(word):
                if value == 0:
                    flag = (id_value >> position) & 1
                elif value == 1:
                    sources = {0: f"{control}.ctrl_freeze"} | {4 + k: f"{control}.ctrl_profile[{k}]" for k in range(4)}
                    flag = position in sources and (bit(sources[position]) >> vector) & 1
                elif value == 2:
                    sources = {k: f"{control}.mu_linear[{k}]" for k in range(4)}
                    sources |= {8 + k: f"{control}.mu_nonlinear[{k}]" for k in range(4)}
                    flag = position in sources and (bit(sources[position]) >> vector) & 1
                elif value == 3:
                    flag = 0 if position > 1 else None
                elif value == 4:
                    flag = (bit(f"{control}.symbols[{position}]") >> vector) & 1
                elif value >> 4 == 1:
                    entry = value & 15
                    if position < 3:
                        flag = (bit(f"{control}.profile_table[{7 * entry + position}]") >> vector) & 1
                    elif 8 <= position < 12:
                        flag = (bit(f"{control}.profile_table[{7 * entry + position - 5}]") >> vector) & 1
                    else:
                        flag = 0
                else:
                    flag = 0
                flags.append(bool(flag))
            return pack(flags)

        targets = {
            "group_valid": bit(f"{merge}.group_valid"),
            "clamp_i": clamp("re"),
            "clamp_q": clamp("im"),
            "clamp_i_high": clamp("re", low=False),
            "clamp_i_low": clamp("re", high=False),
            "clamp_q_high": clamp("im", low=False),
            "clamp_q_low": clamp("im", high=False),
            "rst": rst,
            "kernel": kernel,
            "select_status": select_status,
            "select_id": select_id,
            "register_write": register_write,
            "status_write": register_write & select_status,
            "wdata2": bit(f"{core}.wdata[2]"),
            "read_status_2": read_bit(2),
            "read_id_8": read_bit(8),
            "read_id_9": read_bit(9),
        }
        for name in ("read_status_2", "read_id_8", "read_id_9"):
            targets[f"{name}_not_kernel"] = targets[name] & (MASK ^ kernel)
        targets["clamp_any"] = targets["clamp_i"] | targets["clamp_q"]
        targets["clip_set"] = targets["group_valid"] & targets["clamp_any"]

        return targets

    # Match the nets by value, round by round
    # Each round draws new states, and a net stays a tap only while it
    # matches in every round.
    register_outputs = {net for net, _ in netlist.registers.values()}
    matches = None
    for round_index in range(ROUNDS):
        targets = draw_round()
        by_value = {}
        for net, value in netlist.values.items():
            if net in netlist.drivers or net in netlist.ports or net in register_outputs:
                by_value.setdefault(value, []).append(net)
        found_round = {}
        for name, value in targets.items():
            ones = bin(value).count("1")
            if ones == 0 or ones == VECTORS:
                sys.exit(f"eco taps: {name} is constant over the vectors of round {round_index}, so nothing can be matched")
            found_round[name] = {(net, "+") for net in by_value.get(value, [])} | {(net, "-") for net in by_value.get(MASK ^ value, [])}
        if matches is None:
            matches = found_round
        else:
            matches = {name: matches[name] & found_round[name] for name in matches}
        print(f"eco taps: round {round_index + 1} of {ROUNDS}, " + ", ".join(f"{name} {len(nets)}" for name, nets in matches.items()))
    lines = []
    for name, found in matches.items():
        for net, polarity in sorted(found):
            lines.append(f"{name} {polarity} {net} {len(netlist.loads.get(net, []))}")
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"eco taps: wrote {arguments.output}")


if __name__ == "__main__":
    main()
