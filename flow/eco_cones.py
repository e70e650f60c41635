#!/usr/bin/env python3
# Input cones of a functional ECO

import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from cell_models import Expression, library_files, read_cells, read_text  # noqa: E402

VECTORS = 4096
ROUNDS = 4
MASK = (1 << VECTORS) - 1

# Vectors whose one-bit count or zero-bit count falls under this, in any
# round, are too rare to tell two functions apart
RARE = 24

# Bias of the bits of one vector, so that wide decodes see their all-zero
# and all-one inputs
BIASES = [0.5, 0.5, 0.5, 0.1, 0.9, 0.25, 0.75, 0.03, 0.97]

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", re.M)
CONSTANT = re.compile(r"^1'b([01])$")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_name(instance):
    return re.sub(r"\$_.*$", "", instance)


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


class Library:
    def __init__(self, lib_dir):
        cells = {}
        for path in library_files(Path(lib_dir)):
            cells.update(read_cells(read_text(path)))
        self.functions = {}
        self.outputs = {}
        self.sequential = set()
        for name, cell in cells.items():
            functions = {}
            outputs = []
            for pin, attributes in cell["pins"].items():
                if attributes.get("direction") == "output":
                    outputs.append(pin)
                    if "function" in attributes and cell["state"] is None:
                        code = bitwise(Expression(attributes["function"]).tree)
                        functions[pin] = eval(f"lambda v: {code}", {"MASK": MASK})
            self.outputs[name] = outputs
            self.functions[name] = functions
            if cell["state"] is not None or "clock_gating_integrated_cell" in cell["attributes"]:
                self.sequential.add(name)

    def is_flop(self, cell):
        return cell.startswith(("DFF", "SDF"))

    def output_pins(self, cell):
        # Macros are not in the cell library, and their outputs are named
        # by the caller
        return self.outputs.get(cell)


class Netlist:
    def __init__(self, path, library, macro_outputs):
        text = Path(path).read_text()
        self.library = library
        self.text = text
        self.spelling = {}
        self.text_names = {}
        self.ports = {}
        for direction, high, low, name in DECLARATION.findall(text):
            bits = [name] if high == "" else [f"{name}[{index}]" for index in range(int(low), int(high) + 1)]
            for bit in bits:
                self.ports[bit] = direction
        self.instances = {}
        for cell, name, body in INSTANCE.findall(text):
            if cell in ("module", "wire", "input", "output", "inout", "assign"):
                continue
            pins = {}
            for pin, net in CONNECTION.findall(body):
                net = net.strip()
                if not net:
                    continue
                if net.startswith("{"):
                    # Bus pins of macros come as a concatenation, MSB first
                    bits = [clean(bit) for bit in net.strip("{}").split(",")]
                    for bit in net.strip("{}").split(","):
                        self.spelling[clean(bit)] = bit.strip()
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                else:
                    pins[pin] = clean(net)
                    self.spelling[clean(net)] = net
            self.instances[clean(name)] = (cell, pins)
            self.text_names[clean(name)] = name
        self.aliases = {clean(left): clean(right) for left, right in ASSIGN.findall(text)}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.registers = {}
        self.register_of = {}
        self.gates = {}
        self.sources = {}
        for name, (cell, pins) in self.instances.items():
            outputs = library.output_pins(cell)
            if outputs is None:
                outputs = macro_outputs
            for pin, net in pins.items():
                if pin in outputs or pin.split("[")[0] in outputs:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            if library.is_flop(cell):
                self.registers[register_name(name)] = name
                self.register_of[name] = register_name(name)
            elif cell in library.sequential:
                self.gates[name] = cell
            if cell not in library.functions or cell in library.sequential or library.is_flop(cell):
                for pin, net in pins.items():
                    if pin in outputs or pin.split("[")[0] in outputs:
                        self.sources[net] = (name, pin)

    def net(self, name):
        return self.aliases.get(name, name)

    # Key of a free variable, the same in both netlists
    def source_key(self, net):
        name, pin = self.sources[net]
        cell = self.instances[name][0]
        if self.library.is_flop(cell):
            return self.register_of[name], pin
        return name, pin

    def data_pin(self, instance):
        pins = self.instances[instance][1]
        return self.net(pins["D"])


