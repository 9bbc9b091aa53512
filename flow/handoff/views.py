#!/usr/bin/env python3
"""Hand-off view collection and manifest."""

import argparse
import hashlib
import json
import shutil
import subprocess
import sys
from pathlib import Path

LEDGER = "work/ledger.tsv"


class ViewError(Exception):
    pass


def say(message):
    print(f"handoff: {message}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def present(path, what="view"):
    path = Path(path)
    if not path.is_file():
        raise ViewError(f"{what} {path} does not exist")
    if path.stat().st_size == 0:
        raise ViewError(f"{what} {path} is empty")
    return path


def ledger_add(root, destination, variant, database, source):
    relative = Path(destination).resolve().relative_to(Path(root).resolve())
    ledger = Path(root) / LEDGER
    ledger.parent.mkdir(parents=True, exist_ok=True)
    with open(ledger, "a") as handle:
        handle.write(f"{relative}\t{variant}\t{database}\t{source}\n")


def copy(args):
    source = present(args.source, "source")
    destination = Path(args.destination)
    destination.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, destination)
    present(destination)
    ledger_add(args.root, destination, args.variant, args.database, args.source)
    say(f"{destination} from {source}")


def record(args):
    destination = present(args.destination)
    ledger_add(args.root, destination, args.variant, args.database, args.source)
    say(f"{destination} written from {args.source}")


def signoff(args):
    """The sign-off run whose outputs are handed off must have read this database."""
    report = present(Path(args.signoff) / args.level / "report.json", "sign-off report")
    database = present(Path("build/flow/results/asap7") / args.level / args.variant / "6_final.odb", "database")
    try:
        inputs = json.loads(report.read_text())["inputs"]
    except (ValueError, KeyError) as error:
        raise ViewError(f"{report} has no list of inputs ({error})") from None
    key = str(database)
    if key not in inputs:
        read = sorted(name for name in inputs if name.endswith(".odb"))
        raise ViewError(f"{report} did not read {database} (it read {', '.join(read) or 'no database'}); "
                        f"run sign-off on variant {args.variant} first")
    if inputs[key] != sha256(database):
        raise ViewError(f"{database} changed after the sign-off run in {report.parent}")
    for corner in ("SS", "TT", "FF"):
        present(report.parent / "parasitics" / f"{corner}.spef", "sign-off SPEF")
    say(f"{report} read {database} as it is now")


def flat(args):
    """Flat timing reports must come from this variant's netlists, and be newer than them."""
    folder = Path(args.checks) / args.variant
    netlists = [present(Path("build/flow/results/asap7") / level / args.variant / "6_final.v", "netlist")
                for level in ("fte_top", "fte_stream")]
    newest = max(netlist.stat().st_mtime for netlist in netlists)
    for corner in ("slow", "fast"):
        log = present(folder / f"flat_{corner}.log", "flat timing log")
        text = log.read_text()
        expected = f"flat_timing: netlists {netlists[0]} and {netlists[1]}"
        if expected not in text:
            raise ViewError(f"{log} does not time {netlists[0]} and {netlists[1]}")
        for name in (f"flat_{corner}.summary.txt", f"flat_{corner}.paths.txt"):
            report = present(folder / name, "flat timing report")
            if report.stat().st_mtime < newest:
                raise ViewError(f"{report} is older than the netlists; run make check-flat-timing "
                                f"FLOW_VARIANT={args.variant}")
    say(f"flat timing reports in {folder} are from the variant's netlists")


def contents(layout, cell):
    """Shapes of the cell itself on each layer, and its instances of each child cell."""
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = cell.shapes(index).size()
        if shapes:
            counts[f"{info.layer}/{info.datatype}"] = shapes
    for inst in cell.each_inst():
        key = f"instances of {inst.cell.name}"
        counts[key] = counts.get(key, 0) + inst.size()
    return counts


