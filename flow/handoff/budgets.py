#!/usr/bin/env python3
"""Partition port budgets from the top's timing of every placement."""

import argparse
import math
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")


class BudgetError(Exception):
    pass


def say(message):
    print(f"budgets: {message}", flush=True)


def rows(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise BudgetError(f"{path} is missing or empty")
    for line in path.read_text().splitlines():
        if line and not line.startswith("#"):
            yield line.split("\t")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise BudgetError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value) or abs(value) > 1e20:
        raise BudgetError(f"{where}: '{text}' is not a finite time")
    return value


def group_of(port):
    return re.sub(r"\[\d+\]$", "[*]", port)


def read_reference(path):
    for fields in rows(path):
        if fields[0] == "reference":
            return {"register": fields[1],
                    "late": number(fields[2], path),
                    "early": number(fields[3], path)}
    raise BudgetError(f"{path} names no reference register")


def read_constraints(sdc_path, tsv_path):
    """Clock, environment and port delays of the partition's SDC as OpenSTA wrote it."""
    constraints = {"clock": None, "period": None, "uncertainty": {}, "cases": [],
                   "loads": {}, "drivers": {}, "delays": {}}
    if not sdc_path.is_file() or sdc_path.stat().st_size == 0:
        raise BudgetError(f"{sdc_path} is missing or empty")
    for line in sdc_path.read_text().splitlines():
        if not line or line.startswith("#") or line.startswith("current_design"):
            continue
        words = line.split()
        command = words[0]
        if command == "create_clock":
            constraints["clock"] = words[words.index("-name") + 1]
            constraints["period"] = float(words[words.index("-period") + 1])
            constraints["clock_port"] = re.search(r"get_ports \{([^}]+)\}", line).group(1)
        elif command == "set_clock_uncertainty":
            constraints["uncertainty"][words[1].lstrip("-")] = float(words[2])
        elif command == "set_propagated_clock":
            pass
        elif command == "set_case_analysis":
            port = re.search(r"get_ports \{([^}]+)\}", line).group(1)
            constraints["cases"].append((words[1], port))
        elif command == "set_load":
            port = re.search(r"get_ports \{([^}]+)\}", line).group(1)
            constraints["loads"][port] = float(words[words.index("-pin_load") + 1])
        elif command in ("set_input_delay", "set_output_delay"):
            port = re.search(r"get_ports \{([^}]+)\}", line).group(1)
            side = "max" if "-max" in words else "min" if "-min" in words else None
            if side is None:
                raise BudgetError(f"{sdc_path}: no -min or -max in '{line}'")
            direction = "in" if command == "set_input_delay" else "out"
            constraints["delays"].setdefault(port, {"direction": direction})[side] = float(words[1])
        elif command in ("set_timing_derate", "set_max_transition", "set_max_fanout", "set_max_capacitance"):
            pass
        else:
            raise BudgetError(f"{sdc_path}: no rule for '{command}'")
    constraints["ports"] = {}
    for fields in rows(tsv_path):
        if fields[0] == "driver":
            constraints["drivers"][fields[1]] = " ".join(fields[2:])
        elif fields[0] == "port":
            constraints["ports"][fields[1]] = fields[2]
    if not constraints["ports"]:
        raise BudgetError(f"{tsv_path} lists no ports")
    for key in ("clock", "period"):
        if constraints[key] is None:
            raise BudgetError(f"{sdc_path} defines no clock")
    for side in ("setup", "hold"):
        if side not in constraints["uncertainty"]:
            raise BudgetError(f"{sdc_path} has no {side} uncertainty")
    for port, delay in constraints["delays"].items():
        if "max" not in delay or "min" not in delay:
            raise BudgetError(f"{sdc_path}: {port} lacks a minimum or a maximum delay")
    return constraints


