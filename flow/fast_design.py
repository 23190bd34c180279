#!/usr/bin/env python3
"""The speed grade's design description: a copy of release 1.1's, with the
files of the grade's source folder and the grade's clock periods, so that
sign-off and the bench read both.

Usage: fast_design.py ECO_SRC FAST_SRC PORT=PERIOD_NS ...
"""
import json
import sys


def main():
    eco_src, fast_src = sys.argv[1:3]
    periods = dict(arg.split("=", 1) for arg in sys.argv[3:])
    design = json.load(open(eco_src + "/design.json"))

    def moved(path):
        if not path.startswith(eco_src + "/"):
            raise SystemExit(f"fast_design: {path} is not in {eco_src}")
        return fast_src + path[len(eco_src):]

    design["files"] = [moved(f) for f in design["files"]]
    design["bench"]["files"] = [moved(f) for f in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    ports = {clock["port"] for clock in design["clocks"]}
    if ports != set(periods):
        raise SystemExit(f"fast_design: clocks {sorted(ports)} but periods for {sorted(periods)}")
    for clock in design["clocks"]:
        clock["period_ns"] = clock["target_ns"] = float(periods[clock["port"]])
    design["flow"]["sdc"] = ["constraints/func_fast.sdc"]
    json.dump(design, open(fast_src + "/design.json", "w"), indent=2)


if __name__ == "__main__":
    main()
