#!/usr/bin/env python3
import argparse
import fnmatch
import json
import math
import os
import re
import sys

UNITS = ["u_ingress", "u_broadcast"] + ["g_lane[%d]" % lane for lane in range(6)] + [
    "u_peak_queue", "u_hit_store", "u_fitter", "u_link_out"]
FITTER_PARTS = ["u_pass", "u_reader", "u_multiplier", "u_divider"]

# cells that sign-off and the flow name as clock tree cells
CLOCK_NAMES = ["clkbuf_*", "clkload*", "*_clock_*buffer*", "clock_repeater_*", "eco_clock_*", "gate_root_buffer_*"]
CLOCK_CELLS = ["sg13g2_slgcp_*"]
MACRO_CELLS = "RM_IHPSG13_*"

# the rest, by name, in the order in which the first match wins
REST_NAMES = [
    ("resets", ["u_core_reset.*", "u_link_reset.*"]),
    ("spare cells", ["spare_*"]),
    ("ties", ["tie_*"]),
    ("port buffers", ["input*", "output*", "scan_out_buffer_*"]),
    ("scan enable tree", ["scan_enable_buffer_*"]),
    ("fill and taps", ["FILLER_*", "TAP_*", "PHY_*", "DECAP_*"]),
]

QUIET_TOGGLE = 0.02
TOLERANCE_MW = 0.01


