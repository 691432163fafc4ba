# ============================================================================
# power_breakdown.py          power of a sign-off run by part and unit
# ============================================================================

# python3 scripts/power_breakdown.py SIGNOFF_OUT DEF RST

import collections
import gzip
import json
import os
import re
import sys

TOLERANCE = 0.005


def fail(message):
    sys.exit("power_breakdown: " + message)


def need(path):
    if not os.path.isfile(path):
        fail("missing input " + path)
    return path


# ----------------------------------------------------------------------------
# Inputs of the sign-off run
# ----------------------------------------------------------------------------

def read_figures(out):
    path = need(os.path.join(out, "report.json"))
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
    except (ValueError, KeyError) as error:
        fail("%s: no figures (%s)" % (path, error))
    keys = ("power_mw", "sequential_power_mw", "combinational_power_mw",
            "clock_power_mw", "macro_power_mw", "leakage_power_mw")
    for key in keys:
        if not isinstance(figures.get(key), (int, float)):
            fail("%s: figure %s missing" % (path, key))
    return figures


def read_instances(out):
    path = need(os.path.join(out, "power", "instances.tsv"))
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    instances = {}
    with open(path) as handle:
        first = handle.readline().rstrip("\n")
        if first != header:
            fail("%s:1: unexpected header" % path)
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail("%s:%d: unparsed line" % (path, number))
            try:
                internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            except ValueError:
                fail("%s:%d: unparsed line" % (path, number))
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail("%s:%d: total is not the sum of its parts" % (path, number))
            if fields[0] in instances:
                fail("%s:%d: instance %s listed twice" % (path, number, fields[0]))
            instances[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not instances:
        fail(path + ": no instances")
    return instances


ACTIVITY_LINE = re.compile(r'set "::so::activity\(((?:[^\\)]|\\.)+)\)" \{(\S+) (\S+)\}$')


def read_activity(out):
    # The file is one line a pin, then the loop that applies them. Nothing
    # may follow the loop, so a cut or mangled file is never half read.
    path = need(os.path.join(out, "activity", "activity.tcl"))
    activity = {}
    depth = None
    loop = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#") and depth is None:
                continue
            match = ACTIVITY_LINE.match(line) if depth is None else None
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                try:
                    density, duty = float(match.group(2)), float(match.group(3))
                except ValueError:
                    fail("%s:%d: unparsed line" % (path, number))
                if density < 0 or not 0 <= duty <= 1:
                    fail("%s:%d: density or duty out of range" % (path, number))
                if name in activity:
                    fail("%s:%d: pin %s set twice" % (path, number, name))
                activity[name] = (density, duty)
            elif depth is None and line.startswith("foreach ") and activity:
                depth = line.count("{") - line.count("}")
                loop += line
            elif depth:
                depth += line.count("{") - line.count("}")
                loop += line
            else:
                fail("%s:%d: unparsed line" % (path, number))
    if depth is None or depth != 0 or "::so::activity" not in loop:
        fail(path + ": the loop that applies the activity is missing or cut short")
    return activity


def read_clocks(out):
    path = need(os.path.join(out, "power", "mode.sdc"))
    clocks = []
    with open(path) as handle:
        for line in handle:
            if not line.startswith(("create_clock", "create_generated_clock")):
                continue
            name = re.search(r"-name (\S+)", line)
            master = re.search(r"-source \[get_ports \{([^}]+)\}\]", line)
            source = re.search(r"\[get_(ports|pins) \{([^}]+)\}\]\s*$", line)
            if not (name and source) or (line.startswith("create_generated") and not master):
                fail("%s: unparsed clock: %s" % (path, line.strip()))
            clocks.append((name.group(1), source.group(1), source.group(2),
                           master.group(1) if master else None))
    if not clocks:
        fail(path + ": no clocks")
    return clocks


# ----------------------------------------------------------------------------
# Liberty: pin directions and cell roles
# ----------------------------------------------------------------------------

LIBERTY_ITEM = re.compile(
    rb'^[ \t]*(?:(cell|pin|bus|ff|latch|memory)[ \t]*\([ \t]*"?([^")]*)"?[ \t]*\)'
    rb'|(direction|clock|clock_gate_(?:enable|clock|out)_pin|clock_gating_integrated_cell)'
    rb'[ \t]*:[ \t]*"?(\w+))', re.M)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.clock_pins = set()
        self.gate_pins = {}
        self.sequential = False
        self.gate = False
        self.macro = False

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]


