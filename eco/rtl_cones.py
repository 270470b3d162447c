import hashlib
import json
import re

REGISTER_TYPES = {"$dff", "$adff", "$dffe", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
                  "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$ff"}
OUTPUT_PORTS = {"Y", "Q", "X", "GCLK", "A_DOUT", "B_DOUT"}
BITWISE = {"$mux", "$pmux", "$and", "$or", "$xor", "$xnor", "$not", "$bwmux"}


class Design:
    def __init__(self, path):
        module = json.load(open(path))["modules"]["bicm"]
        # a bit goes by its deepest visible name, as the synthesized register does
        self.names = {}
        ranked = sorted(module["netnames"].items(),
                        key=lambda item: (item[1].get("hide_name", 0), "$" in item[0], -item[0].count("."), item[0]))
        self.all_names = {}
        for name, entry in ranked:
            bits = entry["bits"]
            for index, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                label = name if len(bits) == 1 else f"{name}[{index + entry.get('offset', 0)}]"
                if bit not in self.names:
                    self.names[bit] = label
                if not entry.get("hide_name", 0) and "$" not in name:
                    self.all_names.setdefault(bit, []).append(label)
        self.inputs = {}
        self.outputs = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                (self.inputs if port["direction"] == "input" else self.outputs)[label] = bit
        self.cells = module["cells"]
        self.driver = {}
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port, "output" if port in OUTPUT_PORTS else "input") == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (cell_name, port, index)
        self.input_bits = {bit: name for name, bit in self.inputs.items()}
        self.hashes = {}
        self.cell_keys = {}

    def is_register(self, cell_name):
        cell_type = self.cells[cell_name]["type"]
        return cell_type in REGISTER_TYPES or not cell_type.startswith("$")

    def cell_inputs(self, cell_name):
        cell = self.cells[cell_name]
        directions = cell.get("port_directions", {})
        result = []
        for port in sorted(cell["connections"]):
            if directions.get(port, "output" if port in OUTPUT_PORTS else "input") != "output":
                result.append((port, cell["connections"][port]))
        return result

    def bit_hash(self, bit):
        if isinstance(bit, str):
            return "const:" + bit
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.hashes:
                stack.pop()
                continue
            if current not in self.driver:
                self.hashes[current] = "port:" + self.input_bits.get(current, "undriven:" + self.names.get(current, str(current)))
                stack.pop()
                continue
            cell_name, port, index = self.driver[current]
            if self.is_register(cell_name):
                self.hashes[current] = "reg:" + self.names.get(current, cell_name)
                stack.pop()
                continue
            missing = [item for _, bits in self.cell_inputs(cell_name) for item in bits
                       if isinstance(item, int) and item not in self.hashes]
            if missing:
                stack.extend(missing)
                continue
            bitwise = self.bitwise_key(cell_name, index)
            if bitwise is not None:
                self.hashes[current] = f"b:{bitwise}:{port}"
                stack.pop()
                continue
            if cell_name not in self.cell_keys:
                cell = self.cells[cell_name]
                text = cell["type"] + json.dumps(cell.get("parameters", {}), sort_keys=True)
                for name, bits in self.cell_inputs(cell_name):
                    text += name + "=" + ",".join(self.hashes[item] if isinstance(item, int) else item for item in bits)
                self.cell_keys[cell_name] = hashlib.sha1(text.encode()).hexdigest()
            self.hashes[current] = f"h:{self.cell_keys[cell_name]}:{port}:{index}"
            stack.pop()
        return self.hashes[bit]

    def bitwise_key(self, cell_name, index):
        cell = self.cells[cell_name]
        cell_type = cell["type"]
        if cell_type not in BITWISE:
            return None
        parameters = cell.get("parameters", {})
        width = len(cell["connections"]["Y"])
        text = cell_type
        for port, bits in self.cell_inputs(cell_name):
            if port == "S" and cell_type in ("$mux", "$pmux"):
                chosen = bits
            elif port == "B" and cell_type == "$pmux":
                chosen = bits[index::width]
            elif len(bits) == width:
                chosen = [bits[index]]
            else:
                return None
            text += port + "=" + ",".join(self.hashes[item] if isinstance(item, int) else item for item in chosen)
        if any(str(value).strip("0") not in ("", "1") and key.endswith("SIGNED") for key, value in parameters.items()):
            return None
        return hashlib.sha1(text.encode()).hexdigest()

    def register_names(self, cell_name, bit):
        # synthesis names a register after the wire that it drives in its own module
        names = self.all_names.get(bit, [])
        if cell_name.startswith("$driver$"):
            wire = cell_name[len("$driver$"):]
            own = [name for name in names if name == wire or name.startswith(wire + "[")]
            if own:
                return own[0]
        return self.names.get(bit)

    def registers(self):
        """Register bits by the name of their output, with the hash of every input."""
        result = {}
        for cell_name, cell in self.cells.items():
            if not self.is_register(cell_name):
                continue
            outputs = [(port, bits) for port, bits in cell["connections"].items()
                       if cell.get("port_directions", {}).get(port, "output" if port in OUTPUT_PORTS else "input") == "output"]
            inputs = self.cell_inputs(cell_name)
            width = max((len(bits) for _, bits in outputs), default=0)
            for index in range(width):
                for port, bits in outputs:
                    bit = bits[index]
                    if not isinstance(bit, int):
                        continue
                    name = self.register_names(cell_name, bit) or f"{cell_name}.{port}[{index}]"
                    if "$" in name:
                        continue
                    signature = []
                    for input_port, input_bits in inputs:
                        chosen = input_bits[index] if len(input_bits) == width else input_bits
                        chosen = chosen if isinstance(chosen, list) else [chosen]
                        signature.append(input_port + "=" + ",".join(self.bit_hash(item) for item in chosen))
                    result[name] = (cell["type"] + json.dumps(cell.get("parameters", {}), sort_keys=True), signature)
        return result


def changed_registers(gold_path, gate_path):
    gold = Design(gold_path)
    gate = Design(gate_path)
    gold_registers = gold.registers()
    gate_registers = gate.registers()
    added = sorted(name for name in gate_registers if name not in gold_registers)
    removed = sorted(name for name in gold_registers if name not in gate_registers)
    changed = sorted(name for name in gate_registers if name in gold_registers and gate_registers[name] != gold_registers[name])
    outputs = sorted(name for name, bit in gate.outputs.items()
                     if gate.bit_hash(bit) != gold.bit_hash(gold.outputs.get(name, "x")))
    return added, changed, removed, outputs


if __name__ == "__main__":
    import sys
    added, changed, removed, outputs = changed_registers(sys.argv[1], sys.argv[2])
    for label, names in (("added", added), ("changed", changed), ("removed", removed), ("outputs", outputs)):
        print(label, len(names))
        for name in names:
            print("  " + name)
