# Flat netlist reader

import re
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.DOTALL)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", re.MULTILINE)
MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.DOTALL | re.MULTILINE)


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Read the pin directions of cell and macro models
def pin_directions(model_files):
    directions = {}
    for path in model_files:
        for module in MODULE.finditer(Path(path).read_text()):
            directions[module[1]] = {port[2]: port[1] for port in PORT.finditer(module[2])}
    return directions


class Netlist:
    def __init__(self, path, directions):
        text = Path(path).read_text()
        start = text.find(");", text.find("module "))
        end = text.rfind("endmodule")
        if start < 0 or end < 0:
            raise ValueError(f"{path} holds no module")
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.unknown = set()
        for statement in text[start + 2:end].split(";"):
            statement = statement.strip()
            if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "assign"):
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise ValueError(f"unread statement in {path}: {statement[:80]}")
            master, name, body = match[1], plain(match[2]), match[3]
            pins = {pin: net for pin, net in CONNECTION.findall(body)}
            self.instances[name] = (master, pins)
            if master not in directions:
                self.unknown.add(master)
                continue
            for pin, net in pins.items():
                net = plain(net)
                if directions[master].get(pin) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        value = self.instances[name][1].get(pin)
        return None if value is None else plain(value)
