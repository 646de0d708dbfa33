"""Equivalent nodes by simulation and SAT"""

import concurrent.futures
import random
import sys
import time
from collections import defaultdict

from .circuit import CONST, LEAF
from .sat import Cnf, SolverError

PROJECTIONS = {}

# gates with more inputs skip the truth-table merging, whose tables grow as 2 ** inputs
WIDE = 12
BUFFER = 0b10


def projections(count):
    # build the truth tables of the inputs of a count-input function
    if count not in PROJECTIONS:
        rows = 1 << count
        full = (1 << rows) - 1
        tables = []
        for index in range(count):
            table = 0
            for row in range(rows):
                if row >> index & 1:
                    table |= 1 << row
            tables.append(table)
        PROJECTIONS[count] = (full, tables)
    return PROJECTIONS[count]


def depends(table, index, count):
    full, tables = projections(count)
    shift = 1 << index
    low = table & ~tables[index] & full
    high = (table & tables[index]) >> shift
    return low != high


def parity(count):
    full, tables = projections(count)
    table = 0
    for projection in tables:
        table ^= projection
    return table


class Sweep:
    """Merges every node of the given cones into one representative per function"""

    def __init__(self, graph, roots, solver, log, width=4096, seed=1, exact_limit=400000, budget=None, threads=8,
                 group=16, group_timeout=2):
        self.graph = graph
        self.group = group
        self.group_timeout = group_timeout
        self.pool = concurrent.futures.ThreadPoolExecutor(max_workers=threads)
        self.solver = solver
        self.log = log
        self.width = width
        self.seed = seed
        self.exact_limit = exact_limit
        self.budget = budget
        self.order = graph.order(roots)
        self.level = graph.levels(self.order)
        self.parent = {}
        self.patterns = []
        self.leaf_index = {}
        self.support = {}
        self.values = None
        self.proved = 0
        self.refuted = 0
        self.undecided = 0
        self.merged_by_structure = 0
        self.xor_terms = {}
        self.undecided_pairs = []
        sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))

    # representatives

    def find(self, node):
        polarity = 0
        path = []
        while node in self.parent and self.parent[node][0] != node:
            path.append(node)
            parent, flip = self.parent[node]
            polarity ^= flip
            node = parent
        # shorten the path for the next look-up
        running = polarity
        for step in path:
            flip = self.parent[step][1]
            self.parent[step] = (node, running)
            running ^= flip
        return node, polarity

    def merge(self, node, target, polarity):
        root, flip = self.find(target)
        self.parent[node] = (root, polarity ^ flip)

    def equal(self, first, second):
        # return 0 or 1 when proven equal or complementary, else None
        first_root, first_polarity = self.find(first)
        second_root, second_polarity = self.find(second)
        if first_root != second_root:
            return None
        return first_polarity ^ second_polarity

    # simulation

    def leaf_bits(self, node, width):
        generator = random.Random(f"{self.seed} {self.graph.label[node]}")
        quarter = width // 4
        uniform = generator.getrandbits(2 * quarter)
        sparse = generator.getrandbits(quarter) & generator.getrandbits(quarter)
        dense = generator.getrandbits(quarter) | generator.getrandbits(quarter)
        return uniform | sparse << (2 * quarter) | dense << (3 * quarter)

    def simulate(self):
        graph = self.graph
        width = self.width + len(self.patterns)
        mask = (1 << width) - 1
        values = [0] * len(graph)
        for node in self.order:
            kind = graph.kind[node]
            if kind == LEAF:
                value = self.leaf_bits(node, self.width)
                for index, pattern in enumerate(self.patterns):
                    if pattern.get(node, 0):
                        value |= 1 << (self.width + index)
            elif kind == CONST:
                value = mask if graph.function[node] else 0
            else:
                value = graph.function[node].sim(mask, *[values[child] for child in graph.fanin[node]])
            values[node] = value
        self.values = values
        self.mask = mask

    def evaluate(self, nodes, pattern):
        # evaluate the nodes under one leaf assignment, other leaves random
        graph = self.graph
        values = {}
        for node in graph.order(nodes):
            kind = graph.kind[node]
            if kind == LEAF:
                value = pattern.get(node, self.leaf_bits(node, 4) & 1)
            elif kind == CONST:
                value = graph.function[node]
            else:
                value = graph.function[node].sim(1, *[values[child] for child in graph.fanin[node]])
            values[node] = value
        return values

    # structure

    def reduce(self, node):
        # rewrite the function over distinct representatives, without constants and unused inputs
        graph = self.graph
        inputs = [self.find(child) for child in graph.fanin[node]]
        variables = sorted({root for root, _ in inputs if graph.kind[root] != CONST})
        while True:
            count = len(variables)
            full, tables = projections(count)
            position = {root: index for index, root in enumerate(variables)}
            arguments = []
            for root, polarity in inputs:
                if graph.kind[root] == CONST:
                    value = full if graph.function[root] ^ polarity else 0
                elif root in position:
                    value = tables[position[root]] ^ (full if polarity else 0)
                else:
                    value = 0
                arguments.append(value)
            table = graph.function[node].sim(full, *arguments)
            used = [root for index, root in enumerate(variables) if depends(table, index, count)]
            if len(used) == count:
                break
            variables = used
        polarity = table & 1
        if polarity:
            table ^= full
        return tuple(variables), table, polarity

    def xor_key(self, node, variables, polarity):
        # compare sums of exclusive-or gates by their terms, whatever the grouping
        terms = set()
        for variable in variables:
            inner, inner_polarity = self.xor_terms.get(variable, ({variable}, 0))
            terms ^= inner
            polarity ^= inner_polarity
        terms = frozenset(terms)
        self.xor_terms[node] = (terms, polarity)
        return ("xor", terms), polarity

    def signature(self, node):
        value = self.values[node]
        if value & 1:
            return value ^ self.mask, 1
        return value, 0

    # proofs

    def out_of_time(self):
        return self.budget is not None and time.time() > self.budget

    def prove(self, obligations):
        # prove obligations (node, head, polarity), each claiming node == head ^ polarity
        if self.out_of_time():
            self.undecided += len(obligations)
            self.undecided_pairs.extend(obligations)
            return
        groups = [obligations[index:index + self.group] for index in range(0, len(obligations), self.group)]
        for proven, refuted, undecided, patterns in self.pool.map(self.prove_group, groups):
            for node, head, polarity in proven:
                self.merge(node, head, polarity)
            self.proved += len(proven)
            self.refuted += len(refuted)
            self.undecided += len(undecided)
            self.undecided_pairs.extend(obligation for obligation, _ in undecided)
            self.patterns.extend(patterns)
            for (node, head, _), reason in undecided:
                self.log(f"  undecided {self.graph.label[node]} against {self.graph.label[head]}: {reason}")

    def prove_group(self, obligations):
        # encode whole cones down to the leaves, so that every counterexample is real
        remaining = list(obligations)
        refuted, undecided, patterns = [], [], []
        while remaining:
            encoder = Encoder(self)
            pairs = [(encoder.literal(node), encoder.literal(head), polarity) for node, head, polarity in remaining]
            try:
                if encoder.cnf.count > self.exact_limit:
                    raise SolverError(f"{encoder.cnf.count} variables")
                model = encoder.solve(pairs, self.group_timeout if len(remaining) > 1 else None)
            except SolverError as error:
                if len(remaining) == 1:
                    return [], refuted, undecided + [(remaining[0], str(error))], patterns
                # retry one by one with the full time, so that one hard pair holds up no other
                proven = []
                for obligation in remaining:
                    one = self.prove_group([obligation])
                    proven += one[0]
                    refuted += one[1]
                    undecided += one[2]
                    patterns += one[3]
                return proven, refuted, undecided, patterns
            if model is None:
                return remaining, refuted, undecided, patterns
            pattern = encoder.leaf_pattern(model)
            nodes = [node for node, _, _ in remaining] + [head for _, head, _ in remaining]
            values = self.evaluate(nodes, pattern)
            kept = []
            for node, head, polarity in remaining:
                (kept if values[node] == values[head] ^ polarity else refuted).append((node, head, polarity))
            if len(kept) == len(remaining):
                raise SolverError("a counterexample from the solver does not hold in simulation")
            patterns.append(pattern)
            remaining = kept
        return [], refuted, undecided, patterns

    def prove_pairs(self, pairs):
        # prove (first, second, polarity) directly, for pairs that the sweep left apart because of unequal supports
        obligations = []
        for first, second, polarity in pairs:
            first_root, first_polarity = self.find(first)
            second_root, second_polarity = self.find(second)
            if first_root == second_root:
                continue
            if self.values[first] != self.values[second] ^ (self.mask if polarity else 0):
                continue
            if self.level[second_root] > self.level[first_root]:
                first_root, second_root = second_root, first_root
            obligations.append((first_root, second_root, first_polarity ^ second_polarity ^ polarity))
        if obligations:
            self.prove(obligations)
        return len(obligations)

    # the sweep

    def run(self, rounds=4):
        graph = self.graph
        started = time.time()
        for node in self.order:
            if graph.kind[node] == LEAF:
                self.leaf_index[node] = len(self.leaf_index)
        self.log(f"  {len(self.order)} nodes, {len(self.leaf_index)} leaves, "
                 f"{max(self.level.values()) if self.level else 0} levels")
        for number in range(1, rounds + 1):
            before = len(self.patterns)
            self.simulate()
            self.sweep_once()
            found = len(self.patterns) - before
            self.log(f"  round {number}: {self.merged_by_structure} merged by structure, {self.proved} proved, "
                     f"{self.refuted} refuted, {self.undecided} undecided, {self.solver.calls} solver calls, "
                     f"{time.time() - started:.1f} s")
            if not found or self.out_of_time():
                break
        self.simulate()

    def sweep_once(self):
        graph = self.graph
        by_level = defaultdict(list)
        for node in self.order:
            by_level[self.level[node]].append(node)
        table = {}
        classes = {}
        self.xor_terms = {}
        self.undecided = 0
        self.undecided_pairs = []
        for level in sorted(by_level):
            obligations = []
            for node in by_level[level]:
                root, _ = self.find(node)
                if root != node:
                    continue

                # merge constants, buffers, inverters and gates of equal structure
                kind = graph.kind[node]
                if kind == CONST:
                    if node != graph.zero:
                        self.merge(node, graph.zero, graph.function[node])
                    self.support[node] = 0
                    continue
                if kind == LEAF:
                    self.support[node] = 1 << self.leaf_index[node]
                elif len(graph.fanin[node]) > WIDE:
                    self.support[node] = 0
                    for child in graph.fanin[node]:
                        self.support[node] |= self.support[self.find(child)[0]]
                else:
                    variables, function, polarity = self.reduce(node)
                    if not variables:
                        self.merge(node, graph.zero, polarity)
                        self.merged_by_structure += 1
                        continue
                    if len(variables) == 1 and function == BUFFER:
                        self.merge(node, variables[0], polarity)
                        self.merged_by_structure += 1
                        continue
                    key = (variables, function)
                    if function == parity(len(variables)):
                        key, polarity = self.xor_key(node, variables, polarity)
                        terms = key[1]
                        if len(terms) < 2:
                            self.merge(node, min(terms) if terms else graph.zero, polarity)
                            self.merged_by_structure += 1
                            continue
                    if key in table:
                        other, other_polarity = table[key]
                        self.merge(node, other, polarity ^ other_polarity)
                        self.merged_by_structure += 1
                        continue
                    table[key] = (node, polarity)
                    support = 0
                    for variable in variables:
                        support |= self.support[variable]
                    self.support[node] = support

                # pair the node with the first one of equal simulation and support
                signature, polarity = self.signature(node)
                key = (signature, self.support[node])
                if key in classes:
                    head, head_polarity = classes[key]
                    obligations.append((node, head, polarity ^ head_polarity))
                else:
                    classes[key] = (node, polarity)
            if obligations:
                self.prove(obligations)


