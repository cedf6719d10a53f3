"""Shared steps of the netlist simulation checks."""

import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRATCH = Path(os.environ.get("CHECKS_DIR", ROOT / "build" / "checks")).resolve()
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBRARY = PLATFORM / "lib" / "NLDM"
MACRO_MODELS = [ROOT / "macros" / name for name in ("udp_macro_fault.sv", "fakeram7_64x256.sv", "fakeregfile_128x64.sv")]
LEVELS = ("udp_copy", "flores_udp")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|SL|R)$")
ASYNC_RESET = re.compile(r"^DFFASRHQN")
VERDICT = re.compile(r"^(CHECK PASS|CHECK FAIL)$")
MESSAGE = re.compile(r"^(info|fail): ")


class CheckFailed(Exception):
    pass


def final_netlist(level):
    return ROOT / "build" / "signoff" / level / "layout" / "final.v"


def require(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckFailed(f"{what} {path} is missing or empty")
    return path


def run(command, log, timeout, env=None):
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        result = subprocess.run([str(part) for part in command], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, errors="replace", timeout=timeout, cwd=ROOT, env={**os.environ, **(env or {})})
    except subprocess.TimeoutExpired:
        raise CheckFailed(f"{Path(str(command[0])).name} timed out after {timeout} s; see {log}")
    except FileNotFoundError:
        raise CheckFailed(f"{command[0]} is not on PATH")
    log.write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-8:])
        raise CheckFailed(f"{Path(str(command[0])).name} exited with {result.returncode}; see {log}\n{tail}")
    return result.stdout


def kit_libraries(vts=("LVT", "SLVT", "RVT"), corner="SS"):
    files = []
    for vt in vts:
        files += sorted(LIBRARY.glob(f"asap7sc7p5t_[AIOS]*_{vt}_{corner}_nldm_2*.lib*"))
    files = [path for path in files if "_FAKE" not in path.name and "250407" not in path.name]
    if len(files) != 5 * len(vts):
        raise CheckFailed(f"expected {5 * len(vts)} kit Liberty files under {LIBRARY}, found {len(files)}")
    return files


def cell_models():
    """Zero-delay models of every kit cell, from the slow Liberty files."""
    out = SCRATCH / "models" / "asap7_cells.v"
    libraries = kit_libraries()
    if out.is_file() and out.stat().st_mtime > max(path.stat().st_mtime for path in libraries):
        return out
    out.parent.mkdir(parents=True, exist_ok=True)
    raw = out.with_suffix(".raw.v")
    script = "read_liberty -ignore_miss_func " + " ".join(map(str, libraries)) + f"; write_verilog -noattr {raw}"
    run(["yosys", "-q", "-p", script], out.with_suffix(".log"), 300)

    # read_liberty skips the clock gates, whose function is a statetable
    gates = set()
    for path in libraries:
        if "_SEQ_" in path.name:
            gates |= set(re.findall(r"cell \((ICG\w+)\)", path.read_text(errors="replace")))
    if not gates:
        raise CheckFailed("no ICG cell found in the kit's sequential Liberty")
    text = raw.read_text()
    for name in sorted(gates):
        text += (f"module {name}(CLK, ENA, SE, GCLK);\n"
                 "  input CLK, ENA, SE;\n  output GCLK;\n  reg open;\n"
                 "  always @* if (!CLK) open = ENA | SE;\n"
                 "  assign GCLK = CLK & open;\nendmodule\n")
    out.write_text(text)
    raw.unlink()
    return out


def defined_modules(paths):
    names = set()
    for path in paths:
        names |= set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(errors="replace"), re.M))
    return names


def prepare_netlist(source, name):
    """A copy that Icarus elaborates: no parameters on the partition instance, empty physical cells."""
    text = require(source, "netlist").read_text(errors="replace")
    text = re.sub(r"\budp_copy\s*#\s*\((?:[^()]|\([^()]*\))*\)", "udp_copy", text)
    masters = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M)) - {"module", "input", "output", "wire", "inout"}
    for master in sorted(masters):
        if PHYSICAL.match(master):
            text += f"module {master}();\nendmodule\n"
    out = SCRATCH / "netlists" / f"{name}.v"
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    return out


