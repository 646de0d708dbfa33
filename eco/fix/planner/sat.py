"""CNF and the SAT solvers"""

import itertools
import os
import shutil
import subprocess
import tempfile


class SolverError(Exception):
    pass


class Cnf:
    def __init__(self):
        self.count = 0
        self.clauses = []
        self.true = self.variable()
        self.clauses.append((self.true,))

    def variable(self):
        self.count += 1
        return self.count

    def add(self, *literals):
        self.clauses.append(literals)

    def tree(self, tree, literals):
        # encode a Liberty function tree by Tseitin over the given literals
        kind = tree[0]
        if kind == "var":
            return literals[tree[1]]
        if kind == "const":
            return self.true if tree[1] else -self.true
        if kind == "not":
            return -self.tree(tree[1], literals)
        children = [self.tree(child, literals) for child in tree[1]]
        if kind == "xor":
            result = children[0]
            for child in children[1:]:
                output = self.variable()
                self.add(-output, result, child)
                self.add(-output, -result, -child)
                self.add(output, -result, child)
                self.add(output, result, -child)
                result = output
            return result
        output = self.variable()
        if kind == "and":
            for child in children:
                self.add(-output, child)
            self.add(output, *[-child for child in children])
        else:
            for child in children:
                self.add(output, -child)
            self.add(-output, *children)
        return output

    def text(self, extra=()):
        lines = [f"p cnf {self.count} {len(self.clauses) + len(extra)}"]
        lines.extend(" ".join(map(str, clause)) + " 0" for clause in self.clauses)
        lines.extend(" ".join(map(str, clause)) + " 0" for clause in extra)
        return "\n".join(lines) + "\n"


class Solver:
    """Runs yices-sat or z3 on a DIMACS file"""

    def __init__(self, name, timeout):
        self.name = name
        self.timeout = timeout
        self.program = shutil.which("yices-sat" if name == "yices" else "z3")
        if self.program is None:
            raise SolverError(f"solver {name} is not installed")
        self.calls = 0
        self.numbers = itertools.count(1)
        self.folder = tempfile.mkdtemp(prefix="fix_plan_")

    def close(self):
        shutil.rmtree(self.folder, ignore_errors=True)

    def solve(self, cnf, extra=(), timeout=None):
        # returns None when unsatisfiable, else the set of true variables
        timeout = timeout or self.timeout
        number = next(self.numbers)
        self.calls = number
        path = os.path.join(self.folder, f"query_{number}.cnf")
        with open(path, "w") as handle:
            handle.write(cnf.text(extra))
        command = [self.program, "-m", path] if self.name == "yices" else [self.program, "-dimacs", path]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise SolverError(f"{self.name} gave no answer within {timeout} s")
        finally:
            os.remove(path)
        return self.answer(result)

    def answer(self, result):
        lines = result.stdout.split("\n")
        words = [line.strip() for line in lines if line.strip()]
        if not words:
            raise SolverError(f"{self.name} printed nothing: {result.stderr.strip()[:200]}")
        status = words[0]
        if status in ("unsat", "s UNSATISFIABLE"):
            return None
        if status not in ("sat", "s SATISFIABLE"):
            raise SolverError(f"{self.name} answered '{status[:80]}'")
        true = set()
        for line in words[1:]:
            for word in line.split():
                if word == "v":
                    continue
                value = int(word)
                if value > 0:
                    true.add(value)
        return true
