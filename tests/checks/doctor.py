#!/usr/bin/env python3
"""Doctored copies of reports and constraints for the checks' self-test."""

import argparse
import pathlib
import re
import sys


def say(message):
    print(f"doctor: {message}", flush=True)


def cut_spef(source, target):
    """Drop every tenth net's parasitics."""
    lines = source.read_text().splitlines(keepends=True)
    kept = []
    nets = 0
    dropped = 0
    skipping = False
    for line in lines:
        if line.startswith("*D_NET"):
            nets += 1
            skipping = nets % 10 == 0
            if skipping:
                dropped += 1
        if not skipping:
            kept.append(line)
        elif line.startswith("*END"):
            skipping = False
    if dropped == 0:
        sys.exit(f"doctor: {source} has no *D_NET section to drop")
    target.write_text("".join(kept))
    say(f"dropped {dropped} of {nets} nets from {source} into {target}")


def drop_net(source, target):
    """Drop the parasitics of the first net that joins one cell output to cell inputs."""
    names = {}
    kept = []
    dropped = None
    section = []
    in_map = False
    with source.open() as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*D_NET"):
                in_map = False
            elif in_map:
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
            if section:
                section.append(line)
                if not line.startswith("*END"):
                    continue
                connections = [entry.split() for entry in section if entry.startswith(("*I ", "*P "))]
                drivers = [entry for entry in connections if entry[0] == "*I" and entry[2] == "O"]
                loads = [entry for entry in connections if entry[0] == "*I" and entry[2] == "I"]
                ports = [entry for entry in connections if entry[0] == "*P"]
                if dropped is None and len(drivers) == 1 and loads and not ports:
                    net = section[0].split()[1]
                    instance, pin = drivers[0][1].rsplit(":", 1)
                    dropped = (names.get(net, net), names.get(instance, instance) + "/" + pin, len(loads))
                else:
                    kept.extend(section)
                section = []
            elif line.startswith("*D_NET"):
                section = [line]
            else:
                kept.append(line)
    if dropped is None:
        sys.exit(f"doctor: {source} has no net from one cell output to cell inputs")
    target.write_text("".join(kept))
    say(f"dropped net {dropped[0]} (driver {dropped[1]}, {dropped[2]} loads) from {source} into {target}")


def fast_clock(source, target):
    """Set the core clock to 300 ps."""
    text = source.read_text()
    pattern = r"(create_clock -name core_clk -period )\S+"
    doctored, count = re.subn(pattern, r"\g<1>300", text)
    if count != 1:
        sys.exit(f"doctor: {source} has {count} core_clk definitions, expected 1")
    target.write_text(doctored)
    say(f"core_clk at 300 ps in {target}")


def raise_ground(source, target):
    """Raise VSS at the PLL's pins to 20 mV."""
    target.mkdir(parents=True, exist_ok=True)
    vdd = source / "VDD_PLL.voltage.csv"
    vss = source / "VSS.voltage.csv"
    for path in (vdd, vss):
        if not path.is_file():
            sys.exit(f"doctor: cannot read {path}")
    (target / vdd.name).write_text(vdd.read_text())
    lines = vss.read_text().splitlines(keepends=True)
    columns = [column.strip().lower() for column in lines[0].split(",")]
    instance = next(i for i, name in enumerate(columns) if name.startswith("instance"))
    terminal = next(i for i, name in enumerate(columns) if name.startswith("terminal"))
    voltage = next(i for i, name in enumerate(columns) if name.startswith("voltage"))
    changed = 0
    for number, line in enumerate(lines[1:], start=1):
        fields = [field.strip() for field in line.rstrip("\n").split(",")]
        if len(fields) == len(columns) and fields[instance] == "u_pll" and fields[terminal] == "VSS":
            fields[voltage] = "0.020"
            lines[number] = ",".join(fields) + "\n"
            changed += 1
    if changed == 0:
        sys.exit(f"doctor: {vss} has no voltage at u_pll/VSS")
    (target / vss.name).write_text("".join(lines))
    say(f"VSS at 20 mV on {changed} u_pll nodes in {target / vss.name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["spef", "net", "sdc", "voltage"])
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("target", type=pathlib.Path)
    arguments = parser.parse_args()
    if arguments.fault != "voltage" and not arguments.source.is_file():
        sys.exit(f"doctor: cannot read {arguments.source}")
    {"spef": cut_spef, "net": drop_net, "sdc": fast_clock, "voltage": raise_ground}[arguments.fault](
        arguments.source, arguments.target
    )


if __name__ == "__main__":
    main()
