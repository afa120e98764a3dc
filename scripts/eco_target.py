#!/usr/bin/env python3
"""Target netlist of a functional ECO: the new synthesis with the released scan.

Every flop of the new netlist takes the scan twin that the released layout
has under the same name, and the released chains are kept in their order
with removed flops left out. New flops get their twin with the scan input on
the scan enable, to be stitched by placement after the netlist change, and
the scan outputs come from the chains' last flops.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^(){}]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", re.M)
BUFFERS = re.compile(r"sg13g2_(buf|dlygate|dlyb)\w*$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")


def plain(name):
    return name.strip().lstrip("\\").strip()


def read_instances(text, raw=False):
    instances = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: (net.strip() + " " if raw and net.startswith("\\") else net.strip() if raw else plain(net))
                for pin, net in PIN.findall(body)}
        instances[plain(name)] = (master, pins)
    return instances


def released_chains(text, twins, chains_expected):
    instances = read_instances(text)
    aliases = {plain(left): plain(right) for left, right in ASSIGN.findall(text)}
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin in ("Q", "X", "Y"):
            if pin in pins:
                drivers[pins[pin]] = (name, master, pin)

    def source(net, what):
        steps = 0
        inverted = False
        while True:
            match = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if match:
                return ("port", int(match.group(1)), inverted)
            if net not in drivers:
                sys.exit(f"eco_target: {what}: net {net} has no driver that a chain can come from")
            name, master, pin = drivers[net]
            if master in twins and pin == "Q":
                return ("flop", name, inverted)
            if BUFFERS.match(master) and pin == "X":
                net = instances[name][1]["A"]
            elif INVERTERS.match(master) and pin == "Y":
                net = instances[name][1]["A"]
                inverted = not inverted
            else:
                sys.exit(f"eco_target: {what}: chain runs through {master} {name}")
            steps += 1
            if steps > 64:
                sys.exit(f"eco_target: {what}: no flop within 64 cells")

    following = {}
    heads = {}
    flops = {name: entry for name, entry in instances.items() if entry[0] in twins}
    for name, (master, pins) in flops.items():
        kind, origin, inverted = source(pins["SCD"], name)
        if inverted:
            sys.exit(f"eco_target: the scan input of {name} is inverted")
        if kind == "port":
            heads[origin] = name
        elif origin in following:
            sys.exit(f"eco_target: {origin} feeds two scan inputs")
        else:
            following[origin] = name
    chains = {}
    for port, head in sorted(heads.items()):
        chain = [head]
        while chain[-1] in following:
            chain.append(following[chain[-1]])
        chains[port] = chain
    tails = {}
    for left, right in aliases.items():
        match = re.fullmatch(r"scan_out\[(\d+)\]", left)
        if match:
            tails[int(match.group(1))] = source(right, left)[1:]
    for name, (master, pins) in instances.items():
        match = re.fullmatch(r"scan_out\[(\d+)\]", pins.get("X", ""))
        if match and BUFFERS.match(master):
            tails[int(match.group(1))] = source(pins["A"], pins["X"])[1:]

    stitched = sum(len(chain) for chain in chains.values())
    if stitched != len(flops) or sorted(chains) != list(range(chains_expected)):
        sys.exit(f"eco_target: {stitched} of {len(flops)} flops in {len(chains)} chains")
    for port, chain in chains.items():
        if tails.get(port) != (chain[-1], False):
            sys.exit(f"eco_target: scan_out[{port}] is not driven by the end of chain {port}")
    return {name: master for name, (master, pins) in flops.items()}, chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released", help="netlist written from the released layout")
    parser.add_argument("synthesized", help="netlist of the changed RTL")
    parser.add_argument("--twin", nargs=2, action="append", metavar=("FLOP", "SCAN"), required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--order", required=True, help="chains of the target, a line each")
    args = parser.parse_args()

    twins = dict(args.twin)
    scan_kinds = set(twins.values())
    released, chains = released_chains(open(args.released).read(), scan_kinds, args.chains)

    text = open(args.synthesized).read()
    new = {name: entry for name, entry in read_instances(text, raw=True).items() if entry[0] in twins}
    kept = [[name for name in chain if name in new] for chain in chains.values()]
    removed = sorted(set(released) - set(new))
    added = sorted(set(new) - set(released))
    if any(not chain for chain in kept):
        sys.exit("eco_target: a chain lost every flop")

    scan_input = {}
    for port, chain in enumerate(kept):
        scan_input[chain[0]] = f"scan_in[{port}]"
        for previous, name in zip(chain, chain[1:]):
            scan_input[name] = new[previous][1]["Q"]

    def rewrite(match):
        master, name, body = match.group(1), match.group(2), match.group(3)
        key = plain(name)
        if key not in new:
            pins = {pin: plain(net) for pin, net in PIN.findall(body)}
            if re.fullmatch(r"scan_out\[\d+\]", pins.get("X", "")):
                return ""
            return match.group(0)
        kind = released.get(key, twins[master])
        connection = scan_input.get(key, args.scan_enable)
        extra = f",\n    .SCD({connection}),\n    .SCE({args.scan_enable})\n  "
        body = body.rstrip()
        return match.group(0).replace(master, kind, 1).replace(match.group(3), body + extra, 1)

    out = INSTANCE.sub(rewrite, text)
    assigns = "".join(f"  assign scan_out[{port}] = {new[chain[-1]][1]['Q']};\n"
                      for port, chain in enumerate(kept))
    out = re.sub(r"\nendmodule", lambda match: "\n" + assigns + "endmodule", out, count=1)
    open(args.out, "w").write(out)

    with open(args.report, "w") as report:
        report.write(f"released_flops {len(released)}\nnew_flops {len(new)}\n")
        report.write(f"flops_removed {len(removed)}\nflops_added {len(added)}\n")
        for port, chain in enumerate(kept):
            report.write(f"chain {port} {len(chain)} (released {len(chains[port])})\n")
        for name in removed:
            report.write(f"removed {name}\n")
        for name in added:
            report.write(f"added {name}\n")
    with open(args.order, "w") as order:
        for chain in kept:
            order.write(" ".join(chain) + "\n")


if __name__ == "__main__":
    main()
