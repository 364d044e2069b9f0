#!/usr/bin/env python3
"""Scan chain tracing for the shift simulation"""

import argparse
import re
import sys

CHAINS = 16
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}


def fail(message):
    print(f"scan_shift: {message}")
    print("SCAN_SHIFT FAIL trace")
    sys.exit(1)


def read_netlist(path):
    """Return the instances as (master, name, {pin: net}) and the assigns as {target: source}."""
    text = open(path).read()
    body = text.split(");", 1)[1]
    instances = []
    assigns = {}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.startswith(("input ", "output ", "wire ", "inout ", "endmodule")):
            continue
        if statement.startswith("assign "):
            target, source = statement[len("assign "):].split(" = ", 1)
            assigns[target.strip()] = source.strip()
            continue
        match = re.match(r"(\S+) (\\\S+|\S+) ?\((.*)\)$", statement)
        if not match:
            fail(f"cannot parse netlist statement '{statement[:80]}'")
        master, name, pins = match.groups()
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        instances.append((master, name, connections))
    return instances, assigns


def trace_chains(instances, assigns):
    drivers = {}
    for master, name, pins in instances:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (master, name, pins)
    scan_flops = {name for master, name, pins in instances if master.startswith("SDFH")}

    chains = []
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        flops = []
        inversions = 0
        for _ in range(4 * len(instances)):
            if net == f"scan_in[{chain}]":
                break
            if net in assigns:
                net = assigns[net]
                continue
            if net not in drivers:
                fail(f"chain {chain}: net {net} has no driver that a chain can pass")
            master, name, pins = drivers[net]
            if master.startswith("SDFH"):
                if name in flops:
                    fail(f"chain {chain}: loop at {name}")
                flops.append(name)
                inversions += 1
                net = pins.get("SI", "")
            elif master.startswith("BUF") or master.startswith("HB"):
                net = pins.get("A", "")
            elif master.startswith(("INV", "CKINV")):
                inversions += 1
                net = pins.get("A", "")
            else:
                fail(f"chain {chain}: {name} ({master}) drives {net} inside the chain")
        else:
            fail(f"chain {chain}: no path back to scan_in[{chain}]")
        flops.reverse()
        chains.append((flops, inversions % 2))

    # Check that every clocked scan flop sits in exactly one chain
    placed = [flop for flops, _ in chains for flop in flops]
    if len(placed) != len(set(placed)):
        fail("a scan flop sits in more than one chain")
    tied = {name for master, name, pins in instances
            if master.startswith("SDFH") and drivers.get(pins.get("CLK"), ("",))[0].startswith("TIE")}
    missing = scan_flops - set(placed) - tied
    if missing:
        fail(f"{len(missing)} clocked scan flops are in no chain, for example {sorted(missing)[0]}")
    return chains, len(tied)


def write_cell_models(instances, path):
    # Latch the enable while the clock is low, as the kit's gates do.
    masters = sorted({master for master, _, _ in instances if master.startswith("ICG")})
    with open(path, "w") as out:
        out.write("// Clock gate models\n")
        for master in masters:
            out.write(f"\nmodule {master} (input CLK, input ENA, input SE, output GCLK);\n"
                      "  reg enable;\n"
                      "  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;\n"
                      "  assign GCLK = CLK & enable;\n"
                      "endmodule\n")
        # Give the physical cells, which have no function, empty models
        physical = sorted({master for master, _, _ in instances if master.startswith(("TAPCELL", "FILLER", "DECAP"))})
        for master in physical:
            out.write(f"\nmodule {master};\nendmodule\n")
    print(f"scan_shift: wrote models of {len(masters)} clock gate and {len(physical)} physical cells")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", help="include file with the chain lengths and inversions")
    parser.add_argument("--cell-models", help="model file for the clock gate and physical cells")
    args = parser.parse_args()

    print(f"scan_shift: reading {args.netlist}")
    instances, assigns = read_netlist(args.netlist)
    print(f"scan_shift: {len(instances)} instances")

    if args.cell_models:
        write_cell_models(instances, args.cell_models)

    if args.chains:
        chains, spares = trace_chains(instances, assigns)
        for chain, (flops, invert) in enumerate(chains):
            print(f"scan_shift: chain {chain} holds {len(flops)} flops, output {'inverted' if invert else 'true'}")
        print(f"scan_shift: {sum(len(flops) for flops, _ in chains)} flops in chains, {spares} spare flops left out")
        with open(args.chains, "w") as out:
            out.write("// Scan chains traced from the netlist\n")
            lengths = ", ".join(str(len(flops)) for flops, _ in chains)
            inverts = ", ".join(str(invert) for _, invert in chains)
            out.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{lengths}}};\n")
            out.write(f"localparam bit CHAIN_INVERT [{CHAINS}] = '{{{inverts}}};\n")


if __name__ == "__main__":
    main()
