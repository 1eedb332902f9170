#!/usr/bin/env python3
"""Scan chain tracing and shift judgement for a gate-level netlist."""
import argparse
import random
import re
import sys

PATTERN_BITS = 64
OUTPUT_PINS = {"Y", "QN", "GCLK", "H", "L"}


def read_netlist(path):
    """Map every net to the instance pin that drives it, and count the scan flops."""
    text = re.sub(r"\(\*.*?\*\)", "", open(path).read())
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
    drivers = {}
    cells = {}
    scan_flops = 0
    for statement in text.split(";"):
        match = instance.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        master, name, body = match.groups()
        pins = {p: n for p, n in pin.findall(body)}
        cells[name] = (master, pins)
        if master.startswith("SDFH"):
            scan_flops += 1
        for pin_name, net in pins.items():
            if pin_name in OUTPUT_PINS and net:
                drivers[net] = name
    return cells, drivers, scan_flops


def clock_source(cells, drivers, net, sources):
    """Follow a clock net back through buffers and clock gates to the port or cell that drives it."""
    path = []
    while net not in sources:
        path.append(net)
        name = drivers.get(net)
        if name is None:
            sources[net] = net
            break
        master, pins = cells[name]
        if master.startswith("ICG"):
            net = pins["CLK"]
        elif master.startswith(("BUF", "HB", "INV")):
            net = pins["A"]
        else:
            sources[net] = name
            break
    for step in path:
        sources[step] = sources[net]
    return sources[net]


def source_port(cells, drivers, net):
    """The port that drives a net through buffers, or None."""
    for _ in range(64):
        name = drivers.get(net)
        if name is None:
            return net
        master, pins = cells[name]
        if not master.startswith(("BUF", "HB")):
            return None
        net = pins.get("A")
    return None


def trace(cells, drivers, chain, sources):
    """Walk back from scan_out[chain] to scan_in[chain] through buffers, inverters and scan flops."""
    net = f"scan_out[{chain}]"
    head = f"scan_in[{chain}]"
    flops = 0
    inversions = 0
    clocks = set()
    seen = set()
    while net != head:
        if net in seen:
            return flops, inversions, clocks, f"loop at net {net}"
        seen.add(net)
        name = drivers.get(net)
        if name is None:
            return flops, inversions, clocks, f"net {net} has no driver"
        master, pins = cells[name]
        if master.startswith("SDFH"):
            flops += 1
            inversions += 1
            clocks.add(clock_source(cells, drivers, pins.get("CLK"), sources))
            net = pins.get("SI")
        elif master.startswith("BUF") or master.startswith("HB"):
            net = pins.get("A")
        elif master.startswith("INV"):
            inversions += 1
            net = pins.get("A")
        elif master.startswith("AND2") and source_port(cells, drivers, pins.get("B")) == "scan_en":
            net = pins.get("A")
        else:
            return flops, inversions, clocks, f"reached {master} {name} on net {net}"
    if len(clocks) > 1:
        return flops, inversions, clocks, f"mixes clocks {' and '.join(sorted(clocks))}"
    return flops, inversions, clocks, None


def command_trace(args):
    if not args.netlist:
        sys.exit("trace needs a netlist")
    cells, drivers, scan_flops = read_netlist(args.netlist)
    print(f"trace: {len(cells)} cells, {scan_flops} scan flops in {args.netlist}")

    # Trace each chain from its output back to its input
    on_chains = 0
    with open(f"{args.out}/chains.txt", "w") as chains:
        chains.write(f"scan_flops {scan_flops}\n")
        sources = {}
        for chain in range(args.chains):
            flops, inversions, clocks, fault = trace(cells, drivers, chain, sources)
            clock = "+".join(sorted(clocks)) or "-"
            if fault:
                print(f"trace: chain {chain} broken after {flops} flops: {fault}")
                chains.write(f"{chain} broken {flops} {inversions} {clock}\n")
            else:
                on_chains += flops
                print(f"trace: chain {chain} has {flops} flops and {inversions} inversions on {clock}")
                chains.write(f"{chain} traced {flops} {inversions} {clock}\n")
    print(f"trace: {on_chains} of {scan_flops} scan flops lie on a complete chain")

    # Draw a pattern for each chain, first bit in the lowest place
    generator = random.Random(7)
    with open(f"{args.out}/patterns.hex", "w") as patterns:
        for chain in range(args.chains):
            patterns.write(f"{generator.getrandbits(PATTERN_BITS):016x}\n")
    return 0


def command_judge(args):
    lines = [line.split() for line in open(f"{args.out}/chains.txt")]
    scan_flops = int(lines[0][1])
    chains = lines[1:]
    patterns = [int(line, 16) for line in open(f"{args.out}/patterns.hex")]
    samples = [line.strip() for line in open(f"{args.out}/shift_out.txt")]

    failed = 0
    on_chains = 0
    print(f"{'chain':>5}  {'clock':>8}  {'flops':>5}  {'inversions':>10}  {'seen after':>10}  {'polarity':>8}  result")
    for chain, state, flops, inversions, clock in chains:
        chain, flops, inversions = int(chain), int(flops), int(inversions)
        sent = [(patterns[chain] >> bit) & 1 for bit in range(PATTERN_BITS)]

        # Bit of scan_out[chain] after each edge; the stream is written MSB first
        stream = [sample[len(sample) - 1 - chain] for sample in samples]

        # Find the delay and polarity at which the pattern comes out
        seen = None
        for delay in range(len(stream) - PATTERN_BITS + 1):
            window = stream[delay:delay + PATTERN_BITS]
            for polarity in (0, 1):
                if all(window[bit] == str(sent[bit] ^ polarity) for bit in range(PATTERN_BITS)):
                    seen = (delay, polarity)
                    break
            if seen:
                break

        expected = (flops, inversions % 2)
        if state == "traced" and seen == expected:
            result = "pass"
            on_chains += flops
        else:
            result = "FAIL"
            failed += 1
        delay_text = str(seen[0]) if seen else "never"
        polarity_text = ("inverted" if seen[1] else "true") if seen else "-"
        flops_text = str(flops) if state == "traced" else f"{flops}+?"
        print(f"{chain:>5}  {clock:>8}  {flops_text:>5}  {inversions:>10}  {delay_text:>10}  {polarity_text:>8}  {result}")
        if state == "traced" and seen != expected:
            window = "".join(stream[flops:flops + PATTERN_BITS])
            print(f"       expected the pattern {'inverted' if inversions % 2 else 'true'} "
                  f"after {flops} edges, saw {window}")

    # Every scan flop must sit on a chain that shifts
    if on_chains != scan_flops:
        print(f"judge: {scan_flops - on_chains} of {scan_flops} scan flops are not on a chain that shifts")
        failed += 1
    else:
        print(f"judge: all {scan_flops} scan flops shift on {len(chains)} chains")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["trace", "judge"])
    parser.add_argument("out")
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--chains", type=int, default=16)
    args = parser.parse_args()
    sys.exit(command_trace(args) if args.command == "trace" else command_judge(args))


if __name__ == "__main__":
    main()
