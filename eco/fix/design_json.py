#!/usr/bin/env python3
"""Design description of the functional ECO revision"""
# Generates build/adrastea_sre_fix/src/design.json from design.json. The fix revision's sign-off reads the
# patched copies of the RTL, bench and reference model under the source folder, at the 1,100 MHz period.

import json
import sys


def moved(path, source):
    if path.startswith(("rtl/", "tb/", "model/")) or path in ("rtl", "tb", "model"):
        return f"{source}/{path}"
    return path


def main():
    original, source, period_ns = sys.argv[1], sys.argv[2], float(sys.argv[3])
    with open(original) as handle:
        design = json.load(handle)

    # point every source, bench file and the model at the patched copies
    design["files"] = [moved(path, source) for path in design["files"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path, source) for path in bench[key]]
    design["model"] = moved(design["model"], source)

    # time the core clock at the revision's period
    for clock in design["clocks"]:
        if clock["port"] == "core_clk":
            clock["period_ns"] = period_ns
            clock["target_ns"] = period_ns

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
