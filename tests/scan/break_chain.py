#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# break_chain.py  Netlist copy with one scan chain link broken
# ---------------------------------------------------------------------------

import argparse
import re
import sys

import scan_chains


def statement_span(text, name):
    """Start and end of the instance statement of a cell."""
    match = re.search(rf"(?m)^\s*\S+\s+{re.escape(name)}\s*\(", text)
    if not match:
        sys.exit(f"break_chain: no instance {name}")
    end = re.compile(r";(?=\s|$)").search(text, match.end())
    return match.start(), end.end()


def replace_pin(text, name, pin, new_net):
    start, end = statement_span(text, name)
    statement = text[start:end]
    pattern = re.compile(rf"(\.\s*{pin}\s*\()\s*({scan_chains.NET}|\{{[^}}]*\}})\s*(\))")
    if len(pattern.findall(statement)) != 1:
        sys.exit(f"break_chain: {name} has no single pin {pin}")
    # An escaped name ends at white space
    statement = pattern.sub(lambda match: f"{match.group(1)}{new_net} {match.group(3)}", statement)
    return text[:start] + statement + text[end:]


def chain_flops(modules, netlist, chain):
    """Scan flip-flops of one chain of a module, in shift order."""
    flops = []
    net = f"scan_in[{chain}]"
    while True:
        links = scan_chains.next_links(modules, netlist, net, f"scan_out[{chain}]")
        if len(links) != 1 or links[0][0] != "flop":
            return flops
        name = links[0][1]
        flops.append(name)
        net = netlist.cells[name][1]["QN"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="seq_top")
    mutation = parser.add_mutually_exclusive_group(required=True)
    mutation.add_argument("--bypass", type=int, metavar="CHAIN",
                          help="the middle flip-flop of this chain of the module's own is left out")
    mutation.add_argument("--cross", metavar="BLOCK",
                          help="the first and last scan inputs of this block instance are swapped")
    args = parser.parse_args()

    text = open(args.netlist).read()
    modules = scan_chains.read_netlists([args.netlist])
    if args.top not in modules:
        sys.exit(f"break_chain: no module {args.top} in {args.netlist}")
    top = modules[args.top]

    if args.bypass is not None:
        scan_chains.connect(modules)
        flops = chain_flops(modules, top, args.bypass)
        if len(flops) < 3:
            sys.exit(f"break_chain: chain {args.bypass} has {len(flops)} flip-flops of its own in a row")
        middle = len(flops) // 2
        skipped, following = flops[middle], flops[middle + 1]
        source = top.cells[skipped][1]["SI"]
        text = replace_pin(text, following, "SI", source)
        print(f"break_chain: chain {args.bypass}, {following} takes {skipped}'s scan input, "
              f"flip-flop {middle + 1} of {len(flops)}")
    else:
        if args.cross not in top.cells:
            sys.exit(f"break_chain: no instance {args.cross}")
        inputs = top.cells[args.cross][1].get("scan_in")
        if not isinstance(inputs, list) or len(inputs) < 2:
            sys.exit(f"break_chain: {args.cross} has no scan_in bus")
        inputs = [inputs[-1]] + inputs[1:-1] + [inputs[0]]
        text = replace_pin(text, args.cross, "scan_in", "{" + ", ".join(inputs) + "}")
        print(f"break_chain: {args.cross} scan inputs {inputs[-1]} and {inputs[0]} swapped")

    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
