"""Floorplan and scan check"""

import argparse
import glob
import os
import re
import sys

import odb

# Targets of the specification
UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.005
ASPECT = 1.25
ASPECT_TOLERANCE = 0.001
KEEPOUT = 250.0
CHAINS = 8
CHAIN_SPREAD = 1
CLOCK_PIN_REACH = 50.0
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
GRID_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SAMPLE_SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
ESTIMATE_STORE = "RM_IHPSG13_1P_64x64_c2_bm_bist"
POSTERIOR_SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
PIN_EDGES = [
    ("s_axis_*", "west"),
    ("m_axis_*", "east"),
    ("s_axil_*", "north"),
    ("clk", "north"),
    ("axil_clk", "north"),
    ("rst_n", "north"),
    ("axil_rst_n", "north"),
    ("scan_*", "north"),
]
CLOCK_PORTS = ["clk", "axil_clk"]
RESET_PORTS = ["rst_n", "axil_rst_n"]
LOCKUP = "sg13g2_dllrq_1"
SCAN_OUT_GATE = "sg13g2_and2_1"

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print(f"check: FAIL {message}")
    return condition


def read_settings(path):
    """Reads the plain 'set NAME VALUE' lines of the flow's settings."""
    settings = {}
    with open(path) as text:
        for line in text:
            found = re.match(r"set (\w+) (\S[^#]*)$", line.strip())
            if found:
                settings[found.group(1)] = found.group(2).strip().strip("{}")
    return settings


def read_layout(def_path):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
    sram_views = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram")
    db = odb.dbDatabase.create()
    odb.read_lef(db, f"{platform}/lef/sg13g2_tech.lef")
    odb.read_lef(db, f"{platform}/lef/sg13g2_stdcell.lef")
    for master in (SAMPLE_SRAM, ESTIMATE_STORE, POSTERIOR_SRAM):
        views = glob.glob(f"{platform}/lef/{master}.lef") + glob.glob(f"{sram_views}/lef/{master}.lef")
        odb.read_lef(db, views[0])
    if odb.read_def(db.getTech(), def_path) is None:
        sys.exit(f"check: cannot read {def_path}")
    return db.getChip().getBlock()


def overlaps(box, x0, y0, x1, y1):
    return box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax()


def covers(box, x0, y0, x1, y1):
    return box.xMin() <= x0 and box.yMin() <= y0 and box.xMax() >= x1 and box.yMax() >= y1


def spans(low, high, start, end):
    """Whether a segment's extent on one axis, a point for a wire across it, meets the open range."""
    if low == high:
        return start < low < end
    return max(low, start) < min(high, end)


def def_wires(def_path):
    """Yields (layer, x0, y0, x1, y1) of each routed segment in the DEF's NETS."""
    section = None
    routing = False
    layer = None
    with open(def_path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section != "NETS":
                continue
            if words[0] == "-":
                routing = False
            found = re.search(r"(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\s+(\S+)(.*)", line)
            if found:
                routing = True
                layer = found.group(1)
                line = found.group(2)
            elif not routing:
                continue
            line = re.sub(r"RECT\s*\([^)]*\)", "", line)
            last = None
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", line):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None:
                    yield layer, min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y)
                last = (x, y)


def trace_source(net, depth=0):
    """Follows a net back through buffers, inverters and clock gates to its port."""
    while net is not None and depth < 64:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_tie"):
            return "tie"
        if re.match(r"sg13g2_(buf|inv|dlygate)", master):
            net = inst.findITerm("A").getNet()
        elif re.match(r"sg13g2_s?lgcp", master):
            net = inst.findITerm("CLK").getNet()
        else:
            return None
        depth += 1
    return None


