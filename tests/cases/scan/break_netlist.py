#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def instance_span(text, name):
    match = re.search(r"(?m)^\s*\w+\s+" + re.escape(name) + r"\s*\(", text)
    if not match:
        sys.exit(f"break_netlist: no instance {name}")
    end = text.index(");", match.end()) + 2
    return match.start(), end


def pin_net(block, pin):
    match = re.search(r"\." + pin + r"\((.*?)\)(?=\s*[,)])", block, flags=re.S)
    if not match:
        sys.exit(f"break_netlist: no pin {pin} in {block[:60]!r}")
    return match


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    block = text[start:end]
    match = pin_net(block, pin)
    block = block[:match.start(1)] + net + block[match.end(1):]
    return text[:start] + block + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("chains", type=Path, help="chain listing written by trace_chains.py")
    parser.add_argument("output", type=Path)
    parser.add_argument("--fault", choices=["cut", "swap", "stuck"], required=True)
    parser.add_argument("--chain", type=int, required=True)
    arguments = parser.parse_args()

    order = [line.split(" ", 2)[2].rstrip("\n") for line in arguments.chains.open()
             if int(line.split(" ", 1)[0]) == arguments.chain]
    if len(order) < 4:
        sys.exit(f"break_netlist: chain {arguments.chain} has {len(order)} flops")
    flop, follower = order[len(order) // 2], order[len(order) // 2 + 1]
    text = arguments.netlist.read_text()

    # FAULTS
    # cut: the scan input of a flop in mid-chain is tied low.
    # swap: that flop and the next one exchange scan inputs, so the first
    # closes a loop on itself and leaves the chain.
    # stuck: the flop's scan enable is tied low, so it captures its D input
    # and the chain is intact only on paper.
    if arguments.fault == "cut":
        text = set_pin(text, flop, "SI", "1'b0")
        expect = rf"^trace_chains: chain {arguments.chain}: net 1'b0 has no driver"
    elif arguments.fault == "swap":
        start, end = instance_span(text, flop)
        first = pin_net(text[start:end], "SI").group(1)
        start, end = instance_span(text, follower)
        second = pin_net(text[start:end], "SI").group(1)
        text = set_pin(set_pin(text, flop, "SI", second), follower, "SI", first)
        expect = rf"^trace_chains: 1 scan flops are on no chain, first {re.escape(flop)}$"
    else:
        text = set_pin(text, flop, "SE", "1'b0")
        expect = rf"^chain +{arguments.chain} +length .* FAIL"

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)
    print(f"break_netlist: {arguments.fault} at {flop} of chain {arguments.chain}")
    print(f"expect {expect}")


main()
