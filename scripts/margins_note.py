#!/usr/bin/env python3
"""Writes doc/margins.rst from the sign-off reports of both levels and the logs of the own checks."""

import argparse
import json
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("udp_copy", "flores_udp")
MODES = {"udp_copy": ("func", "shift", "capture", "mbist"), "flores_udp": ("func", "tc_off", "shift", "capture", "mbist")}
CORNERS = ("SS", "TT", "FF")
PERIOD_PS = 1176.0


class Missing(Exception):
    pass


def load(path):
    if not path.is_file():
        raise Missing(f"{path} is missing")
    return json.loads(path.read_text())


def figure(report, key):
    figures = report.get("figures", {})
    if key not in figures:
        raise Missing(f"{report.get('name')} gives no figure {key}")
    return figures[key]


def items(report, check):
    return report.get("checks", {}).get(check, {}).get("items", [])


def item_text(report, check, name):
    for item in items(report, check):
        if item.get("name") == name:
            return item.get("status"), item.get("text", "")
    raise Missing(f"{report.get('name')} has no item {check}:{name}")


def first_ns(text):
    match = re.match(r"^\s*([-+0-9.eE]+) ns", text)
    if not match:
        raise Missing(f"no figure in {text!r}")
    return 1000.0 * float(match.group(1))


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def slack_rows(report, level):
    rows = []
    for mode in MODES[level]:
        row = [f"``{mode}``"]
        for corner in CORNERS:
            setup = 1000.0 * figure(report, f"setup_slack_{mode}_{corner}_ns")
            hold = 1000.0 * figure(report, f"hold_slack_{mode}_{corner}_ns")
            row.append(f"{setup:.1f} / {hold:.1f}")
        rows.append(row)
    return rows


def port_rows(report):
    rows = []
    for kind in ("input_setup", "output_setup", "input_hold", "output_hold"):
        for corner in ("SS", "FF"):
            try:
                status, text = item_text(report, "slack", f"{kind}/func/{corner}")
            except Missing:
                continue
            path = re.search(r"\), (.+)$", text)
            if not path:
                raise Missing(f"no path in {text!r}")
            rows.append([kind.replace("_", " "), corner, f"{first_ns(text):.1f}", f"``{path.group(1)}``"])
    return rows


def drop_rows(reports):
    rows = []
    totals = {}
    for level in LEVELS:
        for item in items(reports[level], "ir"):
            if item.get("name", "").startswith("drop/"):
                rail = item["name"][5:]
                match = re.match(r"^([-+0-9.eE]+) ?%", item.get("text", ""))
                if not match:
                    raise Missing(f"no drop in {item.get('text')!r}")
                totals.setdefault(rail, {})[level] = float(match.group(1))
    for rail in ("VDD", "VDD_TC", "VSS"):
        parts = totals.get(rail, {})
        if not parts:
            raise Missing(f"no drop read for {rail}")
        measured = sum(parts.values())
        copy = f"{parts['udp_copy']:.2f}" if "udp_copy" in parts else "-"
        rows.append([rail, copy, f"{parts.get('flores_udp', 0.0):.2f}", f"{measured:.2f}", f"{1.25 * measured:.2f}", "3.0"])
    return rows


