#!/usr/bin/env python3
"""Scan chains of a gate-level netlist, traced from each scan_in bit to a scan_out bit."""

import argparse
import sys

from gate_netlist import Design, NetlistError, read_liberty, read_verilog, single_input_cells

# Wragby-GSC requirements, Targets
CHAIN_LENGTH = 500


def bit_index(name):
    return int(name.split("[")[1].rstrip("]"))


def successors(design, buffers, ends, net, inverted):
    """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
    found = []
    pending = [(design.find(net), inverted)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for bit in ends.get(net, []):
            found.append(("port", bit, inverted))
        for index, pin in design.loads.get(net, []):
            cell, name, pins = design.instances[index]
            if pin == "SCD":
                found.append(("flop", index, inverted))
            elif cell in buffers and pin == buffers[cell][0]:
                output = pins.get(buffers[cell][1])
                if output is not None:
                    pending.append((design.find(output), inverted != buffers[cell][2]))
    return found


def trace(design, buffers, ends, bit):
    net = design.port_net(bit)
    inverted = False
    members = []
    while True:
        found = successors(design, buffers, ends, net, inverted)
        if len(found) != 1:
            names = [design.instances[item][1] if kind == "flop" else item for kind, item, _ in found]
            where = design.instances[members[-1]][1] if members else bit
            problem = "reaches nothing" if not found else "forks to " + ", ".join(names[:4])
            raise NetlistError(f"chain from {bit} breaks after {where}: {problem}")
        kind, item, inverted = found[0]
        if kind == "port":
            return members, item, inverted
        if item in members or len(members) > 4 * CHAIN_LENGTH:
            raise NetlistError(f"chain from {bit} loops at {design.instances[item][1]}")
        members.append(item)
        net = design.instances[item][2].get("Q")
        if net is None:
            raise NetlistError(f"chain from {bit}: {design.instances[item][1]} has no Q connection")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="Verilog netlist, top first")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--spare-prefix", default="spare_", help="spare cells, which stay off the chains")
    parser.add_argument("--out", help="chain table for the shift testbench")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        design = Design(read_verilog(args.netlist), args.top, cells)
        buffers = single_input_cells(cells)
        inputs = [bit for bit in design.ports if bit.startswith(args.scan_in + "[")]
        outputs = [bit for bit in design.ports if bit.startswith(args.scan_out + "[")]
        if not inputs or len(inputs) != len(outputs):
            raise NetlistError(f"{len(inputs)} {args.scan_in} bits against {len(outputs)} {args.scan_out} bits")
        ends = {}
        for bit in outputs:
            ends.setdefault(design.port_net(bit), []).append(bit)

        chains = []
        for bit in sorted(inputs, key=bit_index):
            members, end, inverted = trace(design, buffers, ends, bit)
            chains.append((bit, end, members, inverted))
    except (NetlistError, OSError) as error:
        print(f"scan_chains: {error}")
        return 1

    failures = 0
    for bit, end, members, inverted in chains:
        notes = []
        if len(members) > CHAIN_LENGTH:
            notes.append(f"over {CHAIN_LENGTH}")
        if bit_index(end) != bit_index(bit):
            notes.append("crossed over")
        failures += len(notes)
        print(f"chain {bit_index(bit):3d} -> {args.scan_out}[{bit_index(end)}]  {len(members):4d} flops"
              + ("  inverted" if inverted else "") + "".join(f"  FAIL {note}" for note in notes))

    def is_spare(index):
        return design.instances[index][1].replace("/", ".").split(".")[-1].lstrip("\\").startswith(args.spare_prefix)

    scan_flops = {index for index, (cell, _, pins) in enumerate(design.instances) if "SCD" in pins}
    spares = {index for index in scan_flops if is_spare(index)}
    flops = scan_flops - spares
    chained = {member for _, _, members, _ in chains for member in members}
    lengths = [len(members) for _, _, members, _ in chains]
    print(f"{len(chains)} chains, longest {max(lengths)}, shortest {min(lengths)}, "
          f"{len(chained & flops)} of {len(flops)} scan flops chained, {len(spares)} spare flops apart")
    for index in sorted(spares & chained)[:10]:
        print(f"FAIL spare flop in a chain: {design.instances[index][1]}")
    failures += len(spares & chained)
    if flops - chained:
        failures += 1
        for index in sorted(flops - chained)[:10]:
            print(f"FAIL not chained: {design.instances[index][1]}")

    if args.out:
        with open(args.out, "w") as out:
            for bit, end, members, inverted in chains:
                out.write(f"{bit_index(bit)} {bit_index(end)} {len(members)} {int(inverted)}\n")
    print("scan chains: " + ("FAIL" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
