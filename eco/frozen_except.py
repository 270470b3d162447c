#!/usr/bin/env python3
"""The [frozen] except list of the ECO's configuration, from its start and final databases.

The names are those that the frozen check prints under placement and
clock_tree, found by the check's own rules and spelt as it prints them.

    python3 eco/frozen_except.py START.odb FINAL.odb --write signoff/bicm_eco.toml
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

DUMP = r"""
read_db $::env(FROZEN_DUMP_ODB)
set block [ord::get_db_block]
set out [open $::env(FROZEN_DUMP_OUT) w]
foreach inst [$block getInsts] {
  puts $out "inst\t[$inst getName]\t[[$inst getMaster] getName]\t[$inst getLocation] [$inst getOrient]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    puts $out "pin\t[$inst getName]\t[[$iterm getMTerm] getName]\t[$net getName]"
  }
}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND} || [$port getNet] eq "NULL"} continue
  puts $out "port\t[$port getName]\t[$port getIoType]\t[[$port getNet] getName]"
}
close $out
"""

SEQUENTIAL_ARC = re.compile(r"setup|hold|recovery|removal|rising_edge|falling_edge")
COMBINATIONAL_ARC = re.compile(r"combinational|three_state")


def plain(name):
    return name.replace("\\", "").replace("/", ".")


def pins_of(expression):
    return set(re.findall(r"[A-Za-z_][\w\[\]]*", expression or "")) - {"0", "1"}


# liberty

class Group:
    def __init__(self, kind, names):
        self.kind, self.names, self.attributes, self.groups = kind, names, {}, []

    def all(self, *kinds):
        return [group for group in self.groups if group.kind in kinds]


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|[(){};:,\n]|[^\s(){};:,"]+', text)
    root, stack, at = Group("root", []), [], 0
    stack.append(root)
    while at < len(tokens):
        word = tokens[at]
        if word == "}":
            stack.pop()
            at += 1
        elif word in (";", "\n"):
            at += 1
        elif at + 1 < len(tokens) and tokens[at + 1] == ":":
            end = at + 2
            while end < len(tokens) and tokens[end] not in (";", "}", "\n"):
                end += 1
            stack[-1].attributes[word] = " ".join(token.strip('"') for token in tokens[at + 2:end])
            at = end
        elif at + 1 < len(tokens) and tokens[at + 1] == "(":
            end = tokens.index(")", at)
            names = [token.strip('"') for token in tokens[at + 2:end] if token not in (",", "\n")]
            brace = end + 1
            while tokens[brace:brace + 1] == ["\n"]:
                brace += 1
            if tokens[brace:brace + 1] == ["{"]:
                group = Group(word, names)
                stack[-1].groups.append(group)
                stack.append(group)
                at = brace + 1
            else:
                at = end + 1
        else:
            at += 1
    return root


class Cell:
    def __init__(self, group, types):
        self.name = group.names[0]
        self.direction, self.function, self.off = {}, {}, {}
        self.through, clocked_by = defaultdict(set), defaultdict(set)
        pins = list(self._pins(group, types))
        for pin, groups in pins:
            attributes = {key: value for one in groups for key, value in one.attributes.items()}
            if attributes.get("direction") in ("input", "output", "inout"):
                self.direction[pin] = attributes["direction"]
                if attributes.get("function") and len(groups) == 1:
                    self.function[pin] = attributes["function"]
                if attributes.get("three_state") and len(groups) == 1:
                    self.off[pin] = attributes["three_state"]
        inputs = {pin for pin, way in self.direction.items() if way != "output"}
        outputs = [pin for pin, way in self.direction.items() if way != "input"]
        stores = group.all("ff", "latch")
        gate_clock = [pin for pin, groups in pins if groups[0].attributes.get("clock_gate_clock_pin") == "true"]
        known = inputs.union(*(store.names for store in stores[:1]))
        if not outputs and len(inputs) < 2:
            self.kind = "physical"
        elif gate_clock:
            self.kind = "clock_gate"
            self.through.update({pin: set(gate_clock) for pin in outputs})
            clocked_by.update({pin: set(gate_clock) for pin in inputs - set(gate_clock)})
        elif outputs and len(stores) < 2 and all(pin in self.function and pins_of(self.function[pin]) <= known for pin in outputs):
            for pin in outputs:
                self.through[pin] = (pins_of(self.function[pin]) | pins_of(self.off.get(pin))) & inputs
            self.kind = "gate"
            if stores:
                self.kind = "flop" if stores[0].kind == "ff" else "latch"
                key = "clocked_on" if stores[0].kind == "ff" else "enable"
                clocks = pins_of(stores[0].attributes.get(key))
                clocked_by.update({pin: clocks for pin in self.direction if pin not in clocks})
        else:
            self.kind = "macro"
            for pin, groups in pins:
                for arc in (arc for one in groups for arc in one.all("timing") if pin in self.direction):
                    kind = arc.attributes.get("timing_type", "combinational")
                    related = {bit for name in arc.attributes.get("related_pin", "").split()
                               for bit in ([name] if name in inputs else [p for p in inputs if p.startswith(name + "[")])} - {pin}
                    if COMBINATIONAL_ARC.match(kind):
                        self.through[pin] |= related
                    elif SEQUENTIAL_ARC.match(kind):
                        clocked_by[pin] |= related
        self.clock_pins = set().union(*clocked_by.values())

    @staticmethod
    def _pins(group, types):
        def bits(name):
            span = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", name)
            if not span:
                return [name]
            low, high = sorted(map(int, span.groups()[1:]))
            return [f"{span[1]}[{index}]" for index in range(low, high + 1)]

        own_types = types | {one.names[0]: one for one in group.all("type")}
        for outer in group.all("pin", "bus", "bundle"):
            inner = {bit: pin for pin in outer.all("pin") for name in pin.names for bit in bits(name)}
            if outer.kind == "pin":
                yield from ((bit, [outer]) for name in outer.names for bit in bits(name))
                continue
            names = outer.attributes.get("members", "").replace(",", " ").split() or list(inner)
            shape = own_types.get(outer.attributes.get("bus_type"))
            if shape:
                width = int(shape.attributes.get("bit_width", 1))
                first = int(shape.attributes.get("bit_from", width - 1))
                last = int(shape.attributes.get("bit_to", 0))
                names = bits(f"{outer.names[0]}[{first}:{last}]")
            yield from ((bit, [outer, inner.get(bit, outer)]) for bit in names)

    def is_input(self, pin):
        return self.direction.get(pin) != "output"

    def is_output(self, pin):
        return self.direction.get(pin) != "input"


def read_cells(paths):
    cells = {}
    for path in paths:
        for library in read_liberty(path).all("library"):
            types = {one.names[0]: one for one in library.all("type")}
            for group in library.all("cell"):
                cells.setdefault(group.names[0], Cell(group, types))
    return cells


# databases

class Side:
    def __init__(self, rows, cells):
        self.masters, self.places, self.pins = {}, {}, defaultdict(dict)
        self.inputs, self.drivers = {}, defaultdict(list)
        for kind, *fields in rows:
            if kind == "inst":
                name, master, place = fields
                self.masters[plain(name)] = master
                self.places[plain(name)] = place
            elif kind == "pin":
                name, pin, net = fields
                self.pins[plain(name)][pin] = net
            elif kind == "port" and fields[1] in ("INPUT", "INOUT"):
                self.inputs[plain(fields[0])] = fields[2]
        self.cells = {name: cells.get(master) for name, master in self.masters.items()}
        for name, pins in self.pins.items():
            cell = self.cells[name]
            for pin, net in pins.items():
                if cell is None or cell.is_output(pin):
                    self.drivers[net].append((name, pin))

    def kind(self, name):
        cell = self.cells.get(name)
        return cell.kind if cell else "unknown"

    def logic_cells(self):
        return {name for name in self.masters if self.pins.get(name) and self.kind(name) != "physical"}

    def inputs_of(self, name):
        cell = self.cells.get(name)
        return {pin: net for pin, net in self.pins.get(name, {}).items() if cell is None or cell.is_input(pin)}

    def driver(self, net):
        names = sorted(f"{name}.{pin}" for name, pin in self.drivers.get(net, []))
        return "+".join(names or [port for port, other in self.inputs.items() if other == net] or ["nothing"])

    def fanin(self):
        graph = {}
        for net, drivers in self.drivers.items():
            before = graph[net] = []
            for name, pin in drivers:
                cell = self.cells.get(name)
                through = cell.through.get(pin, ()) if cell else ()
                before += [self.pins[name][other] for other in sorted(through) if other in self.pins[name]]
        return graph

    def clock_tree(self, clock_ports):
        graph = self.fanin()
        after = defaultdict(list)
        for net, before in graph.items():
            for other in before:
                after[other].append(net)
        clocked = reach(after, [net for port, net in self.inputs.items() if port in clock_ports])
        sinks = {}
        for name, cell in self.cells.items():
            if cell and cell.clock_pins:
                sinks[name] = {pin: net for pin, net in self.pins.get(name, {}).items() if pin in cell.clock_pins}
        followed = {net: [other for other in before if other in clocked] or before for net, before in graph.items()}
        nets = reach(followed, [net for pins in sinks.values() for net in pins.values()])
        tree = {name: "on " + " ".join(self.driver(net) for _, net in sorted(pins.items())) for name, pins in sinks.items()}
        for net in nets:
            for name, _ in self.drivers.get(net, []):
                inputs = self.inputs_of(name)
                if self.kind(name) in ("gate", "clock_gate") and inputs:
                    tree[name] = f"{self.masters[name]} on " + " ".join(self.driver(other) for _, other in sorted(inputs.items()) if other in nets)
        return {name: text + (f" at {self.places[name]}" if self.kind(name) in ("gate", "clock_gate") else "") for name, text in tree.items()}


def reach(graph, starts):
    seen = set(starts)
    todo = list(seen)
    while todo:
        for other in graph.get(todo.pop(), ()):
            if other not in seen:
                seen.add(other)
                todo.append(other)
    return seen


def differences(was, now):
    """(names added or removed, names whose entry differs)."""
    changed = {name for name in was.keys() | now.keys() if was.get(name) != now.get(name)}
    kept = {name for name in changed if name in was and name in now}
    return changed - kept, kept


def dump(odb, folder, label):
    out = Path(folder) / f"{label}.tsv"
    script = Path(folder) / "dump.tcl"
    script.write_text(DUMP)
    environment = os.environ | {"FROZEN_DUMP_ODB": str(odb), "FROZEN_DUMP_OUT": str(out)}
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                            env=environment, capture_output=True, text=True)
    if result.returncode or not out.is_file():
        sys.exit(f"frozen_except: openroad could not read {odb}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return [line.split("\t") for line in out.read_text().splitlines()]


def liberty_files(pdk_root, masters):
    folder = Path(pdk_root) / "ihp-sg13g2/libs.ref"
    files = [folder / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    files += [folder / f"sg13g2_sram/lib/{master}_typ_1p20V_25C.lib" for master in sorted(masters) if master.startswith("RM_IHPSG13")]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        sys.exit(f"frozen_except: no Liberty {', '.join(missing)}")
    return files


def write_config(path, names, removed):
    text = Path(path).read_text()
    entries = "".join(f"\n    {json.dumps(name)}," for name in names)
    listed = f"except = [{entries}\n]" if names else "except = []"
    text, found = re.subn(r"^except = \[.*?\]$", lambda _: listed, text, count=1, flags=re.M | re.S)
    if not found:
        sys.exit(f"frozen_except: {path} has no except list under [frozen]")
    goal = re.search(r'^figure = "cells_removed"\nmin = \d+\nmax = \d+$', text, re.M)
    if not goal:
        sys.exit(f'frozen_except: {path} has no [[goal]] for cells_removed with min and max')
    text = text[:goal.start()] + f'figure = "cells_removed"\nmin = {removed}\nmax = {removed}' + text[goal.end():]
    Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser(description="the [frozen] except list from the ECO's start and final databases")
    parser.add_argument("start", help="the ECO's start database (.odb)")
    parser.add_argument("final", help="the ECO's final database (.odb)")
    parser.add_argument("--design", default="eco/design.json", help="design.json, for the clock ports")
    parser.add_argument("--write", metavar="CONFIG", help="rewrite the except list and the cells_removed goal of this configuration")
    args = parser.parse_args()

    clock_ports = {clock["port"] for clock in json.loads(Path(args.design).read_text()).get("clocks", [])}
    with tempfile.TemporaryDirectory() as folder:
        rows = {label: dump(odb, folder, label) for label, odb in (("start", args.start), ("final", args.final))}
    masters = {row[2] for side in rows.values() for row in side if row[0] == "inst"}
    if not os.environ.get("PDK_ROOT"):
        sys.exit("frozen_except: PDK_ROOT must name the folder that holds ihp-sg13g2")
    cells = read_cells(liberty_files(os.environ["PDK_ROOT"], masters))
    start, final = (Side(rows[label], cells) for label in ("start", "final"))

    kept = start.logic_cells()
    placement = differences(*({name: side.places[name] for name in kept if name in side.places} for side in (start, final)))
    trees = start.clock_tree(clock_ports), final.clock_tree(clock_ports)
    clock_tree = differences(*trees)
    removed = sorted(kept - final.logic_cells())

    # A start sink that only changed its driver hangs on a split leaf, and is listed. A start cell that
    # moved, or a start gate of the tree that changed, stays off the list, so that the check fails on it.
    redriven = sorted(name for name in clock_tree[1] if all(tree[name].startswith("on ") for tree in trees))
    unlisted = [("placement", name) for name in sorted(placement[1])]
    unlisted += [("clock_tree", name) for name in sorted(clock_tree[1] - set(redriven))]
    names = sorted(placement[0] | clock_tree[0] | set(redriven))
    print(f"frozen_except: {len(names)} names, {len(removed)} start cells removed, "
          f"{len(redriven)} start sinks on another leaf buffer")
    for name in redriven:
        print(f"frozen_except: {name} was {trees[0][name]}, is {trees[1][name]}")
    for item, name in unlisted:
        print(f"frozen_except: {item} of start cell {name} changed, and is not listed")

    if args.write:
        write_config(args.write, names, len(removed))
        print(f"frozen_except: wrote the names and cells_removed = {len(removed)} to {args.write}")
    else:
        print("\n".join(names))
    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main())
