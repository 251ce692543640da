#!/usr/bin/env python3
"""Clock arrival shift between two layouts, on the leaves that took new sinks.

Reads the clock nets of two DEF files (their connections and wiring) and the
per-pin arrival lists that scripts/clock_report.tcl writes for each layout.
Reports the clock nets whose wiring differs, the leaves whose sinks changed,
and the late arrival shift at the old sinks of those leaves and at every
clock pin that both layouts share.

With --require-held it also fails unless every clock net kept its wiring,
but for the nets that took new sinks, which must keep every wire and via of
the start and may only gain new ones.
"""

import argparse
import re
import statistics
import sys


def clock_nets(path):
    """Clock net name -> (set of (instance, pin) connections, wiring text)."""
    nets = {}
    inside = False
    name = None
    lines = []

    def close():
        if name is not None:
            text = " ".join(lines)
            if "USE CLOCK" in text:
                head = text.split("+", 1)[0]
                connections = set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
                wiring = text[len(head):]
                nets[name] = (connections, wiring)

    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.startswith("- "):
                close()
                name = line.split()[1]
                lines = [line[2 + len(name):]]
            else:
                lines.append(line)
        close()
    if not inside:
        sys.exit(f"clock_shift: no NETS section in {path}")
    return nets


def arrivals(path):
    """Pin -> late arrival in ns."""
    result = {}
    with open(path) as handle:
        header = handle.readline().split("\t")
        if header[:2] != ["clock", "pin"]:
            sys.exit(f"clock_shift: {path} is not an arrival list")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"clock_shift: {path} line {number} cannot be read")
            result[fields[1]] = float(fields[3])
    if not result:
        sys.exit(f"clock_shift: no pins in {path}")
    return result


def wiring_pieces(wiring):
    """The wiring's statements (a wire or via each) as a set, without the
    ROUTED or NEW keyword that starts them"""
    pieces = set()
    for piece in re.split(r"\b(?:ROUTED|NEW)\s+", wiring)[1:]:
        piece = piece.split("+", 1)[0].strip().rstrip(";").strip()
        if piece:
            pieces.add(" ".join(piece.split()))
    return pieces


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def wiring_elements(wiring):
    """The wiring as wire segments (layer, axis, line, low, high) and other
    elements (vias and patches, as their normalized statements)"""
    segments = []
    others = set()
    for piece in wiring_pieces(wiring):
        layer = piece.split()[0]
        if "RECT" in piece or not piece.endswith(")"):
            others.add(piece)
            continue
        points = []
        x = y = None
        for px, py in POINT.findall(piece):
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append((x, y))
        if len(points) < 2:
            others.add(piece)
            continue
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if y1 == y2:
                segments.append((layer, "x", y1, min(x1, x2), max(x1, x2)))
            elif x1 == x2:
                segments.append((layer, "y", x1, min(y1, y2), max(y1, y2)))
            else:
                others.add(piece)
    return segments, others


def lost_elements(before, after):
    """The start's segments that the new segments of the same layer and line
    do not cover (a segment split where a branch joins counts as kept), and
    the start's vias and patches that are gone"""
    segments_before, others_before = wiring_elements(before)
    segments_after, others_after = wiring_elements(after)
    lines = {}
    for layer, axis, line, low, high in segments_after:
        lines.setdefault((layer, axis, line), []).append((low, high))
    lost = len(others_before - others_after)
    for layer, axis, line, low, high in segments_before:
        reach = low
        for span_low, span_high in sorted(lines.get((layer, axis, line), [])):
            if span_low > reach:
                break
            reach = max(reach, span_high)
        if reach < high:
            lost += 1
    return lost, len(segments_before) + len(others_before)


def pin_name(instance, pin):
    return f"{instance.replace(chr(92), '')}/{pin}"


def summary(shifts):
    if not shifts:
        return "none"
    values = [value * 1000 for value in shifts]
    return (f"{len(values)} pins, {min(values):.0f} to {max(values):.0f} ps, mean {statistics.mean(values):.0f}, "
            f"median {statistics.median(values):.0f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before-def", required=True)
    parser.add_argument("--after-def", required=True)
    parser.add_argument("--before-arrivals", required=True)
    parser.add_argument("--after-arrivals", required=True)
    parser.add_argument("--require-held", action="store_true",
                        help="fail unless the clock wires were held, as the ECO's clock rule asks")
    args = parser.parse_args()

    before = clock_nets(args.before_def)
    after = clock_nets(args.after_def)
    late_before = arrivals(args.before_arrivals)
    late_after = arrivals(args.after_arrivals)

    common = sorted(set(before) & set(after))
    grown = [net for net in common if before[net][0] != after[net][0]]
    rewired = [net for net in common if before[net][0] == after[net][0] and before[net][1] != after[net][1]]
    print(f"clock nets: {len(before)} before, {len(after)} after, {len(set(before) - set(after))} gone, "
          f"{len(set(after) - set(before))} new")
    print(f"clock nets with other sinks: {len(grown)}")
    print(f"clock nets with the same sinks and other wiring: {len(rewired)}")
    for net in rewired:
        print(f"  rewired {net}")

    # The old sinks of each leaf that took new sinks
    old_sinks = []
    for net in grown:
        added = sorted(after[net][0] - before[net][0])
        removed = sorted(before[net][0] - after[net][0])
        kept = [pin_name(instance, pin) for instance, pin in sorted(before[net][0] & after[net][0])]
        sinks = [pin for pin in kept if pin in late_before and pin in late_after]
        shifts = [late_after[pin] - late_before[pin] for pin in sinks]
        old_sinks.extend(shifts)
        print(f"  {net}: {len(added)} added, {len(removed)} removed, old sinks {summary(shifts)}")
    print(f"shift at the old sinks of the leaves with new sinks: {summary(old_sinks)}")
    shared = sorted(set(late_before) & set(late_after))
    print(f"shift at every shared clock pin: {summary([late_after[pin] - late_before[pin] for pin in shared])}")

    # Wires that the nets with new sinks lost
    lost = {}
    for net in grown:
        count, total = lost_elements(before[net][1], after[net][1])
        if count:
            lost[net] = (count, total)
    print(f"clock nets with new sinks that lost start wires or vias: {len(lost)}")
    for net, (count, total) in sorted(lost.items()):
        print(f"  {net}: {count} of {total} start wire segments, vias and patches lost")
    if args.require_held:
        faults = len(rewired) + len(lost) + len(set(before) - set(after))
        if faults:
            print(f"clock wires held: no, {faults} clock nets changed or lost wiring")
            sys.exit(1)
        print("clock wires held: yes")


if __name__ == "__main__":
    main()
