#!/usr/bin/env python3
"""Spread of each clock gate's registers in a placed DEF."""

import argparse
import re
import statistics
import sys


def read_def(path):
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    units = float(match.group(1)) if match else 1000.0

    # Take the sections between their own markers, since END lines carry no semicolon
    def section(name):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return found.group(1) if found else ""

    places = {}
    masters = {}
    for statement in section("COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        masters[words[1]] = words[2]
        if "(" in words:
            start = words.index("(")
            places[words[1]] = (float(words[start + 1]) / units, float(words[start + 2]) / units)
    nets = {}
    for statement in section("NETS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
    return places, masters, nets


def span(items):
    xs = [item[0] for item in items]
    ys = [item[1] for item in items]
    return max(xs) - min(xs) + max(ys) - min(ys)


def split(items, count, wire, least):
    # Halve across the longer side, as the clock tree script does for a gate's registers
    done = []
    pending = [items]
    while pending:
        part = pending.pop(0)
        if len(part) < 2 * least or (len(part) <= count and span(part) <= wire):
            done.append(part)
            continue
        xs = [item[0] for item in part]
        ys = [item[1] for item in part]
        axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
        ordered = sorted(part, key=lambda item: item[axis])
        half = len(ordered) // 2
        pending += [ordered[:half], ordered[half:]]
    return done


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--match", default=r"^u_alloc\.", help="gates whose name matches this")
    parser.add_argument("--span", type=float, default=200.0, help="span of a group in um")
    parser.add_argument("--sinks", type=int, default=100, help="registers a group at most")
    parser.add_argument("--least", type=int, default=8, help="registers a group at least")
    args = parser.parse_args()

    print(f"gate_spread: reading {args.def_path}", flush=True)
    places, masters, nets = read_def(args.def_path)

    # Find each gate's registers through its output net
    driven = {}
    for pins in nets.values():
        for instance, pin in pins:
            if pin == "GCLK" and re.search(args.match, instance) and "sdlclkp" in masters.get(instance, ""):
                driven[instance] = [places[load] for load, load_pin in pins if load != instance and load in places]
    if not driven:
        print("gate_spread: FAIL, no gate matches", args.match)
        return 1

    spans = []
    copies = 0
    registers = 0
    for gate in sorted(driven):
        loads = driven[gate]
        registers += len(loads)
        spans.append(span(loads))
        if span(loads) > args.span:
            copies += len(split(loads, args.sinks, args.span, args.least)) - 1
    print(f"gate_spread: {len(driven)} gates, {registers} registers, {registers / len(driven):.1f} a gate")
    print(f"gate_spread: span of a gate's registers, median {statistics.median(spans):.0f} um, "
          f"largest {max(spans):.0f} um, {sum(1 for value in spans if value > args.span)} gates over {args.span:.0f} um")
    print(f"gate_spread: {copies} copies by the tree's halving rule")
    return 0


if __name__ == "__main__":
    sys.exit(main())
