#!/usr/bin/env python3
# Kit cell models from Liberty

import argparse
import gzip
import hashlib
import os
import re
import sys
from pathlib import Path

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
GROUPS = ["SEQ", "INVBUF", "SIMPLE", "AO", "OA"]

# Statements of a cell that the models need
STATEMENT = re.compile(
    r'^\s*(?:'
    r'cell\s*\(\s*"?(?P<cell>[\w]+)"?\s*\)'
    r'|pin\s*\(\s*"?(?P<pin>[\w]+)"?\s*\)'
    r'|(?P<kind>ff|latch)\s*\(\s*"?(?P<var1>\w+)"?\s*,\s*"?(?P<var2>\w+)"?\s*\)'
    r'|(?P<key>direction|function|state_function|clocked_on|next_state|clear|preset|'
    r'clear_preset_var1|clear_preset_var2|enable|data_in|clock_gating_integrated_cell|'
    r'clock_gate_enable_pin|clock_gate_test_pin|clock_gate_clock_pin)\s*:\s*(?P<value>[^;]*);'
    r')',
    re.MULTILINE)


def library_files(lib_dir):
    files = []
    for flavour in FLAVOURS.values():
        for group in GROUPS:
            found = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if not found:
                sys.exit(f"cell models: no {group} library of {flavour} in {lib_dir}")
            files.append(found[0])
    return files


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


# Collect the cells of one library
# Attributes go to the innermost open pin, ff or latch group of the cell, so
# that a group's own statements are not taken for a pin's.
def read_cells(text):
    cells = {}
    cell = None
    target = None
    for match in STATEMENT.finditer(text):
        if match["cell"]:
            cell = {"pins": {}, "state": None, "attributes": {}}
            cells[match["cell"]] = cell
            target = cell["attributes"]
        elif cell is None:
            continue
        elif match["pin"]:
            target = cell["pins"].setdefault(match["pin"], {})
        elif match["kind"]:
            cell["state"] = {"kind": match["kind"], "vars": (match["var1"], match["var2"])}
            target = cell["state"]
        else:
            value = match["value"].strip().strip('"').strip()
            key = match["key"]
            if key in ("clock_gating_integrated_cell",):
                cell["attributes"][key] = value
            else:
                target[key] = value
    return cells


