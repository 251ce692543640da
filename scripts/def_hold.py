#!/usr/bin/env python3
"""Hold the routed nets of a DEF while an ECO routes the changed ones

hold:   writes a scratch DEF in which every routed signal net but the
        changed ones is a special net, its wires special wires, so that the
        router routes the changed nets around them and moves none of them.
splice: puts the changed nets' wiring from the routed scratch DEF into the
        DEF of the patched design, whose other wires are those of the start.
"""

import argparse
import re
import sys


def read_widths(lef):
    widths = {}
    layer = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "WIDTH" and layer and layer not in widths:
            try:
                widths[layer] = float(words[1])
            except ValueError:
                pass
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
    return widths


def sections(text, name):
    start = re.search(rf"^{name} (\d+) ;\s*$", text, re.M)
    end = re.search(rf"^END {name}\s*$", text, re.M)
    if not start or not end:
        sys.exit(f"def_hold: no {name} section")
    return start, end


def split_nets(body):
    """Net statements of a NETS section, each from '- ' to its ';'"""
    nets = []
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S):
        nets.append((match.group(1), match.group(0)))
    return nets


TOKEN = re.compile(r"\(|\)|[^\s()]+")


def convert_routing(statement, widths, dbu):
    """The special wiring of a regular net's routing, or None if unrouted"""
    head, sep, routing = statement.partition("+ ROUTED")
    if not sep:
        return None
    routing = routing.rstrip().rstrip(";")
    extra = ""
    plus = re.search(r"\s\+\s", routing)
    if plus:
        extra = routing[plus.start():]
        routing = routing[:plus.start()]
    parts = re.split(r"\bNEW\b", routing)
    paths = []
    rects = []
    for part in parts:
        tokens = TOKEN.findall(part)
        if not tokens:
            continue
        layer = tokens[0]
        if layer not in widths:
            sys.exit(f"def_hold: no width of layer {layer}")
        width = round(widths[layer] * dbu)
        points = []
        via = None
        index = 1
        last = [None, None]
        while index < len(tokens):
            token = tokens[index]
            if token in ("TAPER",):
                index += 1
                continue
            if token == "TAPERRULE" or token == "STYLE" or token == "MASK":
                index += 2
                continue
            if token == "VIRTUAL":
                sys.exit("def_hold: virtual points are not handled")
            if token == "RECT":
                numbers = [int(tokens[index + k]) for k in (2, 3, 4, 5)]
                base = points[-1] if points else last
                x1, y1 = base[0] + numbers[0], base[1] + numbers[1]
                x2, y2 = base[0] + numbers[2], base[1] + numbers[3]
                # The reader takes no special rectangle whose sides are both
                # odd, so this one grows by a manufacturing grid step
                if (x2 - x1) % 2 and (y2 - y1) % 2:
                    x2 += 5
                rects.append((layer, x1, y1, x2, y2))
                index += 7
                continue
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                points.append((x, y, extension))
                last = [x, y]
                index = close + 1
                continue
            via = token
            index += 1
        if len(points) == 2:
            (x1, y1, e1), (x2, y2, e2) = points
            half = width // 2
            e1 = half if e1 is None else e1
            e2 = half if e2 is None else e2
            if x1 == x2:
                low, high = (y1, y2) if y1 <= y2 else (y2, y1)
                low_ext, high_ext = (e1, e2) if y1 <= y2 else (e2, e1)
                a, b = (x1, low - low_ext), (x1, high + high_ext)
            else:
                low, high = (x1, x2) if x1 <= x2 else (x2, x1)
                low_ext, high_ext = (e1, e2) if x1 <= x2 else (e2, e1)
                a, b = (low - low_ext, y1), (high + high_ext, y1)
            paths.append(f"{layer} {width} ( {a[0]} {a[1]} ) ( {b[0]} {b[1]} )")
            if via:
                paths.append(f"{layer} {width} ( {x2} {y2} ) {via}")
        elif len(points) == 1:
            x, y, _ = points[0]
            if via:
                paths.append(f"{layer} {width} ( {x} {y} ) {via}")
        elif points:
            sys.exit(f"def_hold: a segment of {len(points)} points is not handled")
    return paths, rects, extra


