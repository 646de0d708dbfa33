#!/usr/bin/env python3
"""Functional ECO planner"""

import argparse
import concurrent.futures
import json
import os
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from planner import check, liberty, netlist  # noqa: E402
from planner.circuit import Circuit, CircuitError, Graph  # noqa: E402
from planner.patch import PatchError, Planner  # noqa: E402
from planner.sat import Solver, SolverError  # noqa: E402
from planner.sweep import Sweep  # noqa: E402

STARTED = time.time()


def log(text):
    print(f"[{time.time() - STARTED:6.1f} s] {text}", flush=True)


def arguments():
    parser = argparse.ArgumentParser(description="Plan a functional ECO of the routed netlist from a resynthesized one.")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--final", required=True, help="netlist of the routed database to patch")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file or glob, repeatable")
    parser.add_argument("--out", required=True, help="folder for plan.json and plan.txt")
    parser.add_argument("--case", action="append", default=[], help="bad-plan case to self-check, repeatable")
    parser.add_argument("--hold", action="append", help="input port held 0 in functional mode (scan_en)")
    parser.add_argument("--test-output", action="append",
                        help="output port that only the scan chains drive, left out of the comparison (scan_out)")
    parser.add_argument("--solver", choices=("yices", "z3"), default="z3")
    parser.add_argument("--timeout", type=float, default=30, help="seconds per solver call")
    parser.add_argument("--time-limit", type=float, default=900, help="seconds for all proofs of the comparison")
    parser.add_argument("--threads", type=int, default=8)
    options = parser.parse_args()
    # Only the scan flops' shift enable is held. test_mode stays free: it selects the reset of every register in
    # test, so a cut point that held it at 0 would drop the reset bypass of the registers that the patch reconnects.
    options.hold = options.hold or ["scan_en"]
    options.test_output = options.test_output or ["scan_out"]
    return options


def read_inputs(options):
    log("reading Liberty files and both netlists")
    with concurrent.futures.ProcessPoolExecutor(max_workers=2) as pool:
        new_job = pool.submit(netlist.read_netlist, options.new)
        final_job = pool.submit(netlist.read_netlist, options.final)
        library = liberty.read_liberty(options.liberty, log)
        new, final = new_job.result(), final_job.result()
    for side in (new, final):
        log(f"read {side.path}: {len(side.instances)} instances, {len(side.ports)} port bits")
    return library, new, final


def port_name(bit):
    return bit.split("[")[0]


def compare_points(new, final, options, failures, unobservable):
    # Match registers by name, clock gates and macros by instance, ports by bit. A register of FINAL alone whose
    # output drives nothing (a spare flop) reaches no compare point, so it is listed and not compared.
    keys = []
    unloaded = final.unloaded_registers()
    for key in sorted(set(new.compare) | set(final.compare)):
        if key[0] == "port" and port_name(key[1]) in options.test_output:
            continue
        if key not in final.compare:
            failures.append(f"{describe(key)} is only in NEW")
        elif key not in new.compare and key[0] == "register" and key[1] in unloaded:
            unobservable.add(key[1])
        elif key not in new.compare:
            failures.append(f"{describe(key)} is only in FINAL")
        elif key[0] == "register" and new.state_variable[key[1]] != final.state_variable[key[1]]:
            failures.append(f"register {key[1]} stores {new.state_variable[key[1]]} in NEW "
                            f"but {final.state_variable[key[1]]} in FINAL")
        else:
            keys.append(key)
    return keys


def describe(key):
    if key[0] == "register":
        return f"register {key[1]} ({key[2].replace('_', ' ')})"
    if key[0] == "pin":
        return f"pin {key[1]}/{key[2]}"
    return f"output {key[1]}"


def witness(sweep, first, second):
    # take one simulated pattern on which the two functions differ and evaluate it again on its own
    difference = sweep.values[first] ^ sweep.values[second]
    bit = (difference & -difference).bit_length() - 1
    leaves = [node for node in sweep.graph.order([first, second]) if not sweep.graph.fanin[node]]
    pattern = {node: (sweep.values[node] >> bit) & 1 for node in leaves}
    values = sweep.evaluate([first, second], pattern)
    return values[first] != values[second], len(leaves)


def classify(keys, new, final, sweep):
    proved, simulated, different = [], [], []
    for key in keys:
        first, second = new.compare[key], final.compare[key]
        if sweep.equal(first, second) == 0:
            proved.append(key)
        elif sweep.values[first] == sweep.values[second]:
            simulated.append(key)
        else:
            confirmed, leaves = witness(sweep, first, second)
            different.append((key, confirmed, leaves))
    return proved, simulated, different


