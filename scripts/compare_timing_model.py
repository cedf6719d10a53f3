#!/usr/bin/env python3
"""The top's timing model against timing reported on both final netlists with sign-off parasitics, arc by arc."""

import argparse
import re
from pathlib import Path

import sim_common as common

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MACROS = ["fakeram7_64x256", "fakeregfile_128x64"]
GROUPS = ["iss_", "opnd_", "req0_", "req1_", "fill_", "tap_", "scan_"]
KINDS = {"setup": "setup", "hold": "hold", "rising_edge": "clock-to-output", "falling_edge": "clock-to-output",
         "min_clock_tree_path": "clock tree", "max_clock_tree_path": "clock tree", "combinational": "through"}
COLUMNS = ["setup", "hold", "clock-to-output", "clock tree"]
# an arc may be this much more optimistic than flat timing, and a clock tree path this far off it
OPTIMISM_PS = 0.5
TREE_TOLERANCE = 0.01

TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*([^;\n]*);?|(\w+)\s*\(([^)]*)\)\s*;|(\})|(\S)')


class Group:
    def __init__(self, kind, name):
        self.kind, self.name = kind, name
        self.attributes, self.children = {}, []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", common.require(path, "Liberty").read_text(errors="replace"), flags=re.S)
    text = text.replace("\\\n", " ")
    stack = [Group("file", "")]
    for match in TOKEN.finditer(text):
        group, group_name, attribute, value, complex_name, complex_value, close, stray = match.groups()
        if group:
            child = Group(group, group_name.strip().strip('"'))
            stack[-1].children.append(child)
            stack.append(child)
        elif attribute:
            stack[-1].attributes[attribute] = value.strip().strip('"')
        elif complex_name:
            stack[-1].attributes[complex_name] = complex_value
        elif close:
            if len(stack) == 1:
                raise common.CheckFailed(f"{path}: unbalanced braces")
            stack.pop()
        else:
            raise common.CheckFailed(f"{path}: unexpected {stray!r} at offset {match.start()}")
    if len(stack) != 1:
        raise common.CheckFailed(f"{path}: unbalanced braces")
    libraries = stack[0].find("library")
    if len(libraries) != 1:
        raise common.CheckFailed(f"{path}: expected one library, found {len(libraries)}")
    attributes = libraries[0].attributes
    units = (attributes.get("time_unit"), attributes.get("capacitive_load_unit", "").replace(" ", ""))
    if units != ("1ps", "1,fF"):
        raise common.CheckFailed(f"{path}: time in {units[0]} and load in {units[1]}, expected 1ps and 1,fF")
    cells = libraries[0].find("cell")
    if len(cells) != 1 or cells[0].name != "flores_udp":
        raise common.CheckFailed(f"{path}: expected the one cell flores_udp, found {[cell.name for cell in cells]}")
    return cells[0]


def numbers(text, path, what):
    try:
        return [float(value) for value in re.split(r"[\s,\"]+", text) if value]
    except ValueError:
        raise common.CheckFailed(f"{path}: unreadable {what}: {text!r}")


def table_value(table, load, path, what):
    """A scalar, or a table over the output load read at the load."""
    if "values" not in table.attributes:
        raise common.CheckFailed(f"{path}: {what} has no values")
    values = numbers(table.attributes["values"], path, what)
    if table.name == "scalar" and len(values) == 1:
        return values[0]
    index = numbers(table.attributes.get("index_1", ""), path, what)
    if len(index) != len(values) or len(index) < 2 or "index_2" in table.attributes:
        raise common.CheckFailed(f"{path}: {what} is no table over the output load")
    # linear between the two nearest points, and beyond the ends along the last step
    step = max(1, min(len(index) - 1, sum(1 for point in index if point <= load)))
    low, high = index[step - 1], index[step]
    return values[step - 1] + (values[step] - values[step - 1]) * (load - low) / (high - low)