class Failure(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure("%s: not a number: %r" % (where, text))
    if not math.isfinite(value):
        raise Failure("%s: not finite: %r" % (where, text))
    return value


# instance table
def read_instances(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = []
    with open(path) as handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != header:
            raise Failure("%s:1: header %s, expected %s" % (path, first, header))
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            where = "%s:%d" % (path, line_number)
            if len(fields) != 6 or not line.endswith("\n"):
                raise Failure("%s: %d fields, or no line end: %r" % (where, len(fields), line[:120]))
            internal, switching, leakage, total = (number(field, where) for field in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise Failure("%s: parts do not add up to the total" % where)
            rows.append((fields[0], fields[1], internal, switching, leakage))
    if not rows:
        raise Failure("%s: no instances" % path)
    return rows


# activity script: one line per pin until the loop that applies them
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    applied = False
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("foreach "):
                applied = True
            if applied:
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise Failure("%s:%d: not an activity line: %r" % (path, line_number, line[:120]))
            where = "%s:%d" % (path, line_number)
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = (number(match.group(2), where), number(match.group(3), where))
    if not applied or not activity:
        raise Failure("%s: no activity, or the loop that applies it is missing" % path)
    return activity


# Liberty: pin directions, clock pins, functions, registers and clock gates
LIBERTY_TOKEN = re.compile(
    r'(?P<group>\w+)\s*\((?P<group_name>[^)]*)\)\s*\{'
    r'|(?P<complex>\w+)\s*\((?P<complex_value>[^)]*)\)\s*;'
    r'|(?P<attribute>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)\s*;'
    r'|(?P<close>\})')


def read_liberty(path, cells):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    stack = []
    cell = None
    pin = None
    power = None
    edge = None
    found = 0
    energy_unit = None
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group("group"):
            kind = match.group("group")
            name = match.group("group_name").strip().strip('"')
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                cell = cells.setdefault(name, {"pins": {}, "clock_pins": set(), "functions": {}, "internal": {},
                                               "sequential": False, "clock_gate": False, "library": path,
                                               "energy_unit": energy_unit})
                found += 1
            elif kind in ("pin", "bus") and cell is not None and stack[-2] in ("cell", "bus"):
                pin = name.split("[")[0]
                cell["pins"].setdefault(pin, None)
            elif kind == "internal_power" and pin is not None:
                power = {"when": None, "rise_power": None, "fall_power": None}
            elif kind in ("rise_power", "fall_power") and power is not None:
                edge = kind
            elif kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable") and cell is not None:
                cell["sequential"] = True
        elif match.group("close"):
            if not stack:
                raise Failure("%s: unbalanced braces" % path)
            kind = stack.pop()
            if kind == "cell":
                cell = None
            elif kind in ("pin", "bus") and stack and stack[-1] == "cell":
                pin = None
            elif kind == "internal_power" and power is not None:
                cell["internal"].setdefault(pin, []).append(power)
                power = None
            elif kind in ("rise_power", "fall_power"):
                edge = None
        elif match.group("complex"):
            key = match.group("complex")
            if key == "capacitive_load_unit" and cell is None:
                energy_unit = match.group("complex_value").replace(" ", "")
            elif key == "values" and power is not None and edge is not None:
                values = match.group("complex_value").strip().strip('"').split(",")
                power[edge] = float(values[0]) if len(values) == 1 else None
        elif match.group("attribute") and cell is not None:
            key = match.group("attribute")
            value = match.group("value").strip().strip('"')
            if key == "clock_gating_integrated_cell":
                cell["clock_gate"] = True
            elif key == "when" and power is not None and edge is None:
                power["when"] = value
            elif pin is not None and stack[-1] in ("pin", "bus"):
                if key == "direction":
                    cell["pins"][pin] = value
                elif key == "clock" and value == "true":
                    cell["clock_pins"].add(pin)
                elif key == "function":
                    cell["functions"][pin] = value.replace(" ", "")
    if stack or not found:
        raise Failure("%s: unbalanced braces or no cell" % path)


def libraries(power_folder):
    # the Liberty files that sign-off's power script read
    script = os.path.join(power_folder, "power.tcl")
    with open(script) as handle:
        text = handle.read()
    match = re.search(r"set ::so::libs \[list (.*?)\]\n", text)
    if not match:
        raise Failure("%s: no Liberty list" % script)
    paths = []
    for path in re.findall(r'"([^"]+)"', match.group(1)):
        if not os.path.exists(path):
            local = os.path.join(power_folder, os.path.basename(path))
            if not os.path.exists(local):
                raise Failure("%s: %s is missing" % (script, path))
            path = local
        paths.append(path)
    return paths


# netlist: each instance's cell and the net on each pin bit
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, cells):
    with open(path) as handle:
        text = handle.read()
    body = text.split("endmodule")[0]
    instances = {}
    ports = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module ", "wire ")):
            continue
        if statement.startswith(("input ", "output ")):
            direction, rest = statement.split(None, 1)
            bus = re.match(r"\[(\d+):(\d+)\]\s*(\S+)$", rest)
            if bus:
                high, low, name = int(bus.group(1)), int(bus.group(2)), plain(bus.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[plain(rest)] = direction
            continue
        if statement.startswith("assign "):
            raise Failure("%s: assign statements are not read: %r" % (path, statement[:120]))
        match = INSTANCE.match(statement)
        if not match:
            raise Failure("%s: not an instance: %r" % (path, statement[:120]))
        cell_name, name, connections = match.group(1), plain(match.group(2)), match.group(3)
        if cell_name not in cells:
            raise Failure("%s: instance %s of %s, a cell that no Liberty file defines" % (path, name, cell_name))
        pins = []
        for pin, net in CONNECTION.findall(connections):
            if net.startswith("{"):
                bits = [plain(part) for part in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins.append(("%s[%d]" % (pin, len(bits) - 1 - index), pin, bit))
            elif net:
                pins.append((pin, pin, plain(net)))
        instances[name] = (cell_name, pins)
    return instances, ports


def is_buffer(cell):
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    if len(outputs) != 1 or len(inputs) != 1:
        return False
    return cell["functions"].get(outputs[0], "").lstrip("!") in (inputs[0], "(%s)" % inputs[0])


class Design:
    def __init__(self, folder):
        self.folder = folder
        power = os.path.join(folder, "power")
        self.rows = read_instances(os.path.join(power, "instances.tsv"))
        self.activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
        self.cells = {}
        for path in libraries(power):
            read_liberty(path, self.cells)
        self.macro_cells = {name for name in self.cells if fnmatch.fnmatchcase(name, MACRO_CELLS)}
        self.instances, self.ports = read_netlist(os.path.join(folder, "layout", "final.v"), self.cells)
        self.clock_roots = self.read_clocks(os.path.join(power, "mode.sdc"))
        with open(os.path.join(folder, "report.json")) as handle:
            self.figures = json.load(handle)["figures"]
        if "power_mw" not in self.figures:
            raise Failure("%s: no power_mw figure" % os.path.join(folder, "report.json"))

        # the netlist leaves out fill and other cells without signal pins, which draw nothing
        table = {name for name, *rest in self.rows}
        missing = set(self.instances) - table
        if missing:
            raise Failure("%d netlist instances are not in the instance table, such as %s" % (
                len(missing), sorted(missing)[:3]))
        self.physical = set()
        for name, cell_name, internal, switching, leakage in self.rows:
            if name not in self.instances:
                if internal or switching or leakage:
                    raise Failure("%s draws power but is not in the netlist" % name)
                self.physical.add(name)

        self.drivers = {}
        self.loads = {}
        for name, (cell_name, pins) in self.instances.items():
            cell = self.cells[cell_name]
            for bit, pin, net in pins:
                direction = cell["pins"].get(pin)
                if direction == "output":
                    if net in self.drivers:
                        raise Failure("net %s has two drivers" % net)
                    self.drivers[net] = (name, bit)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, bit, pin))
                elif direction not in ("internal",):
                    raise Failure("%s pin %s has direction %s" % (cell_name, pin, direction))

    @staticmethod
    def read_clocks(path):
        roots = {}
        with open(path) as handle:
            for line in handle:
                match = re.match(r"create_clock -name (\S+) .*\[get_ports \{?([^}\]]+)\}?\]", line)
                if match:
                    roots[match.group(2).strip()] = match.group(1)
        if not roots:
            raise Failure("%s: no clock on a port" % path)
        return roots

    def is_register(self, name):
        if name not in self.instances:
            return False
        cell = self.cells[self.instances[name][0]]
        return cell["sequential"] and not cell["clock_gate"]

    def trace_clocks(self):
        # every net reached from a clock port through buffers, inverters and clock gates
        self.clock_cells = {}
        self.clock_nets = {}
        self.sinks = {}
        self.stray = []
        pending = []
        for port, clock in self.clock_roots.items():
            self.clock_nets[port] = clock
            pending.append(port)
        while pending:
            net = pending.pop()
            clock = self.clock_nets[net]
            for name, bit, pin in self.loads.get(net, []):
                cell_name, pins = self.instances[name]
                cell = self.cells[cell_name]
                if pin in cell["clock_pins"] and not cell["clock_gate"]:
                    self.sinks[name] = clock
                    continue
                # an antenna diode is a load of the net and drives nothing
                if fnmatch.fnmatchcase(cell_name, "sg13g2_antenna*"):
                    continue
                if (cell["clock_gate"] and pin in cell["clock_pins"]) or is_buffer(cell):
                    self.clock_cells[name] = clock
                    for out_bit, out_pin, out_net in pins:
                        if cell["pins"].get(out_pin) == "output" and out_net not in self.clock_nets:
                            self.clock_nets[out_net] = clock
                            pending.append(out_net)
                    continue
                self.stray.append("%s.%s (%s) on clock net %s" % (name, bit, cell_name, net))

        # no other cell drives a clock net, and the names agree with the structure
        problems = list(self.stray)
        for net in self.clock_nets:
            driver = self.drivers.get(net)
            if driver and driver[0] not in self.clock_cells:
                problems.append("%s drives clock net %s but is no clock tree cell" % (driver[0], net))
        for name, cell_name, *rest in self.rows:
            if name in self.physical:
                continue
            named = any(fnmatch.fnmatchcase(name, pattern) for pattern in CLOCK_NAMES) or any(
                fnmatch.fnmatchcase(cell_name, pattern) for pattern in CLOCK_CELLS)
            if named != (name in self.clock_cells):
                problems.append("%s (%s) is %s by name but %s by structure" % (
                    name, cell_name, "clock" if named else "not clock", "clock" if not named else "not clock"))

        # by activity: an output that switches faster than any data signal can is a clock
        slowest = min(self.activity[port][0] for port in self.clock_roots)
        for name, (cell_name, pins) in self.instances.items():
            if name in self.clock_cells:
                continue
            cell = self.cells[cell_name]
            for bit, pin, net in pins:
                if cell["pins"].get(pin) == "output":
                    density = self.activity.get("%s.%s" % (name, bit), (0.0, 0.0))[0]
                    if density > 0.75 * slowest:
                        problems.append("%s.%s switches at %.3g per second, as a clock does" % (name, bit, density))
        if problems:
            raise Failure("clock network: %d problems, such as:\n  %s" % (len(problems), "\n  ".join(problems[:10])))

    def unit_of_name(self, name):
        head = name.split(".")[0]
        if head == "u_fitter_gate":
            return "u_fitter", "clock gate"
        if head in UNITS:
            part = None
            if head == "u_fitter":
                second = name.split(".")[1] if "." in name else ""
                part = second if second in FITTER_PARTS else "own registers and logic"
            return head, part
        return None, None

    def rest_of_name(self, name):
        for label, patterns in REST_NAMES:
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                return label
        return None

    def clock_units(self):
        # a clock tree cell belongs to the unit of every register and macro below it, if that is one unit
        below = {}

        def units_below(name):
            if name in below:
                return below[name]
            found = set()
            below[name] = found
            cell_name, pins = self.instances[name]
            for bit, pin, net in pins:
                if self.cells[cell_name]["pins"].get(pin) != "output":
                    continue
                for load, load_bit, load_pin in self.loads.get(net, []):
                    if load in self.clock_cells:
                        found |= units_below(load)
                    elif load in self.sinks:
                        unit, part = self.unit_of_name(load)
                        found.add((unit, part) if unit else (self.rest_of_name(load) or "top level", None))
            return found

        assigned = {}
        for name in self.clock_cells:
            unit, part = self.unit_of_name(name)
            if unit:
                assigned[name] = (unit, part)
                continue
            units = units_below(name)
            whole = {unit for unit, part in units}
            if len(whole) == 1 and next(iter(whole)) in UNITS:
                parts = {part for unit, part in units}
                assigned[name] = (next(iter(whole)), parts.pop() if len(parts) == 1 else "shared clock tree")
            else:
                assigned[name] = ("clock tree, shared", None)
        return assigned

    def logic_units(self, known):
        # unnamed logic and repair buffers belong to the unit that reads their output, if that is one unit
        result = {}

        def units_read(name):
            if name in result:
                return result[name]
            result[name] = set()
            found = set()
            cell_name, pins = self.instances[name]
            for bit, pin, net in pins:
                if self.cells[cell_name]["pins"].get(pin) != "output":
                    continue
                if net in self.ports:
                    found.add("port buffers")
                for load, load_bit, load_pin in self.loads.get(net, []):
                    if load in known:
                        found.add(known[load])
                    else:
                        found |= units_read(load)
            result[name] = found
            return found

        return units_read

    def analyse(self):
        self.trace_clocks()
        clock_assigned = self.clock_units()

        unit_of = {}
        for name, cell_name, *rest in self.rows:
            if name in self.physical:
                unit_of[name] = ("fill and taps", None)
                continue
            if name in clock_assigned:
                unit_of[name] = clock_assigned[name]
                continue
            unit, part = self.unit_of_name(name)
            if unit:
                unit_of[name] = (unit, part)
            elif self.rest_of_name(name):
                unit_of[name] = (self.rest_of_name(name), None)
        known = {name: unit for name, (unit, part) in unit_of.items()}
        units_read = self.logic_units(known)
        self.logic_assigned = set()
        for name, cell_name, *rest in self.rows:
            if name in unit_of:
                continue
            found = units_read(name)
            self.logic_assigned.add(name)
            if len(found) == 1 and next(iter(found)) in UNITS:
                unit_of[name] = (next(iter(found)), "unnamed logic" if next(iter(found)) == "u_fitter" else None)
            elif not found:
                unit_of[name] = ("logic without loads", None)
            else:
                unit_of[name] = ("logic between units", None)
        self.unit_of = unit_of

    def group_of(self, name, cell_name):
        if cell_name in self.macro_cells:
            return "SRAM macros"
        if name in self.clock_cells:
            return "clock network"
        if self.cells[cell_name]["sequential"]:
            return "registers"
        return "combinational logic"


WHEN_TOKEN = re.compile(r"\s*(?:(\w+)|([!&|()]))")


def when_probability(expression, chance):
    # probability that a when condition holds, where chance maps each name to a
    # list of (value, weight) and names that share a signal share their entry
    names = sorted(set(re.findall(r"\w+", expression)))
    python = expression.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    for token in WHEN_TOKEN.findall(expression):
        if not any(token):
            raise Failure("when condition %r is not read" % expression)
    signals = sorted({chance[name][0] for name in names})
    total = 0.0
    for mask in range(1 << len(signals)):
        value = {signal: bool(mask >> index & 1) for index, signal in enumerate(signals)}
        weight = 1.0
        for signal in signals:
            duty = next(chance[name][1] for name in names if chance[name][0] == signal)
            weight *= duty if value[signal] else 1.0 - duty
        if weight and eval(python, {}, {name: value[chance[name][0]] for name in names}):
            total += weight
    return total


def macro_internal(design, name):
    # input pin internal power of a macro as the timer weighs it, with every pin of a
    # when condition taken alone, and with pins on one net taken as one signal
    cell_name, pins = design.instances[name]
    cell = design.cells[cell_name]
    if cell["energy_unit"] != "1,pf":
        raise Failure("%s: energy unit %s is not read" % (cell_name, cell["energy_unit"]))
    net_of = {bit: net for bit, pin, net in pins}
    duty_of = {}
    for bit in net_of:
        key = "%s.%s" % (name, bit)
        if key not in design.activity:
            raise Failure("%s has no activity" % key)
        duty_of[bit] = design.activity[key][1]
    alone = 0.0
    joined = 0.0
    for bit, pin, net in pins:
        groups = cell["internal"].get(pin, [])
        if cell["pins"].get(pin) != "input" or not groups:
            continue
        density = design.activity["%s.%s" % (name, bit)][0]
        for group in groups:
            if group["rise_power"] is None or group["fall_power"] is None:
                raise Failure("%s pin %s: internal power is not a scalar" % (cell_name, pin))
            energy = (group["rise_power"] + group["fall_power"]) / 2 * 1e-12
            if group["when"] is None:
                alone += energy * density
                joined += energy * density
                continue
            names = set(re.findall(r"\w+", group["when"]))
            bus = bit[len(pin):]
            members = {member: member + bus if member + bus in net_of else member for member in names}
            for member, key in members.items():
                if key not in net_of:
                    raise Failure("%s: when condition names %s, which is not connected" % (name, member))
            apart = {member: (member, duty_of[key]) for member, key in members.items()}
            shared = {member: (net_of[key], duty_of[key]) for member, key in members.items()}
            alone += energy * density * when_probability(group["when"], apart)
            joined += energy * density * when_probability(group["when"], shared)
    return alone, joined


def milliwatts(value):
    return "%.3f" % (value * 1e3)


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = [title]
    for index, row in enumerate([header] + rows):
        cells = [str(value).ljust(widths[column]) if column == 0 else str(value).rjust(widths[column])
                 for column, value in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines) + "\n"


def write_tsv(path, header, rows):
    with open(path, "w") as handle:
        for row in [header] + rows:
            handle.write("\t".join(str(value) for value in row) + "\n")


def sums(rows):
    return [sum(row[column] for row in rows) for column in range(3)]


def main():
    parser = argparse.ArgumentParser(description="power of a sign-off run by group and by unit")
    parser.add_argument("signoff", help="sign-off output folder (report.json, power/, activity/, layout/)")
    parser.add_argument("--out", help="folder for the tables")
    args = parser.parse_args()

    try:
        design = Design(args.signoff)
        design.analyse()
    except (Failure, OSError, KeyError, IndexError) as error:
        print("power_breakdown: FAIL: %s" % error, file=sys.stderr)
        return 1

    total_w = sum(internal + switching + leakage for name, cell, internal, switching, leakage in design.rows)
    signoff_mw = design.figures["power_mw"]
    output = []

    # by group
    groups = {}
    for name, cell_name, internal, switching, leakage in design.rows:
        groups.setdefault(design.group_of(name, cell_name), []).append((internal, switching, leakage))
    figure_of = {"clock network": "clock_power_mw", "registers": "sequential_power_mw",
                 "combinational logic": "combinational_power_mw", "SRAM macros": "macro_power_mw"}
    header = ["group", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "signoff_mw"]
    group_rows = []
    for group in ["clock network", "registers", "combinational logic", "SRAM macros"]:
        parts = sums(groups.get(group, []))
        signoff = design.figures.get(figure_of[group])
        group_rows.append([group, len(groups.get(group, []))] + [milliwatts(value) for value in parts] + [
            milliwatts(sum(parts)), "%.3f" % signoff if signoff is not None else "-"])
    parts = sums([row[2:] for row in design.rows])
    group_rows.append(["total", len(design.rows)] + [milliwatts(value) for value in parts] + [
        milliwatts(sum(parts)), "%.3f" % signoff_mw])
    output.append(table("Power by group (mW)", header, group_rows))

    # by unit
    units = {}
    for name, cell_name, internal, switching, leakage in design.rows:
        unit, part = design.unit_of[name]
        units.setdefault(unit, []).append((name, part, internal, switching, leakage))
    order = UNITS + ["resets", "spare cells", "ties", "port buffers", "scan enable tree", "clock tree, shared",
                     "logic between units", "logic without loads", "fill and taps"]
    unknown = set(units) - set(order)
    if unknown:
        print("power_breakdown: FAIL: no place in the unit table for %s" % sorted(unknown), file=sys.stderr)
        return 1
    header = ["unit", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "clock_tree_mw",
              "unnamed_logic_mw"]
    unit_rows = []
    for unit in order:
        members = units.get(unit, [])
        if not members:
            continue
        parts = sums([member[2:] for member in members])
        clock = sum(sum(member[2:]) for member in members if member[0] in design.clock_cells)
        logic = sum(sum(member[2:]) for member in members if member[0] in design.logic_assigned)
        unit_rows.append([unit, len(members)] + [milliwatts(value) for value in parts] + [
            milliwatts(sum(parts)), milliwatts(clock), milliwatts(logic)])
        if unit == "u_fitter":
            split = {}
            for member in members:
                split.setdefault(member[1], []).append(member[2:])
            for part in FITTER_PARTS + ["own registers and logic", "unnamed logic", "clock gate", "shared clock tree"]:
                if part in split:
                    values = sums(split[part])
                    unit_rows.append(["  " + part, len(split[part])] + [milliwatts(value) for value in values] + [
                        milliwatts(sum(values)), "", ""])
    unit_total = sum(sum(sums([member[2:] for member in members])) for members in units.values())
    unit_rows.append(["total", len(design.rows), "", "", "", milliwatts(unit_total), "", ""])
    output.append(table("Power by unit (mW); clock tree and unnamed logic are assigned by the registers "
                        "they clock and the cells that read them", header, unit_rows))

    # registers clocked in every cycle whose output seldom changes
    quiet = {}
    for name, cell_name, internal, switching, leakage in design.rows:
        if not design.is_register(name) or name not in design.sinks:
            continue
        cell = design.cells[cell_name]
        clock_pin = sorted(cell["clock_pins"])[0]
        root = [port for port, clock in design.clock_roots.items() if clock == design.sinks[name]][0]
        root_density = design.activity[root][0]
        clock_density = design.activity.get("%s.%s" % (name, clock_pin), (0.0, 0.0))[0]
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        output_density = max(design.activity.get("%s.%s" % (name, pin), (0.0, 0.0))[0] for pin in outputs)
        if clock_density >= 0.99 * root_density and output_density < QUIET_TOGGLE * root_density / 2:
            unit = design.unit_of[name][0]
            quiet.setdefault(unit, []).append((internal, switching, leakage))
    header = ["unit", "registers", "internal_mw", "total_mw"]
    quiet_rows = []
    for unit in order:
        if unit in quiet:
            parts = sums(quiet[unit])
            quiet_rows.append([unit, len(quiet[unit]), milliwatts(parts[0]), milliwatts(sum(parts))])
    parts = sums([value for values in quiet.values() for value in values])
    quiet_rows.append(["total", sum(len(values) for values in quiet.values()), milliwatts(parts[0]),
                       milliwatts(sum(parts))])
    output.append(table("Registers whose clock pin toggles in every cycle and whose output in under %d%% "
                        "of cycles" % (QUIET_TOGGLE * 100), header, quiet_rows))

    # macros and the enables that weigh their internal power
    header = ["macro", "internal_mw", "switching_mw", "total_mw", "input_internal_mw", "one_net_one_signal_mw",
              "enable duties"]
    macro_rows = []
    macro_sums = [0.0, 0.0, 0.0]
    for name, cell_name, internal, switching, leakage in design.rows:
        if cell_name not in design.macro_cells:
            continue
        try:
            alone, joined = macro_internal(design, name)
        except Failure as error:
            print("power_breakdown: FAIL: %s" % error, file=sys.stderr)
            return 1
        macro_sums = [macro_sums[0] + internal, macro_sums[1] + alone, macro_sums[2] + joined]
        duties = []
        for pin in ("A_MEN", "A_WEN", "A_REN", "B_MEN", "B_WEN", "B_REN"):
            key = "%s.%s" % (name, pin)
            if key in design.activity:
                duties.append("%s %.3f" % (pin, design.activity[key][1]))
        macro_rows.append([name, milliwatts(internal), milliwatts(switching), milliwatts(internal + switching + leakage),
                           milliwatts(alone), milliwatts(joined), ", ".join(duties)])
    macro_rows.append(["total", milliwatts(macro_sums[0]), "", "", milliwatts(macro_sums[1]),
                       milliwatts(macro_sums[2]), ""])
    output.append(table("SRAM macros: internal power of the input pins recomputed from the Liberty views, with "
                        "the pins of a when condition taken apart as the timer does, and with pins on one net "
                        "taken as one signal", header, macro_rows))

    text = "\n".join(output)
    print(text)
    if args.out:
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "breakdown.txt"), "w") as handle:
            handle.write(text)
        write_tsv(os.path.join(args.out, "groups.tsv"), ["group", "cells", "internal_mw", "switching_mw",
                  "leakage_mw", "total_mw", "signoff_mw"], group_rows)
        write_tsv(os.path.join(args.out, "units.tsv"), ["unit", "cells", "internal_mw", "switching_mw",
                  "leakage_mw", "total_mw", "clock_tree_mw", "unnamed_logic_mw"], unit_rows)
        write_tsv(os.path.join(args.out, "quiet_registers.tsv"), ["unit", "registers", "internal_mw", "total_mw"],
                  quiet_rows)
        write_tsv(os.path.join(args.out, "macros.tsv"), ["macro", "internal_mw", "switching_mw", "total_mw",
                  "input_internal_mw", "one_net_one_signal_mw", "enable_duties"], macro_rows)

    # the tables hold every instance once, so both totals must equal sign-off's
    for label, value in (("instances", total_w * 1e3), ("units", unit_total * 1e3)):
        if abs(value - signoff_mw) > TOLERANCE_MW:
            print("power_breakdown: FAIL: %s add up to %.4f mW, sign-off gives %.4f mW" % (label, value, signoff_mw),
                  file=sys.stderr)
            return 1
    print("power_breakdown: PASS: %.3f mW, sign-off gives %.3f mW" % (total_w * 1e3, signoff_mw))
    return 0


if __name__ == "__main__":
    sys.exit(main())