def read_liberty(out):
    path = need(os.path.join(out, "power", "power.tcl"))
    with open(path) as handle:
        match = re.search(r"set ::so::libs \[list ([^\]]*)\]", handle.read())
    if not match:
        fail(path + ": no Liberty list")
    cells = {}
    for library in re.findall(r'"([^"]+)"', match.group(1)):
        library = need(os.path.expandvars(library))
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rb") as handle:
            data = handle.read()
        cell = pin = None
        for item in LIBERTY_ITEM.finditer(data):
            group, name, attribute, value = item.groups()
            if group == b"cell":
                cell = cells.setdefault(name.decode(), Cell(name.decode()))
                pin = None
            elif cell is None:
                continue
            elif group in (b"pin", b"bus"):
                pin = name.decode()
                cell.pins.setdefault(pin, None)
            elif group in (b"ff", b"latch"):
                cell.sequential = True
            elif group == b"memory":
                cell.macro = True
            elif attribute == b"clock_gating_integrated_cell":
                cell.gate = True
            elif pin is None:
                continue
            elif attribute == b"direction":
                cell.pins[pin] = value.decode()
            elif attribute == b"clock" and value == b"true":
                cell.clock_pins.add(pin)
            elif attribute.startswith(b"clock_gate_") and value == b"true":
                cell.gate_pins[attribute.decode()[11:-4]] = pin
    return cells


# ----------------------------------------------------------------------------
# Layout: components, ports and signal nets
# ----------------------------------------------------------------------------

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    need(path)
    components = {}
    port_directions = {}
    nets = []
    section = None
    header = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section == "NETS":
                text = line.lstrip()
                if text.startswith("NEW"):
                    continue
                if text.startswith("- "):
                    name, _, rest = text[2:].partition(" ")
                    connections = []
                    nets.append((plain(name), connections))
                    header = True
                elif text.startswith("END NETS"):
                    section = "ended"
                    continue
                elif header and text.startswith("("):
                    rest = text
                else:
                    header = False
                    continue
                body, plus, _ = rest.partition("+")
                for instance, pin in CONNECTION.findall(body):
                    connections.append((plain(instance), plain(pin)))
                if plus or ";" in body:
                    header = False
            elif section == "COMPONENTS":
                fields = line.split()
                if fields[0] == "-":
                    components[plain(fields[1])] = fields[2]
                elif fields[0] == "END":
                    section = None
                elif not fields[0].startswith("+"):
                    fail("%s:%d: unparsed component" % (path, number))
            elif section == "PINS":
                fields = line.split()
                if fields[0] == "-" and "DIRECTION" in fields:
                    port_directions[plain(fields[1])] = fields[fields.index("DIRECTION") + 1].lower()
                elif fields[0] == "END":
                    section = None
            elif section == "ended":
                continue
            elif line.startswith("COMPONENTS "):
                section = "COMPONENTS"
            elif line.startswith("PINS "):
                section = "PINS"
            elif line.startswith("NETS "):
                section = "NETS"
    if not components or section != "ended":
        fail(path + ": no components, or the nets end early")
    return components, port_directions, nets


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, components, port_directions, nets, cells):
        self.cells = {}
        self.pin_net = {}
        self.instance_pins = collections.defaultdict(list)
        self.net_loads = []
        self.net_driver = []
        self.port_net = {}
        for instance, cell_name in components.items():
            self.cells[instance] = cells.get(cell_name)
        for index, (name, connections) in enumerate(nets):
            driver = None
            loads = []
            for instance, pin in connections:
                if instance == "PIN":
                    direction = port_directions.get(pin)
                    if direction is None:
                        fail("net %s: port %s not in the layout's pins" % (name, pin))
                    self.port_net[pin] = index
                    if direction == "input":
                        driver = (None, pin)
                    continue
                if instance not in self.cells:
                    fail("net %s: instance %s not in the layout" % (name, instance))
                cell = self.cells[instance]
                if cell is None:
                    fail("net %s: cell %s of %s not in Liberty" % (name, components[instance], instance))
                direction = cell.pins.get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    fail("net %s: pin %s of %s not in Liberty" % (name, pin, cell.name))
                self.pin_net[instance, pin] = index
                self.instance_pins[instance].append(pin)
                if direction == "output":
                    if driver is not None:
                        fail("net %s has two drivers" % name)
                    driver = (instance, pin)
                else:
                    loads.append((instance, pin))
            self.net_loads.append(loads)
            self.net_driver.append(driver)

    def outputs(self, instance):
        return [pin for pin in self.instance_pins[instance]
                if self.cells[instance].pins[re.sub(r"\[\d+\]$", "", pin)] == "output"]

    def driver_of(self, instance, pin):
        net = self.pin_net.get((instance, pin))
        return None if net is None else self.net_driver[net]


