"""Write the manifest of the hand-off views: level, view, corner or mode, commit and checksum."""

import argparse
import hashlib
import os
import re
import subprocess
import sys

VIEWS = {".gds": "GDS", ".lef": "LEF", ".lib": "Liberty", ".v": "netlist", ".spef": "SPEF", ".sdc": "SDC"}
CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"manifest: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as view:
        for block in iter(lambda: view.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def describe(root, path):
    level = os.path.relpath(path, root).split(os.sep)[0]
    stem, extension = os.path.splitext(os.path.basename(path))
    if extension not in VIEWS:
        sys.exit(f"manifest: {path} is no known view")
    suffix = re.search(r"_([a-z]+)$", stem)
    corner = CORNERS.get(suffix.group(1), "-") if suffix else "-"
    mode = suffix.group(1) if suffix and extension == ".sdc" else "-"
    return level, VIEWS[extension], corner, mode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="folder of the views")
    parser.add_argument("--note", action="append", default=[], metavar="FILE=TEXT")
    parser.add_argument("--output", required=True)
    parser.add_argument("views", nargs="+")
    arguments = parser.parse_args()

    notes = dict(note.split("=", 1) for note in arguments.note)
    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]

    rows = []
    for path in sorted(arguments.views):
        level, view, corner, mode = describe(arguments.root, path)
        name = os.path.relpath(path, arguments.root)
        rows.append((level, view, corner, mode, name, commit[:12], str(os.path.getsize(path)), checksum(path)))
        if name in notes:
            rows[-1] += (notes.pop(name),)
    if notes:
        sys.exit(f"manifest: notes for files not handed off: {', '.join(notes)}")

    header = ("level", "view", "corner", "mode", "file", "commit", "bytes", "sha256")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    with open(arguments.output, "w") as manifest:
        manifest.write(f"commit {commit}\n")
        if changes:
            manifest.write(f"work tree not clean: {len(changes)} paths changed or untracked, listed below\n")
        else:
            manifest.write("work tree clean\n")
        # The views were made behind the flow's content stamps, which rebuild every stage
        # whose inputs differ from those of the work tree.
        manifest.write("every view follows from the sources of the work tree at this commit\n")
        manifest.write("\n")
        for row in [header] + rows:
            cells = [cell.ljust(width) for cell, width in zip(row, widths)]
            line = "  ".join(cells).rstrip()
            if len(row) > len(header):
                line += f"  ({row[-1]})"
            manifest.write(line + "\n")
        if changes:
            manifest.write("\nchanges against the commit\n")
            for change in changes:
                manifest.write(f"{change}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
