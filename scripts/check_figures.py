#!/usr/bin/env python3
"""SLVT share, utilization, and the static drop of both levels added per rail."""

import argparse
import json
import re
from pathlib import Path

import sim_common as common

SLVT_LIMIT_PCT = 35.0
UTILIZATION_TARGET_PCT = 54
# the target is given to two figures, so it is met by every share that rounds to it
UTILIZATION_RANGE_PCT = (53.5, 54.5)
DROP_LIMIT_PCT = 2.4
DROP_BUDGET_PCT = {"udp_copy": 0.3, "flores_udp": 2.1}
RAILS = {"VDD": ["flores_udp"], "VDD_TC": ["udp_copy", "flores_udp"], "VSS": ["udp_copy", "flores_udp"]}
CELL = re.compile(r"^\w+_ASAP7_75t_(L|SL|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

SURVEY = """
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
puts "CORE [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts "INST [$master getName] [$master getType] [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]"
}
"""


def paths(pairs, default):
    chosen = {level: default(level) for level in common.LEVELS}
    for pair in pairs or []:
        level, _, path = pair.partition("=")
        if level not in common.LEVELS or not path:
            raise common.CheckFailed(f"expected LEVEL=PATH, got {pair!r}")
        chosen[level] = Path(path)
    return chosen


def netlist_masters(path):
    text = common.require(path, "netlist").read_text(errors="replace")
    masters = re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M)
    return [master for master in masters if master not in ("module", "input", "output", "inout", "wire")]


def survey(level, database):
    common.require(database, "database")
    log = common.SCRATCH / "figures" / f"{level}_survey.log"
    script = common.SCRATCH / "figures" / "survey.tcl"
    script.parent.mkdir(parents=True, exist_ok=True)
    script.write_text(SURVEY)
    text = common.run(["openroad", "-no_init", "-no_splash", "-exit", script], log, 600, {"DB": str(Path(database).resolve())})
    core = re.findall(r"^CORE (\S+)$", text, re.M)
    instances = re.findall(r"^INST (\S+) (\S+) (\S+)$", text, re.M)
    if len(core) != 1 or not instances:
        raise common.CheckFailed(f"no core or no instance read from {database}; see {log}")
    return float(core[0]), [(master, kind, float(area)) for master, kind, area in instances]


def slvt(sources, use_database):
    lines, total, slvt_count = [], 0, 0
    for level, source in sources.items():
        masters = [master for master, _, _ in survey(level, source)[1]] if use_database else netlist_masters(source)
        cells = [master for master in masters if CELL.match(master) and not PHYSICAL.match(master)]
        if not cells:
            raise common.CheckFailed(f"no kit cell found in {source}")
        count = sum(1 for master in cells if master.endswith("_SL"))
        share = 100.0 * count / len(cells)
        lines.append(f"  {level:<12} {len(cells):>8} {count:>8} {share:>7.1f}")
        total += len(cells)
        slvt_count += count
    share = 100.0 * slvt_count / total
    lines.append(f"  {'both':<12} {total:>8} {slvt_count:>8} {share:>7.1f}")
    failed = [line.split()[0] for line in lines if float(line.split()[-1]) > SLVT_LIMIT_PCT]
    header = [f"SLVT share of kit cells (at most {SLVT_LIMIT_PCT:g}%)", f"  {'level':<12} {'cells':>8} {'slvt':>8} {'share %':>7}"]
    if failed:
        raise common.CheckFailed("\n".join(header + lines) + f"\nSLVT share above {SLVT_LIMIT_PCT:g}% in {', '.join(failed)}")
    return header + lines


def utilization_share(databases):
    core, top = survey("flores_udp", databases["flores_udp"])
    _, partition = survey("udp_copy", databases["udp_copy"])
    top_cells = sum(area for master, kind, area in top if CELL.match(master) and not PHYSICAL.match(master))
    copy_cells = sum(area for master, kind, area in partition if CELL.match(master) and not PHYSICAL.match(master))
    macros = sum(area for master, kind, area in top + partition if master.startswith("fake"))
    count = sum(1 for master, _, _ in top + partition if master.startswith("fake"))
    if count != 10:
        raise common.CheckFailed(f"expected 10 macros in the two databases, found {count}")
    share = 100.0 * (top_cells + copy_cells + macros) / core
    return share, f"top cells {top_cells:.0f} um2, udp_copy cells {copy_cells:.0f} um2, macros {macros:.0f} um2, top core {core:.0f} um2"


