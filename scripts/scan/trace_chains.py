#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_\w+")
CLOCK_GATE = re.compile(r"ICGx\w+_ASAP7_75t_\w+")
BUFFER = re.compile(r"(BUFx\w+|HB\dxp67)_ASAP7_75t_\w+")
INVERTER = re.compile(r"INVx\w+_ASAP7_75t_\w+")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-F_xz]+|\d+|[(){},.;\[\]:=]")


def fail(message):
    print(f"trace_chains: {message}")
    print("SCAN FAIL")
    sys.exit(1)


def output_pins(cells, macros):
    outputs = {}
    for path in [cells] + sorted(macros.glob("*.sv")):
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, flags=re.S | re.M):
            header, body = match.group(2), match.group(3)
            names = set(re.findall(r"output\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", header))
            for declaration in re.findall(r"\boutput\b([^;]*);", body):
                names.update(re.sub(r"\breg\b|\[[^\]]*\]", "", declaration).replace(",", " ").split())
            outputs[match.group(1)] = names
    return outputs


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text
    return re.sub(r"\s+", "", text)


# NETLIST PARSER
# Only the constructs that a flat OpenROAD or Yosys netlist contains are read,
# and anything else stops the run, so that no cell is silently left out.
def parse(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    tokens = TOKEN.findall(text)
    stripped = TOKEN.sub("", text)
    if stripped.strip():
        fail(f"unparsed text in {path}: {stripped.split()[0][:40]!r}")
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path} ends early")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            fail(f"{path}: expected {expected!r}, found {token!r} near token {position}")
        return token

    take("module")
    top = take()
    while take() != ";":
        pass
    ports = {}
    instances = []
    aliases = []
    while True:
        keyword = take()
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            width = 1
            if tokens[position] == "[":
                take()
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                width = abs(high - low) + 1
            while True:
                name = take()
                if keyword != "wire":
                    ports[name] = (keyword, width)
                if take() == ";":
                    break
            continue
        if keyword == "assign":
            left = net_name(take())
            take("=")
            right = net_name(take())
            take(";")
            aliases.append((left, right))
            continue
        cell, name = keyword, take()
        take("(")
        pins = {}
        while tokens[position] != ")":
            take(".")
            pin = take()
            take("(")
            depth, parts = 0, []
            while depth or tokens[position] != ")":
                token = take()
                depth += {"{": 1, "}": -1}.get(token, 0)
                parts.append(token)
            take(")")
            pins[pin] = net_name(" ".join(parts)) if len(parts) == 1 else None
            if tokens[position] == ",":
                take()
        take(")")
        take(";")
        instances.append((cell, name, pins))
    return top, ports, instances, aliases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--cells", type=Path, required=True)
    parser.add_argument("--macros", type=Path, required=True)
    parser.add_argument("--clocks", required=True, help="clock port of each chain, in chain order")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    if not arguments.netlist.is_file():
        fail(f"no netlist at {arguments.netlist}")
    top, ports, instances, aliases = parse(arguments.netlist)
    outputs = output_pins(arguments.cells, arguments.macros)
    expected_clocks = arguments.clocks.split(",")

    # DRIVERS
    driver = {}
    for cell, name, pins in instances:
        if cell not in outputs:
            fail(f"no model for cell {cell} ({name})")
        for pin, net in pins.items():
            if pin in outputs[cell] and net is not None:
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = (cell, name, pin, pins)
    alias = dict(aliases)

    def source(net):
        seen = set()
        while net in alias and net not in driver:
            if net in seen:
                fail(f"assign loop at {net}")
            seen.add(net)
            net = alias[net]
        return net

    # CHAINS, TRACED FROM EACH SCAN OUTPUT BACK TO ITS SCAN INPUT
    chain_count = ports.get("scan_out", ("", 0))[1]
    if chain_count != len(expected_clocks) or ports.get("scan_in", ("", 0))[1] != chain_count:
        fail(f"{len(expected_clocks)} chains expected, netlist has scan_in and scan_out of "
             f"{ports.get('scan_in', ('', 0))[1]} and {chain_count} bits")
    chains = []
    on_chain = {}
    for index in range(chain_count):
        net = source(f"scan_out[{index}]")
        flops, inversions = [], 0
        while net != f"scan_in[{index}]":
            if net not in driver:
                fail(f"chain {index}: net {net} has no driver")
            cell, name, pin, pins = driver[net]
            if SCAN_FLOP.fullmatch(cell):
                if name in on_chain:
                    fail(f"chain {index}: flop {name} already on chain {on_chain[name]}")
                if pins.get("SE") is None or pins.get("CLK") is None:
                    fail(f"chain {index}: flop {name} lacks SE or CLK")
                on_chain[name] = index
                flops.append((name, pins))
                inversions += 1
                net = pins["SI"]
            elif BUFFER.fullmatch(cell) or INVERTER.fullmatch(cell):
                inversions += 1 if INVERTER.fullmatch(cell) else 0
                net = pins["A"]
            else:
                fail(f"chain {index}: net {net} is driven by {cell} {name}, which is not a scan flop, buffer or inverter")
            net = source(net)
        flops.reverse()
        chains.append((flops, inversions % 2))

    # CLOCK OF EVERY CHAIN FLOP
    clock_root = {}

    def trace_clock(net):
        path, inverted = [], 0
        while True:
            net = source(net)
            if net in clock_root:
                root, parity = clock_root[net]
                break
            if net in ports and ports[net][0] == "input":
                root, parity = net, 0
                break
            if net not in driver:
                fail(f"clock net {net} has no driver")
            cell, name, pin, pins = driver[net]
            path.append((net, inverted))
            if CLOCK_GATE.fullmatch(cell):
                net = pins["CLK"]
            elif BUFFER.fullmatch(cell) or INVERTER.fullmatch(cell):
                inverted ^= 1 if INVERTER.fullmatch(cell) else 0
                net = pins["A"]
            else:
                fail(f"clock net {net} is driven by {cell} {name}")
        for step, inverted_here in path:
            clock_root[step] = (root, parity ^ inverted ^ inverted_here)
        return root, parity ^ inverted

    for index, (flops, parity) in enumerate(chains):
        roots = {trace_clock(pins["CLK"]) for name, pins in flops}
        if roots != {(expected_clocks[index], 0)}:
            found = ", ".join(f"{'inverted ' if inverted else ''}{root}" for root, inverted in sorted(roots))
            fail(f"chain {index}: clocked by {found or 'nothing'}, expected the rising edge of {expected_clocks[index]}")

    # FLOPS OFF EVERY CHAIN
    scan_flops = [name for cell, name, pins in instances if SCAN_FLOP.fullmatch(cell)]
    missing = [name for name in scan_flops if name not in on_chain]
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, first {missing[0]}")

    # TESTBENCH INCLUDES
    arguments.out.mkdir(parents=True, exist_ok=True)
    clock_names = sorted(set(expected_clocks))
    lengths = ", ".join(str(len(flops)) for flops, parity in chains)
    parities = "".join(str(parity) for flops, parity in chains)[::-1]
    domains = ", ".join(str(clock_names.index(clock)) for clock in expected_clocks)
    (arguments.out / "chains.svh").write_text(
        "// Generated by scripts/scan/trace_chains.py from the netlist under test.\n"
        f"localparam int CHAINS = {chain_count};\n"
        f"localparam int CLOCKS = {len(clock_names)};\n"
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam int LONGEST = {max(len(flops) for flops, parity in chains)};\n"
        f"localparam bit [CHAINS-1:0] PARITY = {chain_count}'b{parities};\n"
        f"localparam int DOMAIN [CHAINS] = '{{{domains}}};\n")
    connections = []
    for port, (direction, width) in ports.items():
        if port in clock_names:
            connections.append(f".{port}(clock[{clock_names.index(port)}])")
        elif port in ("scan_en", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif port in ("rst_n", "preset_n"):
            connections.append(f".{port}(1'b1)")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    (arguments.out / "dut.svh").write_text(
        "// Generated by scripts/scan/trace_chains.py from the netlist under test.\n"
        f"{top} dut (\n  " + ",\n  ".join(connections) + "\n);\n")
    with open(arguments.out / "chains.txt", "w") as listing:
        for index, (flops, parity) in enumerate(chains):
            for position, (name, pins) in enumerate(flops):
                listing.write(f"{index} {position} {name}\n")
    for index, (flops, parity) in enumerate(chains):
        print(f"chain {index:2d}  traced  length {len(flops):5d}  inversions {'odd' if parity else 'even'}  clock {expected_clocks[index]}")
    print(f"trace_chains: {len(scan_flops)} scan flops on {chain_count} chains")


main()