def model_arcs(path, load):
    """{port: direction} and {(port, timing type, related pin, sense, edge): value}. Checks and clock-to-output
    take the worst of rise and fall, clock tree paths keep each edge."""
    cell = parse_liberty(path)
    pins = cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]
    ports, arcs = {}, {}
    for pin in pins:
        ports[pin.name] = pin.attributes.get("direction", "")
        # The timer adds an output pin's own capacitance, the wire inside the block, to the load it drives.
        total = load + numbers(pin.attributes.get("capacitance", "0"), path, f"capacitance of {pin.name}")[0]
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            tree = "clock_tree" in kind
            base = (pin.name, kind, timing.attributes.get("related_pin", ""),
                    timing.attributes.get("timing_sense", "") if tree else "")
            label = name(base)
            if kind.split("_")[0] not in ("setup", "hold") and kind not in KINDS:
                raise common.CheckFailed(f"{path}: {label} is of a kind this comparison does not know")
            tables = [table for table in timing.children
                      if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
            if not tables:
                raise common.CheckFailed(f"{path}: {label} has no constraint or delay")
            values = {table.kind: table_value(table, total, path, f"{label} {table.kind}") for table in tables}
            found = ({base + (kind.split("_")[1],): value for kind, value in values.items()} if tree
                     else {base + ("",): max(values.values())})
            for key, value in found.items():
                if key in arcs:
                    raise common.CheckFailed(f"{path}: {name(key)} is given twice")
                arcs[key] = value
    return ports, arcs


def name(key):
    return " ".join(part for part in key if part)


def column(kind):
    return KINDS.get(kind.split("_")[0], KINDS.get(kind))


def group_of(port):
    return next((prefix for prefix in GROUPS if port.startswith(prefix)), "other")


EDGE_WORD = {"rise": "rising", "fall": "falling"}
LATENCY_SECTION = re.compile(r"^(rise|fall) -> (rise|fall)$")
LATENCY_LINE = re.compile(r"^\s*([-0-9.]+)\s+([-0-9.]+) latency$")


def flat_timing(corner, handoff, work, reuse, threads):
    """Port timing reported on the flat netlists with both levels' parasitics, in the model's terms."""
    log = work / f"flat_{corner}.log"
    if reuse:
        text = common.require(log, "flat timing from an earlier run").read_text(errors="replace")
    else:
        netlists = {level: common.require(handoff / "netlist" / f"{level}.v", "netlist") for level in common.LEVELS}
        spefs = {level: common.require(handoff / "spef" / f"{level}_{corner}.spef", "parasitics") for level in common.LEVELS}
        env = {
            "LEVEL": "flores_udp",
            "CORNERS": corner,
            "TOP_NETLIST": str(netlists["flores_udp"].resolve()),
            "COPY_NETLIST": str(netlists["udp_copy"].resolve()),
            "TOP_SPEF": str(spefs["flores_udp"].resolve()),
            "COPY_SPEF": str(spefs["udp_copy"].resolve()),
        }
        script = common.ROOT / "scripts" / "flat_port_timing.tcl"
        text = common.run(["sta", "-threads", threads, "-no_init", "-no_splash", "-exit", script], log, 3600, env)
    errors = re.findall(r"^Error.*$", text, re.M)
    if errors:
        raise common.CheckFailed(f"{corner}: {errors[0]}; see {log}")
    lines = text.splitlines()
    if "FLAT end" not in lines:
        raise common.CheckFailed(f"{corner}: flat timing stopped before its end; see {log}")

    arcs, through, clock, section = {}, None, None, None
    for line in lines:
        if clock:
            if line == f"FLAT latency {clock} end":
                clock = None
                continue
            match = LATENCY_SECTION.match(line.strip())
            if match:
                section = match.groups()
                continue
            match = LATENCY_LINE.match(line)
            if match:
                if not section:
                    raise common.CheckFailed(f"{corner}: latency of {clock} outside an edge section; see {log}")
                source, end = section
                sense = "positive_unate" if source == end else "negative_unate"
                for kind, value in zip(("min_clock_tree_path", "max_clock_tree_path"), match.groups()):
                    arcs[(clock, kind, "", sense, end)] = float(value)
                section = None
            continue
        if not line.startswith("FLAT "):
            continue
        fields = line.split()[1:]
        try:
            if fields[0] in ("setup", "hold") and len(fields) == 5:
                check, port, related, edge, value = fields
                arcs[(port, f"{check}_{EDGE_WORD[edge]}", related, "", "")] = float(value)
            elif fields[0] == "clock_to_output" and len(fields) == 5:
                _, port, related, edge, value = fields
                arcs[(port, f"{EDGE_WORD[edge]}_edge", related, "", "")] = float(value)
            elif fields[0] == "through" and len(fields) == 2:
                through = int(fields[1])
            elif fields[0] == "latency" and len(fields) == 3 and fields[2] == "begin":
                clock = fields[1]
            elif fields != ["end"]:
                raise ValueError
        except ValueError:
            raise common.CheckFailed(f"{corner}: unreadable line {line!r}; see {log}")
    if through is None or not any(key[1] == "max_clock_tree_path" for key in arcs):
        raise common.CheckFailed(f"{corner}: flat timing gave no through count or no clock latency; see {log}")
    return arcs, through


def spread(values):
    if not values:
        return "-"
    return f"{min(values):.1f} .. {max(values):.1f}"


def judge(key, model, flat):
    """The reason an arc fails, or None."""
    difference = model - flat
    if column(key[1]) == "clock tree":
        if abs(difference) > TREE_TOLERANCE * abs(flat):
            return f"{name(key)}: model {model:.1f} ps, flat {flat:.1f} ps, {difference:+.1f} ps is more than {TREE_TOLERANCE:.0%}"
    elif difference < -OPTIMISM_PS:
        return f"{name(key)}: model {model:.1f} ps, flat {flat:.1f} ps, {-difference:.1f} ps optimistic"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", default=str(common.ROOT / "build" / "handoff"),
                        help="hand-off folder with lib/, netlist/ and spef/")
    parser.add_argument("--model", help="folder of the models to compare; default: the hand-off's lib/")
    parser.add_argument("--work", default=str(common.SCRATCH / "timing_model"))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--load", type=float, default=5.0, help="output load in fF, as the SDC's set_load")
    parser.add_argument("--reuse-flat", action="store_true", help="take the flat timing of an earlier run")
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()

    def body():
        corners = args.corners.split(",")
        if set(corners) - set(CORNERS):
            raise common.CheckFailed(f"corners are {', '.join(CORNERS)}")
        handoff = Path(args.handoff)
        models = Path(args.model) if args.model else handoff / "lib"
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)

        lines = [f"timing model less flat timing in ps, clock-to-output with {args.load:g} fF on the port; "
                 "a negative figure is a model more optimistic than the flat netlists",
                 f"an arc fails {OPTIMISM_PS:g} ps more optimistic than flat timing, a clock tree path "
                 f"{TREE_TOLERANCE:.0%} off it"]
        worst_lines, failures, compared = [], [], 0
        for corner in corners:
            model_path = common.require(models / f"flores_udp_{corner}.lib", "timing model")
            model_ports, model = model_arcs(model_path, args.load)
            flat, through = flat_timing(corner, handoff, work, args.reuse_flat, args.threads)

            model_through = sum(1 for key in model if key[1] == "combinational")
            if through or model_through:
                failures.append(f"{corner}: {through} input-to-output paths in flat timing and {model_through} "
                                "in the model, which this comparison does not time")
            for key in sorted(set(flat) - set(model)):
                failures.append(f"{corner}: {name(key)}: the model lacks this arc (flat {flat[key]:.1f} ps)")
            for key in sorted(set(model) - set(flat)):
                if column(key[1]) != "through":
                    failures.append(f"{corner}: {name(key)}: flat timing has no such arc (model {model[key]:.1f} ps)")
            common_keys = sorted(set(model) & set(flat))
            compared += len(common_keys)
            for key in common_keys:
                reason = judge(key, model[key], flat[key])
                if reason:
                    failures.append(f"{corner}: {reason}")

            table = {}
            for port in model_ports:
                table.setdefault(group_of(port), {"ports": set(), "arcs": 0, **{name: [] for name in COLUMNS}})["ports"].add(port)
            for key in common_keys:
                entry = table.setdefault(group_of(key[0]), {"ports": set(), "arcs": 0, **{name: [] for name in COLUMNS}})
                entry["arcs"] += 1
                entry[column(key[1])].append(model[key] - flat[key])

            lines.append("")
            lines.append(f"{corner} ({CORNERS[corner]})")
            lines.append(f"  {'group':<8} {'ports':>5} {'arcs':>5}" + "".join(f" {name:>17}" for name in COLUMNS))
            for group in GROUPS + ["other"]:
                if group in table:
                    entry = table[group]
                    lines.append(f"  {group:<8} {len(entry['ports']):>5} {entry['arcs']:>5}"
                                 + "".join(f" {spread(entry[name]):>17}" for name in COLUMNS))
            every = {name: [value for entry in table.values() for value in entry[name]] for name in COLUMNS}
            lines.append(f"  {'all':<8} {len(model_ports):>5} {len(common_keys):>5}"
                         + "".join(f" {spread(every[name]):>17}" for name in COLUMNS))
            bare = sorted(port for port in model_ports if not any(key[0] == port for key in list(model) + list(flat)))
            if bare:
                lines.append(f"  without arcs on both sides: {', '.join(bare)}")

            for figure in COLUMNS:
                keys = [key for key in common_keys if column(key[1]) == figure]
                if keys:
                    key = min(keys, key=lambda key: model[key] - flat[key])
                    worst_lines.append(f"  {corner:<8} {figure:<16} {model[key] - flat[key]:>7.1f}  {name(key)} "
                                       f"(model {model[key]:.1f}, flat {flat[key]:.1f})")

        lines += ["", "most optimistic arc of each figure", f"  {'corner':<8} {'figure':<16} {'ps':>7}  arc"] + worst_lines
        if failures:
            raise common.CheckFailed(f"{len(failures)} of {compared} compared arcs fail or are missing on one side\n"
                                     + "\n".join(lines + [""] + [f"fail {failure}" for failure in failures]))
        return lines + ["", f"{compared} arcs compared"]

    common.report("timing_model", body)


if __name__ == "__main__":
    main()
