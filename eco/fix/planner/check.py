"""Self-check of a plan on the final netlist"""

import copy
import json

from .circuit import Circuit, CircuitError
from .netlist import Instance, Netlist
from .sweep import Sweep


class DamageError(Exception):
    pass


def chosen(reference):
    if "new" in reference:
        return reference["new"]
    if not reference.get("existing"):
        raise ValueError(f"empty net reference {reference}")
    return reference["existing"][0]


def apply_plan(final, plan):
    patched = Netlist(f"{final.path} with the plan")
    patched.module = final.module
    patched.ports = list(final.ports)
    patched.assigns = list(final.assigns)
    patched.instances = dict(final.instances)

    # reconnect the register pins
    for reconnection in plan["reconnections"]:
        name = reconnection["instance"]
        if name not in patched.instances:
            raise ValueError(f"reconnection of unknown instance {name}")
        instance = patched.instances[name]
        pins = dict(instance.pins)
        pins[reconnection["pin"]] = [chosen(reconnection["net"])]
        patched.instances[name] = Instance(name, instance.master, pins)

    # add the new cells
    for cell in plan["cells"]:
        if cell["name"] in patched.instances:
            raise ValueError(f"new cell {cell['name']} clashes with an existing instance")
        pins = {pin: [chosen(reference)] for pin, reference in cell["pins"].items()}
        patched.instances[cell["name"]] = Instance(cell["name"], cell["master"], pins)

    # remove the dead cells
    for entry in plan["dead"]:
        if entry["name"] not in final.instances:
            raise ValueError(f"dead cell {entry['name']} is not in FINAL")
        patched.instances.pop(entry["name"], None)
    return patched


def self_check(plan, new, final, changed, graph, solver, log, threads, budget=None):
    results = []

    def report(passed, text):
        results.append(("PASS" if passed else "FAIL", text))
        log(f"{'PASS' if passed else 'FAIL'} {text}")

    # check references and names
    existing_nets = set(final.driver) | set(final.net_node)
    known_masters = final.library
    for cell in plan["cells"]:
        if cell["master"] not in known_masters:
            report(False, f"new cell {cell['name']} has unknown master {cell['master']}")
    references = [reference for cell in plan["cells"] for reference in cell["pins"].values()]
    references += [reconnection["net"] for reconnection in plan["reconnections"]]
    new_nets = {reference["new"] for reference in references if "new" in reference}
    clashes = sorted(new_nets & existing_nets)
    unknown = sorted({net for reference in references for net in reference.get("existing", ())} - existing_nets)
    report(not clashes and not unknown,
           f"net references: {len(unknown)} unknown FINAL nets, {len(clashes)} new nets clash with FINAL nets"
           + (f" ({', '.join((unknown + clashes)[:4])})" if unknown or clashes else ""))

    try:
        patched_netlist = apply_plan(final.netlist, plan)
        patched = Circuit(patched_netlist, final.library, graph, "patched", final.held_ports)
    except (ValueError, CircuitError) as error:
        report(False, f"plan cannot be applied: {error}")
        return results

    # check that dead cells lost every load
    still_loaded = []
    for entry in plan["dead"]:
        for net in final.pin_nets.get(entry["name"], {}).values():
            if final.driver.get(net, (None, None))[0] != entry["name"]:
                continue
            loads = [name for name, _ in patched.loads.get(net, ())]
            if loads:
                still_loaded.append(f"{entry['name']} still drives {net} (load {loads[0] or 'a port'})")
    report(not still_loaded, f"{len(plan['dead'])} dead cells have no load left"
           + (f"; dead cell {still_loaded[0]}" if still_loaded else ""))

    # check that no other net loses its driver
    newly_undriven = sorted(set(patched.undriven) - set(final.undriven))
    report(not newly_undriven, "no net loses its driver"
           + (f"; undriven: {', '.join(str(net) for net in newly_undriven[:4])}" if newly_undriven else ""))

    # check that every gate without loads is listed as dead
    forgotten = []
    idle = []
    listed = {entry["name"] for entry in plan["dead"]}
    for name, nets in patched.pin_nets.items():
        cell = final.library[patched_netlist.instances[name].master]
        if not cell.is_combinational() or name in listed:
            continue
        outputs = [nets[pin] for pin in cell.outputs if nets.get(pin)]
        if outputs and not any(patched.loads.get(net) for net in outputs):
            if name not in final.pin_nets:
                idle.append(name)
            elif any(final.loads.get(net) for net in outputs):
                forgotten.append(name)
    report(not forgotten, "no gate is left without a load"
           + (f"; cell {forgotten[0]} is left without a load but is not listed as dead" if forgotten else ""))
    report(not idle, f"{len(plan['cells'])} new cells all drive a load"
           + (f"; new cell {idle[0]} drives nothing" if idle else ""))

    # check the pins and cones of the other compare points
    changed_keys = {key for key, _ in changed}
    reconnected = {(entry["instance"], entry["pin"]) for entry in plan["reconnections"]}
    moved = []
    others = []
    for key, node in final.compare.items():
        if not (key[0] == "register" and key[1] in changed_keys):
            others.append(patched.compare.get(key))
        if key[0] == "register":
            name = final.registers[key[1]]
        elif key[0] == "pin":
            name = key[1]
        else:
            continue
        for pin, net in final.pin_nets[name].items():
            if (name, pin) not in reconnected and patched.pin_nets.get(name, {}).get(pin) != net:
                moved.append(f"{name}/{pin}")
    report(not moved, f"{len(others)} other compare points and the changed registers' other pins keep their nets"
           + (f"; {moved[0]} was reconnected" if moved else ""))
    broken = []
    if newly_undriven:
        undriven_nodes = {patched.net_node[net] for net in newly_undriven if net in patched.net_node}
        cone = set(graph.order([node for node in others if node is not None]))
        broken = sorted(graph.label[node] for node in undriven_nodes & cone)
    report(not broken and None not in others, "no other register, clock gate or output reads a removed cell"
           + (f"; {broken[0]} is read" if broken else ""))

    # prove the changed registers and every listed cut-point net against NEW
    alternatives = []
    seen = set()
    for reference in references:
        if "existing" not in reference:
            continue
        if "new_net" not in reference or reference["new_net"] not in new.net_node:
            report(False, f"reference to {reference['existing'][0]} does not name its NEW net")
            continue
        for net in reference["existing"]:
            entry = (reference["new_net"], net, bool(reference.get("inverted")))
            if net in final.net_node and entry not in seen:
                seen.add(entry)
                alternatives.append(entry)
    pairs = []
    for key, roles in changed:
        for role in roles:
            compare = ("register", key, role)
            if compare not in patched.compare:
                report(False, f"register {key} is missing after the plan")
                continue
            pairs.append((key, role, new.compare[compare], patched.compare[compare]))
    if pairs or alternatives:
        cut_pairs = [(new.net_node[new_net], final.net_node[net], inverted) for new_net, net, inverted in alternatives]
        roots = [node for _, _, first, second in pairs for node in (first, second)]
        roots += [node for first, second, _ in cut_pairs for node in (first, second)]
        sweep = Sweep(graph, roots, solver, lambda text: None, threads=threads, budget=budget)
        sweep.run(rounds=2)
        sweep.prove_pairs([(first, second, 0) for _, _, first, second in pairs] + cut_pairs)
        wrong = [f"{net} for {'!' if inverted else ''}{new_net}"
                 for (new_net, net, inverted), (first, second, _) in zip(alternatives, cut_pairs)
                 if sweep.equal(first, second) != inverted]
        report(not wrong, f"{len(alternatives)} listed cut-point nets equal their NEW nets (proved)"
               + (f"; {len(wrong)} are not proved, first {wrong[0]}" if wrong else ""))
        for key, role, first, second in pairs:
            relation = sweep.equal(first, second)
            if relation == 0:
                report(True, f"{role.replace('_', ' ')} of {key} matches NEW (proved)")
            elif sweep.values[first] != sweep.values[second]:
                report(False, f"{role.replace('_', ' ')} of {key} differs from NEW (counterexample found)")
            else:
                report(False, f"{role.replace('_', ' ')} of {key} is undecided")
    return results


