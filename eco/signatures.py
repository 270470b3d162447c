import random
import re

WIDTH = 512
MASK = (1 << WIDTH) - 1


def cell_functions(liberty_files):
    """Output functions of the combinational cells, as Python expressions."""
    functions = {}
    for path in liberty_files:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                text = match.group(1)
                if re.search(r"\bI?QN?\b|int_|CLK", text):
                    continue
                expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
                expression = re.sub(r"\b0\b", "0", expression)
                expression = re.sub(r"\b1\b", "MASK", expression)
                functions.setdefault(cell, {})[pin] = compile(expression.strip(), f"{cell}/{pin}", "eval")
    return functions


class Simulator:
    """Values of every net of a flat netlist from its named leaves: random
    patterns by default, or given values for an exhaustive check."""

    def __init__(self, netlist, functions, leaf_key, width=WIDTH, leaves=None):
        self.netlist = netlist
        self.functions = functions
        self.leaf_key = leaf_key
        self.values = {}
        self.mask = (1 << width) - 1
        self.width = width
        self.leaves = leaves

    def leaf_value(self, key):
        if self.leaves is not None:
            return self.leaves[key]
        generator = random.Random(key)
        return generator.getrandbits(self.width)

    def support(self, net):
        """Leaf keys that a net depends on."""
        netlist = self.netlist
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("1'b"):
                continue
            if current not in netlist.driver:
                found.add("port:" + current)
                continue
            instance, pin = netlist.driver[current]
            cell_type, pins = netlist.cells[instance]
            key = self.leaf_key(instance, pin)
            if key is not None or cell_type not in self.functions or pin not in self.functions[cell_type]:
                found.add(key or f"cell:{instance}:{pin}")
                continue
            stack.extend(pins[name] for name in netlist.input_pins[instance])
        return found

    def value(self, net):
        netlist = self.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.values[current] = self.mask if current == "1'b1" else 0
                stack.pop()
                continue
            if current not in netlist.driver:
                self.values[current] = self.leaf_value("port:" + current)
                stack.pop()
                continue
            instance, pin = netlist.driver[current]
            cell_type, pins = netlist.cells[instance]
            key = self.leaf_key(instance, pin)
            if key is not None or cell_type not in self.functions or pin not in self.functions[cell_type]:
                self.values[current] = self.leaf_value(key or f"cell:{instance}:{pin}")
                stack.pop()
                continue
            inputs = {name: pins[name] for name in netlist.input_pins[instance]}
            missing = [item for item in inputs.values() if item not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {name: self.values[item] for name, item in inputs.items()}
            scope["MASK"] = self.mask
            self.values[current] = eval(self.functions[cell_type][pin], {}, scope) & self.mask
            stack.pop()
        return self.values[net]


def usable(signature):
    """A signature too close to a constant matches nets by chance."""
    ones = bin(signature).count("1")
    return 32 <= ones <= WIDTH - 32


def projections(keys):
    """Truth-table patterns: leaf i toggles every 2**i patterns."""
    count = len(keys)
    width = 1 << count
    values = {}
    for index, key in enumerate(sorted(keys)):
        block = (1 << (1 << index)) - 1
        pattern = 0
        period = 1 << (index + 1)
        for start in range(1 << index, width, period):
            pattern |= block << start
        values[key] = pattern
    return width, values


def same_function(left_netlist, left_net, left_key, right_netlist, right_net, right_key, functions, limit):
    """Exhaustive comparison of two nets over their common support."""
    left = Simulator(left_netlist, functions, left_key)
    right = Simulator(right_netlist, functions, right_key)
    support = left.support(left_net)
    if support != right.support(right_net) or len(support) > limit:
        return False
    width, values = projections(support)
    left = Simulator(left_netlist, functions, left_key, width, values)
    right = Simulator(right_netlist, functions, right_key, width, values)
    return left.value(left_net) == right.value(right_net)