def gds(args):
    """The top's GDS must hold eight placements of the partition as its own GDS draws it."""
    import klayout.db as db

    top_file = present(args.top_gds)
    stream_file = present(args.stream_gds)
    top = db.Layout()
    top.read(str(top_file))
    stream = db.Layout()
    stream.read(str(stream_file))
    names = [cell.name for cell in top.top_cells()]
    if names != ["fte_top"]:
        raise ViewError(f"{top_file} has top cells {names}, not fte_top")
    placed = top.cell("fte_stream")
    if placed is None or placed.bbox().empty():
        raise ViewError(f"{top_file} has no fte_stream layout")
    count = sum(1 for inst in top.cell("fte_top").each_inst() if inst.cell.name == "fte_stream")
    if count != 8:
        raise ViewError(f"{top_file} places fte_stream {count} times, not 8")
    own = stream.cell("fte_stream")
    if own is None:
        raise ViewError(f"{stream_file} has no cell fte_stream")
    merged = contents(top, placed)
    drawn = contents(stream, own)
    differ = sorted(key for key in set(merged) | set(drawn) if merged.get(key) != drawn.get(key))
    if differ:
        raise ViewError(f"fte_stream in {top_file} differs from {stream_file} in {', '.join(differ[:6])}")
    say(f"{top_file}: fte_top with 8 placements of fte_stream, whose shapes and instances "
        f"match {stream_file}")


def checkout():
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    if commit.returncode or status.returncode:
        raise ViewError(f"git failed: {commit.stderr.strip()} {status.stderr.strip()}")
    changed = [line for line in status.stdout.splitlines() if line.strip()]
    return commit.stdout.strip(), "dirty" if changed else "clean", len(changed)


def manifest(args):
    root = Path(args.root)
    ledger = present(root / LEDGER, "ledger")
    entries = {}
    for line in ledger.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 4:
            raise ViewError(f"{ledger}: unparsed line '{line}'")
        entries[fields[0]] = fields[1:]
    problems = []
    for view in args.expect:
        path = root / view
        if view not in entries:
            problems.append(f"{path} was not made" if not path.exists() else f"{path} has no source")
        elif not path.is_file():
            problems.append(f"{path} does not exist")
        elif path.stat().st_size == 0:
            problems.append(f"{path} is empty")
    for view in entries:
        if view not in args.expect:
            problems.append(f"{root / view} is not a listed view")
    if problems:
        for problem in problems:
            say(f"FAIL {problem}")
        raise ViewError(f"{len(problems)} views missing or empty")

    commit, state, changed = checkout()
    lines = [
        "# Zaruma-FTE hand-off views, written by make handoff",
        f"# commit {commit} ({state}{f', {changed} changed or untracked files' if changed else ''})",
        "# path\tbytes\tsha256\tvariant\tdatabase\tsource\tcommit\ttree",
    ]
    for view in sorted(entries):
        path = root / view
        variant, database, source = entries[view]
        lines.append("\t".join([view, str(path.stat().st_size), sha256(path), variant, database, source,
                                commit, state]))
    (root / "MANIFEST").write_text("\n".join(lines) + "\n")
    say(f"MANIFEST lists {len(entries)} views, commit {commit[:12]}, tree {state}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default="build/handoff")
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("copy", help="copy one view and record its source")
    step.add_argument("source")
    step.add_argument("destination")
    step.add_argument("--variant", required=True)
    step.add_argument("--database", required=True)
    step.set_defaults(run=copy)

    step = commands.add_parser("record", help="record a view written in place")
    step.add_argument("destination")
    step.add_argument("--variant", required=True)
    step.add_argument("--database", required=True)
    step.add_argument("--source", required=True)
    step.set_defaults(run=record)

    step = commands.add_parser("signoff", help="check that sign-off read the level's database")
    step.add_argument("level", choices=["fte_stream", "fte_top"])
    step.add_argument("--variant", required=True)
    step.add_argument("--signoff", default="build/signoff", help="folder of the sign-off runs")
    step.set_defaults(run=signoff)

    step = commands.add_parser("flat", help="check that the flat timing reports are current")
    step.add_argument("--variant", required=True)
    step.add_argument("--checks", default="build/checks", help="folder of the project's checks")
    step.set_defaults(run=flat)

    step = commands.add_parser("gds", help="check the partitions in the top's GDS")
    step.add_argument("top_gds")
    step.add_argument("stream_gds")
    step.set_defaults(run=gds)

    step = commands.add_parser("manifest", help="check every view and write MANIFEST")
    step.add_argument("expect", nargs="+")
    step.set_defaults(run=manifest)

    args = parser.parse_args()
    try:
        args.run(args)
    except ViewError as error:
        say(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
