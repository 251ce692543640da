#!/usr/bin/env python3
"""LLR format patch on the ECO 1 netlist"""

import argparse
import collections
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import read_directions  # noqa: E402

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+|[^()\s]+)\s*\)", re.S)
BIT = re.compile(r"\\\S+|[^\s,{}]+")
REPEATER = re.compile(r"sg13g2_(buf|dlygate)")
NET_PREFIX = "eco2_patch_net_"
CELL_PREFIX = "eco2_spare_patch_"


def log(text):
    print(f"llr_patch: {text}", flush=True)


def plain(token):
    """Name without the escape of an escaped identifier."""
    return token[1:] if token.startswith("\\") else token


def escaped(name):
    """Name as a Verilog token, escaped where it needs to be, with the space that ends it."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


class Netlist:
    """Flat structural netlist: instances with their pins, by bit."""

    def __init__(self, path, module=None):
        self.path = path
        self.text = open(path).read()
        header = re.compile(r"^\s*module\s+" + (re.escape(module) if module else r"(\w+)") + r"\b", re.M)
        start = header.search(self.text)
        if not start:
            sys.exit(f"llr_patch: no module {module or ''} in {path}")
        self.module = module or start.group(1)
        self.body_start = self.text.index(");", start.end()) + 2
        self.body_end = self.text.index("endmodule", self.body_start)
        if re.search(r"^\s*assign\b", self.text[self.body_start:self.body_end], re.M):
            sys.exit(f"llr_patch: {path} has assign statements, which this script does not read")
        self.ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                                  self.text[self.body_start:self.body_end], re.M):
            for name in names.replace(",", " ").split():
                self.ports[plain(name)] = (direction, width)
        self.instances = {}
        for match in INSTANCE.finditer(self.text, self.body_start, self.body_end):
            master, token, body = match.groups()
            if master in ("input", "output", "inout", "wire", "reg", "assign"):
                continue
            pins = []
            for pin, expression in PIN.findall(body):
                bits = BIT.findall(expression)
                pins.append((pin, bits, expression.startswith("{")))
            self.instances[plain(token)] = {"master": master, "pins": pins, "span": match.span(), "token": token}

    def bits(self, name):
        """Pin bit to net: PIN for one bit, PIN[k] for a bus counted from its last bit."""
        result = {}
        for pin, bits, bus in self.instances[name]["pins"]:
            if bus or len(bits) > 1:
                for offset, net in enumerate(bits):
                    result[f"{pin}[{len(bits) - 1 - offset}]"] = net
            else:
                result[pin] = bits[0]
        return result


def read_taps(path):
    taps = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 4 or words[1] not in ("source", "register", "sink"):
            sys.exit(f"llr_patch: {path}:{number}: expected PORT KIND INSTANCE PIN")
        taps.append(words)
    return taps


def port_bits(netlist):
    """Every bit of the ports of a netlist, by direction."""
    result = {"input": [], "output": []}
    for name, (direction, width) in netlist.ports.items():
        if width:
            high, low = (int(value) for value in re.findall(r"\d+", width))
            for bit in range(min(high, low), max(high, low) + 1):
                result[direction].append(f"{name}[{bit}]")
        else:
            result[direction].append(name)
    return result


def clean(name):
    return name.replace("[", "_").replace("]", "").replace("\\", "").strip("_")


def apply(args):
    start = time.monotonic()
    directions = read_directions(args.liberty)
    design = Netlist(args.netlist, "dewberry")
    patch = Netlist(args.mapped)
    log(f"{args.netlist}: {len(design.instances)} instances; {args.mapped}: {len(patch.instances)} patch cells")

    # Index drivers and loads of every net bit of the design
    drivers = {}
    loads = collections.defaultdict(list)
    for name, instance in design.instances.items():
        cell_directions = directions.get(instance["master"])
        if cell_directions is None:
            sys.exit(f"llr_patch: no Liberty cell {instance['master']} for {name}")
        for pin, net in design.bits(name).items():
            direction = cell_directions.get(pin.split("[")[0])
            if direction == "output":
                drivers[plain(net)] = (name, pin)
            else:
                loads[plain(net)].append((name, pin))

    # Find the head of the repeater chain in front of a pin
    def head_net(instance, pin):
        if instance not in design.instances:
            sys.exit(f"llr_patch: no instance {instance}")
        bits = design.bits(instance)
        if pin not in bits:
            sys.exit(f"llr_patch: no pin {pin} on {instance}")
        net = plain(bits[pin])
        while net in drivers and REPEATER.match(design.instances[drivers[net][0]]["master"]):
            net = plain(design.bits(drivers[net][0])["A"])
        return net

    # Find the output of a register by its name in the RTL
    registers = {}
    for name in design.instances:
        if "$" in name:
            registers.setdefault(name.split("$", 1)[0], name)

    def register_net(instance, pin):
        name = instance if instance in design.instances else registers.get(instance)
        if name is None:
            sys.exit(f"llr_patch: no register {instance}")
        return plain(design.bits(name)[pin])

    # Resolve every tap before anything moves
    sources = {}
    sinks = collections.defaultdict(list)
    for port, kind, instance, pin in read_taps(args.taps):
        if kind == "source":
            net = head_net(instance, pin)
        elif kind == "register":
            net = register_net(instance, pin)
        else:
            sinks[port].append(head_net(instance, pin))
            continue
        if port in sources:
            sys.exit(f"llr_patch: port {port} has two taps")
        sources[port] = net

    # Check the taps against the ports of the patch
    ports = port_bits(patch)
    missing = [port for port in ports["input"] if port not in sources]
    missing += [port for port in ports["output"] if port not in sinks]
    stray = [port for port in list(sources) + list(sinks) if port not in ports["input"] + ports["output"]]
    wrong = [port for port in sources if port in ports["output"]] + [port for port in sinks if port in ports["input"]]
    if missing or stray or wrong:
        sys.exit("llr_patch: taps do not fit the patch ports: "
                 + " ".join([f"missing {port}" for port in missing] + [f"unknown {port}" for port in stray]
                            + [f"wrong kind {port}" for port in wrong]))
    log(f"{len(sources)} input taps, {sum(len(nets) for nets in sinks.values())} sinks on {len(sinks)} outputs")

    # Move every load of a sink's head net to the patch output
    moved = collections.defaultdict(dict)
    sunk = set()
    for port, nets in sinks.items():
        for net in nets:
            if net in sunk:
                sys.exit(f"llr_patch: net {net} is sunk twice")
            sunk.add(net)
            if not loads[net]:
                sys.exit(f"llr_patch: sink net {net} of {port} has no loads")
            for name, pin in loads[net]:
                moved[name][pin] = NET_PREFIX + clean(port)
    log(f"{sum(len(pins) for pins in moved.values())} load pins on {len(moved)} instances move to the patch")

    # Name the patch nets: ports take the tapped nets or outputs of their own
    def patch_net(token):
        name = plain(token)
        if name in sources:
            return sources[name]
        return NET_PREFIX + clean(name)

    new_nets = set()
    cells = []
    for name, instance in patch.instances.items():
        connections = []
        for pin, net in patch.bits(name).items():
            if re.match(r"\d+'", net):
                sys.exit(f"llr_patch: patch cell {name} has a constant on {pin}, and the spares have no tie cell")
            target = patch_net(net)
            if target.startswith(NET_PREFIX):
                new_nets.add(target)
            connections.append(f".{pin}({escaped(target)})")
        cells.append(f"  {instance['master']} {CELL_PREFIX}{clean(name)} (\n    "
                     + ",\n    ".join(connections) + "\n  );\n")
    taken = set(drivers) | set(loads)
    clash = sorted(net for net in new_nets if net in taken)
    if clash:
        sys.exit(f"llr_patch: patch nets already exist: {' '.join(clash)}")

    # Rewrite the moved instances, declare the new nets and add the cells
    pieces = []
    edits = sorted((design.instances[name]["span"], name) for name in moved)
    first_instance = min(instance["span"][0] for instance in design.instances.values())
    pieces.append(design.text[:first_instance])
    position = first_instance
    pieces.append("".join(f"  wire {escaped(net)};\n" for net in sorted(new_nets)))
    for (begin, end), name in edits:
        pieces.append(design.text[position:begin])
        pieces.append(rewrite(design.text, design.instances[name], moved[name]))
        position = end
    pieces.append(design.text[position:design.body_end])
    pieces.append("".join(cells))
    pieces.append(design.text[design.body_end:])
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as out:
        out.write("".join(pieces))
    log(f"wrote {args.out}: {len(cells)} patch cells, {len(new_nets)} new nets, "
        f"{time.monotonic() - start:.1f} s")


def rewrite(text, instance, changes):
    """Instance text with some pin bits on other nets."""
    begin, end = instance["span"]
    statement = text[begin:end]
    for pin, bits, bus in instance["pins"]:
        keys = [f"{pin}[{len(bits) - 1 - offset}]" if bus or len(bits) > 1 else pin for offset in range(len(bits))]
        if not any(key in changes for key in keys):
            continue
        tokens = [escaped(changes.get(key, plain(bit))) for key, bit in zip(keys, bits)]
        if bus or len(bits) > 1:
            expression = "{ " + " , ".join(token.rstrip() for token in tokens) + " }"
        else:
            expression = tokens[0]
        statement, count = re.subn(r"\." + pin + r"\s*\((?:\{.*?\}|\\\S+\s|[^()\s]+)\s*\)",
                                   lambda match: f".{pin}({expression})", statement, count=1, flags=re.S)
        if count != 1:
            sys.exit(f"llr_patch: pin {pin} of {instance['token']} not found in its text")
    return statement


def swap(args):
    """Copy of a netlist with one cell on another master of the same pins."""
    directions = read_directions(args.liberty)
    netlist = Netlist(args.netlist, args.module)
    if args.instance:
        name = args.instance
        if name not in netlist.instances:
            sys.exit(f"llr_patch: no instance {name} in {args.netlist}")
    else:
        names = []
        for name, instance in netlist.instances.items():
            if not name.startswith(args.prefix):
                continue
            outputs = [plain(net) for pin, net in netlist.bits(name).items()
                       if directions.get(instance["master"], {}).get(pin.split("[")[0]) == "output"]
            if args.driver in outputs:
                names.append(name)
        if not names:
            sys.exit(f"llr_patch: no cell named {args.prefix}* drives {args.driver} in {args.netlist}")
        name = names[0]
    instance = netlist.instances[name]
    old = instance["master"]
    if old == args.master:
        sys.exit(f"llr_patch: {name} is {old} already")
    if set(directions.get(old, {})) != set(directions.get(args.master, {})):
        sys.exit(f"llr_patch: {old} and {args.master} have different pins")
    begin, end = instance["span"]
    statement = re.sub(r"^(\s*)" + re.escape(old), r"\g<1>" + args.master, netlist.text[begin:end], count=1)
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as out:
        out.write(netlist.text[:begin] + statement + netlist.text[end:])
    log(f"wrote {args.out}: {name} is {args.master} in place of {old}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("apply", help="write the ECO 1 netlist with the mapped patch wired in")
    command.add_argument("--netlist", required=True, help="ECO 1 synthesized netlist")
    command.add_argument("--mapped", required=True, help="patch mapped onto the spare cell types")
    command.add_argument("--taps", required=True)
    command.add_argument("--liberty", action="append", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=apply)

    command = commands.add_parser("swap", help="copy a netlist with one cell on another master")
    command.add_argument("--netlist", required=True)
    command.add_argument("--module", help="module of the cell, else the first")
    choice = command.add_mutually_exclusive_group(required=True)
    choice.add_argument("--instance", help="the cell to change")
    choice.add_argument("--driver", metavar="NET", help="change the cell that drives this net")
    command.add_argument("--prefix", default="", help="with --driver, only cells whose names start so")
    command.add_argument("--master", required=True)
    command.add_argument("--liberty", action="append", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=swap)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
