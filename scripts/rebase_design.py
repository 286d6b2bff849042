#!/usr/bin/env python3
# ============================================================================
# rebase_design.py : design.json of a patched copy, from the project root
# ============================================================================
"""Rewrites FOLDER/design.json so that its paths count from the project root.

The copy's own sources, bench, cases and model are named inside FOLDER; the
flow settings and the specification stay the project's. Every bench run
reads its cases from the copy (+cases=FOLDER/tests/cases/).
"""

import json
import os
import sys


def main():
    folder = sys.argv[1].rstrip("/")
    path = os.path.join(folder, "design.json")
    with open(path) as file:
        design = json.load(file)

    def inside(name):
        local = os.path.join(folder, name)
        if not os.path.exists(local):
            raise SystemExit("rebase_design: %s is not in the copy" % local)
        return local

    design["files"] = [inside(name) for name in design["files"]]
    design["inc"] = [inside(name) for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [inside(name) for name in bench["files"]]
    bench["inc"] = [inside(name) for name in bench["inc"]]
    bench["data"] = [inside(name) for name in bench["data"]]
    bench["plusargs"] = ["%s +cases=%s/tests/cases/" % (run, folder) for run in bench["plusargs"]]
    design["model"] = inside(design["model"])

    with open(path, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
