import hashlib
import re

SEQUENTIAL = re.compile(r"sg13g2_(s?dfrbp|dllr|dlh|dfrbpq|sdfrbpq|sdfbbp|lgcp|slgcp)|RM_IHPSG13")
BUFFER = re.compile(r"sg13g2_buf_\d+$")


def output_pins(liberty_files):
    pins = {}
    for path in liberty_files:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                pins.setdefault(cell, set())
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*bus\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                pins[cell].add(pin)
    return pins


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def register_name(instance):
    # synthesis appends the flip-flop kind ($_DFFE_PN0P_ and the like)
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.alias = {}
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
        widths = {}
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            match = re.match(r"(input|output|wire)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement)
            if match:
                kind = match.group(1)
                for name in match.group(5).split(","):
                    name = clean(name)
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                        widths[name] = (high, low)
                    else:
                        bits = [name]
                    if kind == "input":
                        self.inputs.update(bits)
                    elif kind == "output":
                        self.outputs.update(bits)
                continue
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement)
            if match:
                left = self.bits(match.group(1), widths)
                right = self.bits(match.group(2), widths)
                for target, source in zip(left, right):
                    self.alias[target] = source
                continue
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement)
            if match:
                cell_type = match.group(1)
                instance = clean(match.group(2))
                pins = {}
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)):
                    bits = self.bits(net, widths) if net else []
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    elif len(bits) > 1:
                        for index, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = bit
                self.cells[instance] = (cell_type, pins)
        for instance, (cell_type, pins) in self.cells.items():
            for pin in pins:
                pins[pin] = self.resolve(pins[pin])
        self.driver = {}
        self.loads = {}
        self.input_pins = {}
        for instance, (cell_type, pins) in self.cells.items():
            outs = outputs.get(cell_type, set())
            self.input_pins[instance] = [pin for pin in sorted(pins) if pin not in outs and pin.split("[")[0] not in outs]
        for instance, (cell_type, pins) in self.cells.items():
            outs = outputs.get(cell_type, set())
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if pin in outs or base in outs:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.hashes = {}

    def bits(self, expression, widths):
        expression = expression.strip()
        if expression.startswith("{"):
            result = []
            for part in self.split_concat(expression[1:-1]):
                result.extend(self.bits(part, widths))
            return result
        match = re.match(r"(\d+)'([bh])([0-9a-fA-FxX]+)$", expression)
        if match:
            size = int(match.group(1))
            value = match.group(3)
            if match.group(2) == "h":
                value = bin(int(value, 16))[2:] if "x" not in value.lower() else "x" * size
            value = value.zfill(size)[-size:]
            return [f"1'b{bit}" for bit in value]
        match = re.match(r"(\\\S+\s|[^\[\s]+)\s*\[(\d+):(\d+)\]$", expression)
        if match:
            name = clean(match.group(1))
            high, low = int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        match = re.match(r"(\\\S+\s|[^\[\s]+)\s*\[(\d+)\]$", expression)
        if match:
            return [f"{clean(match.group(1))}[{match.group(2)}]"]
        name = clean(expression)
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    @staticmethod
    def split_concat(text):
        parts = []
        depth = 0
        current = ""
        for char in text:
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
            else:
                current += char
        parts.append(current)
        return parts

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def is_register(self, instance):
        return bool(SEQUENTIAL.match(self.cells[instance][0]))

    def leaf(self, net):
        """Name of a cone leaf, or None for a combinational net."""
        net = self.resolve(net)
        if net.startswith("1'b"):
            return "const:" + net[3:]
        if net in self.inputs and net not in self.driver:
            return "port:" + net
        if net not in self.driver:
            return "undriven:" + net
        instance, pin = self.driver[net]
        if self.is_register(instance):
            return f"reg:{self.register_key(instance)}:{pin}"
        return None

    def register_key(self, instance):
        # unnamed flip-flops go by the net on their output
        name = register_name(instance)
        if re.fullmatch(r"_\d+_", name):
            cell_type, pins = self.cells[instance]
            for pin in ("Q", "Q_N"):
                if pin in pins:
                    return "q:" + pins[pin]
        return name

    def hash(self, net):
        net = self.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.hashes:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.hashes[current] = leaf
                stack.pop()
                continue
            instance, out_pin = self.driver[current]
            cell_type, pins = self.cells[instance]
            inputs = [pins[pin] for pin in self.input_pins[instance]]
            missing = [item for item in inputs if item not in self.hashes]
            if missing:
                stack.extend(missing)
                continue
            if BUFFER.match(cell_type):
                self.hashes[current] = self.hashes[inputs[0]]
            else:
                key = cell_type.rsplit("_", 1)[0] + ":" + out_pin + "(" + ",".join(
                    f"{pin}={self.hashes[pins[pin]]}" for pin in self.input_pins[instance]) + ")"
                self.hashes[current] = "h:" + hashlib.sha1(key.encode()).hexdigest()
            stack.pop()
        return self.hashes[net]

    def registers(self):
        result = {}
        for instance in self.cells:
            if self.is_register(instance):
                result[self.register_key(instance)] = instance
        return result
