"""Logic graph of the netlists over shared leaves"""

from collections import defaultdict

LEAF, CONST, GATE = 0, 1, 2

# the stored bit of a register, as it appears in the functions of its pins
STATE = "@state"


class CircuitError(Exception):
    pass


class Graph:
    """Nodes of all netlists read into it, sharing leaves by name"""

    def __init__(self):
        self.kind = []
        self.function = []      # Function for gates, 0 or 1 for constants
        self.fanin = []
        self.label = []
        self.held = []          # constant only because a port is held in functional mode
        self.side = []
        self.leaves = {}
        self.zero = self.add(CONST, 0, (), "1'b0")
        self.one = self.add(CONST, 1, (), "1'b1")
        self.held_ports = {}

    def __len__(self):
        return len(self.kind)

    def add(self, kind, function, fanin, label, held=False, side=None):
        self.kind.append(kind)
        self.side.append(side)
        self.function.append(function)
        self.fanin.append(fanin)
        self.label.append(label)
        self.held.append(held)
        return len(self.kind) - 1

    def leaf(self, name):
        if name not in self.leaves:
            self.leaves[name] = self.add(LEAF, None, (), name)
        return self.leaves[name]

    def held_port(self, name):
        if name not in self.held_ports:
            self.held_ports[name] = self.add(CONST, 0, (), f"{name} (held 0)", held=True)
        return self.held_ports[name]

    def order(self, roots):
        # list the fan-in cones of the roots, each node after its fan-in
        done = set()
        order = []
        active = set()
        for root in roots:
            if root in done:
                continue
            stack = [(root, 0)]
            while stack:
                node, index = stack.pop()
                fanin = self.fanin[node]
                if index == 0:
                    if node in done:
                        continue
                    active.add(node)
                if index < len(fanin):
                    stack.append((node, index + 1))
                    child = fanin[index]
                    if child in active:
                        raise CircuitError(f"combinational loop through {self.label[child]}")
                    if child not in done:
                        stack.append((child, 0))
                else:
                    active.discard(node)
                    done.add(node)
                    order.append(node)
        return order

    def levels(self, order):
        level = {}
        for node in order:
            fanin = self.fanin[node]
            level[node] = 1 + max(level[child] for child in fanin) if fanin else 0
        return level


def register_key(instance_name):
    return instance_name.split("$_")[0]


