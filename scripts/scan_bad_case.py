#!/usr/bin/env python3
"""Bad inputs for the scan shift check, made from the real netlist and chain file."""

import argparse
import re
import sys
from pathlib import Path


def chain_line(lines, chain):
    for index, line in enumerate(lines):
        if line.startswith(f"chain {chain} "):
            return index
    sys.exit(f"scan bad case: chain {chain} is not in the chain file")


def names_of(line):
    return [braced or bare for braced, bare in re.findall(r"\{([^{}]*)\}|(\S+)", line)][3:]


def instance_span(text, name):
    start = text.find("\\" + name + " ")
    if start < 0:
        start = text.find(" " + name + " ")
    if start < 0:
        sys.exit(f"scan bad case: instance {name} is not in the netlist")
    return start, text.index(";", start)


# Exchange the nets on the SI pins of two flops of one chain
def swap_netlist(args):
    lines = Path(args.chains).read_text().splitlines()
    names = names_of(lines[chain_line(lines, args.chain)])
    first, second = (names[position].replace("\\", "") for position in args.positions)
    text = Path(args.netlist).read_text()
    nets = []
    for start, end in sorted([instance_span(text, first), instance_span(text, second)]):
        match = re.search(r"\.SI\(([^()]*)\)", text[start:end])
        if not match:
            sys.exit("scan bad case: no SI pin found")
        nets.append((start + match.start(1), start + match.end(1), match.group(1)))
    (a_start, a_end, a_net), (b_start, b_end, b_net) = nets
    text = text[:a_start] + b_net + text[a_end:b_start] + a_net + text[b_end:]
    Path(args.output).write_text(text)
    print(f"scan bad case: chain {args.chain}, SI of {first} and {second} exchanged")


# Drop the last flop of one chain from the chain file, so that its stated length is one short
def shorten_chains(args):
    lines = Path(args.chains).read_text().splitlines()
    index = chain_line(lines, args.chain)
    match = re.match(r"chain (\d+) (\d+) (.*) (\{[^{}]*\}|\S+)$", lines[index])
    lines[index] = f"chain {match.group(1)} {int(match.group(2)) - 1} {match.group(3)}"
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"scan bad case: chain {args.chain} stated as {int(match.group(2)) - 1} flops, without {match.group(4)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    swap = commands.add_parser("swap", help="netlist copy with two scan connections exchanged")
    swap.add_argument("netlist")
    swap.add_argument("chains")
    swap.add_argument("output")
    swap.add_argument("--chain", type=int, default=3)
    swap.add_argument("--positions", type=int, nargs=2, default=(10, 200))
    swap.set_defaults(run=swap_netlist)
    shorten = commands.add_parser("shorten", help="chain file with one chain a flop short")
    shorten.add_argument("chains")
    shorten.add_argument("output")
    shorten.add_argument("--chain", type=int, default=0)
    shorten.set_defaults(run=shorten_chains)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