class Encoder:
    """CNF of node functions through their representatives"""

    def __init__(self, sweep):
        self.sweep = sweep
        self.graph = sweep.graph
        self.cnf = Cnf()
        self.variable = {}

    def literal(self, node):
        root, polarity = self.sweep.find(node)
        variable = self.variable.get(root)
        if variable is None:
            variable = self.variable[root] = self.encode(root)
        return -variable if polarity else variable

    def encode(self, root):
        graph = self.graph
        kind = graph.kind[root]
        if kind == CONST:
            return self.cnf.true if graph.function[root] else -self.cnf.true
        if kind == LEAF:
            return self.cnf.variable()
        function = graph.function[root]
        literals = {name: self.literal(child) for name, child in zip(function.variables, graph.fanin[root])}
        return self.cnf.tree(function.tree, literals)

    def solve(self, pairs, timeout=None):
        extra = []
        differences = []
        for first, second, polarity in pairs:
            if polarity:
                second = -second
            if first == second:
                continue
            difference = self.cnf.variable()
            extra.append((-difference, first, second))
            extra.append((-difference, -first, -second))
            differences.append(difference)
        if not differences:
            return None
        extra.append(tuple(differences))
        return self.sweep.solver.solve(self.cnf, extra, timeout)

    def leaf_pattern(self, model):
        pattern = {}
        for root, variable in self.variable.items():
            if self.graph.kind[root] == LEAF:
                pattern[root] = 1 if variable in model else 0
        return pattern
