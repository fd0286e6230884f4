#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# manifest.py
# Sizes, hashes and sources of a hand-off folder
# ------------------------------------------------------------------------------
"""Write MANIFEST.txt for a hand-off folder.

Each file of the folder must be named by exactly one --copied or --written
entry, and each entry must name a file of the folder, so that no view is
handed off without its source or listed without being there.
"""

import argparse
import hashlib
import pathlib
import sys

NAME = "MANIFEST.txt"


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--title", required=True, help="level and state, for the heading")
    parser.add_argument("--kit", required=True, help="installed kit or updated kit")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell Liberty")
    parser.add_argument("--copied", action="append", default=[], help="FILE=SOURCE")
    parser.add_argument("--written", action="append", default=[], help="FILE=SOURCE")
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    entries = {}
    for how, values in (("copied", args.copied), ("written", args.written)):
        for value in values:
            name, _, source = value.partition("=")
            if not source or name in entries:
                sys.exit(f"manifest.py: bad or repeated entry {value}")
            entries[name] = (how, source)

    present = {path.name for path in folder.iterdir() if path.is_file() and path.name != NAME}
    unlisted = sorted(present - set(entries))
    missing = sorted(set(entries) - present)
    if unlisted or missing:
        sys.exit(f"manifest.py: {folder}: not listed: {' '.join(unlisted) or 'none'}; "
                 f"missing: {' '.join(missing) or 'none'}")

    rows = [("file", "bytes", "sha256", "kit", "made", "source")]
    for name in sorted(entries):
        how, source = entries[name]
        path = folder / name
        rows.append((name, str(path.stat().st_size), sha256(path), args.kit, how, source))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]

    lines = ["# " + "-" * 78, f"# {NAME}", f"# Hand-off views of {args.title}", "# " + "-" * 78, "",
             "# Written by flow/handoff/manifest.py. Columns are parted by two spaces or more.",
             f"# Kit: {args.kit}, cell Liberty from {args.cells}.", ""]
    for row in rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    (folder / NAME).write_text("\n".join(lines) + "\n")
    print(f"{folder / NAME}: {len(entries)} files")


if __name__ == "__main__":
    main()
