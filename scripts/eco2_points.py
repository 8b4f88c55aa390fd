"""Join points of the revision register in the routed fec_rx_1000b netlist.

Reads the control unit's register cones (flow/eco2_cone.tcl) and the kit's cell functions, and
finds, by simulation of the cones on random and targeted vectors:
- the refused join: the net nearest the refused register's D pin that clears the refused bit once
  the revision hit forces it, and whose change reaches no register but the reply registers;
- for each reply data bit that reads 1 in the revision value, the net nearest its D pin that gives
  that bit once forced, off the accept decode.
The accept decode also drives the schedule and enable write enables, whose paths are the block's
worst, so a join ahead of the accept net would sit in series with them (run 012 tried the read leg
and lost 70.7 ps at the schedule register). The joins are then applied to the simulation together,
and every control register's next state must equal the release's except the refused bit and the
data bits of a read of address 9. A join whose changed nets reach a load outside the dumped cones,
or a control register other than the reply registers, is not taken.

usage: python3 scripts/eco2_points.py CONE_FILE LIBERTY... > POINTS_FILE
"""

import gzip
import random
import re
import sys

REVISION = 0x0B01
VECTORS = 8192
MASK = (1 << VECTORS) - 1
ROW_BIT = re.compile(r"^u_ingress\.row_q\\?\[(\d+)\\?\]")
VALUE_BIT = re.compile(r"^u_control\.value_q\\?\[(\d+)\\?\]")
OP_BITS = [0, 1, 2, 3]
ADDRESS_BITS = [8, 9, 10, 11]


def fail(message):
    sys.exit(f"eco2_points: {message}")


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(expression, cell, "eval")
    return functions


def plain(name):
    return name.replace("\\", "")


class Cones:
    def __init__(self, path):
        self.cells = {}
        self.driver = {}
        self.sources = {}
        self.targets = {}
        self.loads = {}
        for line in open(path):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            kind = words[0]
            if kind == "cell":
                name, master = words[1], words[2]
                pins = dict(word.split("=", 1) for word in words[3:])
                self.cells[name] = (master, pins)
            elif kind == "source":
                self.sources[words[1]] = (words[2], words[3])
            elif kind == "target":
                self.targets[words[2]] = words[1]
            elif kind == "loads":
                self.loads[words[1]] = [word.rsplit("/", 1) for word in words[2:]]
            else:
                fail(f"unknown line: {line.strip()}")
        if not self.targets:
            fail(f"{path} names no target")

    def order(self, functions):
        """Cells in evaluation order, with their output pins."""
        for name, (master, pins) in self.cells.items():
            if master not in functions:
                fail(f"no function for {master}")
            for pin in functions[master]:
                if pin in pins:
                    self.driver[pins[pin]] = name
        ordered = []
        state = {}

        def visit(name):
            if state.get(name) == 2:
                return
            if state.get(name) == 1:
                fail(f"combinational loop at {name}")
            state[name] = 1
            master, pins = self.cells[name]
            for pin, net in pins.items():
                if pin not in functions[master] and net in self.driver:
                    visit(self.driver[net])
            state[name] = 2
            ordered.append(name)

        for name in self.cells:
            visit(name)
        return ordered


