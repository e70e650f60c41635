#!/usr/bin/env python3
# Seille-EQ workload power breakdown

import json
import os
import re
import sys
from collections import defaultdict, deque

figure_names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns",
                "workload_energy_nj"]
clock_ports = ["core_clk", "hclk"]
sram_cell = "fakeregfile_64x64"
sram_ports = [("read", "ren_in", "rclk"), ("write", "wen_in", "wclk")]
tolerance = 0.001

# Names that the flow gives the cells it adds
# Hold repair names its buffers hold<N>, the pads of the routed-layout
# repair eco_<mode>_hold_<N>. Port buffering, scan and the other repairs
# name theirs by step, and synthesis leaves its logic unnamed at the top.
hold_buffer = re.compile(r"^(hold\d+|eco_\w+_hold_\d+)$")
port_buffer = re.compile(r"^(input\d+|output\d+|scan_out_\w+)$")
repair_buffer = re.compile(r"^(rebuffer|load_slew|split|wire|max_length|revb_repeater_)\d+$")
top_logic = re.compile(r"^(_\d+_|remap\d+)$")
flop_cell = re.compile(r"^(S?DFF|SDFH|DFFASR|DHL|DLL)")
spare_cell = re.compile(r"^spare_\d+_\w+$")


def fail(message):
    print(f"power breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(f"power breakdown: {message}", file=sys.stderr, flush=True)


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


# Read pin directions from the LEF views that the sign-off read
def read_directions(export_script):
    match = re.search(r"set ::so::lefs \[list (.*)\]", open(need(export_script)).read())
    if not match:
        fail(f"{export_script} names no LEF files")
    directions = {}
    for lef in re.findall(r'"([^"]+)"', match.group(1)):
        macro = pin = None
        for line in open(need(lef)):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and macro and pin:
                directions[macro, pin] = words[1]
    return directions


# Read cells and connections from the DEF
def read_layout(def_file, directions):
    cells, driver, inputs, port_net = {}, {}, defaultdict(list), {}
    loads = defaultdict(list)
    section, listed, net, pending = None, None, None, ""
    for number, line in enumerate(open(need(def_file)), 1):
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]):
            section, listed = words[0], (listed if words[0] == "NETS" else int(words[1]))
            continue
        if words[:1] == ["END"]:
            section = None
            continue
        if section == "COMPONENTS" and words[:1] == ["-"]:
            cells[words[1].replace("\\", "")] = words[2]
        elif section == "NETS":
            if words[:1] == ["-"]:
                net, pending = words[1].replace("\\", ""), " ".join(words[2:])
            elif net is not None:
                pending += " " + line
            else:
                continue
            head = re.split(r"[+;]", pending)[0]
            if len(head) == len(pending):
                continue
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                inst = inst.replace("\\", "")
                if inst == "PIN":
                    port_net[pin] = net
                    continue
                if inst not in cells or (cells[inst], pin) not in directions:
                    fail(f"{def_file} line {number}: pin {inst} {pin} of net {net} has no view")
                if directions[cells[inst], pin] == "OUTPUT":
                    driver[net] = (inst, pin)
                else:
                    inputs[inst].append(net)
                    loads[net].append((inst, pin))
            net = None
    if listed is None or len(cells) != listed:
        fail(f"{def_file}: {len(cells)} components read, {listed} listed")
    outputs = defaultdict(list)
    for net, (inst, pin) in driver.items():
        outputs[inst].append(net)
    return {"cells": cells, "driver": driver, "inputs": inputs, "outputs": outputs, "loads": loads,
            "port_net": port_net}