def flops(netlist, scan_only=False):
    """(instance, output pin) of every flop and latch, the instance as the netlist spells it.

    scan_only leaves out the flops with an asynchronous reset, which have no scan twin in the kit.
    """
    found = []
    for master, name in re.findall(r"^\s*((?:DFF|SDF|DHL|DLL)\w*_ASAP7_75t_(?:L|SL|R))\s+(\\\S+|\w+)\s*\(", Path(netlist).read_text(), re.M):
        if scan_only and ASYNC_RESET.match(master):
            continue
        pin = "Q" if re.match(r"(DFFHQx|DFFLQx|DHL|DLL)", master) else "QN"
        found.append((name, pin))
    if not found:
        raise CheckFailed(f"no flop found in {netlist}")
    return found


def pin_path(scope, name, pin):
    """A hierarchical reference to a netlist pin; an escaped name needs the space before the dot."""
    return f"{scope}.{name} .{pin}" if name.startswith("\\") else f"{scope}.{name}.{pin}"


def partition_instance(netlist):
    names = re.findall(r"^\s*udp_copy\s+(\\\S+|\w+)\s*\(", Path(netlist).read_text(), re.M)
    if len(names) != 1:
        raise CheckFailed(f"expected one udp_copy instance in {netlist}, found {len(names)}")
    return names[0]


def design_files(level):
    design = json.loads((ROOT / ("design.json" if level == "flores_udp" else f"designs/{level}.json")).read_text())
    return [ROOT / path for path in design["files"]]


def elaborate_rtl(level):
    """The level's RTL as Yosys reads it, since Icarus cannot parse every construct of the sources."""
    out = SCRATCH / "rtl" / f"{level}.v"
    out.parent.mkdir(parents=True, exist_ok=True)
    blackboxes = [*kit_libraries(("RVT",)), LIBRARY / "fakeram7_64x256.lib", LIBRARY / "fakeregfile_128x64.lib"]
    script = ("read_liberty -lib " + " ".join(map(str, blackboxes)) + "; "
              f"read_slang --top {level} " + " ".join(map(str, design_files(level))) + "; "
              f"hierarchy -check -top {level}; proc; opt_clean; write_verilog -noattr {out}")
    run(["yosys", "-q", "-p", script], out.with_suffix(".log"), 300)
    return out


def simulate(name, sources, top, plusargs=(), timeout=600):
    """Compile with Icarus and run; returns the bench's lines after checking that each one is understood."""
    folder = SCRATCH / name
    binary = folder / f"{name}.vvp"
    folder.mkdir(parents=True, exist_ok=True)
    includes = ["-I", folder, "-I", ROOT / "tests" / "netlist"]
    run(["iverilog", "-g2012", *includes, "-o", binary, "-s", top, *sources], folder / "compile.log", timeout)
    output = run(["vvp", "-n", binary, *plusargs], folder / "sim.log", timeout)
    lines = [line for line in output.splitlines() if line.strip()]
    for line in lines:
        if not (VERDICT.match(line) or MESSAGE.match(line)):
            raise CheckFailed(f"unparsed line from the simulation: {line!r}; see {folder / 'sim.log'}")
    if not lines or not VERDICT.match(lines[-1]):
        raise CheckFailed(f"the bench ended without a verdict; see {folder / 'sim.log'}")
    failures = [line[6:] for line in lines if line.startswith("fail: ")]
    if lines[-1] != "CHECK PASS" or failures:
        shown = "; ".join(failures[:6]) + (f" and {len(failures) - 6} more" if len(failures) > 6 else "")
        raise CheckFailed(f"{shown or 'the bench reported a failure'}; see {folder / 'sim.log'}")
    return lines


def report(name, body):
    """Run body() and print one verdict line; the exit code follows it."""
    try:
        for line in body():
            print(line)
    except CheckFailed as error:
        print(f"FAIL {name}: {error}")
        sys.exit(1)
    print(f"PASS {name}")
    sys.exit(0)
