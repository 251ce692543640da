#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists."""

import argparse
import collections
import json
import os
import re
import subprocess
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bhd][0-9a-fA-F]+|\d+|[(){}.,;:\[\]]")


def log(text):
    print(f"eco_patch: {text}", flush=True)


# Cell kinds
def kind_of(master):
    if master.startswith("RM_"):
        return "macro"
    if re.match(r"sg13g2_(s?df|dl[lh])", master):
        return "register"
    if re.match(r"sg13g2_s?lgcp", master):
        return "clock_gate"
    if master.startswith("sg13g2_tie"):
        return "tie"
    if re.match(r"sg13g2_(fill|decap|antenna)", master):
        return "physical"
    if re.match(r"sg13g2_(buf|dlygate)", master):
        return "buffer"
    return "logic"


def read_directions(paths):
    """Pin directions of every cell in the Liberty files, buses by their base name."""
    directions = collections.defaultdict(dict)
    for path in paths:
        cell = None
        pending = None
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$]+)(\[\d+\])?\"?\s*\)", line)
                if match and cell:
                    pending = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pending:
                    directions[cell].setdefault(pending, match.group(1))
                    pending = None
    return directions


def db_name(token):
    """Name as the layout database holds it."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return re.sub(r"\s+", "", token)


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.cells = {}          # name -> (master, {pin: net})
        self.ports = {}          # net name -> direction
        self.drivers = {}        # net -> (cell, pin) or ("port", name)
        self.loads = collections.defaultdict(list)
        text = open(path).read()
        start = re.search(r"^\s*module\s+dewberry\b", text, re.M)
        if not start:
            sys.exit(f"eco_patch: no module dewberry in {path}")
        body = text[text.index(");", start.end()) + 2:text.index("endmodule", start.end())]
        tokens = TOKEN.findall(body)
        widths = {}
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("input", "output", "inout", "wire"):
                end = tokens.index(";", position)
                declaration = tokens[position + 1:end]
                width = None
                if declaration and declaration[0] == "[":
                    width = (int(declaration[1]), int(declaration[3]))
                    declaration = declaration[5:]
                if token != "wire":
                    for name in declaration:
                        if name == ",":
                            continue
                        if width:
                            high, low = width
                            for bit in range(min(high, low), max(high, low) + 1):
                                self.ports[f"{name}[{bit}]"] = token
                            widths[name] = width
                        else:
                            self.ports[db_name(name)] = token
                position = end + 1
                continue
            if token == "assign":
                sys.exit(f"eco_patch: {path} has an assign statement, which this script does not read")
            # An instance: master name ( .PIN(expr), ... ) ;
            master = token
            name = db_name(tokens[position + 1])
            end = tokens.index(";", position)
            pins = {}
            inner = tokens[position + 3:end - 1]
            index = 0
            while index < len(inner):
                if inner[index] != ".":
                    index += 1
                    continue
                pin = inner[index + 1]
                depth = 0
                expression = []
                index += 2
                while index < len(inner):
                    item = inner[index]
                    if item == "(":
                        depth += 1
                        if depth == 1:
                            index += 1
                            continue
                    if item == ")":
                        depth -= 1
                        if depth == 0:
                            index += 1
                            break
                    expression.append(item)
                    index += 1
                bits = [db_name(item) for item in expression if item not in ("{", "}", ",")]
                if len(bits) == 1 and bits[0] in widths:
                    high, low = widths[bits[0]]
                    base = bits[0]
                    bits = [f"{base}[{bit}]" for bit in range(high, low - 1 if high >= low else low + 1,
                                                                -1 if high >= low else 1)]
                if len(bits) == 1 and "{" not in expression:
                    pins[pin] = bits[0]
                elif bits:
                    for offset, net in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = net
            self.cells[name] = (master, pins)
            position = end + 1
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (master, pins) in self.cells.items():
            cell_directions = directions.get(master)
            if cell_directions is None:
                sys.exit(f"eco_patch: no Liberty cell {master} for {name}")
            for pin, net in pins.items():
                direction = cell_directions.get(pin.split("[")[0])
                if direction is None:
                    sys.exit(f"eco_patch: no pin {pin} on {master}")
                if re.match(r"\d+'b", net):
                    continue
                if direction == "output":
                    if net in self.drivers:
                        sys.exit(f"eco_patch: net {net} has two drivers in {path}")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        log(f"{path}: {len(self.cells)} cells, {len(self.drivers)} driven nets")

    def rename(self, cell, name):
        """Give a cell another instance name."""
        master, pins = self.cells.pop(cell)
        self.cells[name] = (master, pins)
        for net in pins.values():
            if self.drivers.get(net, (None,))[0] == cell:
                self.drivers[net] = (name, self.drivers[net][1])
            if net in self.loads:
                self.loads[net] = [(name if load == cell else load, pin) for load, pin in self.loads[net]]

    def master(self, cell):
        return self.cells[cell][0]

    def kind(self, cell):
        return kind_of(self.cells[cell][0])


def parse_function(text):
    """Liberty function as a Python callable of a pin dictionary."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()*+^|&']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            inner = factor()
            result = lambda pins: not inner(pins)
        elif token == "(":
            result = expression()
            take()
        elif token in ("0", "1"):
            value = token == "1"
            result = lambda pins: value
        else:
            result = lambda pins, name=token: pins[name]
        while peek() == "'":
            take()
            inner_result = result
            result = lambda pins, inner_result=inner_result: not inner_result(pins)
        return result

    def xor_term():
        result = factor()
        while peek() == "^":
            take()
            left, right = result, factor()
            result = lambda pins, left=left, right=right: left(pins) != right(pins)
        return result

    def and_term():
        result = xor_term()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            left, right = result, xor_term()
            result = lambda pins, left=left, right=right: left(pins) and right(pins)
        return result

    def expression():
        result = and_term()
        while peek() in ("+", "|"):
            take()
            left, right = result, and_term()
            result = lambda pins, left=left, right=right: left(pins) or right(pins)
        return result

    return expression()


