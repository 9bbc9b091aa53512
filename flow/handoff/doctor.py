#!/usr/bin/env python3
"""Doctored copies of the hand-off inputs for the self-test."""

import json
import shutil
import sys
from pathlib import Path


def report(source, target):
    """Sign-off report whose databases no longer match their hashes."""
    data = json.loads(Path(source).read_text())
    for name in data["inputs"]:
        if name.endswith(".odb"):
            data["inputs"][name] = "0" * 64
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(json.dumps(data))


def timing(source, target):
    """Top timing with the first partition input left without an arrival."""
    lines = Path(source).read_text().splitlines()
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if fields[0] == "pin" and fields[3] == "in":
            lines[index] = "\t".join(["untimed", fields[1], fields[2], "in", "doctored/BUFx2_ASAP7_75t_L"])
            print(f"doctor: {fields[1]}/{fields[2]} left without an arrival")
            break
    Path(target).write_text("\n".join(lines) + "\n")


def flat(source, target):
    """Flat timing logs that name another variant's netlists."""
    shutil.copytree(source, target, dirs_exist_ok=True)
    for log in Path(target).glob("flat_*.log"):
        log.write_text(log.read_text().replace("/6_final.v", "/5_route.v"))


def gds_instance(source, target):
    """Top GDS with one placement of the partition taken out."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    top = layout.cell("fte_top")
    for inst in top.each_inst():
        if inst.cell.name == "fte_stream":
            inst.delete()
            break
    layout.write(target)


def gds_shape(source, target):
    """Partition GDS with one shape of its own taken out."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    cell = layout.cell("fte_stream")
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.size():
            shapes.erase(next(iter(shapes.each())))
            break
    layout.write(target)


if __name__ == "__main__":
    actions = {"report": report, "timing": timing, "flat": flat, "gds-instance": gds_instance, "gds-shape": gds_shape}
    if len(sys.argv) != 4 or sys.argv[1] not in actions:
        sys.exit(f"usage: doctor.py {{{','.join(actions)}}} SOURCE TARGET")
    actions[sys.argv[1]](sys.argv[2], sys.argv[3])
