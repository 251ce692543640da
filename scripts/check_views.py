#!/usr/bin/env python3
"""Top-level check of a revision's hand-off views"""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib

# Pin layers of the pin plan, by edge
EDGE_LAYERS = {"west": "Metal3", "east": "Metal3", "north": "Metal4", "south": "Metal4"}
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print(f"views: FAIL {message}")
    return condition


def read_interface(path):
    """Port rows of the interface page: patterns, direction, width, clock, edge"""
    text = open(path).read()
    start = text.index("   * - Port\n")
    table = text[start:text.index("\n\n", start)]
    rows = []
    for row in table.split("   * - ")[2:]:
        cells = [cell.strip() for cell in re.split(r"\n\s+- ?", row)]
        patterns = re.findall(r"``([^`]+)``", cells[0])
        rows.append({"patterns": patterns, "direction": cells[1], "width": cells[2],
                     "clock": cells[3].strip("`"), "edge": cells[4]})
    if not rows:
        sys.exit(f"views: FAIL no port table in {path}")
    return rows


def read_lef_pins(path, top):
    """Signal pins of the abstract: name, direction, layer and box of each port shape"""
    pins = {}
    size = None
    inside = False
    pin = None
    layer = None
    use = None
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == top
        if not inside:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "shapes": [], "use": "SIGNAL"}
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pins[pin]["shapes"].append((layer, tuple(float(word) for word in words[1:5])))
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == top:
            break
    if size is None:
        sys.exit(f"views: FAIL {path} has no macro {top}")
    return size, {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}


def port_of(name):
    return name.split("[")[0]


def edge_of(box, size):
    x0, y0, x1, y1 = box
    width, height = size
    edges = []
    if abs(x0) < 1e-3:
        edges.append("west")
    if abs(x1 - width) < 1e-3:
        edges.append("east")
    if abs(y0) < 1e-3:
        edges.append("south")
    if abs(y1 - height) < 1e-3:
        edges.append("north")
    return edges


def check_pins(rows, size, pins):
    print(f"views: {len(pins)} signal pins on a {size[0]:.2f} x {size[1]:.2f} um abstract")
    rows_used = set()
    for name, pin in sorted(pins.items()):
        matches = [index for index, row in enumerate(rows)
                   if any(fnmatch.fnmatchcase(port_of(name), pattern) for pattern in row["patterns"])]
        if not check(len(matches) == 1, f"pin {name} matches {len(matches)} rows of the interface table"):
            continue
        row = rows[matches[0]]
        rows_used.add(matches[0])
        if not check(pin["shapes"], f"pin {name} has no shape"):
            continue
        for layer, box in pin["shapes"]:
            edges = edge_of(box, size)
            check(row["edge"] in edges, f"pin {name} lies on {edges or 'no edge'}, stated {row['edge']}")
            check(layer == EDGE_LAYERS[row["edge"]],
                  f"pin {name} on {layer}, the {row['edge']} edge takes {EDGE_LAYERS[row['edge']]}")
        direction = {"in": "INPUT", "out": "OUTPUT"}.get(row["direction"])
        if direction:
            check(pin["direction"] == direction, f"pin {name} is {pin['direction']}, stated {direction}")

    # Every port of the table is there, with its stated width
    for index, row in enumerate(rows):
        check(index in rows_used, f"no pin for {', '.join(row['patterns'])}")
        if row["width"].isdigit() and len(row["patterns"]) == 1:
            count = sum(1 for name in pins if port_of(name) == row["patterns"][0])
            check(count == int(row["width"]), f"{row['patterns'][0]} has {count} pins, stated {row['width']}")


def write_top(path, top, pins):
    """A top level that takes every pin of the block to a port of its own"""
    buses = {}
    for name, pin in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        port, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(port, {"direction": pin["direction"], "bits": []})
        if bit is not None:
            entry["bits"].append(bit)
    with open(path, "w") as out:
        out.write(f"module chip_top (\n")
        declarations = []
        for port, entry in sorted(buses.items()):
            kind = "input" if entry["direction"] == "INPUT" else "output"
            width = f"[{max(entry['bits'])}:0] " if entry["bits"] else ""
            declarations.append(f"  {kind} {width}{port}")
        out.write(",\n".join(declarations) + "\n);\n")
        connections = ",\n".join(f"    .{port}({port})" for port in sorted(buses))
        out.write(f"  {top} u_block (\n{connections}\n  );\nendmodule\n")
    return buses


def read_insertion(path):
    means = {}
    for line in open(path):
        match = re.match(r"(\S+)\s+pins\s+\d+\s+insertion min [\d.]+ mean ([\d.]+)", line)
        if match:
            means[match.group(1)] = float(match.group(2))
    return means