class Simulator:
    def __init__(self, netlist):
        self.netlist = netlist
        self.values = {}

    def run(self, variables):
        netlist = self.netlist
        self.values = {}
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.values[port] = variables(("port", port), None)
        for net in netlist.sources:
            key, pin = netlist.source_key(net)
            if pin == "QN":
                self.values[net] = MASK ^ variables(("register", key), "Q")
            else:
                self.values[net] = variables(("register", key), pin)

    def value(self, net):
        netlist = self.netlist
        net = netlist.net(net)
        constant = CONSTANT.match(net)
        if constant:
            return MASK if constant[1] == "1" else 0
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            constant = CONSTANT.match(current)
            if constant:
                self.values[current] = MASK if constant[1] == "1" else 0
                stack.pop()
                continue
            driver = netlist.drivers.get(current)
            if driver is None:
                sys.exit(f"eco cones: net {current} has no driver")
            name, pin = driver
            cell, pins = netlist.instances[name]
            inputs = {input_pin: netlist.net(input_net) for input_pin, input_net in pins.items()
                      if input_pin not in netlist.library.outputs.get(cell, [])}
            missing = [input_net for input_net in inputs.values() if input_net not in self.values
                       and not CONSTANT.match(input_net)]
            if missing:
                stack.extend(missing)
                continue
            values = {input_pin: self.value(input_net) for input_pin, input_net in inputs.items()}
            self.values[current] = netlist.library.functions[cell][pin](values)
            stack.pop()
        return self.values[net]

    def evaluate_all(self):
        for net in self.netlist.drivers:
            self.value(net)


class Variables:
    def __init__(self, seed, held, biases, values):
        self.random = random.Random(seed)
        self.held = held
        self.fixed_biases = biases
        self.values = values
        self.cache = {}
        self.biases = []
        self.modes = {}

    def new_round(self):
        self.cache = {}
        self.modes = {}
        self.groups = {}

    # Draw a bias for each vector of a group of registers
    # Registers of one module share the bias of a vector, and modules draw
    # theirs apart, so that one module can sit in its reset state while the
    # next one is busy.
    def group(self, name):
        if name not in self.groups:
            self.groups[name] = [self.random.choice(BIASES) for _ in range(VECTORS)]
        return self.groups[name]

    # Draw the vectors of one bus
    # Each vector takes the bus as random bits at its vector's bias or as a
    # small number, so that decodes of low addresses and counts are hit.
    def bus(self, name):
        if name not in self.modes:
            values = []
            for _ in range(VECTORS):
                if self.random.random() < 0.5:
                    values.append(None)
                elif name in self.values:
                    values.append(self.random.choice(self.values[name]))
                else:
                    values.append(self.random.getrandbits(self.random.randint(1, 6)))
            self.modes[name] = values
        return self.modes[name]

    def __call__(self, key, pin):
        kind, name = key
        if kind == "port" and name in self.held:
            return MASK if self.held[name] else 0
        full = (key, pin)
        if full not in self.cache:
            bit = re.search(r"\[(\d+)\]$", name)
            values = self.bus(name[:bit.start()]) if bit else None
            biases = self.group("port" if kind == "port" else name.rsplit(".", 1)[0])
            for pattern, probability in self.fixed_biases:
                if pattern.fullmatch(name):
                    biases = [probability] * VECTORS
                    values = None
                    break
            packed = 0
            for index, bias in enumerate(biases):
                small = values[index] if values else None
                if small is None:
                    flag = self.random.random() < bias
                else:
                    flag = (small >> int(bit[1])) & 1
                if flag:
                    packed |= 1 << index
            self.cache[full] = packed
        return self.cache[full]


