#!/usr/bin/env python3
# ======================================================================
# cnf.py: clauses of Liberty cell functions, two- and three-valued
# ======================================================================
import argparse
import functools
import itertools
import os
import random
import re
import sys


# ----------------------------------------------------------------------
# Liberty function strings
# ----------------------------------------------------------------------
# Grammar: ! and postfix ' invert, * & and juxtaposition are AND, + | are
# OR, ^ is XOR, 0 and 1 are constants. Precedence: NOT, XOR, AND, OR.
TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]\.]*)|([01])|(.))")


def tokenize(text):
    tokens = []
    for name, constant, symbol in TOKEN.findall(text.strip()):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol.strip():
            tokens.append(("op", symbol))
    return tokens


class Parser:
    def __init__(self, text):
        self.text = text
        self.tokens = tokenize(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"unparsed function text: {self.text!r}")
        return tree

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in (("op", "+"), ("op", "|")):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("or", tuple(terms))

    def parse_and(self):
        factors = [self.parse_xor()]
        while True:
            kind, value = self.peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                self.take()
                factors.append(self.parse_xor())
            elif kind in ("name", "const") or (kind, value) in (("op", "!"), ("op", "(")):
                factors.append(self.parse_xor())
            else:
                break
        return factors[0] if len(factors) == 1 else ("and", tuple(factors))

    def parse_xor(self):
        operands = [self.parse_unary()]
        while self.peek() == ("op", "^"):
            self.take()
            operands.append(self.parse_unary())
        return operands[0] if len(operands) == 1 else ("xor", tuple(operands))

    def parse_unary(self):
        if self.peek() == ("op", "!"):
            self.take()
            return ("not", self.parse_unary())
        kind, value = self.take()
        if kind == "name":
            tree = ("pin", value)
        elif kind == "const":
            tree = ("const", value)
        elif (kind, value) == ("op", "("):
            tree = self.parse_or()
            if self.take() != ("op", ")"):
                raise ValueError(f"unbalanced parentheses: {self.text!r}")
        else:
            raise ValueError(f"unexpected {value!r} in {self.text!r}")
        while self.peek() == ("op", "'"):
            self.take()
            tree = ("not", tree)
        return tree


@functools.lru_cache(maxsize=None)
def parse(text):
    return Parser(text).parse()


def from_model(node):
    """The netlist model's tree, ('and', a, b, ...) with ('var', pin), in this module's form."""
    kind = node[0]
    if kind == "var":
        return ("pin", node[1])
    if kind == "const":
        return ("const", int(node[1]))
    if kind == "not":
        return ("not", from_model(node[1]))
    return (kind, tuple(from_model(child) for child in node[1:]))