def port_budgets(limits, rows, ports):
    """Delay, clock, load and driver of each timed port, from the locked limits"""
    clock_of_row = {}
    for row in rows:
        for pattern in row["patterns"]:
            clock_of_row[pattern] = row["clock"]
    budgets = {}
    for port in ports:
        clock = next((clock for pattern, clock in clock_of_row.items() if fnmatch.fnmatchcase(port, pattern)), None)
        if clock not in ("clk", "axil_clk"):
            continue
        budget = {"clock": clock}
        for entry in limits["timing"]["port"]:
            if not any(fnmatch.fnmatchcase(port, pattern) for pattern in entry["name"]):
                continue
            if "func" in entry.get("modes", ["func"]):
                for key in ("input_ns", "output_ns"):
                    if key in entry and key not in budget:
                        budget[key] = entry[key]
            for key in ("load_ff", "driver"):
                if key in entry and key not in budget:
                    budget[key] = entry[key]
        budgets[port] = budget
    return budgets


def write_constraints(path, limits, budgets, buses, insertion):
    with open(path, "w") as out:
        for entry in limits["timing"]["clock"]:
            if "func" not in entry["modes"]:
                continue
            for name in entry["name"]:
                period = entry["period_ns"]
                out.write(f"create_clock -name {name} -period {period} [get_ports {name}]\n")
                out.write(f"create_clock -name {name}_outside -period {period}\n")
                out.write(f"set_clock_latency {insertion[name]:.3f} [get_clocks {name}_outside]\n")
                hold, setup = entry["uncertainty_ns"]
                out.write(f"set_clock_uncertainty -setup {setup} [get_clocks {{{name} {name}_outside}}]\n")
                out.write(f"set_clock_uncertainty -hold {hold} [get_clocks {{{name} {name}_outside}}]\n")
        out.write("set_case_analysis 0 [get_ports {scan_en scan_mode}]\n")
        for port, budget in sorted(budgets.items()):
            clock = budget["clock"] + "_outside"
            objects = f"[get_ports {port}]" if not buses[port]["bits"] else f"[get_ports {port}[*]]"
            if buses[port]["direction"] == "INPUT":
                low, high = budget["input_ns"]
                out.write(f"set_input_delay -clock {clock} -max {high} {objects}\n")
                out.write(f"set_input_delay -clock {clock} -min {low} {objects}\n")
                out.write(f"set_driving_cell -lib_cell {budget['driver']} {objects}\n")
            else:
                low, high = budget["output_ns"]
                out.write(f"set_output_delay -clock {clock} -max {high} {objects}\n")
                out.write(f"set_output_delay -clock {clock} -min {low} {objects}\n")
                out.write(f"set_load {budget['load_ff'] / 1000:.4f} {objects}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the revision's views")
    parser.add_argument("--checks", required=True, help="folder of the revision's clock report")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="dewberry")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--limits", default="signoff/dewberry.limits.toml")
    parser.add_argument("--sta", default="sta")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    # Pins on their stated edges and layers
    rows = read_interface(options.interface)
    lef = os.path.join(options.views, f"{options.top}.lef")
    print(f"views: pins of {lef} against the interface table")
    size, pins = read_lef_pins(lef, options.top)
    check_pins(rows, size, pins)

    # Port budgets at a small top level, one corner a session
    limits = tomllib.load(open(options.limits, "rb"))
    netlist = os.path.join(options.out, "chip_top.v")
    buses = write_top(netlist, options.top, pins)
    budgets = port_budgets(limits, rows, buses)
    print(f"views: {len(budgets)} ports timed against their budgets, "
          f"{len(buses) - len(budgets)} left to their own checks (clocks, resets, scan)")
    for corner in CORNERS:
        insertion = read_insertion(os.path.join(options.checks, f"clock_{corner}.txt"))
        if not check(set(insertion) >= {"clk", "axil_clk"}, f"no mean insertion at {corner}"):
            continue
        constraints = os.path.join(options.out, f"chip_top_{corner}.sdc")
        write_constraints(constraints, limits, budgets, buses, insertion)
        cells = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib", f"sg13g2_stdcell_{corner}.lib")
        log = os.path.join(options.out, f"top_{corner}.log")
        environment = dict(os.environ, TOP_NETLIST=netlist, TOP_SDC=constraints, TOP_CORNER=corner,
                           TOP_LIBS=f"{cells} {os.path.join(options.views, f'{options.top}_{corner}.lib')}")
        with open(log, "w") as out:
            result = subprocess.run([options.sta, "-no_init", "-no_splash", "-exit", "flow/check_top.tcl"],
                                    env=environment, stdout=out, stderr=subprocess.STDOUT, timeout=600)
        lines = [line for line in open(log) if line.startswith("views: ")]
        for line in lines:
            print(line.rstrip())
        slacks = [line for line in lines if line.startswith("views: slack ")]
        check(result.returncode == 0, f"the top-level session at {corner} stopped ({log})")
        check(len(slacks) == 2, f"the top-level session at {corner} gave {len(slacks)} slacks, not 2 ({log})")
        for line in slacks:
            value = float(line.split()[3])
            check(value >= 0, f"{line.split()[2]} slack {value:.3f} ns at {corner}")

    if failures:
        print(f"views: {len(failures)} failures")
        sys.exit(1)
    print("views: every pin on its edge and layer, and every port within its budget at every corner")


if __name__ == "__main__":
    main()
