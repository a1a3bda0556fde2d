#!/usr/bin/env python3
"""Netlist fault maker"""

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import SCAN_FLOP, Netlist, trace  # noqa: E402

RESET_PINS = {"RESET_B": "1'b1", "SET_B": "1'b1", "RESET": "1'b0", "SET": "1'b0"}


def middle_flops(netlist, chain):
    _, chains, _ = trace(netlist)
    if chain not in chains or len(chains[chain]["flops"]) < 3:
        sys.exit(f"netlist fault: chain {chain} has fewer than three flops")
    flops = chains[chain]["flops"]
    middle = len(flops) // 2
    return netlist.instances[flops[middle]], netlist.instances[flops[middle + 1]], middle


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one fault.")
    parser.add_argument("fault", choices=["scan-loop", "scan-hold", "reset-open"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=0, help="chain of the scan faults")
    parser.add_argument("--port", default="frame_valid", help="output whose flop loses its reset")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    edits = []

    # Swap the scan inputs of two neighbours, so that the first feeds itself
    if args.fault == "scan-loop":
        first, second, position = middle_flops(netlist, args.chain)
        first_span = first.spans["SCD"]
        second_span = second.spans["SCD"]
        edits.append((first_span, netlist.text[second_span[0]:second_span[1]]))
        edits.append((second_span, netlist.text[first_span[0]:first_span[1]]))
        summary = f"SCD of {first.name} and {second.name} swapped (chain {args.chain}, flops {position} and {position + 1})"

    # Tie the scan enable of one flop off, so that it captures D while shifting
    elif args.fault == "scan-hold":
        first, _, position = middle_flops(netlist, args.chain)
        edits.append((first.spans["SCE"], "1'b0"))
        summary = f"SCE of {first.name} tied to 0 (chain {args.chain}, flop {position})"

    # Tie the reset of the flop behind an output inactive
    else:
        kind, name, pin, _ = netlist.source(args.port)
        inst = netlist.instances.get(name) if kind == "cell" else None
        if inst is None or not (SCAN_FLOP.match(inst.base) or "dff" in inst.base):
            sys.exit(f"netlist fault: {args.port} is driven by {kind} {name}, not by a flop")
        pins = [reset for reset in RESET_PINS if reset in inst.spans]
        if not pins:
            sys.exit(f"netlist fault: {inst.name} ({inst.cell}) has no reset pin")
        edits.append((inst.spans[pins[0]], RESET_PINS[pins[0]]))
        summary = f"{pins[0]} of {inst.name}, the flop behind {args.port}, tied to {RESET_PINS[pins[0]]}"

    # Write the copy, last edit first. The space ends an escaped name.
    text = netlist.text
    for (start, end), replacement in sorted(edits, key=lambda edit: edit[0][0], reverse=True):
        text = text[:start] + replacement + " " + text[end:]
    with open(args.output, "w") as handle:
        handle.write(f"// Written by scripts/netlist_fault.py from {args.netlist}: {summary}\n")
        handle.write(text)
    print(f"netlist fault: {summary}")
    print(f"netlist fault: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
