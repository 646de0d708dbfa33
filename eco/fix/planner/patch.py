"""Patch cells from the new netlist's cones"""

from collections import Counter


class PatchError(Exception):
    pass


def combinational_cone(circuit, net):
    # collect the gates behind a net, back to registers, macros and ports
    library = circuit.library
    seen = set()
    gates = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        name, _ = circuit.driver.get(net, (None, None))
        if name is None or name in gates:
            continue
        cell = library[circuit.netlist.instances[name].master]
        if not cell.is_combinational():
            continue
        gates.add(name)
        for pin in cell.inputs:
            source = circuit.pin_nets[name].get(pin)
            if source:
                stack.append(source)
    return gates


def dead_cells(circuit, removed_loads, kept_nets):
    # find the gates left without a load, transitively, once the given pins are disconnected
    library = circuit.library
    lost = Counter()
    work = []
    for name, pin in removed_loads:
        net = circuit.pin_nets[name].get(pin)
        if net:
            lost[net] += 1
            work.append(net)
    dead = set()

    def loaded(net):
        return net in kept_nets or len(circuit.loads.get(net, ())) > lost[net]

    while work:
        net = work.pop()
        if loaded(net):
            continue
        name, _ = circuit.driver.get(net, (None, None))
        if name is None or name in dead:
            continue
        cell = library[circuit.netlist.instances[name].master]
        if not cell.is_combinational():
            continue
        nets = circuit.pin_nets[name]
        if any(nets.get(pin) and loaded(nets[pin]) for pin in cell.outputs):
            continue
        dead.add(name)
        for pin in cell.inputs:
            source = nets.get(pin)
            if source:
                lost[source] += 1
                work.append(source)
    return dead


def held_dependent(graph, order):
    # mark nodes whose structure reaches a port held constant in functional mode
    marked = set()
    for node in order:
        if graph.held[node] or any(child in marked for child in graph.fanin[node]):
            marked.add(node)
    return marked


