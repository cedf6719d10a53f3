#!/usr/bin/env python3
"""Scan shift simulation: a pattern flushed through every chain of a level's netlist."""

import argparse
import re

import sim_common as common

# one row per cell: its chain at this level, its position from scan_in, its instance in the
# database, and the output (QN or Q) that feeds the next scan input
HEADER = ["chain", "position", "instance", "output"]
PORTS = {"udp_copy": 20, "flores_udp": 30}
COPY_CHAIN_OFFSET = 10


def read_chains(path):
    lines = common.require(path, "chain file").read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise common.CheckFailed(f"{path}: the first line must be the header {' '.join(HEADER)}")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or fields[3] not in ("Q", "QN"):
            raise common.CheckFailed(f"{path}:{number}: unparsed line {line!r}")
        chain, position = int(fields[0]), int(fields[1])
        members = chains.setdefault(chain, [])
        if position != len(members):
            raise common.CheckFailed(f"{path}:{number}: chain {chain} position {position} is out of order")
        members.append((fields[2].replace("\\", ""), fields[3]))
    if sorted(chains) != list(range(len(chains))):
        raise common.CheckFailed(f"{path}: chains are not numbered from 0 without gaps")
    return chains


# synthesis names a flop after its cell type, whose first polarity letter is the clock edge
FALLING = re.compile(r"\$_[A-Z]*DFF[A-Z]*_N")


def shift_positions(members):
    """The shift at which each cell holds a bit, and the chain's length in shifts.

    A falling-edge flop takes the bit of the flop before it half a cycle later, so it adds no shift.
    """
    positions = []
    position = -1
    for index, (name, _) in enumerate(members):
        if FALLING.search(name):
            if index == 0 or index == len(members) - 1:
                raise common.CheckFailed(f"falling-edge flop {name} ends its chain, where its half cycle is not modelled")
            positions.append(position)
        else:
            position += 1
            positions.append(position)
    return positions, position + 1


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name


def chain_include(chains, out):
    cells, lengths, inverts = [], [], []
    for chain in range(len(chains)):
        scope, members = chains[chain]
        parity = 0
        positions, length = shift_positions(members)
        for position, (name, pin) in zip(positions, members):
            parity ^= pin == "QN"
            cells.append((chain, position, parity, common.pin_path(scope, escaped(name), pin), name))
        lengths.append(length)
        inverts.append(parity)
    ordered = list(reversed(cells))
    text = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int CELLS = {len(cells)};",
        f"localparam int LONGEST = {max(lengths)};",
        f"int chain_length [CHAINS] = '{{{', '.join(map(str, lengths))}}};",
        f"bit chain_invert [CHAINS] = '{{{', '.join(map(str, inverts))}}};",
        "wire [CELLS-1:0] cells = {\n  " + ",\n  ".join(cell[3] for cell in ordered) + "\n};",
        "int cell_chain [CELLS] = '{" + ", ".join(str(cell[0]) for cell in cells) + "};",
        "int cell_position [CELLS] = '{" + ", ".join(str(cell[1]) for cell in cells) + "};",
        "bit cell_invert [CELLS] = '{" + ", ".join(str(cell[2]) for cell in cells) + "};",
        "string cell_names [CELLS] = '{\n  " + ",\n  ".join(f'"{cell[4]}"' for cell in cells) + "\n};",
    ]
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(text) + "\n")


def check_members(chains, netlist, level):
    present = {name.lstrip("\\"): pin for name, pin in common.flops(netlist, scan_only=True)}
    missing = [name for members in chains.values() for name, _ in members if name not in present]
    if missing:
        raise common.CheckFailed(f"{len(missing)} chain cells are not flops of the {level} netlist, first {missing[0]}")
    wrong = [f"{name} listed with {pin}, which has only {present[name]}"
             for members in chains.values() for name, pin in members if present[name] != pin]
    if wrong:
        raise common.CheckFailed(f"{len(wrong)} chain cells are listed with an output polarity that their flop in the "
                                 f"{level} netlist lacks, first {wrong[0]}")
    listed = sum(len(members) for members in chains.values())
    if listed != len(present):
        raise common.CheckFailed(f"the {level} netlist has {len(present)} scan flops and its chains hold {listed}")
    return len(common.flops(netlist)) - len(present)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=common.LEVELS)
    parser.add_argument("--netlist", help="default: the sign-off final netlist of the level")
    parser.add_argument("--chains", help="default: build/LEVEL/scan_chains.txt")
    parser.add_argument("--copy-netlist", help="udp_copy inside flores_udp; default: its final netlist")
    parser.add_argument("--copy-chains", help="default: build/udp_copy/scan_chains.txt")
    args = parser.parse_args()
    name = f"scan_{args.level}"

    def body():
        build = common.ROOT / "build"
        bench = common.require(common.ROOT / "tests" / "netlist" / f"{args.level}_scan_tb.sv", "bench")
        netlist = common.prepare_netlist(args.netlist or common.final_netlist(args.level), f"{name}_{args.level}")
        own = read_chains(args.chains or build / args.level / "scan_chains.txt")
        kept = {args.level: check_members(own, netlist, args.level)}
        design = [netlist]
        chains = {chain: ("dut", members) for chain, members in own.items()}
        spans = [(args.level, 0, len(own) - 1)]
        if args.level == "flores_udp":
            partition = common.prepare_netlist(args.copy_netlist or common.final_netlist("udp_copy"), f"{name}_udp_copy")
            inner = read_chains(args.copy_chains or build / "udp_copy" / "scan_chains.txt")
            kept["udp_copy"] = check_members(inner, partition, "udp_copy")
            if len(own) != COPY_CHAIN_OFFSET:
                raise common.CheckFailed(f"the top has {len(own)} chains, and udp_copy's start at {COPY_CHAIN_OFFSET}")
            instance = common.partition_instance(netlist)
            scope = "dut." + instance + (" " if instance.startswith("\\") else "")
            chains.update({chain + COPY_CHAIN_OFFSET: (scope, members) for chain, members in inner.items()})
            spans.append(("udp_copy", COPY_CHAIN_OFFSET, COPY_CHAIN_OFFSET + len(inner) - 1))
            design.append(partition)
        if len(chains) != PORTS[args.level]:
            raise common.CheckFailed(f"{len(chains)} chains found for the {PORTS[args.level]} scan ports of {args.level}")
        chain_include(chains, common.SCRATCH / name / "scan_chains.svh")
        sources = [common.cell_models(), *common.MACRO_MODELS, *design, bench]
        lines = common.simulate(name, sources, f"{args.level}_scan_tb", timeout=1800)
        for level, first, last in spans:
            cells = sum(len(chains[chain][1]) for chain in range(first, last + 1))
            longest = max(len(chains[chain][1]) for chain in range(first, last + 1))
            yield (f"info: {level} chains {first} to {last}: {cells} cells, longest {longest}, every scan flop of its "
                   f"netlist listed; {kept[level]} flops with an asynchronous reset are off the chains")
        yield from (line for line in lines if line.startswith("info: "))

    common.report(name, body)


if __name__ == "__main__":
    main()