def read_functions(paths):
    """Truth tables of the combinational cells: cell -> pin -> (inputs, rows that give 1)."""
    functions = collections.defaultdict(dict)
    for path in paths:
        cell = None
        pin = None
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin and cell.startswith("sg13g2_"):
                    text = match.group(1)
                    inputs = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
                    if set(inputs) & {"IQ", "IQN", "int_GATE"}:
                        continue
                    evaluate = parse_function(text)
                    rows = []
                    for value in range(1 << len(inputs)):
                        pins = {name: bool(value >> bit & 1) for bit, name in enumerate(inputs)}
                        if evaluate(pins):
                            rows.append("".join("1" if pins[name] else "0" for name in inputs))
                    functions[cell][pin] = (inputs, rows)
    return functions


class Miter:
    """The nets of several netlists in one network, merged where they compute the same function."""

    def __init__(self, functions):
        self.functions = functions
        self.leaves = {}
        self.lines = []
        self.outputs = []
        self.gates = 0

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = f"i{len(self.leaves)}"
        return self.leaves[key]

    def add(self, netlist, prefix, wanted):
        """Add a netlist's logic; returns net -> signal name for every net that it can reach."""
        names = {}

        def signal(net):
            if net in names:
                return names[net]
            if re.match(r"\d+'b", net):
                names[net] = "const1" if net.endswith("1") else "const0"
                return names[net]
            driver = netlist.drivers.get(net)
            if driver is None:
                names[net] = self.leaf(("undriven", prefix, net))
                return names[net]
            cell, pin = driver
            if cell == "port":
                names[net] = self.leaf(("port", pin))
                return names[net]
            master, pins = netlist.cells[cell]
            kind = kind_of(master)
            if kind == "tie":
                names[net] = "const1" if "hi" in master else "const0"
                return names[net]
            if kind in ("register", "macro", "clock_gate") or pin not in self.functions.get(master, {}):
                names[net] = self.leaf(("leaf", cell, pin))
                return names[net]
            return None

        for start in wanted:
            stack = [start]
            while stack:
                net = stack[-1]
                if signal(net) is not None:
                    stack.pop()
                    continue
                cell, pin = netlist.drivers[net]
                master, pins = netlist.cells[cell]
                inputs, rows = self.functions[master][pin]
                missing = [pins[name] for name in inputs if pins.get(name) is not None and signal(pins[name]) is None]
                if missing:
                    stack.extend(missing)
                    continue
                name = f"{prefix}{len(names)}"
                sources = [signal(pins[name_]) if pins.get(name_) is not None else "const0" for name_ in inputs]
                self.lines.append(".names " + " ".join(sources + [name]))
                self.lines.extend(f"{row} 1" for row in rows)
                self.gates += 1
                names[net] = name
                stack.pop()
        return names

    def solve(self, work, watched):
        """Literal of each watched signal after SAT sweeping; equal literals are proved equal."""
        os.makedirs(work, exist_ok=True)
        blif = os.path.join(work, "miter.blif")
        aig = os.path.join(work, "miter.aig")
        outputs = sorted(set(watched))
        with open(blif, "w") as out:
            out.write(".model miter\n")
            out.write(".inputs " + " ".join(self.leaves.values()) + "\n")
            out.write(".outputs " + " ".join(f"po{index}" for index in range(len(outputs))) + "\n")
            out.write(".names const0\n.names const1\n1\n")
            out.write("\n".join(self.lines) + "\n")
            for index, name in enumerate(outputs):
                out.write(f".names {name} po{index}\n1 1\n")
            out.write(".end\n")
        log(f"sweeping {self.gates} gates and {len(self.leaves)} leaves for {len(outputs)} nets")
        command = f"read_blif {blif}; strash; &get -n; &fraig -C 20000; &w {aig}"
        result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(aig):
            sys.exit(f"eco_patch: the sweep failed\n{result.stdout}\n{result.stderr}")
        with open(aig, "rb") as data:
            header = data.readline().split()
            if header[0] != b"aig":
                sys.exit("eco_patch: unexpected AIGER header")
            latches, count = int(header[3]), int(header[4])
            for _ in range(latches):
                data.readline()
            literals = [int(data.readline()) for _ in range(count)]
        if len(literals) != len(outputs):
            sys.exit(f"eco_patch: {len(literals)} outputs back from the sweep, {len(outputs)} expected")
        return dict(zip(outputs, literals))