# damaged plans for the bad-input cases

def references_in_order(plan):
    found = []
    for cell in plan["cells"]:
        for pin, reference in cell["pins"].items():
            if "existing" in reference:
                found.append(reference)
    for reconnection in plan["reconnections"]:
        if "existing" in reconnection["net"]:
            found.append(reconnection["net"])
    return found


def damage(plan, operation, final):
    plan = copy.deepcopy(plan)
    library = final.library
    kind = operation.get("damage")
    if kind == "wrong_cut_point":
        # point the first cut point at the nets of a different one
        found = references_in_order(plan)
        if not found:
            raise DamageError("the plan uses no existing net")
        first = found[0]
        others = [reference for reference in found[1:] if reference["existing"][0] not in first["existing"]]
        if not others:
            raise DamageError("the plan has only one cut point")
        first["existing"] = list(others[0]["existing"])
    elif kind == "drop_inverter":
        # feed the inverter's input straight to its loads
        for cell in plan["cells"]:
            function_cell = library[cell["master"]]
            output = function_cell.outputs[0] if len(function_cell.outputs) == 1 else None
            tree = function_cell.functions.get(output).tree if output else None
            if tree and tree[0] == "not" and tree[1][0] == "var":
                source = cell["pins"][function_cell.inputs[0]]
                net = cell["pins"][output]["new"]
                plan["cells"].remove(cell)
                for other in plan["cells"]:
                    for pin, reference in other["pins"].items():
                        if reference.get("new") == net:
                            other["pins"][pin] = copy.deepcopy(source)
                for reconnection in plan["reconnections"]:
                    if reconnection["net"].get("new") == net:
                        reconnection["net"] = copy.deepcopy(source)
                break
        else:
            raise DamageError("the plan has no inverter")
    elif kind == "dead_with_load":
        # declare dead a cell whose output the plan still uses
        for reference in references_in_order(plan):
            name, _ = final.driver.get(reference["existing"][0], (None, None))
            if name and library[final.netlist.instances[name].master].is_combinational():
                plan["dead"].append({"name": name, "master": final.netlist.instances[name].master})
                break
        else:
            raise DamageError("the plan uses no net driven by a gate of FINAL")
    elif kind == "skip_reconnection":
        if not plan["reconnections"]:
            raise DamageError("the plan has no reconnection")
        plan["reconnections"].pop(0)
    elif kind == "keep_dead":
        if not plan["dead"]:
            raise DamageError("the plan has no dead cell")
        plan["dead"].pop(0)
    else:
        raise DamageError(f"unknown damage {kind!r}")
    return plan


def read_case(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    first = lines[0].strip()
    prefix = "# expected miss:"
    if not first.startswith(prefix):
        raise DamageError(f"{path} must begin with '{prefix} ...'")
    expected = first[len(prefix):].strip()
    body = "\n".join(line for line in lines if not line.lstrip().startswith("#"))
    return expected, json.loads(body)
