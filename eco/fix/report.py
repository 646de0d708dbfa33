#!/usr/bin/env python3
"""Functional ECO report"""

import argparse
import json
import sys

TOUCHED_LIMIT_PCT = 0.5
SLVT_LIMIT_PCT = 25.0
VIEWS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
ROWS = [
    ("setup_wns", "setup WNS ps"),
    ("setup_tns", "setup TNS ps"),
    ("setup_failing", "setup failing endpoints"),
    ("hold_wns", "hold WNS ps"),
    ("hold_tns", "hold TNS ps"),
    ("hold_failing", "hold failing endpoints"),
]
KINDS = ["added", "removed", "resized", "vt_swapped", "moved"]
SPARE_PREFIX = "spare_"


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2:
                figures[words[0]] = words[1]
    return figures


def read_changes(path):
    counts = {}
    names = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                counts[words[0]] = int(words[1])
            elif len(words) == 3 and words[0] == "cell":
                names[words[2]] = words[1]
    return counts, names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True)
    parser.add_argument("--stages", nargs="+", required=True)
    parser.add_argument("--plan", required=True)
    args = parser.parse_args()
    stages = args.stages

    # read the figures of every stage, mode and corner
    figures = {}
    for stage in stages:
        for mode, corner in VIEWS:
            figures[stage, mode, corner] = read_figures(f"{args.flow}/reports/{stage}_{mode}_{corner}.fig")
    start = figures[stages[0], "func", "SS"]
    start_instances = int(start["cells"]) + int(start["macros"])

    # the changes of each stage, and all of them together
    changes = {}
    touched = {}
    for stage in stages[1:]:
        counts, names = read_changes(f"{args.flow}/reports/{stage}_changes.txt")
        changes[stage] = counts
        touched.update(names)

    with open(args.plan) as handle:
        plan = json.load(handle)

    out = sys.stdout
    out.write(f"Functional ECO from {stages[0]}, core clock at {start['period_ps']} ps\n\n")

    # registers and cones of the plan
    out.write("Registers whose next state changed:\n")
    for register in plan["registers"]:
        out.write(f"  {register['final_instance']}: cone of {register['cone_gates']} gates, "
                  f"{register['copied_gates']} copied\n")
    out.write(f"Cells added by the plan: {len(plan['cells'])}, cells left without a load: {len(plan['dead'])}\n\n")

    # timing before and after
    out.write("%-34s" % "" + "".join("%12s" % stage for stage in stages) + "\n")
    for mode, corner in VIEWS:
        for key, label in ROWS:
            if mode == "shift" and key.startswith("setup"):
                continue
            values = [figures[stage, mode, corner][f"{key}_{corner}"] for stage in stages]
            out.write("%-34s" % f"{mode} {corner} {label}" + "".join("%12s" % value for value in values) + "\n")
    for key, label in (("cells", "cells"), ("slvt_share_pct", "SLVT share %")):
        values = [figures[stage, "func", "SS"][key] for stage in stages]
        out.write("%-34s" % label + "".join("%12s" % value for value in values) + "\n")

    # changed cells and routing
    out.write("\n%-34s" % "changes" + "".join("%12s" % stage for stage in stages[1:]) + "\n")
    for key in KINDS + ["rerouted", "router_markers", "antenna_nets"]:
        out.write("%-34s" % key + "".join("%12d" % changes[stage].get(key, 0) for stage in stages[1:]) + "\n")
    # The spare cells are counted apart from the functional change, whose share the limit holds.
    spares = [name for name, kind in touched.items() if kind == "added" and name.startswith(SPARE_PREFIX)]
    changed = len(touched) - len(spares)
    share = 100.0 * changed / start_instances
    out.write(f"\nInstances touched by the functional change: {changed}, {share:.2f}% of the start's "
              f"{start_instances} (limit {TOUCHED_LIMIT_PCT}%)\n")
    out.write(f"Spare cells added: {len(spares)}, {100.0 * len(spares) / start_instances:.2f}% of the start's "
              f"instances\n")

    # misses of the revision's targets
    last = stages[-1]
    misses = []
    for mode, corner in VIEWS:
        values = figures[last, mode, corner]
        if mode == "func" and float(values[f"setup_wns_{corner}"]) < 0:
            misses.append(f"setup {values[f'setup_wns_{corner}']} ps in {mode} at {corner}")
        if float(values[f"hold_wns_{corner}"]) < 0:
            misses.append(f"hold {values[f'hold_wns_{corner}']} ps in {mode} at {corner}")
    if share > TOUCHED_LIMIT_PCT:
        misses.append(f"{share:.2f}% of instances touched")
    if float(figures[last, "func", "SS"]["slvt_share_pct"]) > SLVT_LIMIT_PCT:
        misses.append(f"SLVT share {figures[last, 'func', 'SS']['slvt_share_pct']}%")
    out.write("\n" + ("Open: " + "; ".join(misses) if misses else "No miss of the revision's targets") + "\n")


if __name__ == "__main__":
    main()
