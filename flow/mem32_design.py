#!/usr/bin/env python3
"""The memory derivative's design description: release 1.5's, with the
copy's files, the derivative's two memory wrappers in place of the
release's, and the derivative's macros.

Usage: mem32_design.py SRC RELEASE_FILE=DERIVATIVE_FILE ... -- MACRO ...
"""
import json
import sys


def main():
    src = sys.argv[1]
    split = sys.argv.index("--")
    swaps = dict(arg.split("=", 1) for arg in sys.argv[2:split])
    macros = sys.argv[split + 1:]
    design = json.load(open(src + "/design.json"))

    files = []
    for path in design["files"]:
        files.append(swaps.pop(path, path))
    if swaps:
        raise SystemExit(f"mem32_design: {sorted(swaps)} not among the release's files")
    design["files"] = [src + "/" + f for f in files]
    design["bench"]["files"] = [src + "/" + f for f in design["bench"]["files"]]
    design["model"] = src + "/" + design["model"]
    design["macros"] = macros
    json.dump(design, open(src + "/design.json", "w"), indent=2)


if __name__ == "__main__":
    main()