# Trace the clock trees from the clock ports
def trace_clocks(layout):
    cells, buffers, gates, leaves = layout["cells"], {}, {}, {}
    for port in clock_ports:
        if port not in layout["port_net"]:
            fail(f"no net on the clock port {port}")
        stack = [(layout["port_net"][port], None)]
        while stack:
            net, gate = stack.pop()
            for inst, pin in layout["loads"][net]:
                cell = cells[inst]
                if cell.startswith("ICG") and pin == "CLK":
                    gates[inst] = {"clock": port, "flops": 0}
                    stack += [(out, inst) for out in layout["outputs"][inst]]
                elif re.match(r"(BUF|INV|HB)", cell):
                    buffers[inst] = port
                    stack += [(out, gate) for out in layout["outputs"][inst]]
                else:
                    leaves[inst] = (port, gate, pin)
                    if gate and flop_cell.match(cell):
                        gates[gate]["flops"] += 1
        others = sorted({cells[inst] for inst, leaf in leaves.items() if leaf[0] == port
                         and not flop_cell.match(cells[inst]) and cells[inst] != sram_cell})
        progress(f"{port}: {sum(clock == port for clock in buffers.values())} buffers and inverters, "
                 f"{sum(gate['clock'] == port for gate in gates.values())} gates, "
                 f"{sum(leaf[0] == port for leaf in leaves.values())} cells clocked"
                 + (f", among them {', '.join(others)}" if others else ""))
    return buffers, gates, leaves


# Group an instance by the first two levels of its hierarchy
def unit_of(name):
    path = name.split(".")[:-1]
    return ".".join(re.sub(r"\[\d+\]", "[*]", level) for level in path[:2]) or None


# Assign unnamed top-level logic to the unit of the nearest register it feeds
def assign_units(layout, clock_cells):
    units = {name: unit_of(name) for name in layout["cells"]}
    queue = deque(name for name, unit in units.items() if unit)
    while queue:
        name = queue.popleft()
        for net in layout["inputs"][name]:
            source = layout["driver"].get(net, (None,))[0]
            if source and not units[source] and source not in clock_cells:
                units[source] = units[name]
                queue.append(source)
    return units