def activity_name(instance, pin):
    return pin if instance is None else instance.replace("/", ".") + "." + pin


def check_activity(netlist, activity):
    names = set()
    for instance, pin in netlist.pin_net:
        names.add(activity_name(instance, pin))
    names.update(netlist.port_net)
    missing = sorted(names - set(activity))
    if missing:
        fail("%d pins have no activity, first %s" % (len(missing), missing[0]))
    unknown = sorted(set(activity) - names)
    if unknown:
        fail("%d activity entries name no pin of the layout, first %s" % (len(unknown), unknown[0]))


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

def is_buffer(cell):
    return (cell is not None and not (cell.sequential or cell.gate or cell.macro)
            and len(cell.inputs()) == 1 and len(cell.outputs()) == 1)


def trace_clocks(netlist, clocks):
    sources = {}
    for name, kind, source, _ in clocks:
        if kind == "ports":
            if source not in netlist.port_net:
                fail("clock %s: port %s not in the layout" % (name, source))
            sources[name] = (None, source)
        else:
            instance, _, pin = source.rpartition("/")
            if (instance, pin) not in netlist.pin_net:
                fail("clock %s: pin %s not in the layout" % (name, source))
            sources[name] = (instance, pin)
    source_pins = set(sources.values())

    # Forward from each source through every cell that is neither a register
    # nor a macro, stopping at another clock's source as the timer does.
    pin_clocks = collections.defaultdict(set)
    sinks = collections.defaultdict(set)
    for name, (instance, pin) in sources.items():
        pin_clocks[instance, pin].add(name)
        queue = [netlist.port_net[pin] if instance is None else netlist.pin_net[instance, pin]]
        seen = set(queue)
        while queue:
            net = queue.pop()
            for load, load_pin in netlist.net_loads[net]:
                pin_clocks[load, load_pin].add(name)
                cell = netlist.cells[load]
                if cell.sequential or cell.macro:
                    sinks[load].add(name)
                    continue
                for output in netlist.outputs(load):
                    if (load, output) in source_pins and (load, output) != (instance, pin):
                        continue
                    pin_clocks[load, output].add(name)
                    following = netlist.pin_net[load, output]
                    if following not in seen:
                        seen.add(following)
                        queue.append(following)

    # The master reaches its generated clock's tree only over the test
    # multiplexer, which the functional mode's case analysis turns off, so
    # such pins are left to the generated clock.
    masters = {}
    for name, _, _, master in clocks:
        if master:
            owners = [other for other, kind, source, _ in clocks if kind == "ports" and source == master]
            if len(owners) != 1:
                fail("clock %s: no clock on its source port %s" % (name, master))
            masters[name] = owners[0]
    for reached in list(pin_clocks.values()) + list(sinks.values()):
        for name, master in masters.items():
            if name in reached:
                reached.discard(master)

    network = {}
    for instance in netlist.cells:
        reached = set()
        for output in netlist.outputs(instance) if netlist.cells[instance] else []:
            reached |= pin_clocks.get((instance, output), set())
        if reached:
            network[instance] = reached
    return network, sinks