def check_outline(block, settings, floorplan):
    print("check: outline and utilization")
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    die_aspect = die.dx() / die.dy()
    core_aspect = core.dx() / core.dy()
    check(abs(die_aspect / ASPECT - 1) <= ASPECT_TOLERANCE, f"die aspect {die_aspect:.4f}, not {ASPECT}")
    check(abs(core_aspect / ASPECT - 1) <= ASPECT_TOLERANCE, f"core aspect {core_aspect:.4f}, not {ASPECT}")
    check(float(settings["aspect_ratio"]) == ASPECT, f"settings give aspect {settings['aspect_ratio']}")
    check(float(settings["utilization"]) == UTILIZATION, f"settings give utilization {settings['utilization']}")
    check(float(settings["keepout_size"]) == KEEPOUT, f"settings give a keep-out of {settings['keepout_size']} um")
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                     for inst in floorplan.getInsts() if inst.getMaster().isBlock()) / units ** 2
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                    for inst in floorplan.getInsts() if not inst.getMaster().isBlock()) / units ** 2
    free = core.dx() * core.dy() / units ** 2 - KEEPOUT ** 2
    frozen = (float(settings["std_cell_area_um2"]) + macro_area) / free
    netlist = (cell_area + macro_area) / free
    check(abs(frozen - UTILIZATION) <= UTILIZATION_TOLERANCE, f"utilization {frozen:.4f} at the floorplan")
    print(f"check: die {die.dx() / units:.2f} x {die.dy() / units:.2f} um, core {core.dx() / units:.2f} x "
          f"{core.dy() / units:.2f} um, utilization {frozen:.4f} by the frozen cell area, {netlist:.4f} by the netlist")


def check_keepout(block, def_path):
    print("check: keep-out")
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    size = round(KEEPOUT * units)
    x0, y0, x1, y1 = core.xMax() - size, core.yMin(), core.xMax(), core.yMin() + size
    for inst in block.getInsts():
        check(not overlaps(inst.getBBox(), x0, y0, x1, y1), f"instance {inst.getName()} lies in the keep-out")
    for row in block.getRows():
        check(not overlaps(row.getBBox(), x0, y0, x1, y1), f"row {row.getName()} runs into the keep-out")
    check(any(not blockage.isSoft() and covers(blockage.getBBox(), x0, y0, x1, y1)
              for blockage in block.getBlockages()), "no hard placement blockage covers the keep-out")
    for layer in BLOCKED_LAYERS:
        check(any(obstruction.getBBox().getTechLayer() is not None
                  and obstruction.getBBox().getTechLayer().getName() == layer
                  and covers(obstruction.getBBox(), x0, die.yMin(), die.xMax(), y1)
                  for obstruction in block.getObstructions()),
              f"no routing blockage on {layer} covers the keep-out to the die edge")
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if overlaps(box, x0, die.yMin(), die.xMax(), y1):
                    check(False, f"supply wire of {net.getName()} in the keep-out")
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                check(not overlaps(box, x0, die.yMin(), die.xMax(), y1), f"pin {bterm.getName()} in the keep-out")
    wires = 0
    for layer, wx0, wy0, wx1, wy1 in def_wires(def_path):
        wires += 1
        check(not (spans(wx0, wx1, x0, die.xMax()) and spans(wy0, wy1, die.yMin(), y1)),
              f"a {layer} wire crosses the keep-out")
    print(f"check: {wires} routed segments looked at")


def pin_edge(box, die):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    return "inside"


def check_pins(block):
    print("check: pins")
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    keepout_top = block.getCoreArea().yMin() + round(KEEPOUT * units)
    supplies = set()
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for box in boxes}
            check(layers == {"TopMetal1"}, f"supply pin {name} on {sorted(layers)}, not TopMetal1")
            supplies.add(name)
            continue
        if not check(boxes, f"pin {name} is not placed"):
            continue
        box = boxes[0]
        edge = pin_edge(box, die)
        wanted = next((side for pattern, side in PIN_EDGES if re.fullmatch(pattern.replace("*", ".*"), name)), None)
        check(wanted is not None, f"pin {name} has no edge in the plan")
        check(edge == wanted, f"pin {name} is on the {edge} edge, not {wanted}")
        check(box.getTechLayer().getName() in SIGNAL_LAYERS, f"pin {name} on {box.getTechLayer().getName()}")
        if wanted == "east":
            check(box.yMin() >= keepout_top, f"egress pin {name} is not north of the keep-out")
        if name in CLOCK_PORTS:
            middle = (die.xMin() + die.xMax()) / 2
            check(abs((box.xMin() + box.xMax()) / 2 - middle) <= CLOCK_PIN_REACH * units,
                  f"clock pin {name} is not near the middle of the north edge")
    check(supplies == {"VDD", "VSS"}, f"supply pins {sorted(supplies)}, not VDD and VSS")


