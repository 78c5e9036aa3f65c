#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

from netlist import Netlist, output_pins

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
AND_GATE = re.compile(r"^AND2\w*_ASAP7_75t_\w+$")
RISING_SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")


class ChainError(Exception):
    pass


# Back from a net through buffers and inverters to a scan flop or a scan input
def from_scan_mode(netlist, driven, net):
    """True where the net is scan_mode, or repair's buffers of it."""
    for _ in range(50):
        if net == "scan_mode":
            return True
        if net not in driven:
            return False
        kind, where, pin = driven[net]
        if kind == "alias":
            net = where
            continue
        if kind != "instance" and kind != "cell":
            return False
        cell, name, pins = netlist.instances[where]
        if not BUFFER.match(cell):
            return False
        net = pins["A"]
    return False


def source_of(netlist, driven, net, start):
    inverted = 0
    seen = set()
    while True:
        if net in seen:
            raise ChainError(f"{start}: loop through buffers at {net}")
        seen.add(net)
        if net not in driven:
            raise ChainError(f"{start}: net {net} has no driver")
        kind, where, pin = driven[net]
        if kind == "alias":
            net = where
            continue
        if kind == "port":
            if not where.startswith("scan_in["):
                raise ChainError(f"{start}: comes from port {where}")
            return where, inverted
        cell, name, pins = netlist.instances[where]
        if BUFFER.match(cell):
            net = pins["A"]
        elif INVERTER.match(cell):
            net = pins["A"]
            inverted ^= 1
        elif AND_GATE.match(cell) and from_scan_mode(netlist, driven, pins.get("B")):
            net = pins["A"]
        elif SCAN_FLOP.match(cell) and pin == "QN":
            if not RISING_SCAN_FLOP.match(cell):
                raise ChainError(f"{start}: {name} is a {cell}, and falling-edge flops are not modelled")
            return name, inverted ^ 1
        else:
            raise ChainError(f"{start}: driven by {cell} {name} pin {pin}, not by a chain")


def trace(path, models, expected):
    netlist = Netlist(path)
    driven = netlist.drivers(output_pins(models))

    for port in ("scan_in", "scan_out"):
        if port not in netlist.ports:
            raise ChainError(f"no port {port}")
        width = len(netlist.port_bits(port))
        if width != expected:
            raise ChainError(f"{port} has {width} bits, and {expected} chains are expected")

    # LINKS
    # Each scan input of a flop comes from exactly one place, so the chains are read backwards.
    flops = {}
    following = {}
    for cell, name, pins in netlist.instances:
        if not SCAN_FLOP.match(cell):
            continue
        if "SI" not in pins:
            raise ChainError(f"scan flop {name} has no scan input")
        source, inverted = source_of(netlist, driven, pins["SI"], f"{name}/SI")
        flops[name] = cell
        following.setdefault(source, []).append((name, inverted))
    for source, targets in following.items():
        if len(targets) > 1:
            names = ", ".join(name for name, _ in targets[:4])
            raise ChainError(f"{source} feeds {len(targets)} scan inputs: {names}")

    # CHAINS
    chains = []
    placed = set()
    for index in range(expected):
        start = f"scan_in[{index}]"
        order = []
        inversions = 0
        current = start
        while current in following:
            current, inverted = following[current][0]
            if current in placed:
                raise ChainError(f"chain {index} runs into {current} a second time")
            placed.add(current)
            order.append(current)
            inversions += inverted
        end, inverted = source_of(netlist, driven, f"scan_out[{index}]", f"scan_out[{index}]")
        if end != current:
            raise ChainError(f"chain {index} from {start} ends at {current}, but scan_out[{index}] comes from {end}")
        chains.append({"index": index, "flops": order, "inverted": (inversions + inverted) % 2})

    outside = sorted(set(flops) - placed)
    if outside:
        raise ChainError(f"{len(outside)} scan flops lie on no chain, such as {outside[0]}")
    return chains


def compare(chains, reference):
    for ours, theirs in zip(chains, reference):
        if ours["flops"] == theirs["flops"]:
            continue
        for position, (mine, stitched) in enumerate(zip(ours["flops"], theirs["flops"])):
            if mine != stitched:
                raise ChainError(f"chain {ours['index']} holds {mine} at position {position}, "
                                 f"where stitching put {stitched}")
        raise ChainError(f"chain {ours['index']} has {len(ours['flops'])} flops, and "
                         f"{len(theirs['flops'])} when it was stitched")


def write_include(chains, path):
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverted = ", ".join(f"1'b{chain['inverted']}" for chain in chains)
    path.write_text(
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int LONGEST = {max(len(chain['flops']) for chain in chains)};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_INVERTED [CHAINS] = '{{{inverted}}};\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--stitched", type=pathlib.Path, help="netlist written right after stitching")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder for chains.svh, .json, .rpt")
    args = parser.parse_args()

    for path in [args.netlist] + ([args.stitched] if args.stitched else []):
        if not path.is_file():
            sys.exit(f"chains: FAIL, no netlist {path}")
    try:
        chains = trace(args.netlist, args.models, args.chains)
        if args.stitched:
            compare(chains, trace(args.stitched, args.models, args.chains))
    except ChainError as error:
        sys.exit(f"chains: FAIL, {error}")

    args.out.mkdir(parents=True, exist_ok=True)
    write_include(chains, args.out / "chains.svh")
    (args.out / "chains.json").write_text(json.dumps(chains))
    with open(args.out / "chains.rpt", "w") as report:
        report.write(f"{'chain':>5} {'flops':>6} {'inverted':>8}  first flop / last flop\n")
        for chain in chains:
            report.write(f"{chain['index']:>5} {len(chain['flops']):>6} {chain['inverted']:>8}  "
                         f"{chain['flops'][0] if chain['flops'] else '-'} / "
                         f"{chain['flops'][-1] if chain['flops'] else '-'}\n")
    total = sum(len(chain["flops"]) for chain in chains)
    print(f"chains: {len(chains)} chains, {total} flops, lengths "
          f"{min(len(c['flops']) for c in chains)} to {max(len(c['flops']) for c in chains)}"
          + (", order as stitched" if args.stitched else ""))


if __name__ == "__main__":
    main()
