#!/usr/bin/env python3
"""List the synthesis sources of a level from its design JSON."""

import glob
import json
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: design_files.py DESIGN_JSON [EXCLUDED_GLOB ...]")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    excluded = set()
    for pattern in sys.argv[2:]:
        excluded.update(glob.glob(pattern))
    files = []
    for pattern in design["files"]:
        matches = sorted(glob.glob(pattern))
        if not matches:
            sys.exit(f"design_files.py: {pattern} matches no file")
        files.extend(name for name in matches if name not in excluded and name not in files)
    print(" ".join(files))


if __name__ == "__main__":
    main()
