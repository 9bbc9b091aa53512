#!/usr/bin/env python3
# Scan shift simulation

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
CHAINS = {"fte_stream": 4, "fte_top": 16}
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
LIBERTY_VTS = ["LVT", "RVT", "SLVT"]

# Yosys leaves out cells whose output is a statetable, so the clock gates are written
# here from the Liberty's own table: a latch open while CLK is low, GCLK = CLK & latch.
ICG_MODEL = """
module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enabled;
  always @*
    if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
            print(f"scan-sim: {name} passed{': ' + detail if detail else ''}", flush=True)
        else:
            self.failed += 1
            print(f"scan-sim: {name} FAILED{': ' + detail if detail else ''}", flush=True)
        return ok

    def finish(self):
        print(f"{self.passed} passed, {self.failed} failed", flush=True)
        sys.exit(0 if self.failed == 0 and self.passed > 0 else 1)


# Run a tool with its output in a log
def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            handle.write(f"\ntimed out after {timeout} s\n")
            return False
    return result.returncode == 0


# Write the netlist of a level, from the final database when there is one
def netlist_for(level, variant, work, checks):
    results = ROOT / "build/flow/results/asap7" / level / variant
    final = results / "6_final.odb"
    placed = results / "3_place.odb"
    source = final if final.exists() else placed
    if not source.exists():
        checks.check(f"{level} database", False, f"neither {final} nor {placed} exists")
        return None
    netlist = work / f"{level}_{source.stem}.v"
    if not netlist.exists() or netlist.stat().st_mtime < source.stat().st_mtime:
        log = work / f"{level}_netlist.log"
        environment = dict(os.environ, SCAN_NETLIST_ODB=str(source), SCAN_NETLIST_OUT=str(netlist))
        with open(log, "w") as handle:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(HERE / "write_netlist.tcl")],
                                    cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not netlist.exists():
            checks.check(f"{level} netlist", False, f"write_verilog failed, see {log}")
            return None
    checks.check(f"{level} netlist", True, f"{netlist.relative_to(ROOT)} from {source.relative_to(ROOT)}")
    return netlist


# Read the chain report that scan_stitch.tcl wrote
def read_report(level, variant, checks):
    path = ROOT / "build/flow/reports/asap7" / level / variant / "scan_chains.rpt"
    if not path.exists():
        checks.check(f"{level} chain report", False, f"{path} is missing")
        return None
    chains = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 8:
            checks.check(f"{level} chain report", False, f"unparsed line: {line}")
            return None
        chain, flops, segments, wire, latches, first, last, names = fields
        chains[int(chain)] = {
            "flops": int(flops),
            "segments": [] if segments == "-" else segments.split(","),
            "latches": int(latches),
            "first": first,
            "last": last,
        }
    if sorted(chains) != list(range(CHAINS[level])):
        checks.check(f"{level} chain report", False, f"chains {sorted(chains)} in {path}")
        return None
    checks.check(f"{level} chain report", True, str(path.relative_to(ROOT)))
    return chains


# Generate cell models from the Liberty files
def cell_models(work, checks):
    models = work.parent / "cells" / "asap7_cells.v"
    if models.exists() and models.stat().st_mtime > Path(__file__).stat().st_mtime:
        return models
    models.parent.mkdir(parents=True, exist_ok=True)
    library = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    files = []
    for group in LIBERTY_GROUPS:
        for vt in LIBERTY_VTS:
            found = sorted(library.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
            if len(found) != 1:
                checks.check("cell models", False, f"expected one {group} {vt} SS Liberty in {library}, found {len(found)}")
                return None
            files.append(found[0])

    # Unpack the Liberty files for Yosys, under build/
    unpacked = []
    for path in files:
        target = models.parent / path.name.removesuffix(".gz")
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as source, open(target, "w") as copy:
            copy.write(source.read())
        unpacked.append(target)
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in unpacked)
    raw = models.parent / "liberty_cells.v"
    log = models.parent / "yosys.log"
    if not run(["yosys", "-q", "-l", str(log), "-p", script + f"write_verilog -noattr {raw}"], log.with_suffix(".out"), 600):
        checks.check("cell models", False, f"Yosys failed, see {log}")
        return None

    # Add the clock gates that Yosys left out
    text = raw.read_text()
    written = set(re.findall(r"^module (\S+)\(", text, re.M))
    gates = []
    for path in unpacked:
        liberty = path.read_text()
        for match in re.finditer(r"cell \((\w+)\) \{\s*area : [\d.]+;\s*clock_gating_integrated_cell : latch_posedge_precontrol;", liberty):
            if match.group(1) not in written:
                gates.append(match.group(1))
    if not gates:
        checks.check("cell models", False, "no clock gate found in the Liberty files")
        return None
    header = ("// Generated by tests/scan/scan_sim.py from the ASAP7 Liberty files (Yosys read_liberty),\n"
              "// with the clock gates from the script's own template. Do not edit.\n")
    models.write_text(header + text + "".join(ICG_MODEL.format(name=name) for name in sorted(gates)))
    for path in unpacked:
        path.unlink()
    checks.check("cell models", True, f"{len(written)} cells from {len(files)} Liberty files, {len(gates)} clock gates")
    return models


# Find an instance's text in a netlist
def instance_text(text, name):
    start = text.find(f" \\{name} ")
    if start < 0:
        start = text.find(f" {name} (")
    if start < 0:
        return None, None
    return start, text.find(";", start)


# Cut a chain at the SI of its last flop, or drive the PLL enable from that flop
def break_netlist(netlist, report, chain, clamp, work, checks):
    broken = work / f"{netlist.stem}_broken.v"
    name = report[chain]["last"].replace("\\", "")
    text = netlist.read_text()
    start, end = instance_text(text, name)
    if start is None:
        checks.check("broken netlist", False, f"flop {name} not found in {netlist}")
        return None
    instance = text[start:end]
    if clamp:
        output = re.search(r"\.QN\(([^)]*)\)", instance)
        start, end = instance_text(text, "u_pll")
        if output is None or start is None:
            checks.check("broken netlist", False, f"no QN on {name} or no u_pll in {netlist}")
            return None
        edited, count = re.subn(r"\.pll_enable\([^)]*\)", f".pll_enable({output.group(1)})", text[start:end])
        what = f"u_pll/pll_enable driven from {name}, bypassing the clamp"
    else:
        edited, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", instance)
        what = f"chain {chain} cut at the SI of its last flop {name}"
    if count != 1:
        checks.check("broken netlist", False, f"{count} pins edited for {what}")
        return None
    broken.write_text(text[:start] + edited + text[end:])
    checks.check("broken netlist", True, f"{what}, in {broken.relative_to(ROOT)}")
    return broken


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a placed or final netlist")
    parser.add_argument("--level", choices=sorted(CHAINS), required=True)
    parser.add_argument("--variant", default="base")
    parser.add_argument("--break-chain", type=int, help="cut this chain in a copy of the netlist (self-test)")
    parser.add_argument("--break-clamp", action="store_true",
                        help="drive the PLL enable from a scan flop in a copy of the top netlist (self-test)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the build and for the run")
    arguments = parser.parse_args()

    checks = Checks()
    level = arguments.level
    broken = arguments.break_chain is not None or arguments.break_clamp
    if arguments.break_clamp and level != "fte_top":
        parser.error("--break-clamp needs --level fte_top")
    name = level + ("_broken" if broken else "")
    work = ROOT / "build/scan" / arguments.variant
    work.mkdir(parents=True, exist_ok=True)

    # Check the tools
    missing = [tool for tool in ("verilator", "yosys", "openroad") if shutil.which(tool) is None]
    if not checks.check("tools", not missing, f"missing {' '.join(missing)}" if missing else ""):
        checks.finish()

    # Gather the netlists and the chain reports
    netlist = netlist_for(level, arguments.variant, work, checks)
    report = read_report(level, arguments.variant, checks)
    sources = []
    partition = None
    if level == "fte_top":
        stream_netlist = netlist_for("fte_stream", arguments.variant, work, checks)
        partition = read_report("fte_stream", arguments.variant, checks)
        sources += [stream_netlist, HERE / "fte_pll_stub.v"]
    sources += [ROOT / "tb/models/fakeram_256x64.v", ROOT / "tb/models/fakeram_256x128.v"]
    models = cell_models(work, checks)
    if None in (netlist, report, models) or None in sources or (level == "fte_top" and partition is None):
        checks.finish()
    for path in sources:
        if not path.exists():
            checks.check("sources", False, f"{path} is missing")
            checks.finish()

    # Expected lengths: own flops plus the partition chains that a top chain passes
    expected = {}
    for chain, entry in report.items():
        length = entry["flops"]
        for segment in entry["segments"]:
            index = int(segment.rsplit("/", 1)[1])
            length += partition[index]["flops"]
        expected[chain] = length
    bound = 2 * max(expected.values()) + 64
    print(f"scan-sim: {level}, variant {arguments.variant}, expected lengths {min(expected.values())} to "
          f"{max(expected.values())}, bound {bound} cycles", flush=True)

    if broken:
        netlist = break_netlist(netlist, report, arguments.break_chain or 0, arguments.break_clamp, work, checks)
        if netlist is None:
            checks.finish()

    # Build the simulation
    build = work / name
    shutil.rmtree(build, ignore_errors=True)
    build.mkdir(parents=True)
    defines = ["+define+SCAN_TOP"] if level == "fte_top" else []
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--build-jobs", str(arguments.threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-COMBDLY",
               "--x-assign", "unique", "--x-initial", "unique", "--top-module", "scan_tb", "-Mdir", str(build / "obj"),
               *defines, str(models), *[str(path) for path in sources], str(netlist), str(HERE / "scan_tb.sv")]
    print(f"scan-sim: building with Verilator ({arguments.threads} threads), log {build.relative_to(ROOT)}/build.log", flush=True)
    start = time.time()
    built = run(command, build / "build.log", arguments.timeout)
    if not checks.check("build", built, f"{time.time() - start:.0f} s" if built else f"see {build / 'build.log'}"):
        checks.finish()

    # Run the shift and show its progress
    print(f"scan-sim: shifting, log {build.relative_to(ROOT)}/run.log", flush=True)
    start = time.time()
    binary = build / "obj" / "Vscan_tb"
    output = []
    with open(build / "run.log", "w") as log:
        process = subprocess.Popen([str(binary), f"+bound={bound}", "+verilator+rand+reset+2",
                                    f"+verilator+seed+{arguments.seed}"],
                                   cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        try:
            for line in process.stdout:
                log.write(line)
                output.append(line.rstrip("\n"))
                if line.startswith("scan:"):
                    print(line, end="", flush=True)
                if time.time() - start > arguments.timeout:
                    process.kill()
                    output.append("scan: FAIL timed out")
                    break
        finally:
            process.wait()
    print(f"scan-sim: shift took {time.time() - start:.0f} s", flush=True)

    # Compare the measured lengths with the chain reports
    measured = {}
    for line in output:
        match = re.match(r"scan: chain (\d+) length (\d+) inverting ([01])$", line)
        if match:
            measured[int(match.group(1))] = int(match.group(2))
    for chain in sorted(expected):
        got = measured.get(chain)
        checks.check(f"chain {chain} length", got == expected[chain],
                     f"measured {got if got is not None else 'none'}, report {expected[chain]}")
    checks.check("pattern and PLL pins" if level == "fte_top" else "pattern",
                 process.returncode == 0 and "scan: PASS" in output,
                 f"exit {process.returncode}, {'scan: PASS' if 'scan: PASS' in output else 'no PASS line'}")
    checks.finish()


if __name__ == "__main__":
    main()