def utilization(placed, final):
    """Both levels' standard cells and the ten macros over the top's core, judged at placement before the clock trees."""
    share, detail = utilization_share(placed)
    final_share, final_detail = utilization_share(final)
    low, high = UTILIZATION_RANGE_PCT
    lines = [f"starting utilization at placement ({UTILIZATION_TARGET_PCT}%, at least {low:g}% and below {high:g}%)",
             f"  placed: {detail}, utilization {share:.2f}%",
             f"  final:  {final_detail}, utilization {final_share:.2f}% (not judged)"]
    if share < low:
        raise common.CheckFailed("\n".join(lines) + f"\nstarting utilization {share:.2f}% is below {low:g}%")
    if share >= high:
        raise common.CheckFailed("\n".join(lines) + f"\nstarting utilization {share:.2f}% is not below {high:g}%")
    return lines


def signoff_report(level, required=True, path=None):
    path = Path(path) if path else common.ROOT / "build" / "signoff" / level / "report.json"
    if not path.is_file():
        if required:
            raise common.CheckFailed(f"sign-off report {path} is missing")
        return None
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise common.CheckFailed(f"{path} is not JSON: {error}")


def drops(level, path):
    report = signoff_report(level, path=path)
    check = report.get("checks", {}).get("ir")
    if not check:
        raise common.CheckFailed(f"the sign-off report of {level} holds no ir check")
    found = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"][5:]
        match = re.match(r"^([-+0-9.eE]+) ?% \(at most [-+0-9.eE]+\)", item.get("text", ""))
        if item.get("status") == "error" or not match:
            raise common.CheckFailed(f"{level} {item['name']}: no drop could be read from {item.get('text', '')!r}")
        found[net] = float(match.group(1))
    return found


def ir(reports):
    measured = {level: drops(level, reports[level]) for level in common.LEVELS}
    lines = [f"static drop per rail at the measured power (at most {DROP_LIMIT_PCT:g}%)",
             f"  {'rail':<8} {'udp_copy':>9} {'top':>9} {'sum':>9}"]
    failed = []
    for rail, levels in RAILS.items():
        parts = {}
        for level in levels:
            if rail not in measured[level]:
                raise common.CheckFailed(f"the sign-off report of {level} gives no drop for {rail}")
            parts[level] = measured[level][rail]
        total = sum(parts.values())
        copy_text = f"{parts['udp_copy']:.3f}" if "udp_copy" in parts else "-"
        lines.append(f"  {rail:<8} {copy_text:>9} {parts['flores_udp']:>9.3f} {total:>9.3f}")
        if total > DROP_LIMIT_PCT:
            failed.append(rail)
        for level, value in parts.items():
            if value > DROP_BUDGET_PCT[level]:
                lines.append(f"  note: {rail} in {level} is {value:.3f}%, over its budget of {DROP_BUDGET_PCT[level]:g}%")
    if failed:
        raise common.CheckFailed("\n".join(lines) + f"\ndrop above {DROP_LIMIT_PCT:g}% on {', '.join(failed)}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", default="slvt,utilization,ir", help="comma-separated: slvt, utilization, ir")
    parser.add_argument("--netlist", action="append", metavar="LEVEL=PATH", help="SLVT share from this netlist")
    parser.add_argument("--odb", action="append", metavar="LEVEL=PATH", help="placed database; SLVT share from it too "
                        "when no netlist is given")
    parser.add_argument("--placed", action="append", metavar="LEVEL=PATH", help="placed database for the starting "
                        "utilization")
    parser.add_argument("--report", action="append", metavar="LEVEL=PATH", help="sign-off report.json")
    args = parser.parse_args()
    parts = args.only.split(",")

    def body():
        unknown = set(parts) - {"slvt", "utilization", "ir"}
        if unknown:
            raise common.CheckFailed(f"unknown part {', '.join(sorted(unknown))}")
        databases = paths(args.odb, lambda level: common.ROOT / "build" / "signoff" / level / "layout" / "final.odb")
        checks = []
        if "slvt" in parts:
            if args.netlist or not args.odb:
                checks.append(lambda: slvt(paths(args.netlist, common.final_netlist), False))
            else:
                checks.append(lambda: slvt(databases, True))
        if "utilization" in parts:
            placed = paths(args.placed, lambda level: common.ROOT / "build" / level / "placed.odb")
            checks.append(lambda: utilization(placed, databases))
        if "ir" in parts:
            checks.append(lambda: ir(paths(args.report, lambda level: common.ROOT / "build" / "signoff" / level / "report.json")))

        # every part runs, so that one miss does not hide the figures of the parts after it
        blocks, failed = [], False
        for check in checks:
            try:
                blocks.append("\n".join(check()))
            except common.CheckFailed as error:
                blocks.append(str(error))
                failed = True
        if failed:
            raise common.CheckFailed("\n".join(blocks))
        return blocks

    common.report("figures", body)


if __name__ == "__main__":
    main()
