"""Idle against full-load standard-cell power of gabbro_sdm, from gate-level runs of the testbench.

Usage: python3 scripts/power_ratio.py [--top-netlist V] [--tile-netlist V] [--out DIR]
Exits 1 when it cannot measure and 2 when the ratio is over its limit. Seen to fail on a bad input with
  python3 scripts/power_ratio.py --tile-netlist build/missing.v
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

LIMIT_PCT = 15.0
CASES = ("workload", "idle")
PERIOD_NS = 0.909
KIT_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


class CannotMeasure(Exception):
    pass


def run(command, log, **options):
    with open(log, "w") as out:
        done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, **options)
    if done.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CannotMeasure(f"{command[0]} failed, see {log}:\n" + "\n".join(tail))
    return Path(log).read_text(errors="replace")


def liberty_files(corner):
    folder = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    kit = KIT_CORNERS[corner]
    # The same files as the platform's lists, which leave out later releases of a group.
    releases = {"AO": "211120.lib.gz", "OA": "211120.lib.gz", "SIMPLE": "211120.lib.gz", "INVBUF": "220122.lib.gz",
                "SEQ": "220123.lib"}
    files = sorted(path for group, release in releases.items() for flavour in ("LVT", "RVT", "SLVT")
                   for path in folder.glob(f"asap7sc7p5t_{group}_{flavour}_{kit}_nldm_{release}"))
    if len(files) != 15:
        raise CannotMeasure(f"expected 15 Liberty files of the {kit} corner, found {len(files)}")
    return files


def cell_models(netlists, libs, out):
    """Verilog models of the kit cells that the netlists use, from the functions in Liberty."""
    used = set()
    for netlist in netlists:
        used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s", netlist.read_text(), re.M))
    every = out / "kit_cells.v"
    commands = "".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {lib}; " for lib in libs)
    run(["yosys", "-q", "-p", commands + f"write_verilog -noattr {every}"], out / "kit_cells.log")

    # The project's clock gate model replaces the kit's, whose Liberty has a state table only.
    own = {path.stem: path for path in Path("sim").glob("*_ASAP7_75t_*.v")}
    modules = {}
    for text in re.findall(r"^module .*?^endmodule\n", every.read_text(), re.M | re.S):
        name = re.match(r"module (\w+)", text)[1]
        if name in used and name not in own:
            modules[name] = text
    missing = sorted(used - modules.keys() - own.keys())

    # Taps, fill and decap have no pins and no function.
    for name in [name for name in missing if re.match(r"(TAPCELL|FILLER|DECAP)", name)]:
        modules[name] = f"module {name}();\nendmodule\n"
        missing.remove(name)
    if missing:
        raise CannotMeasure(f"no model for {', '.join(missing[:5])}")

    # Only the cells' pins are traced, which is what the timer annotates.
    lines = []
    for text in modules.values():
        ports = set(re.match(r"module \w+\((.*?)\);", text, re.S)[1].replace(" ", "").split(","))
        for line in text.splitlines():
            found = re.match(r"\s*(wire|reg) (?:\[[^]]*\] )?(\S+);", line)
            if found and found[2] not in ports:
                line = f"/*verilator tracing_off*/{line}/*verilator tracing_on*/"
            lines.append(line)
    # Written only when it changes, so that a second run reuses the simulator.
    models, text = out / "cell_models.v", "\n".join(lines) + "\n"
    if not models.exists() or models.read_text() != text:
        models.write_text(text)
    return [models] + [own[name] for name in sorted(used & own.keys())]


def build(args, out):
    netlists = [args.tile_netlist, args.top_netlist]
    models = cell_models(netlists, liberty_files(args.corner), out)
    binary = out / "obj_dir/Vpower_window"
    sources = ["model/sdm_model_pkg.sv", "tb/gabbro_sdm_tb.sv", "sim/fakeregfile_32x46.v",
               *map(str, models), *map(str, netlists), "scripts/power_window.sv"]
    if binary.exists() and all(binary.stat().st_mtime > Path(source).stat().st_mtime for source in sources):
        return binary
    # The model runs far faster than the bench needs, so the C++ is compiled without optimization.
    run(["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "--timescale", "1ns/1ps",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "power_window", "-j", str(args.jobs),
         *(word for flag in ("OPT_FAST", "OPT_SLOW", "OPT_GLOBAL") for word in ("--MAKEFLAGS", f"{flag}=-O0")), "--Mdir", str(out / "obj_dir"), *sources],
        out / "build.log")
    return binary


def simulate(binary, case, stop, out):
    saif = out / f"{case}_{stop}.saif"
    text = run([str(binary), f"+test={case}", f"+period_ns={PERIOD_NS}", f"+power_stop={stop}", f"+power_saif={saif}"],
               out / f"{case}_{stop}.log")
    found = re.search(r"^POWER WINDOW \S+ \S+ at (\S+), cycles (\d+) to (\d+), failures (\d+)$", text, re.M)
    if not found or "POWER WINDOW PASS" not in text:
        raise CannotMeasure(f"the {case} run did not reach its window without a mismatch, see {out / f'{case}_{stop}.log'}")
    return saif, found[0]


ENTRY = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")
SCOPE = ["power_window", "bench", "dut"]


def window(early, late, result):
    """The late run less the early one, entry by entry, for the design alone. Both runs trace the same
    signals in the same order. The timer's reader takes one top instance, and the file has a second
    one for the bench's package."""
    durations = []
    stack = []    # INSTANCE names and NET sections that are open
    with open(early) as first, open(late) as second, open(result, "w") as out:
        for line_a, line_b in zip(first, second):
            found_a, found_b = ENTRY.match(line_a), ENTRY.match(line_b)
            opened = re.match(r"\s*\(INSTANCE (\S+)\s*$", line_a)
            if line_a.lstrip().startswith("(TIMESCALE") and line_a.split()[1] != "1ps)":
                raise CannotMeasure(f"{early} counts in {line_a.split()[1][:-1]}, not in ps")
            if line_a.lstrip().startswith("(DURATION"):
                durations = [int(re.search(r"\d+", line)[0]) for line in (line_a, line_b)]
                line_b = f"(DURATION {durations[1] - durations[0]})\n"
            elif bool(found_a) != bool(found_b) or found_a and found_a[2] != found_b[2] or \
                    not found_a and line_a.strip() != line_b.strip():
                raise CannotMeasure(f"{early} and {late} trace different signals: {line_a.strip()} / {line_b.strip()}")
            elif found_a:
                values = [int(found_b[index]) - int(found_a[index]) for index in range(3, 9)]
                if min(values) < 0:
                    raise CannotMeasure(f"{found_a[2]} has fewer events in {late} than in {early}")
                line_b = found_b[1] + f"({found_b[2]} (T0 {values[0]}) (T1 {values[1]}) (TZ {values[2]}) " \
                    f"(TX {values[3]}) (TB {values[4]}) (TC {values[5]}))\n"
            if opened:
                stack.append(opened[1])
            elif line_a.strip() == "(NET":
                stack.append("(NET")
            path = [name for name in stack if name != "(NET"]
            in_net = bool(stack) and stack[-1] == "(NET" or bool(found_a)
            if path[:3] == SCOPE or not path or SCOPE[:len(path)] == path and not in_net:
                out.write(line_b)
            if line_a.strip() == ")" and stack:
                stack.pop()
    if len(durations) != 2 or durations[1] <= durations[0]:
        raise CannotMeasure(f"no window between {early} and {late}")
    return (durations[1] - durations[0]) / 1000.0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top-netlist", type=Path, default=Path("build/top/results/asap7/gabbro_sdm/base/6_final.v"))
    parser.add_argument("--tile-netlist", type=Path, default=Path("build/tile/results/asap7/sdm_tile/base/6_final.v"))
    parser.add_argument("--top-spef", type=Path)
    parser.add_argument("--tile-spef", type=Path)
    parser.add_argument("--corner", choices=KIT_CORNERS, default="typical")
    parser.add_argument("--out", type=Path, default=Path("build/power"))
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    kit = KIT_CORNERS[args.corner]
    args.top_spef = args.top_spef or Path(f"build/signoff/gabbro_sdm/parasitics/{kit}.spef")
    args.tile_spef = args.tile_spef or Path(f"build/signoff/sdm_tile/parasitics/{kit}.spef")
    try:
        for path in (args.top_netlist, args.tile_netlist, args.top_spef, args.tile_spef):
            if not path.is_file():
                raise CannotMeasure(f"{path} does not exist")
        args.out.mkdir(parents=True, exist_ok=True)

        # GATE-LEVEL RUNS
        binary = build(args, args.out)
        windows = {}
        for case in CASES:
            early, _ = simulate(binary, case, "start", args.out)
            late, line = simulate(binary, case, "end", args.out)
            print(line)
            windows[case] = args.out / f"{case}.saif"
            length = window(early, late, windows[case])
            print(f"{case}: {length:.1f} ns of activity")
            early.unlink()
            late.unlink()

        # POWER
        environment = dict(os.environ, CORNER=args.corner, TOP_NETLIST=str(args.top_netlist),
                           TILE_NETLIST=str(args.tile_netlist), TOP_SPEF=str(args.top_spef),
                           TILE_SPEF=str(args.tile_spef), WORKLOAD_SAIF=str(windows["workload"]),
                           IDLE_SAIF=str(windows["idle"]))
        text = run(["sta", "-no_splash", "-exit", "-threads", str(args.jobs), "scripts/power_report.tcl"],
                   args.out / "power.log", env=environment)
        print(text[text.index("Activity:"):] if "Activity:" in text else text)
        cells = {case: float(value) for case, value in re.findall(r"^(\w+) standard cells: (\S+) mW", text, re.M)}
        if cells.keys() != set(CASES) or cells["workload"] <= 0:
            raise CannotMeasure(f"no standard-cell power in {args.out / 'power.log'}")
    except CannotMeasure as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 1

    ratio = 100.0 * cells["idle"] / cells["workload"]
    verdict = "PASS" if ratio <= LIMIT_PCT else "FAIL"
    print(f"{verdict} idle {cells['idle']:.3f} mW is {ratio:.1f}% of full load {cells['workload']:.3f} mW, limit {LIMIT_PCT:.0f}%")
    return 0 if ratio <= LIMIT_PCT else 2


if __name__ == "__main__":
    sys.exit(main())
