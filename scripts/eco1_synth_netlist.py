"""Synthesized netlist of the release 1.1 ECO level (files.synth of signoff/fec_rx_eco1.toml).

A whole synthesis of the patched RTL maps the syndrome XOR trees differently from release 1.0, and
the sign-off command's equivalence then leaves registers of the syndrome generator and the window
undecided (32 in the first trial), although no RTL there changed. This netlist is therefore the
release 1.0 synthesized netlist with the fan-in cones of the 192 counter registers taken from the
synthesis of the patched RTL. The copied cones read the release 1.0 registers and ports of the
same names, and the release 1.0 cones that nothing else reads are swept.

The metal ECO of fec_rx_1000b-eco2 takes the same netlist for the reply registers that it changes,
with their pattern, count and a prefix for the copied cells given after the output.

usage: python3 scripts/eco1_synth_netlist.py RELEASE_SYNTH PATCHED_SYNTH OUTPUT [PATTERN COUNT PREFIX]
"""

import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
COUNTER = re.compile(r"^\\u_control\.counter_q\[(\d+)\]\$")
COUNT = 192
PREFIX = "\\eco1_synth."
if len(sys.argv) == 7:
    COUNTER = re.compile(sys.argv[4])
    COUNT = int(sys.argv[5])
    PREFIX = "\\" + sys.argv[6] + "."
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    sys.exit(f"eco1_synth_netlist: {message}")


def bits(net):
    """The nets of a connection, which may be a concatenation on a macro's bus pin."""
    if net.startswith("{"):
        return [part.strip() for part in net.strip("{} ").split(",")]
    return [net]


def sequential(cell_type):
    return any(word in cell_type for word in ("DFF", "SDF", "DHL", "DLL", "ICG", "fakeregfile"))


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        body = self.text[self.text.index(");") + 2:]
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for match in CELL.finditer(body):
            cell_type, name, pins = match.groups()
            if cell_type in ("module", "input", "output", "wire", "assign", "endmodule"):
                continue
            connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
            self.cells[name] = (cell_type, connections)
            for pin, net in connections.items():
                for bit in bits(net):
                    if pin in OUTPUT_PINS:
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
        header = self.text[:self.text.index(");") + 2]
        self.ports = set(re.findall(r"^\s*(?:input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", self.text, re.M))
        self.port_names = set()
        for high, low, name in self.ports:
            if high:
                self.port_names.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
            else:
                self.port_names.add(name)
        if "module fec_rx" not in header:
            fail(f"{path}: no module fec_rx")

    def counters(self):
        found = {}
        for name in self.cells:
            match = COUNTER.match(name)
            if match:
                key = match.group(1)
                found[int(key) if key.isdigit() else key] = name
        if len(found) != COUNT:
            fail(f"found {len(found)} registers matching {COUNTER.pattern}, expected {COUNT}")
        return found

    def register(self, name):
        """The cell of this register name in this netlist, matched on the name before '$'."""
        if name in self.cells:
            return name
        base = name.split("$")[0]
        matches = [other for other in self.cells if other.split("$")[0] == base]
        if len(matches) != 1:
            fail(f"register {name} matches {len(matches)} cells")
        return matches[0]


release = Netlist(sys.argv[1])
patched = Netlist(sys.argv[2])
output = sys.argv[3]

# counter cones of the patched synthesis, back to registers, macros and ports
release_counters = release.counters()
patched_counters = patched.counters()
cone = {}
boundary = {}
keys = sorted(release_counters)
if keys != sorted(patched_counters):
    fail("the two netlists match different registers")
pending = [patched.cells[patched_counters[key]][1]["D"] for key in keys]
seen = set()
while pending:
    net = pending.pop()
    if net in seen:
        continue
    seen.add(net)
    if net in patched.port_names:
        if net not in release.port_names:
            fail(f"port {net} is not in the release netlist")
        boundary[net] = net
        continue
    if net not in patched.driver:
        fail(f"net {net} of a counter cone has no driver")
    cell, pin = patched.driver[net]
    cell_type, connections = patched.cells[cell]
    if sequential(cell_type):
        source = release.register(cell)
        if release.cells[source][0].split("_ASAP7")[0][:4] != cell_type.split("_ASAP7")[0][:4]:
            fail(f"{cell} is {cell_type} here and {release.cells[source][0]} in release 1.0")
        boundary[net] = release.cells[source][1][pin]
        continue
    cone[cell] = (cell_type, connections)
    for input_pin, input_net in connections.items():
        if input_pin not in OUTPUT_PINS:
            pending.append(input_net)


def copied(net):
    if net in boundary:
        return boundary[net]
    return PREFIX + net.lstrip("\\").strip()


def shown(net):
    return net + " " if net.startswith("\\") else net


# release 1.0 cells, with the counters' D pins on the copied cones
cells = dict(release.cells)
for key in keys:
    name = release_counters[key]
    cell_type, connections = cells[name]
    connections = dict(connections)
    connections["D"] = copied(patched.cells[patched_counters[key]][1]["D"])
    cells[name] = (cell_type, connections)
for cell, (cell_type, connections) in cone.items():
    cells[PREFIX + cell.lstrip("\\").strip()] = (cell_type, {pin: copied(net) for pin, net in connections.items()})

# dead logic swept, until nothing is left to remove
while True:
    used = set(release.port_names)
    for cell_type, connections in cells.values():
        for pin, net in connections.items():
            if pin not in OUTPUT_PINS:
                used.update(bits(net))
    dead = [name for name, (cell_type, connections) in cells.items()
            if not sequential(cell_type)
            and all(net not in used for pin, net in connections.items() if pin in OUTPUT_PINS)]
    if not dead:
        break
    for name in dead:
        del cells[name]

new_nets = set()
for cell_type, connections in cells.values():
    new_nets.update(net for net in connections.values() if net.startswith(PREFIX))
header = release.text[:release.text.index(");") + 2]
declarations = re.findall(r"^\s*(?:input|output|wire)\s+.*?;$", release.text, re.M)
with open(output, "w") as stream:
    stream.write(f"// Generated by scripts/eco1_synth_netlist.py from {sys.argv[1]} and {sys.argv[2]}\n")
    stream.write(header + "\n")
    for line in declarations:
        stream.write(line + "\n")
    for net in sorted(new_nets):
        stream.write(f"  wire {shown(net)};\n")
    for name, (cell_type, connections) in cells.items():
        pins = ", ".join(f".{pin}({shown(net)})" for pin, net in connections.items())
        stream.write(f"  {cell_type} {shown(name)} ({pins});\n")
    stream.write("endmodule\n")

kept = sum(1 for name in release.cells if name in cells)
print(f"eco1_synth_netlist: {len(cone)} cells copied from the patched synthesis, "
      f"{len(release.cells) - kept} release 1.0 cells swept, {len(cells)} cells in {output}")