def hold(options):
    text = open(options.def_in).read()
    widths = read_widths(options.tech_lef)
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    changed = {line.strip() for line in open(options.nets) if line.strip()}
    nets_start, nets_end = sections(text, "NETS")
    special_start, special_end = sections(text, "SPECIALNETS")
    body = text[nets_start.end():nets_end.start()]
    statements = split_nets(body)

    # Find the window of the changed nets: their cells' places, widened
    places = {}
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*- (\S+) \S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M):
        places[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    xs = []
    ys = []
    for name, statement in statements:
        if name.replace("\\", "") not in changed:
            continue
        for inst in re.findall(r"\( (\S+) \S+ \)", statement.split("+")[0]):
            if inst in places:
                xs.append(places[inst][0])
                ys.append(places[inst][1])
    margin = round(options.margin * dbu)
    window = (min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)

    def near(statement):
        for x, y in re.findall(r"\( (-?\d+) (-?\d+)", statement.partition("+ ROUTED")[2]):
            if window[0] <= int(x) <= window[2] and window[1] <= int(y) <= window[3]:
                return True
        return False

    kept = []
    special = []
    dropped = 0
    for name, statement in statements:
        plain = name.replace("\\", "")
        if plain in changed:
            kept.append(statement.split("+ ROUTED")[0].rstrip().rstrip(";").rstrip() + " ;")
            continue
        if "+ ROUTED" not in statement:
            kept.append(statement)
            continue
        if not near(statement):
            dropped += 1
            continue
        head = statement.split("+ ROUTED")[0].rstrip()
        paths, rects, extra = convert_routing(statement, widths, dbu)
        head = re.sub(r"\+ NONDEFAULTRULE \S+", "", head).rstrip()
        lines = [head]
        if paths:
            lines.append("      + ROUTED " + paths[0])
            lines.extend("      NEW " + path for path in paths[1:])
        for layer, x1, y1, x2, y2 in rects:
            lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
        special.append("\n".join(lines) + " ;")
    special_body = text[special_start.end():special_end.start()].rstrip("\n")
    count = int(special_start.group(1)) + len(special)
    out = (text[:special_start.start()] + f"SPECIALNETS {count} ;" + special_body + "\n" + "\n".join(special) + "\n"
           + text[special_end.start():nets_start.start()] + f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\n"
           + text[nets_end.start():])
    open(options.out, "w").write(out)
    print(f"def_hold: {len(special)} nets held as special nets in the window {window}, {dropped} left out beyond it, "
          f"{len(kept)} left to the router")


def splice(options):
    base = open(options.def_in).read()
    routed = open(options.routed).read()
    changed = {line.strip() for line in open(options.nets) if line.strip()}
    start, end = sections(routed, "NETS")
    wiring = {}
    for name, statement in split_nets(routed[start.end():end.start()]):
        plain = name.replace("\\", "")
        if plain in changed:
            wiring[plain] = statement
    missing = sorted(changed - set(wiring))
    if missing:
        sys.exit("def_hold: changed nets missing from the routed DEF: " + " ".join(missing[:10]))
    unrouted = sorted(name for name, statement in wiring.items() if "+ ROUTED" not in statement
                      and len(re.findall(r"\( \S+ \S+ \)", statement.split("+")[0])) > 1)
    if unrouted:
        sys.exit("def_hold: changed nets left unrouted: " + " ".join(unrouted[:10]))
    start, end = sections(base, "NETS")
    replaced = 0
    statements = []
    for name, statement in split_nets(base[start.end():end.start()]):
        plain = name.replace("\\", "")
        if plain in wiring:
            statement = wiring[plain]
            replaced += 1
        statements.append(statement)
    if replaced != len(wiring):
        sys.exit(f"def_hold: {replaced} of {len(wiring)} changed nets found in {options.def_in}")
    out = base[:start.start()] + f"NETS {len(statements)} ;\n" + "\n".join(statements) + "\n" + base[end.start():]
    open(options.out, "w").write(out)
    print(f"def_hold: wiring of {replaced} changed nets spliced into {options.out}")


def conflicts(options):
    """Add to the changed nets the held nets that the route ran into"""
    changed = [line.strip() for line in open(options.nets) if line.strip()]
    known = set(changed)
    added = set()
    for block in open(options.drc).read().split("violation type:")[1:]:
        nets = [net.replace("\\", "") for net in re.findall(r"net:(\S+)", block)]
        if not any(net in known for net in nets):
            continue
        for net in nets:
            if net not in known and net not in ("VDD", "VSS"):
                added.add(net)
    if added:
        with open(options.nets, "a") as out:
            out.write("\n".join(sorted(added)) + "\n")
        with open(options.yielded, "a") as out:
            out.write("\n".join(sorted(added)) + "\n")
    print(f"def_hold: {len(added)} held nets in the way of the changed nets join them")
    sys.exit(3 if added else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("hold")
    one.add_argument("--def", dest="def_in", required=True)
    one.add_argument("--tech-lef", required=True)
    one.add_argument("--nets", required=True, help="changed nets, one a line")
    one.add_argument("--margin", type=float, default=100.0, help="um around the changed nets' cells")
    one.add_argument("--out", required=True)
    two = sub.add_parser("splice")
    two.add_argument("--def", dest="def_in", required=True)
    two.add_argument("--routed", required=True)
    two.add_argument("--nets", required=True)
    two.add_argument("--out", required=True)
    three = sub.add_parser("conflicts")
    three.add_argument("--drc", required=True)
    three.add_argument("--nets", required=True)
    three.add_argument("--yielded", required=True, help="list of the held nets that were rerouted")
    options = parser.parse_args()
    if options.command == "hold":
        hold(options)
    elif options.command == "splice":
        splice(options)
    else:
        conflicts(options)


if __name__ == "__main__":
    main()