class Circuit:
    """One netlist in the graph, with its compare points"""

    def __init__(self, netlist, library, graph, side, held_ports):
        self.netlist = netlist
        self.library = library
        self.graph = graph
        self.side = side
        self.held_ports = set(held_ports)
        self.net_node = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.pin_nets = {}
        self.registers = {}
        self.state_variable = {}
        self.compare = {}
        self.undriven = []
        self.state_functions = {}
        self.build()

    # map instance pins

    def connections(self, instance, cell):
        nets = {}
        for pin, bits in instance.pins.items():
            if pin in cell.buses:
                names = cell.buses[pin]
            elif pin in cell.pins:
                names = [pin]
            else:
                raise CircuitError(f"{self.side}: {instance.name} ({cell.name}) has no pin {pin}")
            if bits and len(bits) != len(names):
                raise CircuitError(f"{self.side}: {instance.name} pin {pin} has {len(bits)} bits, not {len(names)}")
            for name, bit in zip(names, bits):
                nets[name] = bit
        return nets

    def build(self):
        netlist, library = self.netlist, self.library
        missing = sorted({instance.master for instance in netlist.instances.values()} - set(library))
        if missing:
            raise CircuitError(f"{self.side}: no Liberty cell for {', '.join(missing[:10])}")

        # map the ports
        for bit, direction in netlist.ports:
            if direction == "input":
                self.driver[bit] = (None, bit)
            elif direction == "output":
                self.loads[bit].append((None, bit))
            else:
                raise CircuitError(f"{self.side}: inout port {bit} is not supported")

        # record drivers, loads and registers
        for instance in netlist.instances.values():
            cell = library[instance.master]
            nets = self.connections(instance, cell)
            self.pin_nets[instance.name] = nets
            for pin, net in nets.items():
                if cell.pins[pin] == "inout":
                    raise CircuitError(f"{self.side}: inout pin {instance.name}/{pin} is not supported")
                if cell.pins[pin] == "output":
                    if net in self.driver or net.startswith("1'b"):
                        raise CircuitError(f"{self.side}: net {net} has more than one driver")
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads[net].append((instance.name, pin))
            if cell.state:
                key = register_key(instance.name)
                if key in self.registers:
                    raise CircuitError(f"{self.side}: registers {self.registers[key]} and {instance.name} share a name")
                self.registers[key] = instance.name
                self.state_variable[key] = cell.state[1]

        # follow assign statements
        alias = {}
        for target, source in netlist.assigns:
            if target in self.driver:
                raise CircuitError(f"{self.side}: assigned net {target} has another driver")
            alias[target] = source
            self.loads[source].append(("assign", target))

        # make one node per driven net
        graph = self.graph
        pending = []
        for net, (name, pin) in self.driver.items():
            if name is None:
                if net in self.held_ports:
                    self.net_node[net] = graph.held_port(net)
                else:
                    self.net_node[net] = graph.leaf(f"port {net}")
                continue
            instance = netlist.instances[name]
            cell = library[instance.master]
            function = cell.functions.get(pin)
            if function is None:
                self.net_node[net] = graph.leaf(f"pin {name}/{pin}")
                continue
            if cell.state:
                function = self.state_function(function, cell)
            node = graph.add(GATE, function, (), f"{self.side} {net}", side=self.side)
            self.net_node[net] = node
            pending.append((node, name, function))
        for target in alias:
            source = target
            seen = set()
            while source in alias:
                if source in seen:
                    raise CircuitError(f"{self.side}: assign loop at {target}")
                seen.add(source)
                source = alias[source]
            self.net_node[target] = self.node_of(source)
        for node, name, function in pending:
            graph.fanin[node] = self.fanin_of(function, name)

        # collect compare points
        for instance in netlist.instances.values():
            cell = library[instance.master]
            nets = self.pin_nets[instance.name]
            if cell.state:
                key = register_key(instance.name)
                clock_role = "clocked_on" if cell.state[0] == "ff" else "enable"
                for role, function in sorted(cell.state[3].items()):
                    if role == clock_role:
                        continue
                    function = self.state_function(function, cell)
                    node = graph.add(GATE, function, self.fanin_of(function, instance.name),
                                     f"{self.side} {key} {role}", side=self.side)
                    self.compare[("register", key, role)] = node
            elif not cell.is_combinational():
                for pin in cell.inputs:
                    if pin not in cell.clock_pins:
                        self.compare[("pin", instance.name, pin)] = self.node_of(nets.get(pin), f"{instance.name}/{pin}")
        for bit in netlist.port_bits("output"):
            self.compare[("port", bit)] = self.node_of(bit)

    def unloaded_registers(self):
        # registers whose outputs drive no cell, port or assign
        unloaded = set()
        for key, name in self.registers.items():
            outputs = [net for pin, net in self.pin_nets[name].items()
                       if self.library[self.netlist.instances[name].master].pins[pin] == "output"]
            if not any(self.loads.get(net) for net in outputs):
                unloaded.add(key)
        return unloaded

    def state_function(self, function, cell):
        # turn the first state variable into the register's leaf and the second into its complement
        if id(function) not in self.state_functions:
            _, var1, var2, _ = cell.state
            names = {var1: ("var", STATE)}
            if var2:
                names[var2] = ("not", ("var", STATE))
            self.state_functions[id(function)] = function.substitute(names)
        return self.state_functions[id(function)]

    def fanin_of(self, function, name):
        nets = self.pin_nets[name]
        fanin = []
        for variable in function.variables:
            if variable == STATE:
                fanin.append(self.graph.leaf(f"register {register_key(name)}"))
            elif variable in nets:
                fanin.append(self.node_of(nets[variable]))
            else:
                fanin.append(self.node_of(None, f"{name}/{variable}"))
        return tuple(fanin)

    def node_of(self, net, where=None):
        if net is None:
            self.undriven.append(where)
            return self.graph.leaf(f"{self.side} unconnected {where}")
        if net == "1'b0":
            return self.graph.zero
        if net == "1'b1":
            return self.graph.one
        node = self.net_node.get(net)
        if node is None:
            self.undriven.append(net)
            node = self.net_node[net] = self.graph.leaf(f"{self.side} undriven {net}")
        return node

    def is_buffer(self, net):
        # tell buffers and delay cells, which repeat their one input
        name, pin = self.driver.get(net, (None, None))
        if name is None:
            return False
        function = self.library[self.netlist.instances[name].master].functions.get(pin)
        return function is not None and function.tree[0] == "var" and len(function.variables) == 1