def register_tag_free(name):
    """A register's name without the tag of its inferred kind ($_DFF_P_, $_SDFF_PP0_ ...)."""
    return re.sub(r"\$_[A-Za-z0-9_]*$", "", name)


def register_function(master):
    """A register cell's kind without its scan input and drive strength."""
    return re.sub(r"_\d+$", "", master.replace("sg13g2_s", "sg13g2_", 1))


def match_register_names(reference, netlist):
    """Rename the registers of a netlist that differ from the reference's only in their tag.

    A register whose load logic changes may be inferred as another kind, which
    changes the tag that synthesis appends to its name, while the RTL register,
    its cell and its place in the layout stay. Each such register takes the
    reference's name, so that it is compared and patched as the same register.
    """
    ours = {name for name in netlist.cells if netlist.kind(name) == "register"}
    theirs = {name for name in reference.cells if reference.kind(name) == "register"}
    by_key = collections.defaultdict(list)
    for name in theirs - ours:
        by_key[register_tag_free(name)].append(name)
    renamed = 0
    for name in sorted(ours - theirs):
        found = by_key.get(register_tag_free(name), [])
        if len(found) == 1 and register_function(reference.master(found[0])) == register_function(netlist.master(name)):
            netlist.rename(name, found.pop())
            renamed += 1
    log(f"{renamed} registers of {netlist.path} take the name of {reference.path}, as they differ only in the tag")
    return renamed