def kind_counts(keys):
    counts = {"register": 0, "pin": 0, "port": 0}
    for key in keys:
        counts[key[0]] += 1
    return f"{counts['register']} register functions, {counts['pin']} clock-gate and macro pins, {counts['port']} outputs"


def reference_text(reference):
    if "new" in reference:
        return reference["new"]
    nets = reference["existing"]
    return nets[0] + (f" (or {len(nets) - 1} more)" if len(nets) > 1 else "")


def cut_point_list(plan):
    found = {}
    references = [reference for cell in plan["cells"] for reference in cell["pins"].values()]
    references += [entry["net"] for entry in plan["reconnections"]]
    for reference in references:
        if "existing" in reference:
            found.setdefault(reference["new_net"], reference)
    return list(found.values())


def write_report(path, options, summary, plan, checks, cases, failures):
    lines = ["Functional ECO plan", "", f"NEW:   {options.new}", f"FINAL: {options.final}", ""]
    lines += ["Comparison", ""]
    lines += [f"  {line}" for line in summary]
    lines += ["", "Changed registers", ""]
    lines.append(f"  {'register':24} {'FINAL instance':36} {'NEW instance':36} {'cone':>5} {'copied':>6} {'inverters':>9}")
    for entry in plan["registers"]:
        lines.append(f"  {entry['register']:24} {entry['final_instance']:36} {entry['new_instance']:36} "
                     f"{entry['cone_gates']:5} {entry['copied_gates']:6} {entry['inverters']:9}")
    lines += ["", f"New cells ({len(plan['cells'])})", ""]
    for cell in plan["cells"]:
        pins = ", ".join(f"{pin}={reference_text(reference)}" for pin, reference in cell["pins"].items())
        lines.append(f"  {cell['name']:12} {cell['master']:24} {pins}   (from {cell['origin']})")
    lines += ["", f"Reconnections ({len(plan['reconnections'])})", ""]
    for entry in plan["reconnections"]:
        lines.append(f"  {entry['instance']}/{entry['pin']} <- {reference_text(entry['net'])}")
    cut_points = cut_point_list(plan)
    lines += ["", f"Cut points ({len(cut_points)})", ""]
    for reference in cut_points:
        nets = reference["existing"]
        lines.append(f"  NEW {reference['new_net']:34} = {'!' if reference['inverted'] else ''}"
                     f"{', '.join(nets[:4])}{' ...' if len(nets) > 4 else ''}")
    lines += ["", f"Dead cells ({len(plan['dead'])})", ""]
    for entry in plan["dead"]:
        lines.append(f"  {entry['name']:44} {entry['master']}")
    lines += ["", "Self-check", ""]
    lines += [f"  {status} {text}" for status, text in checks]
    for name, expected, outcome in cases:
        lines.append(f"  case {name}: {outcome}")
    if failures:
        lines += ["", "Failures", ""] + [f"  {text}" for text in failures]
    lines += ["", f"Run time {time.time() - STARTED:.0f} s", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def compare(options, graph, new, final, solver, failures):
    unobservable = set()
    keys = compare_points(new, final, options, failures, unobservable)
    log(f"{len(keys)} compare points: {kind_counts(keys)}")
    if unobservable:
        log(f"{len(unobservable)} registers of FINAL alone drive nothing and are not compared")

    # merge equivalent nodes of both netlists
    log("simulating and proving equivalent nodes")
    roots = [new.compare[key] for key in keys] + [final.compare[key] for key in keys]
    roots += list(new.net_node.values()) + list(final.net_node.values())
    sweep = Sweep(graph, roots, solver, log, threads=options.threads, budget=time.time() + options.time_limit)
    sweep.run(rounds=3)
    direct = sweep.prove_pairs([(new.compare[key], final.compare[key], 0) for key in keys])
    log(f"proved {direct} compare points directly, {sweep.proved} proofs, {sweep.refuted} refuted pairs, "
        f"{sweep.undecided} undecided, {solver.calls} solver calls in all")

    # sort the compare points
    proved, simulated, different = classify(keys, new, final, sweep)
    summary = [f"{len(keys)} compare points: {kind_counts(keys)}.",
               f"Ports held 0: {', '.join(options.hold)}. Outputs left out: {', '.join(options.test_output)}.",
               f"Proved equal: {len(proved)} ({kind_counts(proved)}).",
               f"Equal in simulation only: {len(simulated)}.",
               f"Different: {len(different)}.",
               f"Nodes merged by structure: {sweep.merged_by_structure}. Pairs proved by SAT: {sweep.proved}. "
               f"Pairs refuted: {sweep.refuted}. Pairs undecided: {sweep.undecided}.",
               f"Registers of FINAL alone that drive nothing, not compared: {len(unobservable)}."]
    summary += [f"  not compared: register {name}" for name in sorted(unobservable)]
    summary += [f"  not proved: {describe(key)}" for key in simulated]
    changed = {}
    for key, confirmed, leaves in different:
        text = f"{describe(key)} differs, " + (f"counterexample over {leaves} leaves confirmed by evaluation"
                                               if confirmed else "COUNTEREXAMPLE NOT CONFIRMED")
        summary.append(f"  {text}")
        log(text)
        if not confirmed:
            failures.append(f"{describe(key)}: the simulated difference does not hold on its own")
        elif key[0] == "register":
            changed.setdefault(key[1], []).append(key[2])
        else:
            failures.append(f"{describe(key)} differs, and only register next-state logic can be patched")
    return sweep, summary, sorted(changed.items())


def make_plan(options, new, final, sweep, changed):
    log(f"planning {len(changed)} changed registers")
    plan = {"new": options.new, "final": options.final, **Planner(new, final, sweep, log).plan(changed)}
    for entry in plan["registers"]:
        log(f"  {entry['register']}: cone of {entry['cone_gates']} gates, {entry['copied_gates']} copied, "
            f"{entry['inverters']} inverters added")
    log(f"{len(plan['cells'])} new cells, {len(cut_point_list(plan))} cut points, {len(plan['dead'])} dead cells")
    with open(os.path.join(options.out, "plan.json"), "w") as handle:
        json.dump(plan, handle, indent=2)
        handle.write("\n")
    return plan


def run_cases(options, plan, new, final, changed, graph, solver):
    checks = []
    cases = []
    for path in options.case:
        name = os.path.basename(path)
        expected, operation = check.read_case(path)
        log(f"self-check of case {name}, which must fail with '{expected}'")
        damaged = check.damage(plan, operation, final)
        results = check.self_check(damaged, new, final, changed, graph, solver, log, options.threads)
        checks += results
        misses = [text for status, text in results if status == "FAIL"]
        matching = [text for text in misses if expected in text]
        if matching:
            outcome = f"failed as expected: {matching[0]}"
        elif misses:
            outcome = f"failed, but not with '{expected}'"
        else:
            outcome = "passed, so the case was not caught"
        log(f"case {name}: {outcome}")
        cases.append((name, expected, outcome))
    return checks, cases


def main():
    options = arguments()
    os.makedirs(options.out, exist_ok=True)
    failures = []
    solver = None
    try:
        solver = Solver(options.solver, options.timeout)
        library, new_netlist, final_netlist = read_inputs(options)

        # build both netlists over shared leaves
        log("building the logic of both netlists")
        graph = Graph()
        new = Circuit(new_netlist, library, graph, "NEW", options.hold)
        final = Circuit(final_netlist, library, graph, "FINAL", options.hold)
        for side in (new, final):
            if side.undriven:
                failures.append(f"{side.side} has {len(side.undriven)} undriven nets, first {side.undriven[0]}")
        held = [port for port in options.hold if port in graph.held_ports]
        log(f"ports held 0 in functional mode: {', '.join(held) or 'none found'}")

        sweep, summary, changed = compare(options, graph, new, final, solver, failures)
        plan = make_plan(options, new, final, sweep, changed)

        # self-check the plan, or each damaged plan of the cases
        if options.case:
            checks, cases = run_cases(options, plan, new, final, changed, graph, solver)
        else:
            log("self-check of the plan")
            checks = check.self_check(plan, new, final, changed, graph, solver, log, options.threads)
            cases = []
        report = "cases.txt" if options.case else "plan.txt"
        write_report(os.path.join(options.out, report), options, summary, plan, checks, cases, failures)
    except (liberty.LibertyError, netlist.NetlistError, CircuitError, SolverError, PatchError,
            check.DamageError, OSError) as error:
        log(f"FAIL {error}")
        return 1
    finally:
        if solver:
            solver.close()

    for text in failures:
        log(f"FAIL {text}")
    failed = failures or any(status == "FAIL" for status, _ in checks)
    log(f"{'FAIL' if failed else 'PASS'} plan in {options.out} after {time.time() - STARTED:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