def nearest_gate(netlist, instance, pin):
    # Back from a clock pin through buffers and inverters only
    while True:
        driver = netlist.driver_of(instance, pin)
        if driver is None or driver[0] is None:
            return None
        instance = driver[0]
        cell = netlist.cells[instance]
        if cell.gate:
            return instance
        if not is_buffer(cell):
            return None
        pin = cell.inputs()[0]
        if (instance, pin) not in netlist.pin_net:
            return None


# ----------------------------------------------------------------------------
# Units of flattened logic
# ----------------------------------------------------------------------------

def unit_of(instance):
    head, slash, _ = instance.partition("/")
    return head if slash else None


def logic_units(netlist, logic, units):
    # A flattened cell belongs to the unit whose registers, SRAMs or clock
    # gates its output cone reaches. Where that cone spans several units,
    # its input cone decides.
    bit = {unit: 1 << index for index, unit in enumerate(units)}

    def cone(forward):
        mask = {}
        successors = {}
        for instance in logic:
            direct = 0
            following = []
            if forward:
                pins = [netlist.pin_net[instance, pin] for pin in netlist.outputs(instance)]
                ends = [end for net in pins for end, _ in netlist.net_loads[net]]
            else:
                outputs = set(netlist.outputs(instance))
                ends = []
                for pin in netlist.instance_pins[instance]:
                    if pin not in outputs:
                        driver = netlist.net_driver[netlist.pin_net[instance, pin]]
                        if driver is not None and driver[0] is not None:
                            ends.append(driver[0])
            for end in ends:
                if end in logic:
                    following.append(end)
                else:
                    direct |= bit.get(unit_of(end), 0)
            mask[instance] = direct
            successors[instance] = following
        waiting = {instance: len(following) for instance, following in successors.items()}
        predecessors = collections.defaultdict(list)
        for instance, following in successors.items():
            for end in following:
                predecessors[end].append(instance)
        ready = [instance for instance, count in waiting.items() if count == 0]
        done = 0
        while ready:
            instance = ready.pop()
            done += 1
            for previous in predecessors[instance]:
                mask[previous] |= mask[instance]
                waiting[previous] -= 1
                if waiting[previous] == 0:
                    ready.append(previous)
        if done != len(logic):
            fail("%d logic cells sit on combinational loops" % (len(logic) - done))
        return mask

    forward = cone(True)
    backward = cone(False)
    owner = {}
    for instance in logic:
        for mask in (forward[instance], backward[instance]):
            if mask and mask & (mask - 1) == 0:
                owner[instance] = units[mask.bit_length() - 1]
                break
        else:
            owner[instance] = None
    return owner


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(headers, rows, align=None):
    align = align or "l" + "r" * (len(headers) - 1)
    rows = [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in rows + [headers]) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [value.ljust(width) if side == "l" else value.rjust(width)
                 for side, value, width in zip(align, row, widths)]
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule]) + "\n"


def mw(value):
    return "%.3f" % value


def share(value, digits=1):
    return "-" if value is None else "%.*f %%" % (digits, 100 * value)


def heading(title):
    return [title, "-" * len(title), ""]


def literal(name):
    return "``%s``" % name


def group_name(instance):
    return re.sub(r"\[\d+\]", "[]", re.sub(r"\$_\w+_$", "", instance))


