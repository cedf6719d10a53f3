#!/usr/bin/env python3
"""Four-state simulation of the top netlist with VDD_TC off and udp_copy isolated."""

import argparse
import random
import re
import subprocess
from pathlib import Path

import sim_common as common
from check_scan import check_members, read_chains, shift_positions

ALWAYS_ON_CHAINS = 10
SEED = 5

# Flop states that the scan pattern sets instead of random bits, by RTL name. The reset synchronizer is
# loaded asserted and the clamps closed, so the first functional edge already resets the pipe and the
# BIST controller with every clamp shut. The operand load enables are loaded off because the register
# file's read data is unknown until it is written, which has nothing to do with VDD_TC.
PINNED = {
    "reset_sync.sync_first": 0,
    "reset_sync.q": 0,
    "configuration.isolation": 1,
    "configuration.copy_collar_release": 0,
    "bypass.gate_a.enable": 0,
    "bypass.gate_b.enable": 0,
    "bypass.gate_group.enable": 0,
}

CLAMP = re.compile(r"^\s*\w+_ASAP7_75t_\w+\s+(\\isolation_clamps\.\S+)\s*\(", re.M)
OUTPUT = re.compile(r"^\s*output\s+logic\s+(?:\[(\d+):0\]\s+)?(\w+)", re.M)


def rtl_name(name):
    return name.lstrip("\\").split("$")[0]


def scan_pattern(chains):
    """Bits for scan_in[9:0] at each shift, and the output pin value that each cell then holds."""
    generator = random.Random(SEED)
    shifts = max(shift_positions(members)[1] for members in chains.values())
    bits = {chain: [generator.getrandbits(1) for _ in range(shifts)] for chain in chains}
    expected = {}
    found = set()
    for chain, members in chains.items():
        parity = 0
        for position, (name, pin) in zip(shift_positions(members)[0], members):
            parity ^= pin == "QN"
            step = shifts - 1 - position
            if rtl_name(name) in PINNED:
                state = PINNED[rtl_name(name)]
                bits[chain][step] = (1 - state if pin == "QN" else state) ^ parity
                found.add(rtl_name(name))
            expected[name] = bits[chain][step] ^ parity
    missing = sorted(set(PINNED) - found)
    if missing:
        raise common.CheckFailed(f"no always-on chain holds the flops {', '.join(missing)}")
    vectors = ["".join(str(bits[chain][step]) for chain in reversed(range(len(chains)))) for step in range(shifts)]
    return vectors, expected


def watch_include(netlist, chains, stub, out):
    vectors, expected = scan_pattern(chains)
    flops = common.flops(netlist)
    text = Path(netlist).read_text()
    clamps = CLAMP.findall(text)
    outputs = [(name, int(high) + 1 if high else 1) for high, name in OUTPUT.findall(Path(stub).read_text())]
    width = sum(bits for _, bits in outputs)
    if len(clamps) != width:
        raise common.CheckFailed(f"{len(clamps)} clamp cells found in {netlist} for {width} udp_copy output bits")
    instance = common.partition_instance(netlist)
    scope = "dut." + instance + (" " if instance.startswith("\\") else "")

    # a flop off the chains (asynchronous reset) is marked x and must be known from its reset
    loaded = "".join(str(expected.get(name.lstrip("\\"), "x")) for name, _ in reversed(flops))
    lines = [
        f"localparam int SHIFTS = {len(vectors)};",
        f"localparam int FLOPS = {len(flops)};",
        f"localparam int CLAMPS = {len(clamps)};",
        f"localparam int PARTITION_OUTPUTS = {width};",
        "logic [9:0] scan_pattern [SHIFTS] = '{\n  " + ",\n  ".join(f"10'b{vector}" for vector in vectors) + "\n};",
        f"logic [FLOPS-1:0] loaded_value = {len(flops)}'b{loaded};",
        "wire [FLOPS-1:0] always_on_flops = {\n  "
        + ",\n  ".join(common.pin_path("dut", name, pin) for name, pin in reversed(flops)) + "\n};",
        "string flop_names [FLOPS] = '{\n  "
        + ",\n  ".join(f'"{name.lstrip(chr(92))}/{pin}"' for name, pin in flops) + "\n};",
        "wire [CLAMPS-1:0] clamp_outputs = {\n  "
        + ",\n  ".join(common.pin_path("dut", name, "Y") for name in reversed(clamps)) + "\n};",
        "string clamp_names [CLAMPS] = '{\n  " + ",\n  ".join(f'"{name.lstrip(chr(92))}"' for name in clamps) + "\n};",
        "wire [PARTITION_OUTPUTS-1:0] partition_outputs = {"
        + ", ".join(f"{scope}.{name}" for name, _ in outputs) + "};",
    ]
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    return len(flops), len(clamps)


def patched(source, case, out):
    """The netlist with a bad-input case applied by sed."""
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w") as handle:
        result = subprocess.run(["sed", "-f", str(case), str(source)], stdout=handle, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        raise common.CheckFailed(f"sed -f {case} failed: {result.stderr.strip()}")
    if out.read_bytes() == Path(source).read_bytes():
        raise common.CheckFailed(f"{case} changes nothing in {source}")
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="default: the sign-off final netlist of flores_udp")
    parser.add_argument("--chains", help="default: build/flores_udp/scan_chains.txt")
    parser.add_argument("--case", help="a sed script applied to the netlist first, for a bad input that must fail")
    args = parser.parse_args()
    name = Path(args.case).stem if args.case else "isolation"

    def body():
        folder = common.SCRATCH / name
        bench = common.require(common.ROOT / "tests" / "netlist" / "isolation_tb.sv", "bench")
        stub = common.require(common.ROOT / "tests" / "netlist" / "udp_copy_unpowered.sv", "partition stub")
        source = common.require(args.netlist or common.final_netlist("flores_udp"), "netlist")
        if args.case:
            source = patched(source, common.require(args.case, "case"), folder / "patched.v")
        netlist = common.prepare_netlist(source, f"{name}_flores_udp")

        chains = read_chains(args.chains or common.ROOT / "build" / "flores_udp" / "scan_chains.txt")
        if len(chains) != ALWAYS_ON_CHAINS:
            raise common.CheckFailed(f"the top has {len(chains)} chains, expected {ALWAYS_ON_CHAINS} always-on chains")
        check_members(chains, netlist, "flores_udp")
        flops, clamps = watch_include(netlist, chains, stub, folder / "isolation_watch.svh")

        sources = [common.cell_models(), *common.MACRO_MODELS, netlist, stub, bench]
        lines = common.simulate(name, sources, "isolation_tb", timeout=900)
        pinned = ", ".join(f"{flop}={state}" for flop, state in PINNED.items())
        return [f"info: {flops} always-on flops on {len(chains)} chains, {clamps} clamps",
                f"info: set by the scan pattern: {pinned}",
                *[line for line in lines if line.startswith("info: ")]]

    common.report(name, body)


if __name__ == "__main__":
    main()