def log_lines(path, start, stop=None):
    if not path.is_file():
        raise Missing(f"{path} is missing")
    lines = path.read_text().splitlines()
    for index, line in enumerate(lines):
        if start in line:
            block = [re.sub(r"^(PASS|FAIL) \w+: ", "", line)]
            for following in lines[index + 1:]:
                if stop and re.match(stop, following):
                    break
                block.append(following)
            return block
    raise Missing(f"{path} holds no line with {start!r}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True, help="the runs that gave the figures, as named in the run table")
    parser.add_argument("--out", default=str(ROOT / "doc" / "margins.rst"))
    parser.add_argument("--steps", default=str(ROOT / "build" / "signoff_steps"), help="logs of make signoff's steps")
    parser.add_argument("--timing-model", default=str(ROOT / "build" / "checks" / "timing_model" / "compare.txt"),
                        help="output of make check-timing-model")
    args = parser.parse_args()
    steps = Path(args.steps)
    reports = {level: load(ROOT / "build" / "signoff" / level / "report.json") for level in LEVELS}

    text = ["FLORES-UDP margins", "==================", ""]
    text += [
        f"The figures below come from runs {args.runs} of the run table and were written from their sign-off",
        "reports and the project's own checks by ``scripts/margins_note.py``. Slacks are at 5% OCV with 35 ps of",
        "setup and 8 ps of hold uncertainty, on extracted parasitics. The register-file and descriptor macros have",
        "a typical timing view and planning power only, so every slack into or out of a macro, the power and the",
        "drop are estimates.",
        "",
        "Verdicts: " + ", ".join(f"``{level}`` {reports[level].get('verdict')}" for level in LEVELS) + ".",
        "",
        "Slack by mode and corner",
        "------------------------",
        "",
        "Setup / hold slack in ps, the worst over each mode's endpoints.",
        "",
    ]
    for level in LEVELS:
        text += [f"``{level}``", ""]
        text += table(["mode", "SS", "TT", "FF"], slack_rows(reports[level], level))

    text += ["Flat timing", "-----------", "",
             "Both final netlists read together with sign-off's parasitics (own check, ``scripts/check_flat_timing.py``).",
             "The boundary column is the partition's mean register arrival minus the top's.", "", ".. code-block:: text", ""]
    text += [("   " + line).rstrip() for line in log_lines(steps / "flat_timing.log", "flat WNS")]
    text += [""]

    text += ["Ports and clocks", "----------------", "",
             "Worst slack on the boundary budgets in the ``func`` mode, in ps. A positive slack is budget left inside the",
             "block beyond the specification's external delay.", ""]
    for level in LEVELS:
        text += [f"``{level}``", ""]
        text += table(["budget", "corner", "slack", "worst path"], port_rows(reports[level]))
    clock_rows = []
    for level in LEVELS:
        clock_rows.append([f"``{level}``", f"{1000.0 * figure(reports[level], 'port_skew_ns'):.1f}", "58.8",
                           f"{figure(reports[level], 'clock_slew_ps'):.1f}", "60",
                           f"{1000.0 * figure(reports[level], 'clock_latency_ns'):.1f}"])
    text += table(["level", "port-register skew (ps)", "limit", "clock-pin slew at TT (ps)", "limit",
                   "clock latency (ps)"], clock_rows)

    text += ["Power and drop", "--------------", "",
             "Static drop in percent of the supply at the workload run's power, each level with its own supply points,",
             "and the two levels added. Drop is proportional to current, so 1.25 times the measured sum is the figure",
             "against the 3% limit.", ""]
    text += table(["rail", "udp_copy", "top", "sum", "sum x 1.25", "limit"], drop_rows(reports))
    text += [f"Power on the workload run: ``udp_copy`` {figure(reports['udp_copy'], 'power_mw'):.1f} mW, the top with it "
             f"{figure(reports['flores_udp'], 'power_mw'):.1f} mW (estimates).", ""]

    text += ["Timing model", "------------", "",
             "The top's hand-off timing model against timing reported on both final netlists, arc by arc",
             "(``make check-timing-model``), as the spread of model less flat over each group's arcs.", "",
             ".. code-block:: text", ""]
    text += [("   " + line).rstrip() for line in log_lines(Path(args.timing_model), "timing model less flat timing")]
    text += [""]

    text += ["Size and threshold mix", "----------------------", "", ".. code-block:: text", ""]
    text += [("   " + line).rstrip() for line in log_lines(steps / "figures.log", "SLVT share", r"^\S")]
    text += [("   " + line).rstrip() for line in log_lines(steps / "figures.log", "starting utilization", r"^(static drop|PASS|FAIL)")]
    text += ["", f"Placed cells: ``udp_copy`` {figure(reports['udp_copy'], 'placed_cells')}, top "
             f"{figure(reports['flores_udp'], 'placed_cells')}.", ""]

    Path(args.out).write_text("\n".join(text).rstrip() + "\n")


if __name__ == "__main__":
    try:
        main()
    except Missing as error:
        raise SystemExit(f"margins note not written: {error}")
