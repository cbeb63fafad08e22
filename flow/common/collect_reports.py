"""Reports of a hand-off level, copied with their origin, from sign-off runs made on the same layout."""

import argparse
import glob
import hashlib
import json
import os
import shutil
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def expand(source):
    """(file, path below the pattern's fixed folder) for a file or a glob."""
    if not glob.has_magic(source):
        return [(source, os.path.basename(source))] if os.path.isfile(source) else []
    parts = source.split(os.sep)
    fixed = next(index for index, part in enumerate(parts) if glob.has_magic(part))
    base = os.sep.join(parts[:fixed])
    return [(path, os.path.relpath(path, base)) for path in sorted(glob.glob(source, recursive=True))
            if os.path.isfile(path)]


def origin(path, snapshots):
    """The place that a file of a snapshot was copied from."""
    for snapshot, source in snapshots:
        if os.path.commonpath([os.path.abspath(path), os.path.abspath(snapshot)]) == os.path.abspath(snapshot):
            return os.path.normpath(os.path.join(source, os.path.relpath(path, snapshot)))
    return path


def check_signoff(folder, layout_def):
    """The sign-off run in folder must have judged exactly this DEF."""
    report = os.path.join(folder, "report.json")
    if not os.path.isfile(report):
        return [f"{report} is missing"]
    with open(report) as handle:
        inputs = json.load(handle).get("inputs", {})
    judged = {key: value for key, value in inputs.items() if key.endswith(".def")}
    if not judged:
        return [f"{report} names no DEF among its inputs"]
    ours = digest(layout_def)
    if ours in judged.values():
        return []
    return [f"{report} judged {key} with sha256 {value[:12]}, the hand-off's {layout_def} has {ours[:12]}"
            for key, value in judged.items()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of the level's reports")
    parser.add_argument("--def", dest="layout_def", required=True, help="the DEF that the hand-off ships")
    parser.add_argument("--signoff", nargs="*", default=[], help="sign-off out folders whose reports are taken")
    parser.add_argument("--snapshot", action="append", default=[], metavar="COPY=ORIGIN",
                        help="a folder of copies and the folder that they were copied from")
    parser.add_argument("reports", nargs="+", metavar="DEST=SOURCE",
                        help="a file, or a folder and a glob whose files keep their relative paths")
    args = parser.parse_args()

    faults = []
    snapshots = []
    for item in args.snapshot:
        copy, separator, source = item.partition("=")
        if not separator:
            faults.append(f"--snapshot {item} is not COPY=ORIGIN")
        snapshots.append((copy, source))
    for folder in args.signoff:
        faults += check_signoff(folder, args.layout_def)

    rows = []
    for item in args.reports:
        dest, separator, source = item.partition("=")
        if not separator:
            faults.append(f"{item} is not DEST=SOURCE")
            continue
        found = expand(source)
        if not found:
            faults.append(f"{source} is missing")
            continue
        for path, below in found:
            target = os.path.join(args.out, dest, below) if glob.has_magic(source) else os.path.join(args.out, dest)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(path, target)
            rows.append((os.path.relpath(target, args.out), origin(path, snapshots), digest(target)))

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    with open(os.path.join(args.out, "ORIGINS.tsv"), "w") as table:
        table.write("file\torigin\tsha256\n")
        for row in sorted(rows):
            table.write("\t".join(row) + "\n")
    print(f"{len(rows)} reports in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
