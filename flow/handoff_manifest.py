#!/usr/bin/env python3
import argparse
import hashlib
import os
import struct
import subprocess
import sys
from collections import Counter

# GDSII RECORDS
BGNSTR, STRNAME, ENDSTR = 0x05, 0x06, 0x07
ELEMENTS = {0x08: "boundary", 0x09: "path", 0x0A: "sref", 0x0B: "aref", 0x0C: "text", 0x2D: "box"}
SNAME = 0x12


def gds_structures(path, compared=()):
    """Each structure's element counts and the cells it places; for the compared ones, a digest of the
    body's records that does not depend on their order, which the merge changes."""
    structures = {}
    name = None
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4:
            break
        body = data[offset + 4:offset + length]
        if kind == BGNSTR:
            counts, places, digest = Counter(), Counter(), 0
        elif kind == STRNAME:
            name = body.rstrip(b"\0").decode("ascii", "replace")
        elif kind == ENDSTR:
            structures[name] = {"counts": counts, "places": places, "digest": digest}
            name = None
        elif name is not None:
            if name in compared:
                record = hashlib.sha256(data[offset:offset + length]).digest()
                digest = (digest + int.from_bytes(record, "big")) % (1 << 256)
            if kind in ELEMENTS:
                counts[ELEMENTS[kind]] += 1
            elif kind == SNAME:
                places[body.rstrip(b"\0").decode("ascii", "replace")] += 1
        offset += length
    return structures


def shapes(structure):
    return sum(structure["counts"][kind] for kind in ("boundary", "path", "box"))


def check_gds(gds, design, macros, abstract_only):
    """Lines on what the design's GDS holds, and the problems found. Each macro must be merged with the same
    records as its own GDS, not left as an abstract."""
    top = gds_structures(gds, set(macros))
    if design not in top or shapes(top[design]) == 0:
        return [], [f"{gds} has no layout of {design}"]
    lines, problems = [], []
    for macro, macro_gds in macros.items():
        instances = top[design]["places"][macro]
        merged = top.get(macro)
        own = gds_structures(macro_gds, {macro}).get(macro)
        if not instances:
            problems.append(f"{design} places no {macro} in {gds}")
        if merged is None or (shapes(merged) == 0 and not merged["places"]):
            problems.append(f"{macro} is empty or missing in {gds}: an abstract, not its layout")
        elif own is None:
            problems.append(f"{macro_gds} has no structure {macro}")
        elif merged["digest"] != own["digest"]:
            problems.append(f"{macro} in {gds} differs from {macro_gds}: {shapes(merged)} shapes and "
                            f"{sum(merged['places'].values())} placements against {shapes(own)} and "
                            f"{sum(own['places'].values())}")
        else:
            lines.append(f"# {design} places {instances} x {macro}, merged with {shapes(merged)} shapes and "
                         f"{sum(merged['places'].values())} cell placements, the same records as its own GDS")

    # Cells placed without a structure are allowed only for the macros that have no layout.
    undefined = {cell for name in (design, *macros) if name in top for cell in top[name]["places"] if cell not in top}
    unexpected = sorted(undefined - set(abstract_only))
    if unexpected:
        problems.append(f"cells placed in {gds} without a structure: {' '.join(unexpected)}")
    if undefined:
        lines.append(f"# placed without layout: {' '.join(sorted(undefined))}")
    return lines, problems


def git_state(repository):
    def git(*words):
        return subprocess.run(["git", "-C", repository, *words], capture_output=True, text=True, check=True).stdout
    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    return commit, changed


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Manifest of one level's hand-off folder: size and sha256 of "
                                     "every file, the commit, and the check that the top's GDS holds its macros.")
    parser.add_argument("folder", help="hand-off folder of one level")
    parser.add_argument("--design", required=True)
    parser.add_argument("--layouts", required=True, help="build folder the views were taken from")
    parser.add_argument("--macro-gds", nargs=2, action="append", default=[], metavar=("MACRO", "GDS"),
                        help="a macro whose layout must be merged into the design's GDS, and its own GDS")
    parser.add_argument("--abstract-only", nargs="*", default=[], metavar="CELL",
                        help="macros without layout, which the GDS may place without a structure")
    parser.add_argument("--note", action="append", default=[], help="a line for the manifest's header")
    parser.add_argument("--repository", default=".")
    args = parser.parse_args()

    # FILES
    names = sorted(name for name in os.listdir(args.folder)
                   if name not in ("manifest.txt", "SHA256SUMS") and os.path.isfile(os.path.join(args.folder, name)))
    if not names:
        sys.exit(f"{args.folder} holds no files")
    rows = [(name, os.path.getsize(os.path.join(args.folder, name)), sha256(os.path.join(args.folder, name)))
            for name in names]
    empty = [name for name, size, _ in rows if size == 0]
    if empty:
        sys.exit(f"empty files in {args.folder}: {' '.join(empty)}")

    # GDS CONTENT
    header, problems = check_gds(os.path.join(args.folder, f"{args.design}.gds"), args.design,
                                 dict(args.macro_gds), args.abstract_only)
    if problems:
        sys.exit("\n".join(problems))

    # MANIFEST
    commit, changed = git_state(args.repository)
    text = [f"# hand-off views of {args.design}",
            f"# commit {commit}" + (f", work tree dirty ({len(changed)} files changed)" if changed else ""),
            *[f"#   changed: {path}" for path in changed],
            f"# layouts from {os.path.realpath(args.layouts)}",
            *header,
            *[f"# {note}" for note in args.note],
            f"# {'bytes':>12}  {'sha256':<64}  file"]
    text += [f"  {size:>12}  {digest}  {name}" for name, size, digest in rows]
    with open(os.path.join(args.folder, "manifest.txt"), "w") as stream:
        stream.write("\n".join(text) + "\n")
    with open(os.path.join(args.folder, "SHA256SUMS"), "w") as stream:
        stream.writelines(f"{digest}  {name}\n" for name, _, digest in rows)
    print("\n".join(line for line in text[:-len(rows) - 1] if not line.startswith("#   changed")))


if __name__ == "__main__":
    main()
