#!/usr/bin/env python3
# Scan shift check

import argparse
import collections
import sys

import sim_check


def read_chains(path, count):
    """Return the flop count of each chain, after checking that the list is whole."""
    positions = collections.defaultdict(list)
    instances = set()
    with open(path) as chains:
        for number, line in enumerate(chains, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: expected chain, position, clock, kind and instance")
            chain, position, _clock, kind, instance = fields
            if kind == "lockup":
                continue
            if kind != "flop":
                raise ValueError(f"{path}:{number}: unknown kind {kind}")
            if instance in instances:
                raise ValueError(f"{path}:{number}: {instance} is listed twice")
            instances.add(instance)
            positions[int(chain)].append(int(position))
    if sorted(positions) != list(range(count)):
        raise ValueError(f"{path}: chains {sorted(positions)}, expected 0 to {count - 1}")
    for chain, listed in positions.items():
        if sorted(listed) != list(range(len(listed))):
            raise ValueError(f"{path}: chain {chain} has gaps in its positions")
    return [len(positions[chain]) for chain in range(count)]


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--chains", required=True, help="chain list written by scan stitching")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--count", type=int, default=8)
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=float, default=900)
    parser.add_argument("command", nargs=argparse.REMAINDER, help="simulator command and its other files")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    # Read the chain lengths
    try:
        lengths = read_chains(args.chains, args.count)
    except (OSError, ValueError) as error:
        print(f"scan-shift: FAIL ({error})", flush=True)
        sys.exit(1)
    print(f"scan-shift: {args.netlist}, chains of {', '.join(map(str, lengths))} flops", flush=True)

    # Shift through all chains at once
    plusargs = [f"+chain_length{chain}={length}" for chain, length in enumerate(lengths)]
    passed = sim_check.run(command + [args.netlist] + plusargs, args.log, "SCAN SHIFT PASS", args.timeout)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
