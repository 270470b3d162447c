import glob
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import BUFFER, Netlist, output_pins  # noqa: E402
from rtl_cones import changed_registers  # noqa: E402
from signatures import Simulator, cell_functions, same_function, usable  # noqa: E402

results = os.environ["ECO_RESULTS"]
start_netlist = os.environ["ECO_START_NETLIST"]
start_verilog = os.environ["ECO_START_VERILOG"]
work = os.environ.get("ECO_WORK", results)
flow_home = os.environ["FLOW_HOME"]
pdk_root = os.environ["PDK_ROOT"]

liberty = [f"{flow_home}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
liberty += sorted(glob.glob(f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_*_slow_1p08V_125C.lib"))
outputs = output_pins(liberty)

# registers whose next state differs, from the two RTL designs
added, changed, removed, changed_outputs = changed_registers(f"{work}/rtl_start.json", f"{work}/rtl_patch.json")
if removed or changed_outputs:
    sys.exit(f"patch: FAIL, registers removed {removed} or outputs changed {changed_outputs}; only added and changed registers are copied")
print(f"patch: {len(added)} registers added, {len(changed)} changed")

old = Netlist(start_netlist, outputs)
new = Netlist(f"{results}/1_2_yosys.v", outputs)

start = Netlist(start_verilog, outputs)
functions = cell_functions(liberty)

tech = Tech()
design = Design(tech)
design.readDb(f"{results}/0_start.odb")
block = design.getBlock()
db = tech.getDB()


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def find_inst(name):
    return block.findInst(escaped(name)) or block.findInst(name)


def find_bterm(name):
    return block.findBTerm(name) or block.findBTerm(escaped(name))


def master(name):
    found = db.findMaster(name)
    if found is None:
        sys.exit(f"patch: FAIL, no master {name}")
    return found


# a register of the new netlist by its RTL name, and the start cell of a register
def netlist_register(netlist, rtl_name):
    for key, instance in netlist.registers().items():
        if key == rtl_name or key == "q:" + rtl_name:
            return instance
    return None


old_by_key = old.registers()
new_by_key = new.registers()
new_key_of = {instance: key for key, instance in new_by_key.items()}


def start_instance(new_instance):
    """The start cell that stands for a register or named cell of the new netlist."""
    key = new_key_of.get(new_instance)
    if key is not None and key in old_by_key:
        found = find_inst(old_by_key[key])
        if found is not None:
            return found
    if not new_instance.startswith("_"):
        return find_inst(new_instance)
    return None


def find_net(name):
    return block.findNet(escaped(name)) or block.findNet(name)


# Nets of the patched netlist that compute what a start net computes are
# taken from the start, so that only the changed logic is new. Both netlists
# are simulated on the same random values of their registers and ports.
def start_leaf(instance, pin):
    if start.is_register(instance):
        return f"reg:{instance}:{pin}"
    return None


def new_leaf(instance, pin):
    if not new.is_register(instance):
        return None
    key = new_key_of.get(instance)
    if key is not None and key in old_by_key:
        return f"reg:{old_by_key[key]}:{pin}"
    return f"reg:new:{instance}:{pin}"


start_simulation = Simulator(start, functions, start_leaf)
new_simulation = Simulator(new, functions, new_leaf)
start_by_signature = {}
for net, (driver, pin) in start.driver.items():
    if net.startswith("clknet") or start.is_register(driver):
        continue
    signature = start_simulation.value(net)
    if not usable(signature):
        continue
    buffered = bool(BUFFER.match(start.cells[driver][0])) or "dly" in start.cells[driver][0]
    if signature not in start_by_signature or (start_by_signature[signature][1] and not buffered):
        start_by_signature[signature] = (net, buffered)
print(f"patch: {len(start_by_signature)} start net signatures")
reused = [0]
rejected = [0]
SUPPORT_LIMIT = 20

changed_instances = []
for name in changed:
    instance = netlist_register(new, name)
    if instance is None:
        sys.exit(f"patch: FAIL, changed register {name} is not in the patched netlist")
    changed_instances.append(instance)
added_instances = []
for name in added:
    instance = netlist_register(new, name)
    if instance is None:
        sys.exit(f"patch: FAIL, new register {name} is not in the patched netlist")
    added_instances.append(instance)

# new registers as scan flops like their neighbours
SCAN_MASTER = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
created = {}
new_cells = []


def new_net(name):
    name = escaped(name)
    base = name
    count = 0
    while block.findNet(name) is not None:
        count += 1
        name = f"{base}_eco{count}"
    return odb.dbNet_create(block, name)


for instance in added_instances:
    cell_type, pins = new.cells[instance]
    if cell_type not in SCAN_MASTER:
        sys.exit(f"patch: FAIL, new register {instance} is a {cell_type}, which has no scan flop here")
    if find_inst(instance) is not None:
        sys.exit(f"patch: FAIL, a start cell is already named {instance}")
    cell = odb.dbInst_create(block, master(SCAN_MASTER[cell_type]), escaped(instance))
    created[instance] = cell
    new_cells.append(cell)
    net = new_net(pins["Q"])
    cell.findITerm("Q").connect(net)

# the start net that carries a net of the new netlist
eco_count = [0]
net_of = {}


def tie(value):
    eco_count[0] += 1
    cell = odb.dbInst_create(block, master("sg13g2_tiehi" if value == "1" else "sg13g2_tielo"), f"eco_tie_{eco_count[0]}")
    new_cells.append(cell)
    net = new_net(f"eco_tie_net_{eco_count[0]}")
    cell.findITerm("L_HI" if value == "1" else "L_LO").connect(net)
    return net


def output_net(cell, pin):
    iterm = cell.findITerm(pin)
    if iterm is None:
        sys.exit(f"patch: FAIL, {cell.getName()} has no pin {pin}")
    net = iterm.getNet()
    if net is None:
        net = new_net(f"eco_out_{cell.getName()}_{pin}")
        iterm.connect(net)
    return net


def build(net):
    stack = [net]
    while stack:
        current = stack[-1]
        if current in net_of:
            stack.pop()
            continue
        if current.startswith("1'b"):
            net_of[current] = tie(current[3:])
            stack.pop()
            continue
        if current in new.inputs and current not in new.driver:
            bterm = find_bterm(current)
            if bterm is None or bterm.getNet() is None:
                sys.exit(f"patch: FAIL, no port {current} in the start database")
            net_of[current] = bterm.getNet()
            stack.pop()
            continue
        if current not in new.driver:
            sys.exit(f"patch: FAIL, net {current} of the patched netlist has no driver")
        instance, pin = new.driver[current]
        cell_type, pins = new.cells[instance]
        if instance in created:
            net_of[current] = output_net(created[instance], pin)
            stack.pop()
            continue
        kept = start_instance(instance) if (new.is_register(instance) or not instance.startswith("_")) else None
        if kept is not None:
            net_of[current] = output_net(kept, pin)
            stack.pop()
            continue
        if new.is_register(instance):
            sys.exit(f"patch: FAIL, register {instance} of the patched netlist has no start cell")
        # A match of random values is only a candidate: it is taken when an
        # exhaustive simulation over the common support agrees.
        signature = new_simulation.value(current)
        if usable(signature) and signature in start_by_signature:
            candidate = start_by_signature[signature][0]
            found = find_net(candidate)
            if found is not None and not same_function(new, current, new_leaf, start, candidate, start_leaf, functions, SUPPORT_LIMIT):
                rejected[0] += 1
                found = None
            if found is not None:
                net_of[current] = found
                reused[0] += 1
                stack.pop()
                continue
        inputs = [pins[name] for name in new.input_pins[instance]]
        if BUFFER.match(cell_type):
            if inputs[0] not in net_of:
                stack.append(inputs[0])
                continue
            net_of[current] = net_of[inputs[0]]
            stack.pop()
            continue
        missing = [item for item in inputs if item not in net_of]
        if missing:
            stack.extend(missing)
            continue
        eco_count[0] += 1
        cell = odb.dbInst_create(block, master(cell_type), f"eco_{eco_count[0]}")
        new_cells.append(cell)
        for name in new.input_pins[instance]:
            source = pins[name]
            cell.findITerm(name).connect(tie(source[3:]) if source.startswith("1'b") else net_of[source])
        for name, bit in pins.items():
            if name not in new.input_pins[instance]:
                made = new_net(f"eco_net_{eco_count[0]}_{name}")
                cell.findITerm(name).connect(made)
                net_of[bit] = made
        stack.pop()
    return net_of[net]


# reconnect the changed registers and connect the new ones
swept = []
report = []
for instance in changed_instances + added_instances:
    cell_type, pins = new.cells[instance]
    target = created.get(instance) or start_instance(instance)
    if target is None:
        sys.exit(f"patch: FAIL, no start cell for changed register {instance}")
    for pin in new.input_pins[instance]:
        if pin == "CLK":
            continue
        if instance not in created and pin != "D":
            # only the next state of a kept register changes
            kept_pins = old.cells[old_by_key[new_key_of[instance]]][1]
            if new.hash(pins[pin]) != old.hash(kept_pins[pin]):
                sys.exit(f"patch: FAIL, pin {pin} of {instance} changes, which the patch does not copy")
            continue
        net = tie(pins[pin][3:]) if pins[pin].startswith("1'b") else build(pins[pin])
        iterm = target.findITerm(pin)
        before = iterm.getNet()
        if before is not None and before.getId() == net.getId():
            continue
        if before is not None:
            iterm.disconnect()
            swept.append(before)
        iterm.connect(net)
        report.append(f"{target.getName()} {pin} {before.getName() if before else '-'} -> {net.getName()}")

def unit(name):
    return name.split(".")[0]


# neighbours: an existing register of the same clock in the same unit, for the clock,
# scan enable and place of each new register


def cone_registers(instance):
    """Start registers that the next state of a new register reads."""
    found = []
    seen = set()
    stack = [new.cells[instance][1][pin] for pin in new.input_pins[instance] if pin not in ("CLK", "RESET_B")]
    while stack:
        net = stack.pop()
        if net in seen or net not in new.driver:
            continue
        seen.add(net)
        driver, pin = new.driver[net]
        if new.is_register(driver):
            if driver not in created and start_instance(driver) is not None:
                found.append(driver)
            continue
        stack.extend(new.cells[driver][1][name] for name in new.input_pins[driver])
    return found


# The new registers of a unit and clock sit beside the start register that
# their logic reads most, and take its leaf clock net and scan enable.
anchors = {}
for instance in added_instances:
    clock = new.cells[instance][1]["CLK"]
    for leaf in cone_registers(instance):
        if new.cells[leaf][1].get("CLK") == clock and unit(leaf) == unit(instance):
            anchors.setdefault((unit(instance), clock), {}).setdefault(leaf, 0)
            anchors[(unit(instance), clock)][leaf] += 1

neighbours = {}
for instance in added_instances:
    clock = new.cells[instance][1]["CLK"]
    counts = anchors.get((unit(instance), clock))
    if counts:
        leaf = sorted(counts, key=lambda name: (-counts[name], name))[0]
        choice = start_instance(leaf)
    else:
        choice = None
        for candidate in sorted(new.cells):
            if candidate in created or not new.is_register(candidate) or new.cells[candidate][1].get("CLK") != clock:
                continue
            if unit(candidate) != unit(instance):
                continue
            choice = start_instance(candidate)
            if choice is not None:
                break
    if choice is None:
        sys.exit(f"patch: FAIL, no neighbour register on {clock} for {instance}")
    neighbours[instance] = choice
    cell = created[instance]
    for pin in ("CLK", "SCE"):
        cell.findITerm(pin).connect(choice.findITerm(pin).getNet())
    location = choice.getLocation()
    cell.setLocation(location[0], location[1])
    cell.setPlacementStatus("PLACED")

# dead start cells
removed_cells = []
while swept:
    net = swept.pop()
    if net.getBTerms():
        continue
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if loads:
        continue
    for driver in drivers:
        cell = driver.getInst()
        name = cell.getMaster().getName()
        if cell.isDoNotTouch() or "dfrbp" in name or "lgcp" in name or "RM_IHPSG13" in name:
            continue
        others = [iterm for iterm in cell.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None
                  and iterm.getNet().getId() != net.getId() and iterm.getNet().getITerms()]
        if others:
            continue
        for iterm in cell.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                swept.append(iterm.getNet())
        removed_cells.append((cell.getName(), name))
        odb.dbInst_destroy(cell)
    if not net.getITerms() and not net.getBTerms() and not net.isSpecial():
        odb.dbNet_destroy(net)

# combinational cells between their drivers and loads
placed = {cell.getName() for cell in new_cells if cell.getPlacementStatus() == "PLACED"}


def centre(cell):
    box = cell.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


for sweep in range(20):
    for cell in new_cells:
        if cell.getName() in created:
            continue
        points = []
        for iterm in cell.getITerms():
            net = iterm.getNet()
            if net is None or net.isSpecial():
                continue
            for other in net.getITerms():
                neighbour = other.getInst()
                if neighbour.getId() == cell.getId():
                    continue
                if neighbour.getPlacementStatus() in ("PLACED", "FIRM", "FIXED", "LOCKED") and (
                        neighbour.getName() in placed or not neighbour.getName().startswith("eco_")):
                    points.append(centre(neighbour))
        if points:
            x = sum(point[0] for point in points) // len(points)
            y = sum(point[1] for point in points) // len(points)
            cell.setLocation(x, y)
            cell.setPlacementStatus("PLACED")
            placed.add(cell.getName())

# Start nets are taken from their nearest buffered copy (resets, ports and
# long nets), so that the new loads stay off a tree's root and far wires.
dbu = block.getDbUnitsPerMicron()
def driver_point(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return centre(iterm.getInst())
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    return None


def buffered_copies(net):
    copies = [net]
    frontier = [net]
    for depth in range(8):
        following = []
        for current in frontier:
            for iterm in current.getITerms():
                cell = iterm.getInst()
                if iterm.isInputSignal() and BUFFER.match(cell.getMaster().getName()):
                    for other in cell.getITerms():
                        if other.isOutputSignal() and other.getNet() is not None:
                            following.append(other.getNet())
        copies.extend(following)
        frontier = following
    return copies


rebound = 0
new_ids = {cell.getId() for cell in new_cells}
for cell in new_cells:
    for iterm in cell.getITerms():
        net = iterm.getNet()
        if net is None or net.isSpecial() or not iterm.isInputSignal() or iterm.getMTerm().getName() in ("CLK", "SCE", "SCD"):
            continue
        here = centre(cell)
        point = driver_point(net)
        if point is None:
            continue
        best = (abs(point[0] - here[0]) + abs(point[1] - here[1]) - 20 * dbu, net)
        for copy in buffered_copies(net):
            point = driver_point(copy)
            count = len([other for other in copy.getITerms() if other.isInputSignal()])
            if point is None or count >= 32:
                continue
            distance = abs(point[0] - here[0]) + abs(point[1] - here[1])
            if best is None or distance < best[0]:
                best = (distance, copy)
        if best[1].getId() != net.getId():
            iterm.disconnect()
            iterm.connect(best[1])
            rebound += 1
print(f"patch: {rebound} inputs moved to a nearer buffered copy of their net")

unplaced = [cell.getName() for cell in new_cells if cell.getPlacementStatus() not in ("PLACED",)]
if unplaced:
    sys.exit(f"patch: FAIL, {len(unplaced)} new cells found no place, first {unplaced[:5]}")

with open(f"{results}/patch_registers.txt", "w") as channel:
    for instance in added_instances:
        channel.write(f"{created[instance].getName()}\t{neighbours[instance].getName()}\n")
with open(f"{results}/patch_removed.txt", "w") as channel:
    for name, cell_type in sorted(removed_cells):
        channel.write(f"{name}\t{cell_type}\n")
with open(f"{results}/patch_report.txt", "w") as channel:
    channel.write(f"registers added {len(added)}\n")
    for name in added:
        channel.write(f"  {name}\n")
    channel.write(f"registers changed {len(changed)}\n")
    for name in changed:
        channel.write(f"  {name}\n")
    channel.write(f"cells added {len(new_cells)}\n")
    for cell in new_cells:
        channel.write(f"  {cell.getName()} {cell.getMaster().getName()}\n")
    channel.write(f"start cells removed {len(removed_cells)}\n")
    for name, cell_type in sorted(removed_cells):
        channel.write(f"  {name} {cell_type}\n")
    channel.write("connections\n")
    for line in report:
        channel.write(f"  {line}\n")

design.writeDb(f"{results}/7_1_patch.odb")
print(f"patch: {reused[0]} nets taken from the start, {rejected[0]} candidates rejected by the exhaustive check")
print(f"patch: {len(new_cells)} cells added ({len(added_instances)} registers), {len(removed_cells)} start cells removed")
