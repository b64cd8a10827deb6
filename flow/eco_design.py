#!/usr/bin/env python3
"""Writes the design file of an ECO level: the design file of release 1.3 with every source, bench file and the
model taken from the patched copy where that copy holds the file. The spec and the flow stay the project's."""
import json
import os
import sys


def main():
    design_file, copy_dir, out_file = sys.argv[1:4]
    design = json.load(open(design_file))

    def moved(path):
        candidate = os.path.join(copy_dir, path)
        return candidate if os.path.exists(candidate) else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    with open(out_file, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