def check_macros(block):
    print("check: macros")
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    posteriors = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not inst.getMaster().isBlock():
            continue
        orient = inst.getOrient()
        box = inst.getBBox()
        check(covers(core, box.xMin(), box.yMin(), box.xMax(), box.yMax()), f"macro {inst.getName()} leaves the core")
        if master == SAMPLE_SRAM:
            check(orient == "R0", f"sample SRAM {inst.getName()} is {orient}, not R0")
        elif master == ESTIMATE_STORE:
            check(orient == "MX", f"estimate store {inst.getName()} is {orient}, not MX")
        elif master == POSTERIOR_SRAM:
            posteriors.append(inst)
        else:
            check(False, f"macro {inst.getName()} of {master} is not in the plan")
    if check(len(posteriors) == 2, f"{len(posteriors)} posterior SRAMs, not 2"):
        upper, lower = sorted(posteriors, key=lambda inst: -inst.getBBox().yMin())
        check(upper.getOrient() == "R0" and lower.getOrient() == "MX",
              "the posterior SRAMs do not face each other (upper R0, lower MX)")
        check(lower.getBBox().yMax() < upper.getBBox().yMin()
              and lower.getBBox().xMin() < upper.getBBox().xMax() and upper.getBBox().xMin() < lower.getBBox().xMax(),
              "the posterior SRAMs are not one above the other")
        print(f"check: combiner band {(upper.getBBox().yMin() - lower.getBBox().yMax()) / units:.1f} um high")


def check_layers(block, settings):
    print("check: layers")
    low, high = settings["routing_layers"].split("-")
    tech_layers = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    used = tech_layers[tech_layers.index(low):tech_layers.index(high) + 1]
    check(set(used) <= SIGNAL_LAYERS, f"signal layers {used} reach beyond Metal5")
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                layer = box.getTechLayer().getName()
                check(layer in GRID_LAYERS, f"supply wire of {net.getName()} on {layer}")


def check_wire_layers(def_path):
    for layer, *_ in def_wires(def_path):
        check(layer in SIGNAL_LAYERS, f"signal wire on {layer}")


def loads_through_buffers(net, depth=0):
    """Lists the loads of a net, looking through the buffers, delay cells and
    inverter pairs that repair adds."""
    loads = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if re.match(r"sg13g2_(buf|dlygate)", master) and iterm.getMTerm().getName() == "A" and depth < 64:
            out = iterm.getInst().findITerm("X").getNet()
            if out is not None:
                loads += loads_through_buffers(out, depth + 1)
        elif re.match(r"sg13g2_inv", master) and depth < 64:
            # Only the second inverter of a pair restores the chain's polarity
            inverted = iterm.getInst().findITerm("Y").getNet()
            for second in inverted.getITerms() if inverted is not None else []:
                if second.isInputSignal() and re.match(r"sg13g2_inv", second.getInst().getMaster().getName()):
                    out = second.getInst().findITerm("Y").getNet()
                    if out is not None:
                        loads += loads_through_buffers(out, depth + 2)
        else:
            loads.append(iterm)
    return loads


def drives_port(net, port, depth=0):
    """Tells whether a net reaches an output port, directly or through buffers."""
    if net is None or depth > 64:
        return False
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        if iterm.isInputSignal() and re.match(r"sg13g2_(buf|dlygate)", master):
            if drives_port(iterm.getInst().findITerm("X").getNet(), port, depth + 1):
                return True
    return False