def pins_of(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    if tree[0] == "not":
        return pins_of(tree[1])
    return set().union(*(pins_of(child) for child in tree[1]))


# ----------------------------------------------------------------------
# Evaluation
# ----------------------------------------------------------------------
def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    results = [evaluate(child, values) for child in tree[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) & 1


# Kleene logic on the expression tree, X written as None
def evaluate_kleene(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        value = evaluate_kleene(tree[1], values)
        return None if value is None else 1 - value
    results = [evaluate_kleene(child, values) for child in tree[1]]
    if kind == "and":
        return 0 if 0 in results else (None if None in results else 1)
    if kind == "or":
        return 1 if 1 in results else (None if None in results else 0)
    return None if None in results else sum(results) & 1


# The most precise three-valued result: known only when every completion agrees
def evaluate_exact(tree, values):
    unknown = [pin for pin, value in values.items() if value is None]
    seen = set()
    for completion in itertools.product((0, 1), repeat=len(unknown)):
        filled = dict(values)
        filled.update(zip(unknown, completion))
        seen.add(evaluate(tree, filled))
        if len(seen) == 2:
            return None
    return seen.pop()


def truth_table(tree, pins):
    table = 0
    for row in range(1 << len(pins)):
        values = {pin: (row >> index) & 1 for index, pin in enumerate(pins)}
        if evaluate(tree, values):
            table |= 1 << row
    return table


@functools.lru_cache(maxsize=None)
def cofactor(tree, fixed):
    """The tree with the pins of fixed, a tuple of (pin, value), made constant."""
    return substitute(tree, dict(fixed))


def substitute(tree, values):
    kind = tree[0]
    if kind == "pin":
        return ("const", values[tree[1]]) if tree[1] in values else tree
    if kind == "const":
        return tree
    if kind == "not":
        child = substitute(tree[1], values)
        return ("const", 1 - child[1]) if child[0] == "const" else ("not", child)
    children = [substitute(child, values) for child in tree[1]]
    if kind == "xor":
        parity = sum(child[1] for child in children if child[0] == "const") & 1
        children = [child for child in children if child[0] != "const"]
        if not children:
            return ("const", parity)
        node = children[0] if len(children) == 1 else ("xor", tuple(children))
        return ("not", node) if parity else node
    controlling = 0 if kind == "and" else 1
    if any(child == ("const", controlling) for child in children):
        return ("const", controlling)
    children = [child for child in children if child[0] != "const"]
    if not children:
        return ("const", 1 - controlling)
    return children[0] if len(children) == 1 else (kind, tuple(children))


# ----------------------------------------------------------------------
# Two-level covers
# ----------------------------------------------------------------------
# A cube is (care, value): bit i of care set when input i is in the cube,
# bit i of value its polarity.
def prime_implicants(table, count):
    minterms = [row for row in range(1 << count) if (table >> row) & 1]
    full = (1 << count) - 1
    current = {(full, row) for row in minterms}
    primes = set()
    while current:
        merged = set()
        used = set()
        by_care = {}
        for cube in current:
            by_care.setdefault(cube[0], []).append(cube)
        for care, cubes in by_care.items():
            values = {cube[1] for cube in cubes}
            for value in values:
                for bit in range(count):
                    mask = 1 << bit
                    if care & mask and not value & mask and value | mask in values:
                        merged.add((care & ~mask, value))
                        used.add((care, value))
                        used.add((care, value | mask))
        primes |= current - used
        current = merged
    return sorted(primes)


def covers(cube, row):
    return (row & cube[0]) == cube[1]


def minimal_cover(table, count):
    primes = prime_implicants(table, count)
    remaining = {row for row in range(1 << count) if (table >> row) & 1}
    chosen = []

    # Essential primes first, then the prime covering most of the rest
    for row in sorted(remaining):
        holders = [cube for cube in primes if covers(cube, row)]
        if len(holders) == 1 and holders[0] not in chosen:
            chosen.append(holders[0])
    for cube in chosen:
        remaining -= {row for row in remaining if covers(cube, row)}
    while remaining:
        best = max(primes, key=lambda cube: (sum(covers(cube, row) for row in remaining), -bin(cube[0]).count("1")))
        chosen.append(best)
        remaining -= {row for row in remaining if covers(best, row)}
    return chosen


def cube_literals(cube, count):
    return [(index, (cube[1] >> index) & 1) for index in range(count) if (cube[0] >> index) & 1]


# ----------------------------------------------------------------------
# Clause templates of one function
# ----------------------------------------------------------------------
class Template:
    """Covers of a function and its complement over a fixed pin order."""

    def __init__(self, function, pins):
        self.text = function if isinstance(function, str) else None
        self.pins = tuple(pins)
        self.tree = parse(function) if isinstance(function, str) else function
        extra = pins_of(self.tree) - set(self.pins)
        if extra:
            raise ValueError(f"function {function!r} uses pins {sorted(extra)} outside {self.pins}")
        count = len(self.pins)
        self.table = truth_table(self.tree, self.pins)
        complement = ((1 << (1 << count)) - 1) & ~self.table
        self.constant = None
        if self.table == 0:
            self.constant = 0
        elif complement == 0:
            self.constant = 1

        # Two-valued: minimal covers of the on-set and the off-set
        self.on_cover = [cube_literals(cube, count) for cube in minimal_cover(self.table, count)]
        self.off_cover = [cube_literals(cube, count) for cube in minimal_cover(complement, count)]

        # Three-valued (exact): every prime of the on-set and of the off-set
        self.on_primes = [cube_literals(cube, count) for cube in prime_implicants(self.table, count)]
        self.off_primes = [cube_literals(cube, count) for cube in prime_implicants(complement, count)]


@functools.lru_cache(maxsize=None)
def template(function, pins):
    """Function text or tree over the pin tuple, cached."""
    return Template(function, pins)


# ----------------------------------------------------------------------
# Signals
# ----------------------------------------------------------------------
# A two-valued signal is a literal (a signed integer) or a constant 0/1
# (the Python values False and True). A three-valued signal is a pair
# (one, zero) of such values: "one" holds when the signal is known 1,
# "zero" when it is known 0, neither when it is unknown.
TRUE = True
FALSE = False
UNKNOWN = (FALSE, FALSE)


def is_constant(signal):
    return signal is True or signal is False


def negate(signal):
    return (not signal) if is_constant(signal) else -signal


def rails(signal):
    """Three-valued view of a two-valued or three-valued signal."""
    if isinstance(signal, tuple):
        return signal
    return (signal, negate(signal))


def is_two_valued(signal):
    return not isinstance(signal, tuple)


class Formula:
    """A clause list with its own variable numbering."""

    # Variable 1 is held true, so that the constant True, which Python
    # compares equal to 1, names the same value wherever the two meet.
    def __init__(self):
        self.clauses = [[1]]
        self.top = 1
        self.nodes = {}
        self.structure = {}
        self.kleene = False

    def new(self):
        self.top += 1
        return self.top

    def add(self, literals):
        clause = []
        for literal in literals:
            if literal is True:
                return
            if literal is False:
                continue
            clause.append(literal)
        if not clause:
            # An empty clause makes the formula unsatisfiable; keep it visible
            self.top += 1
            self.clauses.append([self.top])
            self.clauses.append([-self.top])
            return
        self.clauses.append(clause)

    # ------------------------------------------------------------------
    # Two-valued gates
    # ------------------------------------------------------------------
    def reduce(self, function, pins, inputs):
        """The template with constant inputs folded in, and the remaining inputs."""
        shape = function if isinstance(function, Template) else template(function, tuple(pins))
        if not any(value is True or value is False for value in inputs):
            return shape, inputs
        fixed = {pin: int(value) for pin, value in zip(shape.pins, inputs) if is_constant(value)}
        tree = cofactor(shape.tree, tuple(sorted(fixed.items())))
        kept = [(pin, value) for pin, value in zip(shape.pins, inputs) if pin not in fixed]
        return template(tree, tuple(pin for pin, _ in kept)), [value for _, value in kept]

    def gate(self, function, pins, inputs):
        """Returns the output of the function over two-valued inputs."""
        shape, inputs = self.reduce(function, pins, inputs)
        if shape.constant is not None:
            return bool(shape.constant)
        on, off = shape.on_cover, shape.off_cover

        # A buffer or an inverter needs no variable
        if len(on) == 1 and len(on[0]) == 1 and len(off) == 1 and len(off[0]) == 1:
            index, polarity = on[0][0]
            return inputs[index] if polarity else negate(inputs[index])

        # One variable for each function of the same inputs
        key = (shape.tree, shape.pins, tuple(inputs))
        output = self.structure.get(key)
        if output is not None:
            return output
        output = self.new()
        self.structure[key] = output
        for cube in on:
            self.add([output] + [negate(inputs[i]) if p else inputs[i] for i, p in cube])
        for cube in off:
            self.add([-output] + [negate(inputs[i]) if p else inputs[i] for i, p in cube])
        self.nodes[output] = (shape, list(inputs))
        return output

    # ------------------------------------------------------------------
    # Three-valued gates
    # ------------------------------------------------------------------
    def gate3(self, function, pins, inputs):
        """Output rails of the function over three-valued inputs."""
        if all(is_two_valued(signal) for signal in inputs):
            return self.gate(function, pins, inputs)
        shape, inputs = self.reduce(function, pins, inputs)
        if shape.constant is not None:
            return bool(shape.constant)
        if all(is_two_valued(signal) for signal in inputs):
            return self.gate(shape, shape.pins, inputs)
        key = (shape.tree, shape.pins, tuple(inputs))
        output = self.structure.get(key)
        if output is not None:
            return output
        output = self.gate3_new(shape, inputs)
        self.structure[key] = output
        return output

    def gate3_new(self, shape, inputs):
        signals = [rails(signal) for signal in inputs]
        if self.kleene:
            one, zero = self.kleene_rails(shape.tree, dict(zip(shape.pins, signals)))
            if is_constant(one) and is_constant(zero):
                return one if one or zero else UNKNOWN
            output = (one, zero)
            if output not in signals and output not in self.nodes:
                self.nodes[output] = (shape, list(inputs))
            return output
        one = self.justified(shape.on_primes, signals)
        zero = self.justified(shape.off_primes, signals)
        if is_constant(one) and is_constant(zero):
            return one if one or zero else UNKNOWN
        # A double inversion gives back an existing pair, which keeps its first node
        output = (one, zero)
        if output not in signals and output not in self.nodes:
            self.nodes[output] = (shape, list(inputs))
        return output

    def kleene_rails(self, tree, signals):
        """Rails of the tree evaluated operator by operator, as the evaluator does."""
        kind = tree[0]
        if kind == "pin":
            return signals[tree[1]]
        if kind == "const":
            return (bool(tree[1]), not tree[1])
        if kind == "not":
            one, zero = self.kleene_rails(tree[1], signals)
            return (zero, one)
        children = [self.kleene_rails(child, signals) for child in tree[1]]
        if kind == "xor":
            first = children[0]
            for second in children[1:]:
                one = self.disjunction_implied([self.conjunction_implied([first[0], second[1]]),
                                                self.conjunction_implied([first[1], second[0]])])
                zero = self.disjunction_implied([self.conjunction_implied([first[0], second[0]]),
                                                 self.conjunction_implied([first[1], second[1]])])
                first = (one, zero)
            return first
        ones = [child[0] for child in children]
        zeros = [child[1] for child in children]
        if kind == "and":
            return (self.conjunction_implied(ones), self.disjunction_implied(zeros))
        return (self.disjunction_implied(ones), self.conjunction_implied(zeros))

    def justified(self, primes, signals):
        """A literal that may hold only when some prime is known true."""
        terms = []
        for cube in primes:
            literals = [signals[i][0] if p else signals[i][1] for i, p in cube]
            if any(literal is False for literal in literals):
                continue
            literals = [literal for literal in literals if literal is not True]
            if not literals:
                return TRUE
            if len(literals) == 1:
                terms.append(literals[0])
                continue
            term = self.new()
            for literal in literals:
                self.add([-term, literal])
            terms.append(term)
        if not terms:
            return FALSE
        if len(terms) == 1:
            return terms[0]
        output = self.new()
        self.add([-output] + terms)
        return output

    # ------------------------------------------------------------------
    # Helpers on literals
    # ------------------------------------------------------------------
    def exclusive(self, first, second):
        if first == second:
            return FALSE
        if not is_constant(first) and not is_constant(second) and first == -second:
            return TRUE
        if is_constant(first):
            return negate(second) if first else second
        if is_constant(second):
            return negate(first) if second else first
        output = self.new()
        self.add([-output, first, second])
        self.add([-output, -first, -second])
        self.add([output, -first, second])
        self.add([output, first, -second])
        return output

    def differ(self, good, faulty):
        """A literal that may hold only when both values are known and differ."""
        if good == faulty:
            return FALSE
        if is_two_valued(good) and is_two_valued(faulty):
            return self.exclusive(good, faulty)
        good_one, good_zero = rails(good)
        faulty_one, faulty_zero = rails(faulty)
        first = self.conjunction_implied([good_one, faulty_zero])
        second = self.conjunction_implied([good_zero, faulty_one])
        return self.disjunction_implied([first, second])

    def conjunction_implied(self, literals):
        """A literal that implies every one of the literals."""
        literals = [literal for literal in literals if literal is not True]
        if any(literal is False for literal in literals):
            return FALSE
        if not literals:
            return TRUE
        if len(literals) == 1:
            return literals[0]
        output = self.new()
        for literal in literals:
            self.add([-output, literal])
        return output

    def disjunction_implied(self, literals):
        """A literal that implies at least one of the literals."""
        literals = [literal for literal in literals if literal is not False]
        if any(literal is True for literal in literals):
            return TRUE
        if not literals:
            return FALSE
        if len(literals) == 1:
            return literals[0]
        output = self.new()
        self.add([-output] + literals)
        return output

    def consistent(self, signal):
        """Known 1 and known 0 never hold together."""
        if isinstance(signal, tuple):
            one, zero = signal
            if not is_constant(one) and not is_constant(zero):
                self.add([-one, -zero])


# ----------------------------------------------------------------------
# Justification of a satisfying assignment
# ----------------------------------------------------------------------
def signal_value(signal, assigned):
    """0, 1 or None of a signal under a set of true literals."""
    if is_constant(signal):
        return int(signal)
    if isinstance(signal, tuple):
        one, zero = signal
        if one is True or (not is_constant(one) and one in assigned):
            return 1
        if zero is True or (not is_constant(zero) and zero in assigned):
            return 0
        return None
    return 1 if signal in assigned else 0


def tree_support(tree, value, values):
    """Pins that fix the tree at value under Kleene logic, or None."""
    if evaluate_kleene(tree, values) != value:
        return None
    kind = tree[0]
    if kind == "pin":
        return {tree[1]}
    if kind == "const":
        return set()
    if kind == "not":
        return tree_support(tree[1], 1 - value, values)
    children = tree[1]
    if kind == "xor":
        found = set()
        for child in children:
            found |= tree_support(child, evaluate_kleene(child, values), values)
        return found
    controlling = 0 if kind == "and" else 1
    if value != controlling:
        found = set()
        for child in children:
            found |= tree_support(child, value, values)
        return found
    options = [tree_support(child, value, values) for child in children
               if evaluate_kleene(child, values) == value]
    return min(options, key=len)


def support(shape, value, input_values):
    """Input indices that fix the output of a template at value."""
    values = dict(zip(shape.pins, input_values))
    found = tree_support(shape.tree, value, values)
    if found is not None:
        return [shape.pins.index(pin) for pin in found]
    for cube in (shape.on_primes if value else shape.off_primes):
        if all(input_values[i] == p for i, p in cube):
            return [i for i, _ in cube]
    return None


# ----------------------------------------------------------------------
# Check of every cell function of the kit
# ----------------------------------------------------------------------
TERNARY_ROWS = 729


def rows_of(count, seed):
    """Every ternary row up to six inputs, a fixed random draw above."""
    if 3 ** count <= TERNARY_ROWS:
        return list(itertools.product((0, 1, None), repeat=count))
    draw = random.Random(seed)
    return [tuple(draw.choice((0, 1, None)) for _ in range(count)) for _ in range(TERNARY_ROWS)]


def check_function(name, tree, spoil=False):
    """Mismatches between the clauses and the function, as text lines."""
    from pysat.solvers import Solver

    pins = tuple(sorted(pins_of(tree)))
    encoded = ("not", tree) if spoil else tree
    failures = []
    for mode in ("two", "exact", "kleene"):
        for row in (rows_of(len(pins), name) if mode != "two" else
                    itertools.product((0, 1), repeat=len(pins))):
            formula = Formula()
            formula.kleene = mode == "kleene"
            inputs = [UNKNOWN if value is None else formula.new() for value in row]
            output = (formula.gate if mode == "two" else formula.gate3)(encoded, pins, inputs)
            values = dict(zip(pins, row))
            expected = {"two": evaluate, "exact": evaluate_exact, "kleene": evaluate_kleene}[mode](tree, values)
            assumptions = [inputs[i] if value else -inputs[i] for i, value in enumerate(row) if value is not None]
            one, zero = rails(output)
            with Solver(name="cadical195", bootstrap_with=formula.clauses) as solver:
                can_one = one is True or (one is not False and solver.solve(assumptions=assumptions + [one]))
                can_zero = zero is True or (zero is not False and solver.solve(assumptions=assumptions + [zero]))
            if (can_one, can_zero) != (expected == 1, expected == 0):
                failures.append(f"{name} {mode}: inputs {row} give one={can_one} zero={can_zero}, "
                                f"function {expected}")
                break
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check the clauses of every kit cell function.")
    parser.add_argument("--bad", action="store_true", help="invert one function's clauses")
    arguments = parser.parse_args()
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import model as netmodel

    names = set()
    for path in netmodel.liberty_files():
        with netmodel.open_text(path) as stream:
            names.update(re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)", stream.read(), re.M))
    library = netmodel.library_cells(names)
    functions = []
    for cell_name in sorted(library):
        cell = library[cell_name]
        if cell.kind == "comb":
            functions += [(f"{cell_name}/{pin}", cell.functions[pin]) for pin in cell.outputs]
        elif cell.kind in ("flop", "async_flop"):
            functions.append((f"{cell_name}/next_state", cell.sequential["next_state"]))
    # One check for each distinct function; the drive strengths and Vt share one
    distinct = {}
    for name, tree in functions:
        distinct.setdefault(from_model(tree), name)
    failures = []
    for index, (tree, name) in enumerate(sorted(distinct.items(), key=lambda item: item[1])):
        failures += check_function(name, tree, spoil=arguments.bad and index == 0)
    for failure in failures:
        print(f"FAIL {failure}")
    failed = len({failure.split()[0] for failure in failures})
    print(f"{len(distinct) - failed} passed, {failed} failed "
          f"({len(distinct)} distinct functions of {len(functions)} cell outputs)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
