#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_chains.py  Scan chains traced through a placed netlist
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
NET = rf"(?:{IDENTIFIER}(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+)"
MODULE = re.compile(rf"\bmodule\s+({IDENTIFIER})(.*?)\bendmodule\b", re.S)
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", re.S)
PIN = re.compile(rf"\.\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*({NET}|\{{[^}}]*\}})?\s*\)")
ASSIGN = re.compile(rf"^assign\s+({NET})\s*=\s*({NET})$")
DECLARATION = re.compile(r"^(input|output|inout|wire)\b")
PORT = re.compile(r"^(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
CHAIN_PIN = re.compile(r"^scan_in\[(\d+)\]$")

# Cells a chain may pass between flip-flops: buffers keep the bit, inverters
# flip it
PASS_CELLS = re.compile(r"^(BUF|HB\d)")
INVERT_CELLS = re.compile(r"^(INV|CKINV)")
SCAN_CELLS = re.compile(r"^SDFH")
CLOCK_GATES = re.compile(r"^ICG")
CELL_OUTPUTS = ("Y", "QN", "Q", "GCLK", "H", "L")


class Netlist:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.cells = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.aliases = {}


def clean(net):
    if net.startswith("\\"):
        return net.strip()
    return re.sub(r"\s+", "", net)


def read_ports(netlist, statement):
    """Direction and bit range of each port in a declaration."""
    direction, left, right, names = PORT.match(statement).groups()
    for name in names.split(","):
        name = name.strip()
        if name:
            bits = (int(left), int(right)) if left is not None else None
            netlist.ports[name] = (direction, bits)


def bus_bits(count, bits):
    """Bit index of each part of a concatenation, the first part being the
    most significant."""
    left, right = bits if bits else (count - 1, 0)
    step = -1 if left >= right else 1
    return [left + step * position for position in range(count)]


def read_module(name, text):
    body = text.partition(";")[2]
    netlist = Netlist(name)
    # A statement ends at a semicolon before white space, so that one inside
    # an escaped name does not end it
    for statement in re.split(r";(?=\s|$)", body):
        statement = statement.strip()
        if not statement:
            continue
        if DECLARATION.match(statement):
            if PORT.match(statement):
                read_ports(netlist, statement)
            continue
        assign = ASSIGN.match(statement)
        if assign:
            netlist.aliases[clean(assign.group(1))] = clean(assign.group(2))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            sys.exit(f"scan_chains: cannot read '{statement[:120]}' in {name}")
        master, instance_name, connections = instance.groups()
        pins = {}
        for pin, net in PIN.findall(connections):
            if net.startswith("{"):
                pins[pin] = [clean(part) for part in re.findall(NET, net[1:-1])]
            elif net:
                pins[pin] = clean(net)
        rest = PIN.sub("", connections).replace(",", "").strip()
        if rest:
            sys.exit(f"scan_chains: cannot read the pins of {instance_name}: '{rest[:120]}'")
        netlist.cells[instance_name.strip()] = (master, pins)
    return netlist


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for match in MODULE.finditer(text):
            name = clean(match.group(1))
            if name in modules:
                sys.exit(f"scan_chains: module {name} is defined twice")
            modules[name] = read_module(name, match.group(2))
    return modules


def connect(modules):
    """Pins of each instance bit by bit, and the driver and loads of each net.
    A block's bus pin given as a concatenation takes the block's own bit
    range."""
    for netlist in modules.values():
        for name, (master, pins) in netlist.cells.items():
            block = modules.get(master)
            bits = {}
            for pin, net in pins.items():
                if isinstance(net, list):
                    port_bits = block.ports.get(pin, (None, None))[1] if block else None
                    for index, part in zip(bus_bits(len(net), port_bits), net):
                        bits[f"{pin}[{index}]"] = part
                else:
                    bits[pin] = net
            pins.clear()
            pins.update(bits)
            for pin, net in pins.items():
                if block:
                    direction = block.ports.get(pin.partition("[")[0], ("input", None))[0]
                    output = direction == "output"
                else:
                    output = pin in CELL_OUTPUTS
                if output:
                    netlist.driver[net] = (name, pin)
                else:
                    netlist.loads[net].append((name, pin))
        for target, source in netlist.aliases.items():
            netlist.loads[source].append(("=", target))


def next_links(modules, netlist, net, scan_out):
    """Scan inputs, block chain inputs and scan_out reached from a net
    through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == scan_out:
            found.append(("port", scan_out, inversions, None))
        for name, pin in netlist.loads.get(current, []):
            if name == "=":
                pending.append((pin, inversions))
                continue
            master, pins = netlist.cells[name]
            chain_pin = CHAIN_PIN.match(pin)
            if master in modules and chain_pin:
                found.append(("block", name, inversions, int(chain_pin.group(1))))
            elif SCAN_CELLS.match(master) and pin == "SI":
                found.append(("flop", name, inversions, None))
            elif pin == "A" and "Y" in pins and PASS_CELLS.match(master):
                pending.append((pins["Y"], inversions))
            elif pin == "A" and "Y" in pins and INVERT_CELLS.match(master):
                pending.append((pins["Y"], inversions + 1))
    return found


def clock_root(netlist, net, depth=0):
    """Clock port or net behind a clock pin, through buffers, inverters and
    clock gates."""
    net = netlist.aliases.get(net, net)
    if net not in netlist.driver:
        return net
    if depth > 64:
        return "?"
    name, _ = netlist.driver[net]
    master, pins = netlist.cells[name]
    if CLOCK_GATES.match(master):
        return clock_root(netlist, pins.get("CLK", ""), depth + 1)
    if PASS_CELLS.match(master) or INVERT_CELLS.match(master):
        return clock_root(netlist, pins.get("A", ""), depth + 1)
    return f"{name} ({master})"


def trace(modules, netlist, chain, prefix, on_chain, faults):
    """Length, inversions, clocks and blocks of one chain of a module, from
    scan_in[chain] to scan_out[chain]. A block's clock is followed out to
    this module's net on the block's clock pin."""
    scan_out = f"scan_out[{chain}]"
    net = f"scan_in[{chain}]"
    length = 0
    inversions = 0
    clocks = set()
    blocks = []
    while True:
        links = next_links(modules, netlist, net, scan_out)
        if len(links) != 1:
            faults.append(f"chain {chain} of {prefix or netlist.name}: {len(links)} links from {net} after {length} flip-flops: "
                          + ", ".join(link[1] for link in links[:4]))
            return None
        kind, name, link_inversions, block_chain = links[0]
        inversions += link_inversions
        if kind == "port":
            return length, inversions, clocks, blocks
        master, pins = netlist.cells[name]

        if kind == "block":
            inner = trace(modules, modules[master], block_chain, f"{prefix}{name}/", on_chain, faults)
            if inner is None:
                return None
            inner_length, inner_inversions, inner_clocks, _ = inner
            length += inner_length
            inversions += inner_inversions
            for clock in inner_clocks:
                outer = pins.get(clock)
                clocks.add(clock_root(netlist, outer) if outer else f"{name}/{clock}")
            blocks.append(f"{name}.{block_chain}")
            net = pins.get(f"scan_out[{block_chain}]")
            if net is None:
                faults.append(f"chain {chain}: {name} scan_out[{block_chain}] is unconnected")
                return None
            continue

        if prefix + name in on_chain:
            faults.append(f"chain {chain}: {prefix}{name} is reached twice")
            return None
        on_chain.add(prefix + name)
        length += 1
        inversions += 1
        clocks.add(clock_root(netlist, pins.get("CLK", "")))
        if "QN" not in pins:
            faults.append(f"chain {chain}: {prefix}{name} has no QN net")
            return None
        net = pins["QN"]


def scan_flops(modules, netlist, prefix=""):
    """Every scan flip-flop below a module, by hierarchical name."""
    flops = set()
    for name, (master, _) in netlist.cells.items():
        if SCAN_CELLS.match(master):
            flops.add(prefix + name)
        elif master in modules:
            flops |= scan_flops(modules, modules[master], f"{prefix}{name}/")
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", metavar="netlist",
                        help="the level's netlist, then the netlists of its blocks")
    parser.add_argument("--top", default="seq_slice")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--plusargs", help="file of +chainN_length and +chainN_invert")
    args = parser.parse_args()

    modules = read_netlists(args.netlists)
    if args.top not in modules:
        sys.exit(f"scan_chains: no module {args.top} in {' '.join(args.netlists)}")
    connect(modules)
    top = modules[args.top]
    flops = scan_flops(modules, top)
    if not flops:
        sys.exit("scan_chains: the netlist holds no scan flip-flop")

    faults = []
    on_chain = set()
    results = []
    for chain in range(args.chains):
        traced = trace(modules, top, chain, "", on_chain, faults)
        if traced is None:
            results.append((chain, "?", 0, 0, ""))
            continue
        length, inversions, clocks, blocks = traced
        if len(clocks) != 1:
            faults.append(f"chain {chain}: clocked from {sorted(clocks)}")
        if length == 0:
            faults.append(f"chain {chain}: no flip-flop")
        results.append((chain, ",".join(sorted(clocks)), length, inversions % 2, " ".join(blocks)))

    missing = flops - on_chain
    if missing:
        faults.append(f"{len(missing)} scan flip-flops on no chain, such as {sorted(missing)[0]}")

    print(f"{'chain':<7}{'clock':<12}{'flip-flops':>12}{'inverted':>10}  through")
    for chain, clock, length, inverted, blocks in results:
        print(f"{chain:<7}{clock:<12}{length:>12}{'yes' if inverted else 'no':>10}  {blocks}")
    print(f"scan flip-flops in the netlist: {len(flops)}, on chains: {len(on_chain)}")

    if faults:
        for fault in faults:
            print(f"scan_chains: FAIL {fault}")
        sys.exit(1)

    if args.plusargs:
        with open(args.plusargs, "w") as output:
            for chain, _, length, inverted, _ in results:
                output.write(f"+chain{chain}_length={length}\n+chain{chain}_invert={inverted}\n")


if __name__ == "__main__":
    main()