def endpoints(netlist, directions):
    """Every pin whose fan-in cone a change can alter, keyed by cell and pin."""
    result = {}
    for name, (master, pins) in netlist.cells.items():
        kind = kind_of(master)
        if kind not in ("register", "macro", "clock_gate"):
            continue
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if directions[master].get(base) != "input":
                continue
            if kind == "register" and pin in ("CLK", "SCD", "SCE", "GATE_N"):
                continue
            if kind == "clock_gate" and pin == "CLK":
                continue
            if kind == "macro" and base.endswith("CLK"):
                continue
            result[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            result[("port", port)] = port
    return result


def clock_root(netlist, register):
    """The port or clock gate output that clocks a register, through buffers."""
    pins = netlist.cells[register][1]
    net = pins.get("CLK", pins.get("GATE_N"))
    while True:
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        cell, pin = driver
        if cell == "port":
            return ["port", pin]
        kind = netlist.kind(cell)
        if kind == "clock_gate":
            return ["gate", cell, pin]
        if kind != "buffer":
            return ["cell", cell, pin]
        net = netlist.cells[cell][1]["A"]


def check(args, directions):
    """Compare every endpoint of a routed netlist with the new netlist; returns the count that differ."""
    new = Netlist(args.new_synth, directions)
    routed = Netlist(args.check, directions)
    match_register_names(routed, new)
    miter = Miter(read_functions(args.liberty))
    # The scan outputs are tied low in the RTL and gated by scan_mode after layout.
    new_ends = {key: net for key, net in endpoints(new, directions).items()
                if not (key[0] == "port" and key[1].startswith("scan_out"))}
    routed_ends = {key: net for key, net in endpoints(routed, directions).items()
                   if not (key[0] == "port" and key[1].startswith("scan_out"))}
    new_signals = miter.add(new, "new", list(new_ends.values()))
    routed_signals = miter.add(routed, "routed", list(routed_ends.values()))
    literal = miter.solve(args.work, [new_signals[net] for net in new_ends.values()] +
                          [routed_signals[net] for net in routed_ends.values()])
    # The lockup latches are the scan stitching's own, and the spare flops the
    # layout's, which the new netlist lacks.
    missing = sorted(set(new_ends) - set(routed_ends))
    spares = sorted(key for key in set(routed_ends) - set(new_ends) if key[0].startswith("spare_"))
    extra = sorted(key for key in set(routed_ends) - set(new_ends)
                   if not key[0].startswith("scan_lockup_") and not key[0].startswith("spare_"))
    differ = [key for key, net in sorted(new_ends.items())
              if key in routed_ends and literal[new_signals[net]] != literal[routed_signals[routed_ends[key]]]]
    for cell, pin in missing[:20]:
        log(f"check: {cell}/{pin} is missing from {args.check}")
    for cell, pin in extra[:20]:
        log(f"check: {cell}/{pin} is not in {args.new_synth}")
    for cell, pin in differ[:20]:
        log(f"check: {cell}/{pin} differs")
    log(f"check: {len(new_ends)} endpoints, {len(missing)} missing, {len(extra)} extra, {len(differ)} differ, "
        f"{len(spares)} of spare flops left out")
    return len(missing) + len(extra) + len(differ)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start-synth", help="synthesized netlist of the start")
    parser.add_argument("--new-synth", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--start-netlist", help="netlist of the start's layout database")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--prefix", help="name prefix of the new cells and nets")
    parser.add_argument("--tcl", help="patch for the layout stage")
    parser.add_argument("--report")
    parser.add_argument("--work", required=True, help="folder for the sweep's files")
    parser.add_argument("--check", help="routed netlist to compare with the new netlist, endpoint by endpoint")
    args = parser.parse_args()

    directions = read_directions(args.liberty)
    if args.check:
        sys.exit(1 if check(args, directions) else 0)
    for name in ("start_synth", "start_netlist", "prefix", "tcl", "report"):
        if getattr(args, name) is None:
            parser.error(f"--{name.replace('_', '-')} is needed to write a patch")
    old = Netlist(args.start_synth, directions)
    new = Netlist(args.new_synth, directions)
    layout = Netlist(args.start_netlist, directions)
    match_register_names(old, new)

    # Sweep the three netlists together
    # Every net of the new netlist and of the layout is watched, and the
    # endpoints of the start's synthesis; nets that the sweep proves equal
    # come back with one literal.
    functions = read_functions(args.liberty)
    miter = Miter(functions)
    old_ends = endpoints(old, directions)
    new_ends = endpoints(new, directions)
    old_signals = miter.add(old, "old", list(old_ends.values()))
    new_signals = miter.add(new, "new", list(new.drivers) + list(new_ends.values()))
    layout_nets = [net for net, (cell, pin) in layout.drivers.items()
                   if cell == "port" or layout.kind(cell) not in ("buffer", "tie", "physical")]
    layout_signals = miter.add(layout, "lay", layout_nets)
    watched = [old_signals[net] for net in old_ends.values()] + list(new_signals.values()) + \
        [layout_signals[net] for net in layout_nets]
    literal = miter.solve(args.work, watched)

    # Compare the endpoints' cones
    changed = []
    for key, net in sorted(new_ends.items()):
        if key not in old_ends:
            if key[0] == "port" or new.kind(key[0]) != "register":
                sys.exit(f"eco_patch: {key[0]} {key[1]} is new, and only new registers are handled")
            changed.append(key)
        elif literal[new_signals[net]] != literal[old_signals[old_ends[key]]]:
            changed.append(key)
    old_registers = {name for name in old.cells if old.kind(name) == "register"}
    new_registers = {name for name in new.cells if new.kind(name) == "register"}
    added_registers = sorted(new_registers - old_registers)
    removed_registers = sorted(old_registers - new_registers)
    for name in new.cells:
        if new.kind(name) in ("macro", "clock_gate") and name not in old.cells:
            sys.exit(f"eco_patch: {name} is a new macro or clock gate")
    for name in old.cells:
        if old.kind(name) in ("macro", "clock_gate") and name not in new.cells:
            sys.exit(f"eco_patch: {name} was removed, which an ECO on a frozen clock tree cannot do")
    for name in sorted(new_registers & old_registers):
        if clock_root(new, name) != clock_root(old, name):
            sys.exit(f"eco_patch: register {name} changes its clock")
    for name in added_registers + removed_registers:
        if name in layout.cells and name in removed_registers and layout.kind(name) != "register":
            sys.exit(f"eco_patch: {name} is not a register in the layout")
    for name in added_registers:
        if name in layout.cells:
            sys.exit(f"eco_patch: new register {name} already stands in the layout")
    log(f"{len(changed)} endpoints with a changed cone, {len(added_registers)} new registers, "
        f"{len(removed_registers)} registers removed")

    # Nets of the layout by function
    available = {}
    # Constants are left out, so that each new cone gets ties of its own.
    for net in layout_nets:
        if literal[layout_signals[net]] > 1:
            available.setdefault(literal[layout_signals[net]], net)

    # Copy the new cones, stopping at nets that the layout already has
    cells = {}
    nets = {}
    counter = collections.Counter()

    def new_net_name(net):
        if net not in nets:
            nets[net] = f"{args.prefix}_net_{len(nets)}"
        return nets[net]

    def resolve(net):
        """Reference of the layout net that carries a net of the new netlist."""
        if re.match(r"\d+'b", net):
            sys.exit(f"eco_patch: constant {net} in a cone; the netlist should tie it")
        driver = new.drivers.get(net)
        if driver is None:
            sys.exit(f"eco_patch: net {net} of the new netlist has no driver")
        cell, pin = driver
        if cell == "port":
            return ["db", pin]
        kind = new.kind(cell)
        if cell in added_registers:
            return ["new_pin", cell, pin]
        found = available.get(literal[new_signals[net]])
        if found is not None:
            counter["reused"] += 1
            return ["db", found]
        if kind in ("register", "macro", "clock_gate"):
            sys.exit(f"eco_patch: leaf {cell} {pin} has no net in the layout")
        return ["new", new_net_name(net)]

    order = []
    pending = [new_ends[key] for key in changed]
    for name in added_registers:
        for pin, net in new.cells[name][1].items():
            if directions[new.master(name)].get(pin) == "input" and pin not in ("CLK",):
                pending.append(net)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        reference = resolve(net)
        if reference[0] != "new":
            continue
        cell, pin = new.drivers[net]
        if cell in cells:
            continue
        master, pins = new.cells[cell]
        cells[cell] = f"{args.prefix}_cell_{len(cells)}"
        order.append(cell)
        for other_pin, other in pins.items():
            if other_pin != pin and directions[master].get(other_pin) == "input":
                pending.append(other)

    # Write the patch
    def quote(items):
        return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"

    lines = ["# Generated by scripts/eco_patch.py from", f"# {args.start_synth} and {args.new_synth}", ""]
    lines.append("set eco_new_cells {")
    for cell in order:
        master, pins = new.cells[cell]
        connections = []
        for pin, net in sorted(pins.items()):
            if directions[master].get(pin) == "output":
                connections.append(quote([pin, "new", new_net_name(net)]))
            else:
                connections.append(quote([pin] + resolve(net)))
        lines.append(f"    {{{{{cells[cell]}}} {master} {{{cell}}} {{{' '.join(connections)}}}}}")
    lines.append("}")
    lines.append("set eco_new_registers {")
    for name in added_registers:
        master, pins = new.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin == "CLK":
                continue
            if directions[master].get(pin) == "output":
                if new.loads.get(net):
                    connections.append(quote([pin, "new", new_net_name(net)]))
            else:
                connections.append(quote([pin] + resolve(net)))
        lines.append(f"    {{{{{name}}} {master} {quote(clock_root(new, name))} {{{' '.join(connections)}}}}}")
    lines.append("}")
    lines.append("set eco_endpoints {")
    for key in changed:
        if key[0] in added_registers:
            continue
        lines.append("    " + quote([key[0], key[1]] + resolve(new_ends[key])))
    lines.append("}")
    lines.append("set eco_removed_registers " + quote(removed_registers))
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    # Summary
    by_unit = collections.Counter(re.split(r"[.]", cell)[0] for cell in order)
    summary = {
        "changed_endpoints": len(changed),
        "added_registers": added_registers,
        "removed_registers": removed_registers,
        "new_cells": len(order),
        "new_cells_by_unit": dict(by_unit),
        "reused_nets": counter["reused"],
        "changed": [f"{cell}/{pin}" for cell, pin in changed],
    }
    json.dump(summary, open(args.report, "w"), indent=1)
    log(f"{len(order)} cells to copy ({', '.join(f'{unit} {count}' for unit, count in by_unit.most_common())}), "
        f"{counter['reused']} references to existing nets")
    log(f"patch in {args.tcl}")


if __name__ == "__main__":
    main()