# Parse a Liberty boolean function
class Expression:
    TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_]\w*)|(?P<const>[01])|(?P<op>[!'*&+|^()]))")

    def __init__(self, text):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match or match.end() == position:
                if text[position:].strip() == "":
                    break
                raise ValueError(f"cannot read function '{text}'")
            position = match.end()
            for kind in ("name", "const", "op"):
                if match[kind] is not None:
                    self.tokens.append((kind, match[kind]))
        self.index = 0
        self.tree = self.parse_or()
        if self.index != len(self.tokens):
            raise ValueError(f"cannot read function '{text}'")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def parse_or(self):
        node = self.parse_xor()
        while self.peek()[1] in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek()[1] == "^":
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    # A space between two factors also means AND
    def parse_and(self):
        node = self.parse_unary()
        while True:
            kind, value = self.peek()
            if value in ("*", "&"):
                self.take()
                node = ("and", node, self.parse_unary())
            elif kind in ("name", "const") or value in ("!", "("):
                node = ("and", node, self.parse_unary())
            else:
                return node

    def parse_unary(self):
        kind, value = self.take()
        if value == "!":
            node = ("not", self.parse_unary())
        elif value == "(":
            node = self.parse_or()
            if self.take()[1] != ")":
                raise ValueError("unbalanced parentheses")
        elif kind == "name":
            node = ("var", value)
        elif kind == "const":
            node = ("const", int(value))
        else:
            raise ValueError(f"unexpected '{value}'")
        while self.peek()[1] == "'":
            self.take()
            node = ("not", node)
        return node

    def variables(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "var":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.variables(child) for child in node[1:]))

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "var":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return 1 - self.evaluate(values, node[1])
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right


# Find the prime implicants of a set of minterms
def prime_implicants(minterms, width):
    terms = {(term, 0) for term in minterms}
    primes = set()
    while terms:
        merged = set()
        joined = set()
        for value, mask in terms:
            for bit in range(width):
                flag = 1 << bit
                if mask & flag or value & flag:
                    continue
                partner = (value | flag, mask)
                if partner in terms:
                    joined.add((value, mask | flag))
                    merged.add((value, mask))
                    merged.add(partner)
        primes |= terms - merged
        terms = joined
    return primes


class Library:
    def __init__(self):
        self.primitives = {}

    # Give a function of named inputs a table primitive
    # Every prime implicant of the function and of its complement is a row,
    # so an unknown input gives an unknown output only where the known
    # inputs leave the function open.
    def primitive(self, text, inputs):
        expression = Expression(text)
        missing = expression.variables() - set(inputs)
        if missing:
            raise ValueError(f"function '{text}' names {sorted(missing)}")
        width = len(inputs)
        ones = []
        zeros = []
        for term in range(1 << width):
            values = {name: (term >> (width - 1 - position)) & 1 for position, name in enumerate(inputs)}
            (ones if expression.evaluate(values) else zeros).append(term)
        if not zeros or not ones:
            return None, 1 if ones else 0
        rows = []
        for output, minterms in ((1, ones), (0, zeros)):
            for value, mask in sorted(prime_implicants(minterms, width)):
                pattern = ""
                for position in range(width):
                    flag = 1 << (width - 1 - position)
                    pattern += "?" if mask & flag else ("1" if value & flag else "0")
                rows.append(f"    {' '.join(pattern)} : {output};")
        body = "\n".join(rows)
        key = hashlib.sha1(f"{width}\n{body}".encode()).hexdigest()[:10]
        name = f"cell_function_{key}"
        if name not in self.primitives:
            ports = ", ".join(f"in{index}" for index in range(width))
            self.primitives[name] = (
                f"primitive {name} (out, {ports});\n"
                f"  output out;\n"
                f"  input {ports};\n"
                f"  table\n{body}\n  endtable\n"
                f"endprimitive\n")
        return name, None

    # Drive a wire from a function of wires
    def drive(self, lines, target, text, inputs, instance):
        named = Expression(text).variables()
        inputs = [name for name in inputs if name in named]
        name, constant = self.primitive(text, inputs)
        if name is None:
            lines.append(f"  assign {target} = 1'b{constant};")
        else:
            lines.append(f"  {name} {instance} ({target}, {', '.join(inputs)});")


def cell_model(library, name, cell):
    pins = cell["pins"]
    inputs = [pin for pin, data in pins.items() if data.get("direction") == "input"]
    outputs = [pin for pin, data in pins.items() if data.get("direction") == "output"]
    ports = [f"input wire {pin}" for pin in inputs] + [f"output wire {pin}" for pin in outputs]
    lines = [f"module {name} ("]
    lines.append(",\n".join(f"  {port}" for port in ports))
    lines.append(");")
    state = cell["state"]
    gate = cell["attributes"].get("clock_gating_integrated_cell")
    known = list(inputs)

    # Flip-flop state
    if state and state["kind"] == "ff":
        first, second = state["vars"]
        lines.append(f"  reg {first};")
        lines.append(f"  wire {second} = ~{first};")
        lines.append("  wire next_state;")
        library.drive(lines, "next_state", state["next_state"], inputs, "u_next")
        clocked = state["clocked_on"].replace(" ", "")
        match = re.fullmatch(r"(!?)(\w+)", clocked)
        if not match or match[2] not in inputs:
            raise ValueError(f"clock '{clocked}'")
        edge = "negedge" if match[1] else "posedge"
        clear = state.get("clear")
        preset = state.get("preset")
        if clear or preset:
            lines.append("  wire clear_active;")
            lines.append("  wire preset_active;")
            if clear:
                library.drive(lines, "clear_active", clear, inputs, "u_clear")
            else:
                lines.append("  assign clear_active = 1'b0;")
            if preset:
                library.drive(lines, "preset_active", preset, inputs, "u_preset")
            else:
                lines.append("  assign preset_active = 1'b0;")
            both = {"L": "1'b0", "H": "1'b1", "N": first, "X": "1'bx"}.get(
                state.get("clear_preset_var1", "X"), "1'bx")
            lines.append("  wire forced_value = (clear_active === 1'b1 && preset_active === 1'b1) ? "
                         f"{both} : (clear_active === 1'b1) ? 1'b0 : (preset_active === 1'b1) ? 1'b1 : 1'bx;")
            lines.append(f"  always @({edge} {match[2]}) begin")
            lines.append("    if (clear_active === 1'b0 && preset_active === 1'b0)")
            lines.append(f"      {first} <= next_state;")
            lines.append("    else")
            lines.append(f"      {first} <= forced_value;")
            lines.append("  end")
            lines.append("  always @(clear_active or preset_active) begin")
            lines.append("    if (clear_active !== 1'b0 || preset_active !== 1'b0)")
            lines.append(f"      {first} <= forced_value;")
            lines.append("  end")
        else:
            lines.append(f"  always @({edge} {match[2]}) {first} <= next_state;")
        known += [first, second]

    # Latch state, of a latch cell or a clock gate
    elif (state and state["kind"] == "latch") or gate:
        if gate:
            if not gate.startswith("latch_posedge"):
                raise ValueError(f"clock gate kind '{gate}'")
            clock = [pin for pin in inputs if pins[pin].get("clock_gate_clock_pin") == "true"]
            enable = [pin for pin in inputs if pins[pin].get("clock_gate_enable_pin") == "true"]
            test = [pin for pin in inputs if pins[pin].get("clock_gate_test_pin") == "true"]
            if len(clock) != 1 or len(enable) != 1:
                raise ValueError("clock gate pins")
            internal = [pin for pin, data in pins.items() if data.get("direction") == "internal"]
            first = internal[0] if internal else "IQ"
            second = None
            enable_text = f"!{clock[0]}"
            data_text = " + ".join(enable + test)
        else:
            first, second = state["vars"]
            enable_text = state["enable"]
            data_text = state["data_in"]
        lines.append(f"  reg {first};")
        if second:
            lines.append(f"  wire {second} = ~{first};")
        lines.append("  wire latch_open;")
        lines.append("  wire latch_data;")
        library.drive(lines, "latch_open", enable_text, inputs, "u_open")
        library.drive(lines, "latch_data", data_text, inputs, "u_data")
        lines.append("  always @* begin")
        lines.append("    if (latch_open === 1'b1)")
        lines.append(f"      {first} = latch_data;")
        lines.append(f"    else if (latch_open !== 1'b0 && {first} !== latch_data)")
        lines.append(f"      {first} = 1'bx;")
        lines.append("  end")
        known += [first] + ([second] if second else [])

    # Outputs
    for pin in outputs:
        text = pins[pin].get("function") or pins[pin].get("state_function")
        if text is None:
            raise ValueError(f"output {pin} has no function")
        library.drive(lines, pin, text, known, f"u_{pin.lower()}")
    lines.append("endmodule\n")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of the kit's cells from Liberty")
    parser.add_argument("output", type=Path)
    parser.add_argument("--lib-dir", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM")
    arguments = parser.parse_args()

    library = Library()
    modules = {}
    skipped = []
    for path in library_files(arguments.lib_dir):
        print(f"cell models: reading {path.name}")
        for name, cell in read_cells(read_text(path)).items():
            if name in modules:
                continue
            try:
                modules[name] = cell_model(library, name, cell)
            except (ValueError, KeyError) as error:
                skipped.append(f"{name} ({error})")

    # Write the models
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write("// ASAP7 cell models, written from the kit's Liberty\n\n")
        handle.write("`timescale 1ns/1ps\n\n")
        for text in library.primitives.values():
            handle.write(text + "\n")
        for text in modules.values():
            handle.write(text + "\n")
    print(f"cell models: {len(modules)} cells and {len(library.primitives)} primitives in {arguments.output}")
    for item in skipped:
        print(f"cell models: no model for {item}")
    if not modules:
        sys.exit(1)


if __name__ == "__main__":
    main()
