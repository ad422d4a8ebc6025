# Netlist change of the drive mute
# Run as: openroad -python eco/mute_netlist.py
# Environment: MUTE_INPUT (release 1.2's routed database), MUTE_OLD_NETLIST and
# MUTE_NEW_NETLIST (synthesis of release 1.2's and release 1.3's RTL),
# MUTE_REGISTERS (registers whose next state changes), MUTE_OUTPUT (database),
# MUTE_REPORT (list of the changes).
import os
import re
import sys
from collections import defaultdict

import odb

SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|sdf|edf|dl[lh]|s?lgcp)")
BUFFER = re.compile(r"sg13g2_buf_\d+$")
SCAN_FLOP = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
FANOUT_LIMIT = 8
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)(\[\d+\])?|(\d+'[bhd][0-9a-fA-FxzXZ]+)|(\d+)|(\S)")


def log(message):
    print(f"mute netlist: {message}", flush=True)


def fail(message):
    print(f"mute netlist: FAIL {message}", flush=True)
    sys.exit(1)


def db_name(kind, text, select=""):
    """Name of a net or instance in the database for a Verilog reference."""
    if kind == "escaped":
        return text.replace("[", "\\[").replace("]", "\\]")
    if select:
        return text + select.replace(" ", "")
    return text


class Netlist:
    """Flat gate netlist as Yosys writes it: instances, ports and nets."""

    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.vectors = {}
        tokens = []
        for match in TOKEN.finditer(text):
            escaped, word, select, number, integer, other = match.groups()
            if escaped is not None:
                tokens.append(("id", db_name("escaped", escaped)))
            elif word is not None:
                tokens.append(("word", word, (select or "").replace(" ", "")))
            elif number is not None:
                tokens.append(("const", number))
            elif integer is not None:
                tokens.append(("int", integer))
            else:
                tokens.append(("p", other))
        self._parse(tokens)

    def _parse(self, tokens):
        position = 0
        count = len(tokens)

        def take():
            nonlocal position
            token = tokens[position]
            position += 1
            return token

        def reference(token):
            if token[0] == "id":
                return token[1]
            if token[0] == "word":
                return db_name("word", token[1], token[2])
            if token[0] == "const":
                return "const:" + token[1]
            fail(f"unexpected token {token}")

        while position < count:
            token = take()
            if token[0] != "word":
                continue
            keyword = token[1]
            if keyword in ("module", "endmodule"):
                if keyword == "module":
                    while take() != ("p", ";"):
                        pass
                continue
            if keyword in ("input", "output", "wire", "inout"):
                width = None
                following = tokens[position]
                if following == ("p", "["):
                    take()
                    high = int(take()[1])
                    take()
                    low = int(take()[1])
                    take()
                    width = (high, low)
                name_token = take()
                if name_token[0] == "word" and name_token[2]:
                    # A range written as part of the word token: "[31:0]" is not matched by the bit select
                    fail(f"unparsed declaration near {name_token}")
                name = name_token[1]
                while take() != ("p", ";"):
                    pass
                if width is not None:
                    self.vectors[name] = width
                    bits = [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                else:
                    bits = [name]
                if keyword == "input":
                    self.inputs.update(bits)
                elif keyword == "output":
                    self.outputs.update(bits)
                continue
            if keyword == "assign":
                fail("assign statements are not expected in the synthesized netlist")
            # Instance: TYPE NAME ( .PIN(EXPR), ... );
            cell_type = keyword
            name_token = take()
            instance = name_token[1] if name_token[0] == "id" else db_name("word", name_token[1], name_token[2])
            if take() != ("p", "("):
                fail(f"unparsed instance {cell_type} {instance}")
            pins = {}
            while True:
                token = take()
                if token == ("p", ")"):
                    break
                if token == ("p", ","):
                    continue
                if token != ("p", "."):
                    fail(f"unparsed pin list of {instance}")
                pin = take()[1]
                if take() != ("p", "("):
                    fail(f"unparsed pin {pin} of {instance}")
                token = take()
                if token == ("p", ")"):
                    pins[pin] = None
                    continue
                if token == ("p", "{"):
                    bus = []
                    while True:
                        token = take()
                        if token == ("p", "}"):
                            break
                        if token == ("p", ","):
                            continue
                        bus.append(reference(token))
                    pins[pin] = bus
                else:
                    pins[pin] = reference(token)
                if take() != ("p", ")"):
                    fail(f"unparsed connection {pin} of {instance}")
            if take() != ("p", ";"):
                fail(f"no semicolon after {instance}")
            self.cells[instance] = (cell_type, pins)


def main():
    database_path = os.environ["MUTE_INPUT"]
    output_path = os.environ["MUTE_OUTPUT"]
    report_path = os.environ["MUTE_REPORT"]

    # Read the database and both netlists
    db = odb.dbDatabase.create()
    odb.read_db(db, database_path)
    block = db.getChip().getBlock()
    log(f"{len(block.getInsts())} instances read from {database_path}")
    old = Netlist(os.environ["MUTE_OLD_NETLIST"])
    new = Netlist(os.environ["MUTE_NEW_NETLIST"])
    log(f"{len(old.cells)} cells in release 1.2's netlist, {len(new.cells)} in release 1.3's")

    def master(name):
        found = db.findMaster(name)
        if found is None:
            fail(f"no master {name}")
        return found

    def is_output(cell_type, pin):
        found = master(cell_type).findMTerm(pin)
        if found is None:
            fail(f"no pin {pin} on {cell_type}")
        return found.getIoType() == "OUTPUT"

    def is_leaf(cell_type):
        return bool(SEQUENTIAL.match(cell_type)) or master(cell_type).isBlock()

    # Index drivers, with synthesis buffers passed through
    driver = {}
    for instance, (cell_type, pins) in new.cells.items():
        for pin, net in pins.items():
            if isinstance(net, str) and not net.startswith("const:") and is_output(cell_type, pin):
                driver[net] = (instance, pin)

    def source(net):
        while True:
            if net in new.inputs or net not in driver:
                return net, None
            instance, pin = driver[net]
            cell_type, pins = new.cells[instance]
            if BUFFER.match(cell_type):
                net = pins["A"]
                continue
            return net, (instance, pin)

    # Registers by name without Yosys's cell suffix
    def register_key(instance):
        return instance.split("$")[0]

    new_registers = {register_key(i): i for i, (t, _) in new.cells.items() if SEQUENTIAL.match(t) and "D" in new.cells[i][1]}
    old_registers = {register_key(i) for i, (t, _) in old.cells.items() if SEQUENTIAL.match(t) and "D" in old.cells[i][1]}
    db_registers = {}
    for inst in block.getInsts():
        if inst.findITerm("D") is not None and SEQUENTIAL.match(inst.getMaster().getName()):
            db_registers[register_key(inst.getName())] = inst
    added = sorted(key for key in new_registers if key not in old_registers)
    missing = sorted(key for key in new_registers if key in old_registers and key not in db_registers)
    if missing:
        fail(f"{len(missing)} registers of both netlists are not in the database, first {missing[0]}")
    for key in added:
        if key in db_registers:
            fail(f"new register {key} is already in the database")
    log(f"{len(added)} registers added: {' '.join(added)}")

    # Find each register's fan-in cone
    def cone(net):
        cells = []
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net is None or net.startswith("const:"):
                fail(f"constant or open input in a cone at {net}")
            net, drive = source(net)
            if drive is None:
                leaves.add(("port", net))
                continue
            instance, pin = drive
            cell_type, pins = new.cells[instance]
            if is_leaf(cell_type):
                leaves.add(("cell", instance, pin))
                continue
            if instance in seen:
                continue
            seen.add(instance)
            cells.append(instance)
            for input_pin, input_net in pins.items():
                if not is_output(cell_type, input_pin):
                    stack.append(input_net)
        return cells, leaves

    # Registers that change: the new ones and those listed
    patterns = []
    for line in open(os.environ["MUTE_REGISTERS"]):
        line = line.split("#")[0].strip()
        if line:
            patterns.append(line)
    changed = list(added)
    for pattern in patterns:
        wanted = re.compile(re.escape(pattern).replace("\\*", ".*") + "$")
        matched = [key for key in new_registers if key not in added and wanted.match(key.replace("\\", ""))]
        if not matched:
            fail(f"no register matches {pattern}")
        changed.extend(sorted(matched))
    log(f"{len(changed)} registers change: {' '.join(changed)}")

    # Name the registers whose cones read a new register but are not listed
    added_instances = {new_registers[key] for key in added}
    for key, instance in sorted(new_registers.items()):
        if key in changed:
            continue
        _, leaves = cone(new.cells[instance][1]["D"])
        readers = sorted(leaf[1] for leaf in leaves if leaf[0] == "cell" and leaf[1] in added_instances)
        if readers:
            log(f"{key} keeps release 1.2's logic, though its cone in release 1.3's netlist reads {' '.join(readers)}")

    # Create the new registers as scan flops, reset and clock joined later
    created = []
    net_count = 0
    cell_count = 0

    def new_net(name=None):
        nonlocal net_count
        if name is None or block.findNet(name) is not None:
            name = f"eco_mute_net_{net_count}"
            net_count += 1
        net = odb.dbNet.create(block, name)
        if net is None:
            fail(f"could not create net {name}")
        return net

    db_net_of = {}
    register_inst = {}
    for key in added:
        instance = new_registers[key]
        cell_type, pins = new.cells[instance]
        scan_type = SCAN_FLOP.get(cell_type)
        if scan_type is None:
            fail(f"no scan twin for {cell_type} of {instance}")
        inst = odb.dbInst.create(block, master(scan_type), instance)
        created.append(inst)
        register_inst[instance] = inst
        q_net = new_net(pins["Q"])
        inst.findITerm("Q").connect(q_net)
        db_net_of[pins["Q"]] = q_net

    # Map a cone's leaves to nets of the database
    def leaf_net(leaf):
        if leaf[0] == "port":
            name = leaf[1]
            if name in db_net_of:
                return db_net_of[name]
            bterm = block.findBTerm(name)
            if bterm is None or bterm.getNet() is None:
                fail(f"no port {name} in the database")
            net = bterm.getNet()
            loads = [iterm for iterm in net.getITerms()
                     if iterm.isInputSignal() and not iterm.getInst().getMaster().getName().startswith("sg13g2_antenna")]
            # Take the flow's input buffer where it stands alone on the port, antenna diodes aside
            if len(loads) == 1 and BUFFER.match(loads[0].getInst().getMaster().getName()):
                net = loads[0].getInst().findITerm("X").getNet()
            return net
        _, instance, pin = leaf
        if instance in register_inst:
            inst = register_inst[instance]
        else:
            key = register_key(instance)
            inst = db_registers.get(key) or block.findInst(instance)
        if inst is None:
            fail(f"no instance {instance} in the database")
        iterm = inst.findITerm(pin)
        if iterm is None or iterm.getNet() is None:
            fail(f"{instance}/{pin} has no net in the database")
        return iterm.getNet()

    # Copy the cones
    copied = {}

    def copy_cell(instance):
        nonlocal cell_count
        if instance in copied:
            return copied[instance]
        cell_type, pins = new.cells[instance]
        inst = odb.dbInst.create(block, master(cell_type), f"eco_mute_{cell_count}")
        cell_count += 1
        created.append(inst)
        copied[instance] = inst
        return inst

    def net_for(net):
        resolved, drive = source(net)
        if drive is None:
            return leaf_net(("port", resolved))
        instance, pin = drive
        if is_leaf(new.cells[instance][0]):
            return leaf_net(("cell", instance, pin))
        if resolved not in db_net_of:
            inst = copy_cell(instance)
            output = new_net()
            inst.findITerm(pin).connect(output)
            db_net_of[resolved] = output
        return db_net_of[resolved]

    lost_pins = set()
    old_d_nets = []
    for key in changed:
        instance = new_registers[key]
        cells, _ = cone(new.cells[instance][1]["D"])
        for cell in cells:
            inst = copy_cell(cell)
            cell_type, pins = new.cells[cell]
            for pin, net in pins.items():
                if is_output(cell_type, pin):
                    if net not in db_net_of or inst.findITerm(pin).getNet() is None:
                        resolved, _ = source(net)
                        if resolved not in db_net_of:
                            db_net_of[resolved] = new_net()
                        inst.findITerm(pin).connect(db_net_of[resolved])
        for cell in cells:
            inst = copied[cell]
            cell_type, pins = new.cells[cell]
            for pin, net in pins.items():
                if not is_output(cell_type, pin) and inst.findITerm(pin).getNet() is None:
                    inst.findITerm(pin).connect(net_for(net))
        d_net = net_for(new.cells[instance][1]["D"])
        inst = register_inst.get(instance) or db_registers[key]
        d_pin = inst.findITerm("D")
        if d_pin.getNet() is not None:
            old_d_nets.append((d_pin.getNet(), key))
            lost_pins.add(d_pin.getNet().getName())
            d_pin.disconnect()
        d_pin.connect(d_net)
    log(f"{len(copied)} cells copied from release 1.3's netlist")

    # Sweep the gates that drive nothing now
    removed = []
    stack = list(old_d_nets)
    while stack:
        net, origin = stack.pop()
        if net.getBTerms() or any(iterm.isInputSignal() for iterm in net.getITerms()):
            continue
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        inputs = []
        for iterm in drivers:
            inst = iterm.getInst()
            if is_leaf(inst.getMaster().getName()) or inst in created:
                continue
            for pin in inst.getITerms():
                if pin.isInputSignal() and pin.getNet() is not None:
                    inputs.append(pin.getNet())
            removed.append((inst.getName(), inst.getMaster().getName(), origin))
            odb.dbInst.destroy(inst)
        if not net.getITerms() and not net.getBTerms():
            lost_pins.discard(net.getName())
            odb.dbNet.destroy(net)
        else:
            lost_pins.add(net.getName())
        stack.extend((input_net, origin) for input_net in inputs)
    log(f"{len(removed)} cells swept")

    # Place each new cell at the centre of the cells it joins
    def centre(inst):
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)

    placed = {}

    def place(pinned):
        for _ in range(6):
            for inst in created:
                if inst.getName() in pinned:
                    continue
                points = []
                for iterm in inst.getITerms():
                    net = iterm.getNet()
                    if net is None or net.getSigType() in ("POWER", "GROUND"):
                        continue
                    for other in net.getITerms():
                        other_inst = other.getInst()
                        if other_inst == inst:
                            continue
                        if other_inst in created:
                            if other_inst.getName() in placed:
                                points.append(placed[other_inst.getName()])
                        else:
                            points.append(centre(other_inst))
                if points:
                    placed[inst.getName()] = (sum(p[0] for p in points) / len(points),
                                              sum(p[1] for p in points) / len(points))

    place(set())

    # Join clock, reset and scan enable of the new registers
    # The clock leaf is the nearest leaf buffer of the register's clock that
    # drives fewer than eight sinks. A register more than 40 um from it moves
    # to 30 um from the buffer, towards its cone: in a trial, a register
    # 208 um from its leaf buffer took the clock slew of all eight sinks on
    # that leaf to 171 ps at the typical corner, over the 150 ps limit.
    # Reset and scan enable come from the nearest register of the same clock
    # and reset whose net has room for one more load, and the register joins
    # the scan chain just ahead of the nearest one.
    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def load_count(net):
        return sum(1 for iterm in net.getITerms()
                   if iterm.isInputSignal() and not iterm.getInst().getMaster().getName().startswith("sg13g2_antenna"))

    def driver_of(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm.getInst()
        return None

    def domain(instance):
        pins = new.cells[instance][1]
        return tuple(source(pins[pin])[0] if pins.get(pin) else None for pin in ("CLK", "RESET_B"))

    siblings_by_clock = defaultdict(list)
    for key, instance in new_registers.items():
        if key in added:
            continue
        siblings_by_clock[domain(instance)].append(db_registers[key])
    scan_links = []
    reach = 40 * block.getDbUnitsPerMicron()
    offset = 30 * block.getDbUnitsPerMicron()
    for key in added:
        instance = new_registers[key]
        inst = register_inst[instance]
        siblings = siblings_by_clock.get(domain(instance))
        if not siblings:
            fail(f"no register shares clock and reset {domain(instance)} with {instance}")
        here = placed[instance]
        leaves = {}
        for other in siblings:
            net = other.findITerm("CLK").getNet()
            buffer = driver_of(net)
            if buffer is not None and load_count(net) < FANOUT_LIMIT:
                leaves[net.getName()] = (net, centre(buffer))
        if not leaves:
            fail(f"no clock leaf with room for {instance}")
        leaf, leaf_at = min(leaves.values(), key=lambda entry: distance(entry[1], here))
        span = distance(leaf_at, here)
        if span > reach:
            dx, dy = here[0] - leaf_at[0], here[1] - leaf_at[1]
            scale = offset / max(abs(dx) + abs(dy), 1)
            here = (leaf_at[0] + dx * scale, leaf_at[1] + dy * scale)
            placed[instance] = here
            log(f"{instance} moved to {offset / 1000:.0f} um from its clock leaf buffer, which was {span / 1000:.0f} um away")
        inst.findITerm("CLK").connect(leaf)
        siblings = sorted(siblings, key=lambda other: distance(centre(other), here))
        for pin in ("RESET_B", "SCE"):
            net = next((other.findITerm(pin).getNet() for other in siblings
                        if load_count(other.findITerm(pin).getNet()) < FANOUT_LIMIT), None)
            if net is None:
                fail(f"no {pin} net with room for {instance}")
            inst.findITerm(pin).connect(net)
        following = siblings[0]
        scan_in = following.findITerm("SCD").getNet()
        lost_pins.add(scan_in.getName())
        following.findITerm("SCD").disconnect()
        inst.findITerm("SCD").connect(scan_in)
        following.findITerm("SCD").connect(inst.findITerm("Q").getNet())
        scan_links.append((instance, following.getName()))
        log(f"{instance} at ({here[0] / 1000:.1f}, {here[1] / 1000:.1f}) um on clock leaf {leaf.getName()} "
            f"({distance(leaf_at, here) / 1000:.0f} um), scan chain ahead of {following.getName()}")

    # Place the cones again around the registers
    # The gate that drives each register's D pin sits beside the register,
    # so that a cone's long wires are its inputs, driven by registers and
    # buffers. Placed at the centre of its pins instead, the gate of
    # drive_q[2] in run r25 stood 370 um from its register, drove 1,034 um of
    # wire and reached 2.62 ns of slew, over the 2.51 ns limit.
    pinned = {register_inst[new_registers[key]].getName() for key in added}
    for key in changed:
        instance = new_registers[key]
        _, drive = source(new.cells[instance][1]["D"])
        if drive is None or drive[0] not in copied:
            continue
        register = register_inst.get(instance) or db_registers[key]
        gate = copied[drive[0]]
        placed[gate.getName()] = placed.get(register.getName(), centre(register))
        pinned.add(gate.getName())
    place(pinned)
    for inst in created:
        if inst.getName() not in placed:
            fail(f"no place found for {inst.getName()}")
        x, y = placed[inst.getName()]
        inst.setLocation(int(x), int(y))
        inst.setPlacementStatus("PLACED")

    # Check every new cell's connections
    for inst in created:
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            if iterm.getNet() is None:
                fail(f"{inst.getName()}/{iterm.getMTerm().getName()} is not connected")

    # Supplies
    for inst in created:
        for iterm in inst.getITerms():
            if iterm.getSigType() == "POWER":
                iterm.connect(block.findNet("VDD"))
            elif iterm.getSigType() == "GROUND":
                iterm.connect(block.findNet("VSS"))

    with open(report_path, "w") as report:
        report.write("# Netlist change of the drive mute, written by eco/mute_netlist.py\n")
        for key in changed:
            report.write(f"changed {key}\n")
        for inst in created:
            report.write(f"added {inst.getName()} {inst.getMaster().getName()}\n")
        for name, cell_type, origin in removed:
            report.write(f"removed {name} {cell_type} {origin.replace(chr(92), '')}\n")
        for instance, following in scan_links:
            report.write(f"scan {instance} ahead of {following}\n")
        touched = set(lost_pins)
        for inst in created:
            for iterm in inst.getITerms():
                if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"):
                    touched.add(iterm.getNet().getName())
        for name in sorted(touched):
            if block.findNet(name) is not None:
                report.write(f"touched {name}\n")
    odb.write_db(db, output_path)
    log(f"{len(created)} cells added, {len(removed)} removed; written to {output_path}")


main()