def digest(previous, value):
    return hashlib.blake2b(previous + value.to_bytes(VECTORS // 8, "little"), digest_size=16).digest()


# Signature of a net, constants included
def signature_of(signatures, net):
    constant = CONSTANT.match(net)
    if constant:
        value = MASK if constant[1] == "1" else 0
        signature = b""
        for _ in range(ROUNDS):
            signature = digest(signature, value)
        return signature
    return signatures.get(net)


def minority(value):
    ones = bin(value).count("1")
    return min(ones, VECTORS - ones)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed netlist of the start layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--macro-outputs", default="rdata_out")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spares", default=r"spare_\d+_")
    parser.add_argument("--renames", help="lines 'register INSTANCE REGISTER' of registers held by spares")
    parser.add_argument("--changed", help="registers known to change, one a line, such as a proof's failing points")
    parser.add_argument("--exact", help="registers whose cones are copied down to registers and ports")
    parser.add_argument("--bias", action="append", default=[], help="REGEX=P: registers and inputs at 1 with P")
    parser.add_argument("--values", action="append", default=[], help="BUS=A,B,...: values a bus takes often")
    parser.add_argument("--netlist-out", help="the start netlist with the change, for a proof ahead of the layout")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    library = Library(arguments.lib_dir)
    macro_outputs = arguments.macro_outputs.split(",")
    print(f"eco cones: reading {arguments.old}")
    old = Netlist(arguments.old, library, macro_outputs)
    print(f"eco cones: reading {arguments.new}")
    new = Netlist(arguments.new, library, macro_outputs)

    # Name the spares that hold registers after those registers
    if arguments.renames:
        for line in Path(arguments.renames).read_text().splitlines():
            fields = line.split()
            if len(fields) == 3 and fields[0] == "register":
                instance, register = fields[1], fields[2]
                if register_name(instance) not in old.registers:
                    sys.exit(f"eco cones: {instance} is not a register of the start netlist")
                del old.registers[register_name(instance)]
                old.registers[register] = instance
                old.register_of[instance] = register
    print(f"eco cones: {len(old.instances)} cells and {len(old.registers)} registers before, "
          f"{len(new.instances)} cells and {len(new.registers)} registers after")

    # Pair the registers and clock gates by name
    added_registers = sorted(set(new.registers) - set(old.registers))
    dropped_registers = sorted(set(old.registers) - set(new.registers))
    print(f"eco cones: {len(added_registers)} registers added, {len(dropped_registers)} registers only before")
    for name in dropped_registers:
        if not re.match(arguments.spares, name):
            print(f"eco cones: register {name} is only in the start netlist")
    gate_names = sorted(set(new.gates) & set(old.gates))
    if set(new.gates) != set(old.gates):
        sys.exit("eco cones: the clock gates differ: "
                 + " ".join(sorted(set(new.gates) ^ set(old.gates))))

    # Simulate both netlists from the same register states
    held = {"scan_en": 0, "test_mode": 0}
    biases = []
    for item in arguments.bias:
        pattern, probability = item.rsplit("=", 1)
        biases.append((re.compile(pattern), float(probability)))
    values = {}
    for item in arguments.values:
        bus, numbers = item.split("=", 1)
        values[bus] = [int(number, 0) for number in numbers.split(",")]
    variables = Variables(arguments.seed, held, biases, values)
    old_sim = Simulator(old)
    new_sim = Simulator(new)
    old_signature = defaultdict(bytes)
    new_signature = defaultdict(bytes)
    rarest = defaultdict(lambda: VECTORS)
    for round_index in range(ROUNDS):
        variables.new_round()
        old_sim.run(variables)
        new_sim.run(variables)
        old_sim.evaluate_all()
        new_sim.evaluate_all()
        for net, value in old_sim.values.items():
            old_signature[net] = digest(old_signature[net], value)
        for net, value in new_sim.values.items():
            new_signature[net] = digest(new_signature[net], value)
            rarest[net] = min(rarest[net], minority(value))
        print(f"eco cones: round {round_index + 1} of {ROUNDS}, {len(old_sim.values)} and {len(new_sim.values)} nets")

    # Old nets by signature, the driver that is not a buffer first
    by_signature = defaultdict(list)
    for net, signature in old_signature.items():
        by_signature[signature].append(net)

    def rank(net):
        driver = old.drivers.get(net)
        if driver is None:
            return (0, net)
        cell = old.instances[driver[0]][0]
        buffered = cell.startswith(("BUF", "HB")) or driver[0].startswith(("hold", "rebuffer", "split"))
        return (1 if buffered else 0, len(net), net)

    def match(net):
        signature = new_signature.get(net)
        if signature is None or rarest[net] < RARE:
            return None
        found = by_signature.get(signature)
        if not found:
            return None
        return min(found, key=rank)

    # Find the changed registers
    changed = []
    for name in sorted(set(new.registers) & set(old.registers)):
        new_data = new.data_pin(new.registers[name])
        old_data = old.data_pin(old.registers[name])
        if signature_of(new_signature, new_data) != signature_of(old_signature, old_data):
            changed.append(name)
    for name in gate_names:
        for pin in ("ENA", "SE"):
            new_enable = new.net(new.instances[name][1][pin])
            old_enable = old.net(old.instances[name][1][pin])
            if signature_of(new_signature, new_enable) != signature_of(old_signature, old_enable):
                sys.exit(f"eco cones: pin {pin} of clock gate {name} changes, and clock cells are frozen")
    changed_outputs = [port for port, direction in new.ports.items() if direction == "output" and port in old.ports
                       and signature_of(new_signature, new.net(port)) != signature_of(old_signature, old.net(port))]
    if arguments.changed:
        for line in Path(arguments.changed).read_text().splitlines():
            name = register_name(clean(line.strip()))
            if not name or name.startswith("#"):
                continue
            if name not in old.registers or name not in new.registers:
                sys.exit(f"eco cones: changed register {name} is not in both netlists")
            if name not in changed:
                changed.append(name)
    changed.sort()
    exact = set()
    if arguments.exact:
        exact = {register_name(clean(line.strip())) for line in Path(arguments.exact).read_text().splitlines()
                 if line.strip() and not line.startswith("#")}
    print(f"eco cones: {len(changed)} registers change their next state")
    for name in changed:
        print(f"eco cones: register {name} changes")
    if changed_outputs:
        sys.exit("eco cones: outputs change, which the ECO does not handle: " + " ".join(changed_outputs))

    # Copy each cone from the new netlist down to nets that the start
    # netlist already has
    lines = []
    copied = {}
    new_nets = {}
    reused = {}
    counter = [0]

    copy_exactly = [False]

    # Take an input port through the buffer that the start layout gives it
    def port_buffer(port):
        for name, pin in old.loads.get(port, []):
            cell, pins = old.instances[name]
            outputs = library.outputs.get(cell, [])
            if cell.startswith("BUF") and len(outputs) == 1 and outputs[0] in pins:
                return old.net(pins[outputs[0]])
        return port

    def target(net):
        net = new.net(net)
        if CONSTANT.match(net):
            return net
        if net in new_nets:
            return new_nets[net]
        if net in reused and (not copy_exactly[0] or net in new.sources or net in new.ports):
            return reused[net]
        if net in new.ports and new.ports[net] == "input":
            reused[net] = port_buffer(net)
            return reused[net]
        if net in new.sources:
            key, pin = new.source_key(net)
            name = new.sources[net][0]
            register = register_name(name)
            if register in added_registers:
                counter[0] += 1
                new_nets[net] = f"{arguments.prefix}_net_{counter[0]}"
                lines.append(f"net {new_nets[net]}")
                return new_nets[net]
            # Registers and macros of the start netlist give their own pin
            start = old.registers.get(register) if new.library.is_flop(new.instances[name][0]) else name
            if start in old.instances and pin in old.instances[start][1]:
                reused[net] = old.net(old.instances[start][1][pin])
                return reused[net]
        found = None if copy_exactly[0] else match(net)
        if found is not None:
            reused[net] = found
            return found
        if net in new.sources:
            sys.exit(f"eco cones: {net} comes from {new.sources[net][0]}, which the start netlist lacks")
        return copy(net)

    # A copied cell drives a new net from each of its outputs, so a full
    # adder's sum and carry both come with it
    def copy(net):
        name, pin = new.drivers[net]
        if name not in copied:
            copied[name] = f"{arguments.prefix}_cell_{len(copied) + 1}"
            cell, pins = new.instances[name]
            output_pins = library.outputs.get(cell, [])
            outputs = [(output_pin, new.net(output_net)) for output_pin, output_net in sorted(pins.items())
                       if output_pin in output_pins]
            for output_pin, output_net in outputs:
                counter[0] += 1
                new_nets[output_net] = f"{arguments.prefix}_net_{counter[0]}"
                lines.append(f"net {new_nets[output_net]}")
            resolved = [(input_pin, target(input_net)) for input_pin, input_net in sorted(pins.items())
                        if input_pin not in output_pins]
            lines.append(f"cell {copied[name]} {cell} " + " ".join(f"{p}={n}" for p, n in resolved) + " "
                         + " ".join(f"{p}={new_nets[n]}" for p, n in outputs))
        return new_nets[net]

    for name in added_registers:
        instance = new.registers[name]
        cell, pins = new.instances[instance]
        output_pin = "QN" if "QN" in pins else "Q"
        output = target(pins[output_pin])
        data = target(pins["D"])
        lines.append(f"register {instance} {cell} D={data} {output_pin}={output}")
    for name in changed:
        instance = new.registers[name]
        copy_exactly[0] = name in exact
        data = target(new.data_pin(instance))
        copy_exactly[0] = False
        lines.append(f"rewire {old.registers[name]} D {data}")

    cells = sum(1 for line in lines if line.startswith("cell "))
    print(f"eco cones: {len(added_registers)} registers and {cells} cells to add, "
          f"{len(reused)} nets of the start netlist reused, {len(changed)} registers rewired")
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"eco cones: wrote {arguments.output}")
    if arguments.netlist_out:
        write_netlist(old, lines, arguments.netlist_out)
        print(f"eco cones: wrote {arguments.netlist_out}")


