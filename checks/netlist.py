# ============================================================================
# netlist.py   Reader of flat gate-level netlists
# ============================================================================

import re

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}
REPEATER = re.compile(r"^(BUFx|HB\dxp|INVx|INVxp|CKINVDCx)")
INVERTER = re.compile(r"^(INVx|INVxp|CKINVDCx)")

_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.S | re.M)
_PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
_ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
_PORT = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index(");") + 2:]
        self.ports = {}
        for direction, _, high, low, names in _PORT.findall(body):
            for name in names.split(","):
                name = name.strip()
                if high:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction

        self.masters = {}
        self.pins = {}
        self.sinks = {}
        for master, name, connections in _INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            name = clean(name)
            self.masters[name] = master
            pins = {}
            for pin, net in _PIN.findall(connections):
                if not net:
                    continue
                net = clean(net)
                pins[pin] = net
                if pin not in OUTPUT_PINS:
                    self.sinks.setdefault(net, []).append((name, pin))
            self.pins[name] = pins

        # Ports joined to internal nets by assignments
        self.aliases = {}
        for left, right in _ASSIGN.findall(body):
            self.aliases.setdefault(clean(right), []).append(clean(left))

    def is_repeater(self, name):
        return bool(REPEATER.match(self.masters[name]))

    def is_inverter(self, name):
        return bool(INVERTER.match(self.masters[name]))

    def output_net(self, name):
        for pin, net in self.pins[name].items():
            if pin in OUTPUT_PINS:
                return net
        return None

    def forward(self, net):
        """Sinks and ports that a net reaches through repeaters, with the
        inversion parity of the path to each."""
        found = []
        ports = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, parity = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for alias in self.aliases.get(current, []):
                queue.append((alias, parity))
            if current in self.ports and self.ports[current] == "output":
                ports.append((current, parity))
            for name, pin in self.sinks.get(current, []):
                if self.is_repeater(name):
                    queue.append((self.output_net(name), parity ^ int(self.is_inverter(name))))
                else:
                    found.append((name, pin, parity))
        return found, ports
