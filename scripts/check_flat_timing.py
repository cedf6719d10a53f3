#!/usr/bin/env python3
"""Flat timing across both levels in sta: setup and hold WNS of every mode at every corner, and the clock
insertion delay of each level with the step between them at the boundary."""

import argparse
import concurrent.futures
import re

import sim_common as common

MODES = ["func", "tc_off", "shift", "capture", "mbist"]
CORNERS = ["SS", "TT", "FF"]
MACROS = ["fakeram7_64x256", "fakeregfile_128x64"]


def liberty(corner):
    """The corner's kit files, with the clock-gate arc mended as sign-off mends it."""
    folder = common.SCRATCH / "flat_timing" / "liberty"
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for path in common.kit_libraries(corner=corner):
        if "_SEQ_" in path.name:
            # A gate whose ENA or SE is held at 1 would otherwise pass no rising edge.
            text, count = re.subn(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1",
                                  path.read_text(errors="replace"))
            if count == 0:
                raise common.CheckFailed(f"the clock-gate arc to mend was not found in {path}")
            path = folder / path.name
            path.write_text(text)
        files.append(path)
    return files + [common.require(common.LIBRARY / f"{macro}.lib", "macro Liberty") for macro in MACROS]


def session(mode, corner, libraries, netlists, spefs):
    folder = common.SCRATCH / "flat_timing"
    sdc = common.require(common.ROOT / "constraints" / "flores_udp" / f"{mode}.sdc", "mode constraints")
    env = {
        "LIBERTY": " ".join(map(str, libraries[corner])),
        "TOP_NETLIST": str(netlists["flores_udp"]),
        "COPY_NETLIST": str(netlists["udp_copy"]),
        "TOP_SPEF": str(spefs["flores_udp"][corner]) if spefs else "",
        "COPY_SPEF": str(spefs["udp_copy"][corner]) if spefs else "",
        "COPY_INSTANCE": common.partition_instance(netlists["flores_udp"]).lstrip("\\"),
        "SDC": str(sdc),
        "ROOT": str(common.ROOT),
        "REPORT": str(folder / f"{mode}_{corner}.rpt"),
    }
    script = common.ROOT / "scripts" / "flat_timing.tcl"
    log = folder / f"{mode}_{corner}.log"
    text = common.run(["sta", "-no_init", "-no_splash", "-exit", script], log, 2400, env)
    results = re.findall(r"^RESULT setup (\S+) hold (\S+) unit (\S+)$", text, re.M)
    if len(results) != 1:
        raise common.CheckFailed(f"{mode} {corner}: no slack line in {log}")
    setup, hold, unit = results[0]
    if unit != "ps":
        raise common.CheckFailed(f"{mode} {corner}: slack in {unit}, expected ps")
    errors = re.findall(r"^Error.*$", text, re.M)
    if errors:
        raise common.CheckFailed(f"{mode} {corner}: {errors[0]}; see {log}")
    unannotated = sum(int(count) for count in re.findall(r"Found (\d+) unannotated drivers", text))
    clocks = {level: tuple(map(float, values)) for level, *values in
              re.findall(r"^CLOCK (top|copy) registers (\d+) min (\S+) mean (\S+) max (\S+)$", text, re.M)}
    boundary = re.findall(r"^CLOCK boundary (\S+)$", text, re.M)
    # In tc_off the copy-engine clock is stopped by case analysis, so only the top's registers are clocked.
    expected = {"top"} if mode == "tc_off" else {"top", "copy"}
    if set(clocks) != expected or len(boundary) != (len(expected) - 1):
        raise common.CheckFailed(f"{mode} {corner}: no insertion delay of {' and '.join(sorted(expected))} in {log}")
    try:
        return float(setup), float(hold), unannotated, clocks, float(boundary[0]) if boundary else None
    except ValueError:
        raise common.CheckFailed(f"{mode} {corner}: unreadable slack {setup!r} {hold!r}; see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="default: the sign-off final netlist of flores_udp")
    parser.add_argument("--copy-netlist", help="default: the sign-off final netlist of udp_copy")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--no-spef", action="store_true", help="ideal wires, for a look before layout")
    parser.add_argument("--signoff", action="append", metavar="LEVEL=DIR",
                        help="sign-off folder whose parasitics are read; default: build/signoff/LEVEL")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    def body():
        modes, corners = args.modes.split(","), args.corners.split(",")
        if set(modes) - set(MODES) or set(corners) - set(CORNERS):
            raise common.CheckFailed(f"modes are {', '.join(MODES)} and corners {', '.join(CORNERS)}")
        netlists = {
            "flores_udp": common.prepare_netlist(args.netlist or common.final_netlist("flores_udp"), "flat_flores_udp"),
            "udp_copy": common.require(args.copy_netlist or common.final_netlist("udp_copy"), "netlist"),
        }
        spefs = None
        if not args.no_spef:
            folders = {level: common.ROOT / "build" / "signoff" / level for level in common.LEVELS}
            for entry in args.signoff or []:
                level, _, folder = entry.partition("=")
                if level not in folders:
                    raise common.CheckFailed(f"--signoff {entry}: no level {level}")
                folders[level] = common.ROOT / folder
            spefs = {level: {corner: common.require(folders[level] / "parasitics" / f"{corner}.spef", "parasitics")
                             for corner in corners} for level in common.LEVELS}
        libraries = {corner: liberty(corner) for corner in corners}
        pairs = [(mode, corner) for mode in modes for corner in corners]
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            slacks = dict(zip(pairs, pool.map(lambda pair: session(*pair, libraries, netlists, spefs), pairs)))

        lines = ["flat WNS in ps" + (" (no parasitics)" if args.no_spef else ""),
                 f"  {'mode':<8} {'corner':<6} {'setup':>9} {'hold':>9} {'drivers without parasitics':>28}"]
        failed = []
        for (mode, corner), (setup, hold, unannotated, clocks, boundary) in slacks.items():
            lines.append(f"  {mode:<8} {corner:<6} {setup:>9.1f} {hold:>9.1f} {unannotated:>28}")
            if setup < 0 or hold < 0:
                failed.append(f"{mode} {corner}")
            if abs(setup) > 1e9 or abs(hold) > 1e9:
                failed.append(f"{mode} {corner} (no path timed)")
        lines.append("late insertion delay at the registers in ps: min, mean, max (skew is max - min); "
                     "boundary is the partition's mean less the top's")
        lines.append(f"  {'mode':<8} {'corner':<6} {'top':>26} {'udp_copy':>26} {'boundary':>9}")
        for (mode, corner), (setup, hold, unannotated, clocks, boundary) in slacks.items():
            cells = ["{:.1f} {:.1f} {:.1f}".format(*clocks[level][1:]) if level in clocks else "stopped"
                     for level in ("top", "copy")]
            step = f"{boundary:.1f}" if boundary is not None else "-"
            lines.append(f"  {mode:<8} {corner:<6} {cells[0]:>26} {cells[1]:>26} {step:>9}")
        if failed:
            raise common.CheckFailed("\n".join(lines) + f"\nnegative or missing slack in {', '.join(failed)}")
        return lines

    common.report("flat_timing", body)


if __name__ == "__main__":
    main()