# Spell a name for Verilog
def spell(netlist, name):
    if name in netlist.spelling:
        return netlist.spelling[name]
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return f"\\{name} "


# Write the start netlist with the change
# New registers keep the new netlist's cell. Cells that lose their loads
# stay, which changes no function.
def write_netlist(old, lines, path):
    text = old.text
    declarations = []
    instances = []
    for line in lines:
        fields = line.split()
        if fields[0] == "net":
            declarations.append(f"  wire {spell(old, fields[1])};")
        elif fields[0] in ("cell", "register"):
            name, cell = fields[1], fields[2]
            connections = ", ".join(f".{pin}({spell(old, net)})" for pin, net in
                                    (item.split("=", 1) for item in fields[3:]))
            if fields[0] == "register":
                connections += ", .CLK(core_clk)"
            instances.append(f"  {cell} {spell(old, name)} ({connections});")
        elif fields[0] == "rewire":
            name, pin, net = fields[1], fields[2], fields[3]
            text_name = re.escape(old.text_names[name])
            pattern = re.compile(r"(" + text_name + r"\s*\((?:[^;]*?))\." + pin + r"\(\s*[^()]*?\s*\)", re.S)
            text, count = pattern.subn(lambda found: found[1] + f".{pin}({spell(old, net)})", text, count=1)
            if count != 1:
                sys.exit(f"eco cones: cannot rewire {name}")
    # Declare the new nets ahead of their first use
    header = re.search(r"\bmodule\s+\S+\s*\(.*?\);\n", text, re.S).end()
    text = text[:header] + "\n".join(declarations) + "\n" + text[header:]
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(instances) + "\n" + text[end:]
    Path(path).write_text(text)


if __name__ == "__main__":
    main()