def check_chains(block, chains_path):
    print("check: scan chains")
    flops = {inst.getName(): inst for inst in block.getInsts()
             if re.match(r"sg13g2_s?df", inst.getMaster().getName())}
    plain = [name for name, inst in flops.items() if not inst.getMaster().getName().startswith("sg13g2_sdf")]
    check(not plain, f"{len(plain)} flops are not scan flops, such as {plain[:1]}")
    domain = {name: trace_source(inst.findITerm("CLK").getNet()) for name, inst in flops.items()}

    def first_stage(inst):
        data = trace_source(inst.findITerm("D").getNet())
        reset = inst.findITerm("RESET_B")
        reset = trace_source(reset.getNet()) if reset is not None else None
        return data in RESET_PORTS or (data == "tie" and reset in RESET_PORTS)

    seen = set()
    lengths = []
    listed = []
    for chain in range(CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        if not check(port is not None and port.getNet() is not None, f"scan_in[{chain}] is not connected"):
            continue
        net = port.getNet()
        order = []
        previous_domain = None
        crossed_by_latch = False
        while True:
            loads = loads_through_buffers(net)
            scan = [iterm for iterm in loads if iterm.getMTerm().getName() == "SCD"]
            latch = [iterm for iterm in loads
                     if iterm.getInst().getMaster().getName() == LOCKUP and iterm.getMTerm().getName() == "D"]
            if latch:
                inst = latch[0].getInst()
                tie = trace_source(inst.findITerm("RESET_B").getNet())
                check(tie == "tie", f"lockup latch {inst.getName()} has RESET_B from {tie}, not a tie high")
                check(trace_source(inst.findITerm("GATE_N").getNet()) == previous_domain,
                      f"lockup latch {inst.getName()} is not clocked by the launching domain {previous_domain}")
                crossed_by_latch = True
                net = inst.findITerm("Q").getNet()
                continue
            if len(scan) != 1:
                break
            inst = scan[0].getInst()
            name = inst.getName()
            if not check(name not in seen, f"flop {name} is on two chains"):
                break
            seen.add(name)
            order.append(name)
            if previous_domain is not None and domain[name] != previous_domain:
                check(crossed_by_latch, f"chain {chain} crosses from {previous_domain} to {domain[name]} "
                      f"at {name} without a lockup latch")
            previous_domain = domain[name]
            crossed_by_latch = False
            net = inst.findITerm("Q").getNet()
            if net is None:
                break
        gates = [iterm.getInst() for iterm in loads_through_buffers(net)
                 if iterm.getInst().getMaster().getName() == SCAN_OUT_GATE] if net is not None else []
        ends = [gate for gate in gates
                if drives_port(gate.findITerm("X").getNet(), f"scan_out[{chain}]")
                and "scan_mode" in {trace_source(gate.findITerm(pin).getNet()) for pin in ("A", "B")}]
        check(ends, f"chain {chain} does not end in a gate of scan_mode driving scan_out[{chain}]")
        if order:
            check(not first_stage(flops[order[-1]]), f"chain {chain} ends on the synchronizer stage {order[-1]}")
        lengths.append(len(order))
        listed.append(order)
        print(f"check: chain {chain}: {len(order)} flops")
    # Spare flops stay out of the chains by design
    spares = {name for name in set(flops) - seen if name.startswith("spare_")}
    missing = set(flops) - seen - spares
    check(not missing, f"{len(missing)} flops are on no chain, such as {sorted(missing)[:1]}")
    print(f"check: {len(spares)} spare flops on no chain")
    if lengths:
        check(max(lengths) - min(lengths) <= CHAIN_SPREAD, f"chain lengths {min(lengths)} to {max(lengths)}")
    unknown = {name for name, clock in domain.items() if clock not in CLOCK_PORTS}
    check(not unknown, f"{len(unknown)} flops have no clock from a clock port")

    # Hold the chain list that the shift simulation reads to the netlist
    if check(os.path.exists(chains_path), f"no chain list {chains_path}"):
        written = [[] for _ in range(CHAINS)]
        with open(chains_path) as text:
            for line in text:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[3] == "flop":
                    written[int(words[0])].append(words[4])
        plain_names = [[name.replace("\\", "") for name in order] for order in listed]
        check(written == plain_names, "the chain list differs from the stitched netlist")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/dewberry")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--floorplan", default="1_floorplan")
    parser.add_argument("--placed", default="6_placed")
    parser.add_argument("--placed-def", help="a DEF to check in place of the placed stage's")
    parser.add_argument("--routed", action="store_true",
                        help="skip the chain structure, which repair rebuffers after stitching")
    options = parser.parse_args()

    settings = read_settings(options.settings)
    check(int(settings["scan_chains"]) == CHAINS, f"settings give {settings['scan_chains']} scan chains")
    placed_def = options.placed_def or os.path.join(options.build, options.placed + ".def")
    print(f"check: floorplan {options.floorplan}, placed design {placed_def}")
    floorplan = read_layout(os.path.join(options.build, options.floorplan + ".def"))
    placed = read_layout(placed_def)

    check_outline(placed, settings, floorplan)
    check_keepout(placed, placed_def)
    check_pins(placed)
    check_macros(placed)
    check_layers(placed, settings)
    check_wire_layers(placed_def)
    # Chains are traced on the stitched placement. Behind the clock tree, timing
    # repair splits chain nets with buffers and inverters, so the routed
    # netlist's chains are checked by the scan shift simulation instead.
    if options.routed:
        print("check: scan chain structure not traced on the routed layout")
    else:
        check_chains(placed, os.path.join(options.build, "scan_chains.txt"))

    if failures:
        print(f"check: {len(failures)} failures")
        sys.exit(1)
    print("check: floorplan and scan targets met")


if __name__ == "__main__":
    main()