def read_top(path):
    top = {"placements": {}, "clocks": {}, "pins": {}, "untimed": {}}
    for fields in rows(path):
        kind = fields[0]
        if kind == "placement":
            top["placements"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
        elif kind == "clock":
            top["clocks"][fields[1]] = (number(fields[3], f"{path} {fields[1]}/clk"),
                                        number(fields[4], f"{path} {fields[1]}/clk"))
        elif kind == "pin":
            where = f"{path} {fields[1]}/{fields[2]}"
            top["pins"][(fields[1], fields[2])] = (fields[3], number(fields[4], where), number(fields[5], where))
        elif kind == "untimed":
            top["untimed"][(fields[1], fields[2])] = fields[4]
        else:
            raise BudgetError(f"{path}: unknown line '{kind}'")
    if len(top["placements"]) != 8:
        raise BudgetError(f"{path}: {len(top['placements'])} placements, not 8")
    for name in top["placements"]:
        if name not in top["clocks"]:
            raise BudgetError(f"{path}: no clock arrival at {name}/clk")
    return top


def derive(mode, work):
    """Outside delay that each port needs in each placement and corner."""
    constraints = read_constraints(work / f"fte_stream_{mode}_SS.tsv.sdc", work / f"fte_stream_{mode}_SS.tsv")
    period = constraints["period"]
    setup = constraints["uncertainty"]["setup"]
    hold = constraints["uncertainty"]["hold"]
    needs = {}
    tied = {}
    untimed = []
    placements = None
    references = {}
    for corner in CORNERS:
        # Both modes take the reference from the functional constraints. OpenSTA passes no
        # rising edge through a clock gate whose SE is held at 1, so in shift mode the mean
        # arrival would leave out the gated registers.
        reference = read_reference(work / f"fte_stream_func_{corner}.tsv")
        references[corner] = reference
        top = read_top(work / f"fte_top_{mode}_{corner}.tsv")
        placements = top["placements"]
        for instance in sorted(top["placements"]):
            clock_late, clock_early = top["clocks"][instance]
            reference_late = clock_late + reference["late"]
            reference_early = clock_early + reference["early"]
            for port, delay in constraints["delays"].items():
                key = (instance, port)
                if key in top["untimed"]:
                    source = top["untimed"][key]
                    if re.search(r"/TIE(HI|LO)", source):
                        tied.setdefault(port, set()).add(instance)
                    else:
                        untimed.append(f"{instance}/{port} at {corner} (driver {source})")
                    continue
                if key not in top["pins"]:
                    raise BudgetError(f"fte_top_{mode}_{corner}: no pin {instance}/{port}")
                direction, latest, earliest = top["pins"][key]
                if direction != delay["direction"]:
                    raise BudgetError(f"{instance}/{port} is an {direction}put at the top, "
                                      f"an {delay['direction']}put in the partition's SDC")
                if direction == "in":
                    maximum = latest - reference_late
                    minimum = earliest - reference_early
                else:
                    maximum = reference_late + period - setup - latest
                    minimum = reference_early + hold - earliest
                entry = needs.setdefault(key, {})
                entry[("max", corner)] = maximum
                entry[("min", corner)] = minimum
    if untimed:
        raise BudgetError(f"{mode}: {len(untimed)} partition pins have no timing at the top: "
                          + ", ".join(untimed[:20]))
    for port, instances in tied.items():
        if len(instances) != len(placements):
            raise BudgetError(f"{mode}: {port} is tied in {sorted(instances)} only")
    return constraints, needs, tied, placements, references


def envelope(constraints, needs, tied):
    """One budget for each port group that covers every placement and corner."""
    groups = {}
    for (instance, port), entry in needs.items():
        group = groups.setdefault(group_of(port), {
            "direction": constraints["delays"][port]["direction"],
            "max": None, "min": None, "ports": set()})
        group["ports"].add(port)
        for (side, corner), value in entry.items():
            current = group[side]
            worse = current is None or (value > current[0] if side == "max" else value < current[0])
            if worse:
                group[side] = (value, instance, corner, port)
    for port in tied:
        groups.setdefault(group_of(port), {"direction": constraints["delays"][port]["direction"],
                                           "max": None, "min": None, "ports": set()})
    for name, group in groups.items():
        group["tied"] = sorted(port for port in tied if group_of(port) == name)
        if group["max"] is None:
            # Tied at the top in every placement: keep the partition's own budget
            committed = constraints["delays"][group["tied"][0]]
            group["budget_max"] = committed["max"]
            group["budget_min"] = committed["min"]
        else:
            group["budget_max"] = math.ceil(group["max"][0])
            group["budget_min"] = math.floor(group["min"][0])
    return groups


def port_list(ports, directions, direction):
    """All ports of one direction, or the named ones with whole buses folded."""
    every = {port for port, side in directions.items() if side == direction}
    if set(ports) == every:
        return f"[all_{direction}s]"
    names = set(ports)
    for group in {group_of(port) for port in ports}:
        members = {port for port in directions if group_of(port) == group}
        if group.endswith("[*]") and members <= set(ports):
            names = (names - members) | {group}
    return f"[get_ports {{{' '.join(sorted(names))}}}]"


def write_sdc(path, mode, constraints, groups, variant, database):
    clock = constraints["clock"]
    lines = [
        f"# Stream partition boundary budgets, {'functional' if mode == 'func' else 'scan shift'} mode",
        f"# Written by flow/handoff/budgets.py (make handoff) from the top's timing of all eight",
        f"# placements in {database} (variant {variant}).",
        "",
        f"create_clock -name {clock} -period {constraints['period']:g} [get_ports {constraints['clock_port']}]",
        f"set_clock_uncertainty -setup {constraints['uncertainty']['setup']:g} [get_clocks {clock}]",
        f"set_clock_uncertainty -hold {constraints['uncertainty']['hold']:g} [get_clocks {clock}]",
        "if {[info exists ::clock_tree_built] && $::clock_tree_built} {",
        "  set_propagated_clock [all_clocks]",
        "}",
        "",
    ]
    for value, port in constraints["cases"]:
        lines.append(f"set_case_analysis {value} [get_ports {port}]")
    drivers = {}
    for port, setting in constraints["drivers"].items():
        drivers.setdefault(setting, []).append(port)
    for setting, ports in sorted(drivers.items()):
        lines.append(f"set_driving_cell {setting} {port_list(ports, constraints['ports'], 'input')}")
    loads = {}
    for port, value in constraints["loads"].items():
        loads.setdefault(value, []).append(port)
    for value, ports in sorted(loads.items()):
        lines.append(f"set_load {value:g} {port_list(ports, constraints['ports'], 'output')}")
    lines += [
        "",
        "source /opt/signoff/sdc.tcl",
        f"set outside [at_mean_arrival {clock}]",
    ]
    for name in sorted(groups, key=lambda item: (groups[item]["direction"], item)):
        group = groups[name]
        command = "set_input_delay" if group["direction"] == "in" else "set_output_delay"
        lines.append("")
        if group["max"] is None:
            lines.append(f"# {name}: tied at the top in every placement, the partition's own budget")
        else:
            late = group["max"]
            early = group["min"]
            lines.append(f"# {name}: maximum set by {late[1]} at {late[2]}, minimum by {early[1]} at {early[2]}")
        lines.append(f"{command} {{*}}$outside -max {group['budget_max']:g} [get_ports {{{name}}}]")
        lines.append(f"{command} {{*}}$outside -min {group['budget_min']:g} [get_ports {{{name}}}]")
    path.write_text("\n".join(lines) + "\n")


def margins(group, entries, constraints):
    """Worst need and margins of one group in one placement, against both budgets."""
    result = {}
    for side in ("max", "min"):
        worst = None
        derived = None
        committed = None
        for port, entry in entries:
            own = constraints["delays"][port][side]
            for (entry_side, corner), value in entry.items():
                if entry_side != side:
                    continue
                if side == "max":
                    to_derived = group["budget_max"] - value
                    to_committed = own - value
                    is_worse = worst is None or value > worst[0]
                else:
                    to_derived = value - group["budget_min"]
                    to_committed = value - own
                    is_worse = worst is None or value < worst[0]
                if is_worse:
                    worst = (value, corner)
                derived = to_derived if derived is None else min(derived, to_derived)
                committed = to_committed if committed is None else min(committed, to_committed)
        result[side] = (worst, derived, committed)
    return result


def committed_range(group, constraints, side):
    values = sorted({constraints["delays"][port][side] for port in group["ports"] | set(group["tied"])})
    return "/".join(f"{value:g}" for value in values)


def write_tables(out, results, variant, database):
    placements = results["func"][3]
    shortfalls = {}
    for instance in sorted(placements):
        orient, x, y = placements[instance]
        lines = [
            f"Port budgets of {instance} ({orient} at {x:g}, {y:g} um) in fte_top",
            f"From the top's timing in {database} (variant {variant}), written by make handoff.",
            "",
            "Need: the outside delay that this placement takes, in ps from the reference",
            "register's clock arrival, at the corner named. Margin: budget minus need for",
            "maximum delays, need minus budget for minimum delays. Derived budgets hold in",
            "all eight placements; committed ones are those of the partition's own SDC.",
        ]
        for mode in MODES:
            constraints, needs, tied, _, references, groups = results[mode]
            lines += ["", f"Mode {mode}, clock {constraints['clock']}, period {constraints['period']:g} ps", ""]
            header = (f"{'Port group':<18}{'Dir':<5}{'Max need':>9}{'':>4}{'Derived':>8}{'Margin':>8}"
                      f"{'Committed':>10}{'Margin':>8}   {'Min need':>9}{'':>4}{'Derived':>8}{'Margin':>8}"
                      f"{'Committed':>10}{'Margin':>8}")
            lines += [header, "-" * len(header)]
            for name in sorted(groups, key=lambda item: (groups[item]["direction"], item)):
                group = groups[name]
                entries = [(port, needs[(instance, port)]) for port in sorted(group["ports"])
                           if (instance, port) in needs]
                if not entries:
                    lines.append(f"{name:<18}{group['direction']:<5}tied at the top")
                    continue
                found = margins(group, entries, constraints)
                cells = []
                for side in ("max", "min"):
                    (need, corner), derived, committed = found[side]
                    cells.append(f"{need:>9.1f}{corner:>4}{group['budget_' + side]:>8g}{derived:>8.1f}"
                                 f"{committed_range(group, constraints, side):>10}{committed:>8.1f}")
                    if committed < 0:
                        shortfalls.setdefault((mode, name, side), []).append((committed, instance, corner))
                lines.append(f"{name:<18}{group['direction']:<5}{cells[0]}   {cells[1]}")
        (out / f"{instance}.txt").write_text("\n".join(lines) + "\n")
    return shortfalls


def write_summary(out, results, shortfalls, variant, database):
    lines = [
        "Stream partition port budgets",
        f"From the top's timing of all eight placements in {database} (variant {variant}),",
        "written by make handoff. Times in ps from the reference register's clock arrival.",
    ]
    for mode in MODES:
        constraints, _, _, _, references, groups = results[mode]
        lines += ["", f"Mode {mode}: clock {constraints['clock']}, period {constraints['period']:g} ps, "
                      f"uncertainty {constraints['uncertainty']['setup']:g} setup and "
                      f"{constraints['uncertainty']['hold']:g} hold"]
        for corner, reference in references.items():
            lines.append(f"  reference {reference['register']} at {corner}: {reference['late']:.1f} ps late, "
                         f"{reference['early']:.1f} ps early from the clk pin")
        lines.append("")
        header = f"{'Port group':<18}{'Dir':<5}{'Max':>6}{'Set by':>22}{'Min':>7}{'Set by':>22}{'Committed':>12}"
        lines += [header, "-" * len(header)]
        for name in sorted(groups, key=lambda item: (groups[item]["direction"], item)):
            group = groups[name]
            committed = f"{committed_range(group, constraints, 'max')}, {committed_range(group, constraints, 'min')}"
            if group["max"] is None:
                lines.append(f"{name:<18}{group['direction']:<5}{group['budget_max']:>6g}{'tied':>22}"
                             f"{group['budget_min']:>7g}{'tied':>22}{committed:>12}")
                continue
            late = f"{group['max'][1]} {group['max'][2]}"
            early = f"{group['min'][1]} {group['min'][2]}"
            lines.append(f"{name:<18}{group['direction']:<5}{group['budget_max']:>6g}{late:>22}"
                         f"{group['budget_min']:>7g}{early:>22}{committed:>12}")
    tied = sorted({port for mode in MODES for port in results[mode][2]})
    if tied:
        lines += ["", f"Tied at the top in every placement, so without a need of their own: {', '.join(tied)}"]
    lines += ["", "Committed budgets against the top"]
    if not shortfalls:
        lines.append("  The partition's own budgets hold in every placement.")
    for (mode, name, side), misses in sorted(shortfalls.items()):
        worst = min(misses)
        lines.append(f"  {mode} {name} {side}imum: short in {len(misses)} placements, "
                     f"worst {worst[0]:.1f} ps in {worst[1]} at {worst[2]}")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, required=True, help="folder of the timing sessions' output")
    parser.add_argument("--out", type=Path, required=True, help="folder for the SDCs and tables")
    parser.add_argument("--variant", required=True)
    parser.add_argument("--database", required=True, help="the top's database, for the record")
    args = parser.parse_args()

    try:
        args.out.mkdir(parents=True, exist_ok=True)
        results = {}
        for mode in MODES:
            constraints, needs, tied, placements, references = derive(mode, args.work)
            groups = envelope(constraints, needs, tied)
            results[mode] = (constraints, needs, tied, placements, references, groups)
            write_sdc(args.out / f"fte_stream_budget_{mode}.sdc", mode, constraints, groups,
                      args.variant, args.database)
            say(f"{mode}: {len(groups)} port groups, {len(needs)} pins timed in 8 placements, "
                f"{len(tied)} ports tied")
        shortfalls = write_tables(args.out, results, args.variant, args.database)
        write_summary(args.out, results, shortfalls, args.variant, args.database)
    except BudgetError as error:
        say(f"FAIL {error}")
        return 1
    for (mode, name, side), misses in sorted(shortfalls.items()):
        worst = min(misses)
        say(f"committed {mode} {side}imum of {name} is short in {len(misses)} placements, "
            f"worst {worst[0]:.1f} ps in {worst[1]} at {worst[2]}")
    say(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