# ----------------------------------------------------------------------------
# Breakdown
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) != 4:
        fail("usage: power_breakdown.py SIGNOFF_OUT DEF RST")
    out, def_path, rst_path = sys.argv[1:]
    if not os.path.isdir(out):
        fail("missing sign-off folder " + out)
    need(def_path)

    figures = read_figures(out)
    instances = read_instances(out)
    activity = read_activity(out)
    clocks = read_clocks(out)
    cells = read_liberty(out)
    components, port_directions, nets = read_def(def_path)

    # Same instances in the layout and the power table
    for instance, cell_name in components.items():
        if instance not in instances:
            fail("instance %s of the layout not in instances.tsv" % instance)
        if instances[instance][0] != cell_name:
            fail("instance %s is %s in the layout, %s in instances.tsv"
                 % (instance, cell_name, instances[instance][0]))
    for instance in instances:
        if instance not in components:
            fail("instance %s of instances.tsv not in the layout" % instance)
    for instance, (cell_name, *_, total) in instances.items():
        if cell_name not in cells and total != 0.0:
            fail("instance %s draws power but %s is not in Liberty" % (instance, cell_name))

    netlist = Netlist(components, port_directions, nets, cells)
    check_activity(netlist, activity)

    def density(instance, pin):
        return activity[activity_name(instance, pin)][0]

    def duty(instance, pin):
        return activity[activity_name(instance, pin)][1]

    network, sinks = trace_clocks(netlist, clocks)

    # Parts, in the order of the timer's power report
    part = {}
    for instance, cell in netlist.cells.items():
        if cell is None:
            part[instance] = "empty"
        elif cell.macro:
            part[instance] = "macro"
        elif instance in network:
            part[instance] = "clock"
        elif cell.sequential:
            part[instance] = "register"
        else:
            part[instance] = "logic"

    power = {instance: values[1:] for instance, values in instances.items()}
    totals = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    counts = collections.Counter()
    for instance, name in part.items():
        counts[name] += 1
        for index, value in enumerate(power[instance]):
            totals[name][index] += value

    checks = [("register", "sequential_power_mw"), ("logic", "combinational_power_mw"),
              ("clock", "clock_power_mw")]
    mismatches = []
    for name, key in checks:
        reference = figures[key]
        if abs(totals[name][3] - reference) > TOLERANCE * abs(reference):
            mismatches.append("%s %.4f mW against %s %.4f mW" % (name, totals[name][3], key, reference))

    # Registers, their gates and groups
    registers = [instance for instance, name in part.items() if name == "register"]
    gate_of = {}
    domain_of = {}
    keep = {}
    for instance in registers:
        cell = netlist.cells[instance]
        if len(cell.clock_pins) != 1 or len(cell.outputs()) != 1:
            fail("register %s (%s) has no single clock pin and output" % (instance, cell.name))
        clock_pin = next(iter(cell.clock_pins))
        gate_of[instance] = nearest_gate(netlist, instance, clock_pin)
        domain_of[instance] = "/".join(sorted(sinks.get(instance, ()))) or "none"
        frequency = density(instance, clock_pin) / 2
        if frequency > 0:
            keep[instance] = 1 - density(instance, cell.outputs()[0]) / frequency

    groups = collections.OrderedDict()
    for instance in sorted(registers):
        group = groups.setdefault(group_name(instance), {"bits": 0, "power": 0.0, "gates": set(),
                                                         "keep": [], "domains": set()})
        group["bits"] += 1
        group["power"] += power[instance][3]
        group["gates"].add(gate_of[instance])
        group["domains"].add(domain_of[instance])
        if gate_of[instance] is None and instance in keep:
            group["keep"].append(keep[instance])

    def gate_label(gates):
        if gates == {None}:
            return "ungated"
        named = sorted(gate for gate in gates if gate)
        if len(named) == 1:
            label = literal(named[0])
        else:
            label = "%s (%d gates)" % (literal(group_name(named[0])), len(named))
        return label + (" and ungated" if None in gates else "")

    def keep_share(group):
        return sum(group["keep"]) / len(group["keep"]) if group["keep"] else None

    # Clock network: gates, the trees behind them and the root trees
    gates = sorted(instance for instance, cell in netlist.cells.items() if cell and cell.gate)
    for gate in gates:
        if gate not in network:
            fail("clock gate %s is not reached by any clock" % gate)
    tree_gate = {}
    for instance in network:
        cell = netlist.cells[instance]
        if is_buffer(cell):
            tree_gate[instance] = nearest_gate(netlist, instance, cell.inputs()[0])

    def clock_home(instance):
        if netlist.cells[instance].gate:
            return unit_of(instance), "gate"
        gate = tree_gate.get(instance)
        if gate:
            return unit_of(gate), "gated tree"
        if unit_of(instance):
            return unit_of(instance), "clock cell"
        return "/".join(sorted(network[instance])) + " tree", "root tree"

    # Units
    units = sorted({unit_of(instance) for instance in netlist.cells if unit_of(instance)})
    logic = {instance for instance, name in part.items() if name == "logic"}
    owner = logic_units(netlist, logic, units)
    unit_rows = collections.OrderedDict((unit, [0.0, 0.0, 0.0, 0.0]) for unit in units)
    for name, _, _, _ in clocks:
        unit_rows[name + " tree"] = [0.0, 0.0, 0.0, 0.0]
    unit_rows["between units"] = [0.0, 0.0, 0.0, 0.0]
    column = {"register": 0, "logic": 1, "clock": 2, "macro": 3}
    for instance, name in part.items():
        if name == "empty":
            continue
        if name == "clock":
            home = clock_home(instance)[0]
        elif name == "logic":
            home = owner[instance] or "between units"
        else:
            home = unit_of(instance)
        if home not in unit_rows:
            fail("instance %s (%s) belongs to no unit" % (instance, name))
        unit_rows[home][column[name]] += power[instance][3]

    # Cell kinds
    kinds = collections.OrderedDict((kind, [0, 0.0]) for kind in (
        "registers", "clock gates", "clock buffers and inverters", "other clock cells",
        "hold buffers", "port buffers", "repair buffers and inverters", "other logic",
        "SRAM macros (Liberty)", "fill, decap and tap cells"))
    for instance, name in part.items():
        cell = netlist.cells[instance]
        if name == "empty":
            kind = "fill, decap and tap cells"
        elif name == "macro":
            kind = "SRAM macros (Liberty)"
        elif cell.sequential:
            kind = "registers"
        elif cell.gate:
            kind = "clock gates"
        elif name == "clock":
            kind = "clock buffers and inverters" if is_buffer(cell) else "other clock cells"
        elif not is_buffer(cell) or unit_of(instance) or re.match(r"_\d+_$", instance):
            kind = "other logic"
        elif instance.startswith("hold"):
            kind = "hold buffers"
        elif re.match(r"(input|output)\d+$|.*_port_buffer$", instance):
            kind = "port buffers"
        else:
            kind = "repair buffers and inverters"
        kinds[kind][0] += 1
        kinds[kind][1] += power[instance][3]

    # Gate table
    behind = collections.defaultdict(list)
    for instance in registers:
        if gate_of[instance]:
            behind[gate_of[instance]].append(instance)
    tree_power = collections.Counter()
    for instance, gate in tree_gate.items():
        if gate:
            tree_power[gate] += power[instance][3]
    gate_rows = []
    for gate in gates:
        pins = netlist.cells[gate].gate_pins
        if not {"enable", "clock", "out"} <= set(pins):
            fail("clock gate %s: Liberty names no enable, clock and output pin" % gate)
        clock_density = density(gate, pins["clock"])
        ratio = density(gate, pins["out"]) / clock_density if clock_density else None
        gate_rows.append([literal(gate), "/".join(sorted(network[gate])), share(duty(gate, pins["enable"])),
                          share(ratio), len(behind[gate]),
                          mw(sum(power[instance][3] for instance in behind[gate])),
                          mw(power[gate][3] + tree_power[gate])])

    # Clock network split, with the sinks of each root tree
    def sink_kind(instance):
        cell = netlist.cells[instance]
        if cell.gate:
            return 1
        if cell.macro:
            return 2
        if cell.sequential:
            return 0
        return 3

    served = {}

    def tree_sinks(instance):
        if instance not in served:
            below = [0, 0, 0, 0]
            for output in netlist.outputs(instance):
                for load, _ in netlist.net_loads[netlist.pin_net[instance, output]]:
                    if load in network and is_buffer(netlist.cells[load]):
                        for index, value in enumerate(tree_sinks(load)):
                            below[index] += value
                    else:
                        below[sink_kind(load)] += 1
            served[instance] = below
        return served[instance]

    clock_split = collections.OrderedDict((key, [0.0, set()]) for key in
                                          [name + " tree" for name, _, _, _ in clocks]
                                          + ["gated tree", "gate", "clock cell"])
    toward = [0.0, 0.0, 0.0, 0.0]
    for instance in sorted(network):
        home, role = clock_home(instance)
        row = clock_split[home if role == "root tree" else role]
        row[0] += power[instance][3]
        if role == "root tree" and is_buffer(netlist.cells[instance]):
            below = tree_sinks(instance)
            for index, value in enumerate(below):
                toward[index] += power[instance][3] * value / sum(below)
            for output in netlist.outputs(instance):
                for load, _ in netlist.net_loads[netlist.pin_net[instance, output]]:
                    if not (load in network and is_buffer(netlist.cells[load])):
                        row[1].add(load)
    clock_split["gated tree"][1] = {instance for gate in gates for instance in behind[gate]}

    # Document
    run = os.path.basename(os.path.normpath(out))
    seq_clock_logic = sum(totals[key][3] for key in ("register", "logic", "clock"))
    text = []
    title = "Power breakdown of %s" % run
    text += [title, "=" * len(title), ""]
    text.append("Written by scripts/power_breakdown.py from the sign-off folder %s and the layout %s. "
                "Figures are in mW, at the activity of the run's workload."
                % (out, def_path))
    text.append("")

    text += heading("1. By part")
    text.append("Instances are classified as the timer's power report does: SRAM macros first, then "
                "every cell whose output carries a clock, then cells with a flip-flop or latch, then "
                "the rest as logic.")
    text.append("")
    rows = []
    for part_name, key, label in (("register", "sequential_power_mw", "registers"),
                              ("logic", "combinational_power_mw", "logic"),
                              ("clock", "clock_power_mw", "clock network"),
                              ("macro", None, "SRAM macros (Liberty)")):
        internal, switching, leakage, total = totals[part_name]
        reference = figures[key] if key else None
        rows.append([label, counts[part_name], mw(internal), mw(switching), mw(leakage), mw(total),
                     mw(reference) if key else "",
                     "%+.3f %%" % (100 * (total / reference - 1)) if key else ""])
    adder = figures["macro_power_mw"] - totals["macro"][3]
    rows.append(["SRAM macros (configured adder)", "", "", "", "", mw(adder), "", ""])
    all_parts = [sum(totals[key][index] for key in ("register", "logic", "clock", "macro"))
                 for index in range(4)]
    rows.append(["total", sum(counts[key] for key in ("register", "logic", "clock", "macro")),
                 mw(all_parts[0]), mw(all_parts[1]), mw(all_parts[2]), mw(all_parts[3] + adder),
                 mw(figures["power_mw"]), ""])
    text.append(table(["Part", "Cells", "Internal", "Switching", "Leakage", "Total", "report.json",
                       "Difference"], rows))
    text.append("Registers, logic and clock network together draw %.3f mW. The SRAM adder is the "
                "sign-off configuration's own figure for each macro, which no instance carries. "
                "Leakage of all parts is %.3f mW (report.json: %.3f mW)."
                % (seq_clock_logic, all_parts[2], figures["leakage_power_mw"]))
    text.append("")

    text += heading("2. By unit")
    text.append("Registers, gates and SRAMs are placed by their instance name. Flattened logic goes to "
                "the unit whose registers its output cone reaches, or else its input cone. Clock "
                "buffers behind a gate go to the gate's unit, and the rest of each clock tree has a "
                "row of its own. A unit with no register, gate or SRAM of its own has no row, and its "
                "logic is counted with the units it feeds.")
    text.append("")
    rows = []
    grand = sum(sum(values) for values in unit_rows.values())
    for unit, values in unit_rows.items():
        rows.append([literal(unit) if unit in units else unit] + [mw(value) for value in values]
                    + [mw(sum(values)), share(sum(values) / grand)])
    rows.append(["total"] + [mw(sum(values[index] for values in unit_rows.values()))
                             for index in range(4)] + [mw(grand), ""])
    text.append(table(["Unit", "Registers", "Logic", "Clock", "SRAM", "Total", "Share"], rows))

    text += heading("3. By register group")
    text.append("A group is one RTL register, with the bit indices and the synthesis suffix taken "
                "off its name. For an ungated group, the keep share is the part of the clock edges "
                "at which a bit keeps its value (one less the output toggle rate over the clock "
                "rate), averaged over the bits.")
    text.append("")
    ranked = sorted(groups.items(), key=lambda item: -item[1]["power"])
    rows = [[literal(group), values["bits"], mw(values["power"]), gate_label(values["gates"]),
             share(keep_share(values), 2) if None in values["gates"] else ""]
            for group, values in ranked[:40]]
    rows.append(["total, %d groups" % len(groups), len(registers),
                 mw(sum(values["power"] for values in groups.values())), "", ""])
    text.append(table(["Group", "Bits", "Power", "Clock gate", "Keep share"], rows, "lrrlr"))

    text += heading("4. By cell kind")
    text.append("Cells are sorted by kind as listed below. Buffers and inverters that the layout "
                "inserted outside the clock network are told apart by their names: hold repair names "
                "them hold, port buffering input or output, and every other repair step has names of "
                "its own. Inverters and buffers that synthesis placed count as other logic. The scan "
                "multiplexer is inside the SDFH registers, so it has no cells of its own.")
    text.append("")
    rows = [[kind, count, mw(value)] for kind, (count, value) in kinds.items()]
    rows.append(["total", sum(count for count, _ in kinds.values()),
                 mw(sum(value for _, value in kinds.values()))])
    text.append(table(["Kind", "Cells", "Power"], rows))

    text += heading("5. Clock gates")
    text.append("The enable duty is the share of time the ENA pin is high. The pass rate is the GCLK "
                "toggle rate over the CLK toggle rate. The gate's power includes the buffers behind it.")
    text.append("")
    text.append(table(["Gate", "Clock", "Enable duty", "Pass rate", "Registers", "Their power",
                       "Gate and tree"], gate_rows, "llrrrrr"))

    text += heading("6. Ungated register groups")
    text.append("These are the register groups with the most power that no clock gate serves.")
    text.append("")
    ungated = [(group, values) for group, values in ranked if values["gates"] == {None}]
    rows = [[literal(group), "/".join(sorted(values["domains"])), values["bits"], mw(values["power"]),
             share(keep_share(values), 2)] for group, values in ungated[:15]]
    rows.append(["total, %d groups" % len(ungated), "",
                 sum(values["bits"] for _, values in ungated),
                 mw(sum(values["power"] for _, values in ungated)), ""])
    text.append(table(["Group", "Clock", "Bits", "Power", "Keep share"], rows, "llrrr"))
    gated_bits = [instance for instance in registers if gate_of[instance]]
    text.append("Behind the gates sit %d register bits drawing %.3f mW, and %d bits drawing %.3f mW "
                "have no gate." % (len(gated_bits), sum(power[instance][3] for instance in gated_bits),
                                   len(registers) - len(gated_bits),
                                   sum(values["power"] for _, values in ungated)))
    text.append("")

    text += heading("7. Clock network")
    text.append("The clock network power is split into the root tree of each clock, the trees behind "
                "the gates, the gates and the clock cells of the RTL, with the sinks that each tree "
                "drives.")
    text.append("")
    clock_total = totals["clock"][3]
    rows = []
    for key, (value, loads) in clock_split.items():
        sink_counts = collections.Counter(sink_kind(load) for load in loads)
        rows.append([key, mw(value), share(value / clock_total)]
                    + ([sink_counts[index] for index in range(4)] if key.endswith(" tree") else ["", "", "", ""]))
    rows.append(["total", mw(clock_total), "", "", "", "", ""])
    text.append(table(["Part", "Power", "Share", "Registers", "Gates", "SRAMs", "Other"], rows))
    text.append("Divided by the number of sinks below each of their buffers, the root trees spend "
                "%.3f mW toward ungated registers, %.3f mW toward clock gates, %.3f mW toward SRAMs "
                "and %.3f mW toward other cells." % tuple(toward))
    text.append("")

    os.makedirs(os.path.dirname(os.path.abspath(rst_path)), exist_ok=True)
    with open(rst_path, "w") as handle:
        handle.write("\n".join(text))

    print("power_breakdown: %s registers %.3f, logic %.3f, clock %.3f, sum %.3f mW"
          % (run, totals["register"][3], totals["logic"][3], totals["clock"][3], seq_clock_logic))
    if mismatches:
        fail("sums differ from report.json by more than %.1f %%: %s (tables left in %s)"
             % (100 * TOLERANCE, "; ".join(mismatches), rst_path))


if __name__ == "__main__":
    main()