def main():
    if len(sys.argv) < 3:
        fail("usage: eco2_points.py CONE_FILE LIBERTY...")
    cones = Cones(sys.argv[1])
    functions = read_functions(sys.argv[2:])
    ordered = cones.order(functions)

    # sources: the op and address registers' outputs with a quarter of the vectors on a read of 9
    rng = random.Random(9)
    hit = rng.getrandbits(VECTORS) & rng.getrandbits(VECTORS)
    values = {}
    row_nets = {}
    for net, (instance, pin) in cones.sources.items():
        match = ROW_BIT.match(plain(instance))
        if match:
            row_nets[int(match.group(1))] = (net, pin)
        values[net] = rng.getrandbits(VECTORS)
    for bit in OP_BITS + ADDRESS_BITS:
        if bit not in row_nets:
            fail(f"no cone reads row_q[{bit}]")
        net, pin = row_nets[bit]
        wanted = (9 >> (bit - 8)) & 1 if bit >= 8 else 0
        level = wanted ^ (1 if pin == "QN" else 0)
        values[net] = (values[net] & ~hit) | (hit if level else 0)

    def evaluate(forced):
        """Every net's value, and each target's next state under the forced pins."""
        net_values = dict(values)
        for name in ordered:
            master, pins = cones.cells[name]
            inputs = {}
            for pin, net in pins.items():
                if pin in functions[master]:
                    continue
                value = net_values[net]
                if (name, pin) in forced:
                    force, mode = forced[(name, pin)]
                    value = (value | force) if mode else (value & ~force)
                inputs[pin] = value
            for pin, code in functions[master].items():
                if pin in pins:
                    net_values[pins[pin]] = eval(code, {}, inputs) & MASK
        for name, net in cones.targets.items():
            value = net_values[net]
            if (name, "D") in forced:
                force, mode = forced[(name, "D")]
                value = (value | force) if mode else (value & ~force)
            net_values[("D", name)] = value
        return net_values

    before = evaluate({})
    refused = [name for name in cones.targets if "refused_q" in plain(name)]
    if len(refused) != 1:
        fail(f"found {len(refused)} refused registers")
    refused_net = cones.targets[refused[0]]
    value_nets = {}
    value_names = {}
    for name, net in cones.targets.items():
        match = VALUE_BIT.match(plain(name))
        if match:
            value_nets[int(match.group(1))] = net
            value_names[int(match.group(1))] = name
    if before[("D", refused[0])] & hit != hit:
        fail("a read of address 9 is not refused in the start netlist")
    for bit, net in value_nets.items():
        if before[("D", value_names[bit])] & hit:
            fail(f"data bit {bit} of a refused read of address 9 is not zero")

    def expected(name):
        old = before[("D", name)]
        if name == refused[0]:
            return old & ~hit & MASK
        match = VALUE_BIT.match(plain(name))
        if match and (REVISION >> int(match.group(1))) & 1:
            return old | hit
        return old

    # depth to a D pin, and the cells downstream of a set of nets
    def cone_nets(net, depth=0, found=None):
        found = {} if found is None else found
        if net in found and found[net] <= depth:
            return found
        found[net] = depth
        if net in cones.driver:
            master, pins = cones.cells[cones.driver[net]]
            for pin, input_net in pins.items():
                if pin not in functions[master]:
                    cone_nets(input_net, depth + 1, found)
        return found

    def downstream(nets):
        reached = set(nets)
        for name in ordered:
            master, pins = cones.cells[name]
            if any(net in reached for pin, net in pins.items() if pin not in functions[master]):
                reached |= {net for pin, net in pins.items() if pin in functions[master]}
        return reached

    cell_pins = {(name, pin) for name, (master, pins) in cones.cells.items() for pin in pins}
    reply_pins = {(name, "D") for name in [refused[0]] + list(value_names.values())}

    def escapes(changed):
        for net in changed:
            for load in cones.loads.get(net, []):
                if tuple(load) not in cell_pins and tuple(load) not in reply_pins:
                    return "/".join(load)
        return None

    def in_cone_loads(net):
        return [(name, pin) for name, pin in map(tuple, cones.loads.get(net, []))
                if (name, pin) in cell_pins or (name, pin) in reply_pins]

    sys.setrecursionlimit(100000)
    refused_cone = cone_nets(refused_net)

    # the refused join
    join = None
    for net, depth in sorted(refused_cone.items(), key=lambda item: item[1]):
        loads = [(refused[0], "D")] if net == refused_net else in_cone_loads(net)
        if not loads:
            continue
        for mode in (1, 0):
            forced = {load: (hit, mode) for load in loads}
            after = evaluate(forced)
            if after[("D", refused[0])] != expected(refused[0]):
                continue
            changed = {name for name in downstream([net]) if after.get(name) != before.get(name)}
            changed.add(net)
            escape = escapes(changed)
            if escape:
                print(f"# refused candidate {net} ({'or' if mode else 'and not'}) reaches {escape}", file=sys.stderr)
                continue
            join = (net, mode, loads, depth)
            break
        if join:
            break
    if not join:
        fail("no net of the refused register's cone takes the revision term")
    forced = {load: (hit, join[1]) for load in join[2]}
    after_join = evaluate(forced)

    # the data bits, on the read-value side
    joins = []
    accept_side = set(refused_cone)
    for bit in sorted(value_nets):
        net = value_nets[bit]
        name = value_names[bit]
        if not (REVISION >> bit) & 1:
            if after_join[("D", name)] != before[("D", name)]:
                fail(f"data bit {bit} changes with the refused join alone")
            continue
        found = None
        for candidate, depth in sorted(cone_nets(net).items(), key=lambda item: item[1]):
            if candidate in accept_side or candidate not in cones.driver:
                continue
            loads = [(name, "D")] if candidate == net else in_cone_loads(candidate)
            loads = [load for load in loads if load not in forced]
            for mode in (1, 0):
                trial = dict(forced)
                trial.update({load: (hit, mode) for load in loads})
                after = evaluate(trial)
                if after[("D", name)] != before[("D", name)] | hit:
                    continue
                changed = {other for other in downstream([candidate]) if after.get(other) != before.get(other)}
                changed.add(candidate)
                if escapes(changed):
                    continue
                found = (candidate, mode, loads, depth)
                break
            if found:
                break
        if not found:
            fail(f"no read-value net of data bit {bit} takes the revision term")
        forced.update({load: (hit, found[1]) for load in found[2]})
        joins.append((bit, found))

    after = evaluate(forced)
    mismatches = [plain(name) for name in cones.targets if after[("D", name)] != expected(name)]
    if mismatches:
        fail(f"next state differs from the patched function at {', '.join(mismatches[:8])}")

    print(f"# generated by scripts/eco2_points.py from {sys.argv[1]}: {VECTORS} vectors, "
          f"{bin(hit).count('1')} of them reads of address 9, {len(cones.targets)} control registers checked")
    for bit in OP_BITS + ADDRESS_BITS:
        net, pin = row_nets[bit]
        print(f"row\t{bit}\t{net}\t{pin}")
    mode_name = {1: "or", 0: "and_not"}
    print(f"refused\t{join[0]}\t{mode_name[join[1]]}\t{join[3]}\t{' '.join('/'.join(load) for load in join[2])}")
    for bit, (net, mode, loads, depth) in joins:
        print(f"value\t{bit}\t{net}\t{mode_name[mode]}\t{depth}\t{' '.join('/'.join(load) for load in loads)}")


main()