class Planner:
    def __init__(self, new, final, sweep, log):
        self.new = new
        self.final = final
        self.sweep = sweep
        self.graph = sweep.graph
        self.library = new.library
        self.log = log
        self.cells = []
        self.reconnections = []
        self.registers = []
        self.copied = {}
        self.references = {}
        self.unloaded = set()
        self.index_final_nets()
        self.inverter = self.pick_inverter()
        self.names = set(final.netlist.instances) | set(final.driver) | set(final.loads)
        self.numbers = {"fix_cell_": 0, "fix_net_": 0}

    def index_final_nets(self):
        held = held_dependent(self.graph, self.sweep.order)
        self.by_root = {}
        for net, node in self.final.net_node.items():
            if node in held or node not in self.sweep.level:
                continue
            root, polarity = self.sweep.find(node)
            self.by_root.setdefault(root, []).append((net, polarity))

    def pick_inverter(self):
        usage = Counter(instance.master for instance in self.new.netlist.instances.values())
        inverters = []
        for name, cell in self.library.items():
            if not cell.is_combinational() or len(cell.inputs) != 1 or len(cell.outputs) != 1:
                continue
            function = cell.functions[cell.outputs[0]]
            if function.tree[0] == "not" and function.tree[1][0] == "var":
                inverters.append((-usage[name], name))
        if not inverters:
            raise PatchError("the Liberty files contain no inverter")
        return min(inverters)[1]

    def fresh(self, prefix):
        while True:
            self.numbers[prefix] += 1
            name = f"{prefix}{self.numbers[prefix]}"
            if name not in self.names:
                self.names.add(name)
                return name

    # equivalent nets of FINAL

    def candidates(self, net):
        node = self.new.node_of(net)
        root, polarity = self.sweep.find(node)
        same, inverse = [], []
        for final_net, final_polarity in self.by_root.get(root, ()):
            (same if final_polarity == polarity else inverse).append(final_net)
        return self.rank(same), self.rank(inverse)

    def rank(self, nets):
        # put nets that stay alive first, then nets driven by logic rather than by buffers or delay cells
        if not nets:
            return nets

        def score(net):
            name, _ = self.final.driver.get(net, (None, None))
            return (name in self.unloaded, self.final.is_buffer(net), net)

        ranked = sorted(nets, key=score)
        alive = [net for net in ranked if self.final.driver.get(net, (None, None))[0] not in self.unloaded]
        return alive or ranked

    # copying the cone

    def reference(self, net):
        if net in self.references:
            return self.references[net]
        same, inverse = self.candidates(net)
        if same:
            reference = {"existing": same, "new_net": net, "inverted": False}
        elif inverse:
            cell = self.library[self.inverter]
            source = {"existing": inverse, "new_net": net, "inverted": True}
            reference = self.add_cell(self.inverter, {cell.inputs[0]: source}, [cell.outputs[0]],
                                      f"inverted {net}")[cell.outputs[0]]
        else:
            reference = self.copy_driver(net)
        self.references[net] = reference
        return reference

    def add_cell(self, master, inputs, outputs, origin):
        pins = dict(inputs)
        for pin in outputs:
            pins[pin] = {"new": self.fresh("fix_net_")}
        self.cells.append({"name": self.fresh("fix_cell_"), "master": master, "pins": pins, "origin": origin})
        return {pin: pins[pin] for pin in outputs}

    def copy_driver(self, net):
        name, pin = self.new.driver.get(net, (None, None))
        if name is None:
            raise PatchError(f"no equivalent of NEW net {net} in FINAL, and it has no gate to copy")
        instance = self.new.netlist.instances[name]
        cell = self.library[instance.master]
        if not cell.is_combinational():
            raise PatchError(f"NEW net {net} comes from {name} ({instance.master}), which has no equivalent in FINAL")
        if name not in self.copied:
            inputs = {}
            for input_pin in cell.inputs:
                source = self.new.pin_nets[name].get(input_pin)
                if source is None:
                    raise PatchError(f"NEW gate {name} has its pin {input_pin} unconnected")
                inputs[input_pin] = self.reference(source)
            outputs = [output for output in cell.outputs if instance.pins.get(output)]
            self.copied[name] = self.add_cell(instance.master, inputs, outputs, name)
        return self.copied[name][pin]

    # the whole plan

    def plan(self, changed):
        new, final = self.new, self.final

        # find the register pins to reconnect
        reconnect = []
        for key, roles in changed:
            new_instance = new.registers[key]
            final_instance = final.registers[key]
            new_cell = self.library[new.netlist.instances[new_instance].master]
            final_cell = self.library[final.netlist.instances[final_instance].master]
            pins = sorted({variable for role in roles for variable in new_cell.state[3][role].variables
                           if variable in new_cell.pins})
            for pin in pins:
                if pin not in final_cell.pins:
                    raise PatchError(f"FINAL register {final_instance} has no pin {pin}")
                reconnect.append((key, new_instance, final_instance, pin))

        # find cells that the reconnection alone would leave without a load
        self.unloaded = dead_cells(final, [(final_instance, pin) for _, _, final_instance, pin in reconnect], set())

        # copy the new cones down to the cut points
        for key, new_instance, final_instance, pin in reconnect:
            before = len(self.cells)
            net = new.pin_nets[new_instance][pin]
            reference = self.reference(net)
            self.reconnections.append({"instance": final_instance, "pin": pin, "net": reference})
            cone = combinational_cone(new, net)
            self.registers.append({"register": key, "final_instance": final_instance, "new_instance": new_instance,
                                   "pin": pin, "new_net": net, "cone_gates": len(cone),
                                   "copied_gates": sum(not cell["origin"].startswith("inverted ")
                                                       for cell in self.cells[before:]),
                                   "inverters": sum(cell["origin"].startswith("inverted ")
                                                    for cell in self.cells[before:])})

        # list the dead cells, keeping every listed cut-point net alive
        kept = set()
        for cell in self.cells:
            for reference in cell["pins"].values():
                kept.update(reference.get("existing", ()))
        for reconnection in self.reconnections:
            kept.update(reconnection["net"].get("existing", ()))
        removed = [(final_instance, pin) for _, _, final_instance, pin in reconnect]
        dead = dead_cells(final, removed, kept)
        return {
            "registers": self.registers,
            "cells": self.cells,
            "reconnections": self.reconnections,
            "dead": [{"name": name, "master": final.netlist.instances[name].master} for name in sorted(dead)],
        }