# Read each clock pin's energy per edge from the SRAM's Liberty view
def read_sram_energy(flow_home):
    path = need(os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM", f"{sram_cell}.lib"))
    text = open(path).read()
    if 'voltage_unit : "1V"' not in text or not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text):
        fail(f"{path}: energy unit is not 1 pF x 1 V")
    energy = {}
    for _, _, clock in sram_ports:
        start = re.search(r"pin\s*\(\s*%s\s*\)\s*\{" % clock, text)
        if not start:
            fail(f"{path}: no pin {clock}")
        depth, end = 1, start.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        block = text[start.end():end]
        edges = [re.search(r"%s_power\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"" % edge, block)
                 for edge in ("rise", "fall")]
        if not all(edges):
            fail(f"{path}: pin {clock} has no rise and fall energy")
        energy[clock] = [max(float(value) for value in edge.group(1).split(",")) for edge in edges]
    return path, energy


# Read one sign-off folder
def read_run(folder):
    report = json.load(open(need(os.path.join(folder, "report.json"))))
    power_check = report.get("checks", {}).get("power")
    if not power_check:
        fail(f"{folder}/report.json has no power check")
    figures = report.get("figures", {})
    missing = [name for name in figure_names if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{folder}/report.json lacks {', '.join(missing)}")

    instances = {}
    table = need(os.path.join(folder, "power", "instances.tsv"))
    with open(table) as handle:
        if handle.readline().rstrip("\n").split("\t") != ["instance", "cell", "internal_w", "switching_w",
                                                          "leakage_w", "total_w"]:
            fail(f"{table}: unexpected header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not line.endswith("\n"):
                    raise ValueError
                instances[fields[0]] = [fields[1]] + [float(value) * 1e3 for value in fields[2:]]
            except ValueError:
                fail(f"{table} line {number}: cannot read '{line.strip()[:80]}'")

    activity = {}
    script = need(os.path.join(folder, "activity", "activity.tcl"))
    complete = False
    for number, line in enumerate(open(script), 1):
        if line.startswith("set "):
            match = re.match(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$', line.strip())
            if not match:
                fail(f"{script} line {number}: cannot read '{line.strip()[:80]}'")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        complete = complete or line.startswith("foreach")
    if not complete:
        fail(f"{script} ends before its annotation loop")

    # Find the window from the activity run's command line
    command = open(need(os.path.join(folder, "activity", "run.log.cmd"))).read()
    bounds = [re.search(r"\+so_%s_ns=(\S+)" % side, command) for side in ("from", "to")]
    if all(bounds):
        window = f"{float(bounds[0].group(1)):g} to {float(bounds[1].group(1)):g}"
    elif any(bounds):
        fail(f"{folder}/activity/run.log.cmd sets only one end of the window")
    else:
        window = f"0 to {figures['workload_ns']:g} (whole run)"
    return {"figures": figures, "status": power_check.get("status"), "instances": instances,
            "activity": activity, "window": window}


def rate(run, pin):
    if pin not in run["activity"]:
        fail(f"no activity for {pin}")
    return run["activity"][pin]


def table(title, header, rows):
    print(f"{title}\n{'-' * len(title)}\n")
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(text[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in text[1:]]
    print("\n".join(lines + [rule, ""]))


def mw(value):
    return f"{value:.3f}"


def share(value):
    return f"{100 * value:.1f}"


def main(arguments):
    if not arguments or any("=" not in argument for argument in arguments):
        fail("usage: power_breakdown.py LABEL=SIGNOFF_FOLDER[,DEF] ...")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    lib_path, energy = read_sram_energy(os.environ["FLOW_HOME"])

    # Read the runs and their layouts
    runs, layouts = [], {}
    for argument in arguments:
        label, _, paths = argument.partition("=")
        folder, _, def_file = paths.partition(",")
        def_file = def_file or os.path.join(folder, "layout", "final.def")
        progress(f"reading {folder}")
        run = read_run(folder)
        if def_file not in layouts:
            progress(f"reading {def_file}")
            layout = read_layout(def_file, read_directions(os.path.join(folder, "layout", "export.tcl")))
            buffers, gates, leaves = trace_clocks(layout)
            layout.update(buffers=buffers, gates=gates, leaves=leaves,
                          units=assign_units(layout, set(buffers) | set(gates)))
            layouts[def_file] = layout
        run.update(label=label, layout=layouts[def_file])
        missing = len(set(layouts[def_file]["cells"]) - set(run["instances"]))
        extra = len(set(run["instances"]) - set(layouts[def_file]["cells"]))
        if missing or extra:
            fail(f"{folder}/power/instances.tsv lacks {missing} instances of {def_file} and has {extra} others")
        runs.append(run)

    # Sort every instance into its class
    for run in runs:
        layout, instances, figures = run["layout"], run["instances"], run["figures"]
        srams = sorted(name for name, cell in layout["cells"].items() if cell == sram_cell)
        classes = defaultdict(lambda: [0, 0.0])
        for name, (cell, _, _, _, total) in instances.items():
            leaf = layout["leaves"].get(name)
            if cell == sram_cell:
                kind = "SRAM macros, Liberty view"
            elif spare_cell.match(name):
                kind = "spare cells"
            elif name in layout["buffers"]:
                kind = "clock buffers and inverters"
            elif name in layout["gates"]:
                kind = "clock gates"
            elif flop_cell.match(cell):
                kind = "flops on no clock tree" if not leaf else \
                    "flops on gated leaves" if leaf[1] else "flops on ungated leaves"
            elif hold_buffer.match(name):
                kind = "hold buffers"
            else:
                kind = "the rest"
            classes[kind][0] += 1
            classes[kind][1] += total
        clock_pins = sum(rate(run, f"{sram}.{clock}")[0] * sum(energy[clock]) / 2 * 1e-9
                         for sram in srams for _, _, clock in sram_ports)
        constant = figures["macro_power_mw"] - classes["SRAM macros, Liberty view"][1]
        run.update(srams=srams, classes=classes, clock_pins=clock_pins, constant=constant,
                   tsv_total=sum(entry[4] for entry in instances.values()))
        run["class_sum"] = sum(entry[1] for entry in classes.values()) + constant
        difference = run["class_sum"] - figures["power_mw"]
        run["difference"] = difference
        progress(f"{run['label']}: classes add up to {run['class_sum']:.3f} mW, power_mw {figures['power_mw']:.3f}")
        if abs(difference) > tolerance * figures["power_mw"]:
            fail(f"{run['label']}: the classes add up to {run['class_sum']:.3f} mW, "
                 f"{difference:+.3f} mW from power_mw {figures['power_mw']:.3f}")

    title = "Workload power breakdown"
    print(f"{title}\n{'=' * len(title)}\n")
    print("Generated by scripts/power_breakdown.py from the sign-off power checks of: "
          + "; ".join(run["label"] for run in runs) + ".\n")
    labels = [run["label"] for run in runs]

    # Print the parts
    parts = [("window (ns)", lambda run: run["window"]),
             ("workload_ns", lambda run: f"{run['figures']['workload_ns']:.1f}")]
    parts += [(name, lambda run, name=name: mw(run["figures"][name])) for name in figure_names[1:4]]
    parts += [("sum of the three (instances.tsv)", lambda run: mw(run["tsv_total"])),
              ("SRAM figure of the limits", lambda run: mw(run["figures"]["power_mw"] - run["tsv_total"]))]
    parts += [(name, lambda run, name=name: mw(run["figures"][name])) for name in figure_names[4:8]]
    parts += [("power_mw", lambda run: mw(run["figures"]["power_mw"])),
              ("workload_energy_nj", lambda run: f"{run['figures']['workload_energy_nj']:.1f}"),
              ("power check", lambda run: run["status"])]
    table("Parts", ["figure"] + labels, [[name] + [value(run) for run in runs] for name, value in parts])

    # Print the units
    rows = defaultdict(lambda: [0] + [0.0, 0.0] * len(runs))
    for column, run in enumerate(runs):
        layout = run["layout"]
        for name, (cell, _, _, _, total) in run["instances"].items():
            unit = layout["units"][name]
            logic = bool(top_logic.match(name))
            if name in layout["buffers"]:
                row = "top level: clock tree"
            elif port_buffer.match(name):
                row = "top level: port buffers"
            elif hold_buffer.match(name):
                row = "top level: hold buffers"
            elif spare_cell.match(name):
                row = "top level: spare cells"
            elif repair_buffer.match(name):
                row = "top level: repair buffers"
            elif unit and (logic or "." in name):
                row = f"``{unit}``"
            else:
                row = "top level: logic feeding no unit register" if logic else "top level: other"
            rows[row][0] += column == 0
            rows[row][1 + 2 * column] += total
            rows[row][2 + 2 * column] += total if logic else 0.0
    order = sorted(rows, key=lambda row: (row.startswith("top"), -rows[row][1]))
    header = ["unit", f"cells, {labels[0]}"] + [text for label in labels for text in (f"{label} mW", "logic by fan-out")]
    body = [[row, rows[row][0]] + [mw(value) for value in rows[row][1:]] for row in order]
    body.append(["total of instances.tsv", sum(row[0] for row in rows.values())] +
                [mw(value) for run in runs for value in (run["tsv_total"], sum(rows[row][2 + 2 * runs.index(run)]
                                                                               for row in rows))])
    table("Power by unit", header, body)
    print("Synthesis leaves most logic unnamed at the top level. Each such cell is counted in the unit "
          "of the nearest register or SRAM in its fan-out (column logic by fan-out). The SRAM figure of "
          "the limits is not in instances.tsv and not in this table.\n")

    # Print the classes
    names = ["SRAM macros, Liberty view", "clock buffers and inverters", "clock gates", "flops on gated leaves",
             "flops on ungated leaves", "flops on no clock tree", "hold buffers", "spare cells", "the rest"]
    body = []
    for name in names:
        if all(name not in run["classes"] for run in runs):
            continue
        body.append([name] +
                    [text for run in runs for text in (run["classes"].get(name, (0, 0.0))[0],
                                                       mw(run["classes"][name][1]),
                                                       share(run["classes"][name][1] / run["figures"]["power_mw"]))])
        if name.startswith("SRAM"):
            body.append(["of which clock pins' internal energy"] +
                        [text for run in runs for text in ("", mw(run["clock_pins"]),
                                                           share(run["clock_pins"] / run["figures"]["power_mw"]))])
            body.append([f"SRAM figure of the limits, {len(runs[0]['srams'])} SRAMs"] +
                        [text for run in runs for text in (len(run["srams"]), mw(run["constant"]),
                                                           share(run["constant"] / run["figures"]["power_mw"]))])
    body.append(["sum of the classes"] + [text for run in runs for text in ("", mw(run["class_sum"]), "")])
    body.append(["power_mw"] + [text for run in runs for text in ("", mw(run["figures"]["power_mw"]), "100.0")])
    body.append(["difference"] + [text for run in runs for text in (
        "", f"{run['difference']:+.4f}", f"{100 * run['difference'] / run['figures']['power_mw']:+.4f}")])
    header = ["class"] + [text for label in labels for text in (f"{label} cells", "mW", "%")]
    table("Power by cell class", header, body)
    for run in runs:
        print(f"In {run['label']} the SRAM figure of the limits is macro_power_mw less the SRAMs' rows of "
              f"instances.tsv, {run['constant']:.3f} mW or {run['constant'] / len(run['srams']):.3f} mW for "
              f"each SRAM. It equals power_mw less the sum of instances.tsv "
              f"({run['figures']['power_mw'] - run['tsv_total']:.3f} mW), so it is only in macro_power_mw.\n")

    # Print the clock gates
    groups = defaultdict(list)
    layout = runs[0]["layout"]
    for gate in layout["gates"]:
        groups[re.sub(r"\[\d+\]", "[*]", gate.removesuffix(".u_icg"))].append(gate)
    groups["all gates"] = list(layout["gates"])

    def open_shares(run, gates):
        values = [rate(run, f"{gate}.GCLK")[0] / rate(run, run["layout"]["gates"][gate]["clock"])[0]
                  for gate in gates]
        return f"{share(min(values))} / {share(sum(values) / len(values))} / {share(max(values))}"

    body = [[f"``{group}``" if group != "all gates" else group, len(gates),
             sum(layout["gates"][gate]["flops"] for gate in gates)] + [open_shares(run, gates) for run in runs]
            for group, gates in sorted(groups.items(), key=lambda item: (item[0] == "all gates", item[0]))]
    table("Clock gates open", ["gate", "gates", "flops"] + [f"{label} open % min / mean / max" for label in labels],
          body)
    print("A gate is open in the share of its clock's cycles given by the toggle rate of its GCLK pin over "
          "that of its clock port.\n")

    # Print the SRAM ports
    def port_row(sram):
        row = [f"``{sram.removesuffix('.u_sram.u_macro')}``"]
        for run in runs:
            row += [share(rate(run, f"{sram}.{enable}")[1]) for _, enable, _ in sram_ports]
            row.append(mw(run["instances"][sram][4]))
        return row

    header = ["SRAM"] + [text for label in labels for text in (f"{label} read %", "write %", "mW")]
    table("SRAM port use", header, [port_row(sram) for sram in runs[0]["srams"]])
    print("A port is in use in the share of time that its enable (ren_in, wen_in) is high. The power is the "
          "instance's row of instances.tsv, without the SRAM figure of the limits.\n")

    # Estimate gating each SRAM clock pin by its own enable
    def saving(run, sram):
        return sum(sum(energy[clock]) * rate(run, f"{sram}.{clock}")[0] / 2 * (1 - rate(run, f"{sram}.{enable}")[1])
                   * 1e-9 for _, enable, clock in sram_ports)

    body = [[f"``{sram.removesuffix('.u_sram.u_macro')}``"] + [mw(saving(run, sram)) for run in runs]
            for sram in runs[0]["srams"]]
    body.append(["total"] + [mw(sum(saving(run, sram) for sram in run["srams"])) for run in runs])
    table("Estimate: SRAM clock pins gated by their enables", ["SRAM"] + [f"{label} mW saved" for label in labels],
          body)
    edges = ", ".join(f"{clock} {energy[clock][0]:g} and {energy[clock][1]:g} pJ" for _, _, clock in sram_ports)
    print(f"This is an estimate on the abstract view of {sram_cell}, whose Liberty file "
          f"({os.path.basename(lib_path)}) charges each clock pin a fixed energy per rising and falling edge "
          f"({edges}) whether or not the port is enabled. The saving is that energy times the pin's cycles "
          f"with its enable low. The added gates' own power is left out, and the SRAM figure of the limits "
          f"does not change.\n")


if __name__ == "__main__":
    main(sys.argv[1:])
