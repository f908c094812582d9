#!/usr/bin/env python3
"""Power breakdown of a signed-off level from sign-off's per-instance power table."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

TOLERANCE = 0.001
IDLE = 0.01
CLOCK_PORTS = ("core_clk", "phy_clk", "apb_clk")
CLASS_FIGURES = (
    "power_mw",
    "internal_power_mw",
    "switching_power_mw",
    "leakage_power_mw",
    "clock_power_mw",
    "sequential_power_mw",
    "combinational_power_mw",
    "macro_power_mw",
    "pad_power_mw",
)
RUN_FIGURES = ("workload_ns", "workload_energy_nj")

ROLES = (
    ("clock_buffer_free", "clock buffers, free-running"),
    ("clock_buffer_gated", "clock buffers, behind a gate"),
    ("clock_gate", "clock gates"),
    ("flop_free", "flops on free-running clocks"),
    ("flop_gated", "flops on gated clocks"),
    ("sram", "SRAMs"),
    ("hold", "hold cells"),
    ("port_buffer", "port buffers"),
    ("repair_buffer", "repair buffers"),
    ("spare_flop_free", "spare flops, free-running"),
    ("spare_flop_gated", "spare flops, gated"),
    ("spare", "other spare cells"),
    ("tie", "tie cells"),
    ("physical", "fill and antenna cells"),
    ("logic", "other logic"),
)
ROLE_TITLES = dict(ROLES)


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Liberty

LIBERTY_GROUP = re.compile(r'^\s*(cell|pin|bus)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
LIBERTY_DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?\s*;')


def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
    stack = []
    cell = None
    for line in text.splitlines():
        group = LIBERTY_GROUP.match(line)
        if group:
            kind, name = group.groups()
            if kind == "cell":
                cell = name
                cells.setdefault(cell, {})
            stack.append((kind, name.split("[")[0]))
        else:
            direction = LIBERTY_DIRECTION.match(line)
            if direction and cell and stack and stack[-1][0] in ("pin", "bus"):
                cells[cell].setdefault(stack[-1][1], direction.group(1))
            for _ in range(line.count("{")):
                stack.append(("other", ""))
        for _ in range(line.count("}")):
            if not stack:
                fail(f"{path}: unbalanced braces")
            kind, _name = stack.pop()
            if kind == "cell":
                cell = None
    if stack:
        fail(f"{path}: unbalanced braces")


def default_liberty(cell_names):
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    paths = [os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")]
    for name in sorted(cell_names):
        if name.startswith("RM_IHPSG13_"):
            paths.append(os.path.join(kit, "sg13g2_sram", "lib", f"{name}_typ_1p20V_25C.lib"))
    return paths


# Verilog netlist

VERILOG_TOKEN = re.compile(
    r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|([()\[\]{},;.:=]))"
)


def tokenize(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    tokens = []
    for number, line in enumerate(text.splitlines(), start=1):
        line = re.sub(r"(?:^|(?<=\s))//.*", "", line)
        position = 0
        while position < len(line):
            match = VERILOG_TOKEN.match(line, position)
            if not match:
                if line[position:].strip() == "":
                    break
                fail(f"{path}:{number}: cannot parse: {line.strip()[:80]}")
            escaped, word, value, punct = match.groups()
            if escaped is not None:
                tokens.append(("name", escaped[1:], number))
            elif word is not None:
                tokens.append(("name", word, number))
            elif value is not None:
                tokens.append(("number", value, number))
            else:
                tokens.append(("punct", punct, number))
            position = match.end()
    return tokens


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = set()
        self.instances = {}
        self.tokens = tokenize(path)
        self.index = 0
        self.parse()

    def peek(self):
        if self.index >= len(self.tokens):
            fail(f"{self.path}: unexpected end of file")
        return self.tokens[self.index]

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            fail(f"{self.path}:{token[2]}: expected '{value}', found '{token[1]}'")
        self.index += 1
        return token

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def parse(self):
        self.take("module")
        self.take()
        self.skip_statement()
        while True:
            kind, word, line = self.peek()
            if kind != "name":
                fail(f"{self.path}:{line}: cannot parse statement starting with '{word}'")
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                fail(f"{self.path}:{line}: assign statements are not handled")
            else:
                self.instance()
        if self.index != len(self.tokens):
            fail(f"{self.path}:{self.peek()[2]}: text after endmodule")

    def declaration(self):
        kind = self.take()[1]
        if self.peek()[1] == "[":
            while self.take()[1] != "]":
                pass
        while True:
            token = self.take()
            if token[0] != "name":
                fail(f"{self.path}:{token[2]}: bad name '{token[1]}' in {kind} declaration")
            if kind == "input":
                self.inputs.add(token[1])
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                fail(f"{self.path}:{token[2]}: cannot parse {kind} declaration")

    def expression(self):
        token = self.peek()
        if token[1] == ")":
            return []
        if token[1] == "{":
            self.take()
            nets = []
            while True:
                nets += self.expression()
                separator = self.take()[1]
                if separator == "}":
                    return nets
                if separator != ",":
                    fail(f"{self.path}:{token[2]}: cannot parse concatenation")
        self.take()
        if token[0] == "number":
            return []
        if token[0] != "name":
            fail(f"{self.path}:{token[2]}: cannot parse connection '{token[1]}'")
        name = token[1]
        if self.peek()[1] == "[":
            self.take()
            bit = self.take()
            if bit[0] != "number" or self.take()[1] != "]":
                fail(f"{self.path}:{token[2]}: cannot parse bit select of {name}")
            name = f"{name}[{bit[1]}]"
        return [name]

    def instance(self):
        cell = self.take()[1]
        name_token = self.take()
        if name_token[0] != "name":
            fail(f"{self.path}:{name_token[2]}: cannot parse instance of {cell}")
        name = name_token[1]
        if name in self.instances:
            fail(f"{self.path}:{name_token[2]}: instance {name} appears twice")
        pins = {}
        self.take("(")
        if self.peek()[1] != ")":
            while True:
                self.take(".")
                pin = self.take()
                self.take("(")
                pins[pin[1]] = self.expression()
                self.take(")")
                separator = self.take()[1]
                if separator == ")":
                    break
                if separator != ",":
                    fail(f"{self.path}:{pin[2]}: cannot parse pin list of {name}")
        else:
            self.take(")")
        self.take(";")
        self.instances[name] = (cell, pins)


# Clock network

def is_buffer(cell):
    return cell.startswith("sg13g2_buf_") or cell.startswith("sg13g2_inv_")


def is_clock_gate(cell):
    return cell.startswith("sg13g2_slgcp")


def is_clock_pin(pin):
    return pin == "CLK" or pin.endswith("_CLK")


class ClockNetwork:
    """Each clock pin traced back through buffers and inverters to a clock gate or an input port."""

    def __init__(self, netlist, liberty):
        self.netlist = netlist
        self.driver = {}
        missing = set()
        for name, (cell, pins) in netlist.instances.items():
            directions = liberty.get(cell)
            if directions is None:
                missing.add(cell)
                continue
            for pin, nets in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    fail(f"{netlist.path}: pin {pin} of {name} is not in the Liberty of {cell}")
                if direction == "output":
                    for net in nets:
                        self.driver[net] = name
        if missing:
            fail(f"no Liberty for cells {', '.join(sorted(missing))}")
        self.roots = {}
        self.sinks = defaultdict(int)
        self.clock_buffers = set()
        for name, (cell, pins) in netlist.instances.items():
            for pin, nets in pins.items():
                if is_clock_pin(pin) and len(nets) == 1 and not is_buffer(cell):
                    self.trace(nets[0])
                    if self.roots[nets[0]] is not None:
                        leaf = self.driver.get(nets[0])
                        if leaf in self.clock_buffers:
                            self.sinks[leaf] += 1

    def trace(self, net):
        path = []
        root = None
        while net not in self.roots:
            path.append(net)
            if net in self.netlist.inputs:
                root = ("port", net) if net in CLOCK_PORTS else None
                break
            source = self.driver.get(net)
            if source is None:
                break
            cell, pins = self.netlist.instances[source]
            if is_clock_gate(cell):
                root = ("gate", source)
                break
            if not is_buffer(cell) or len(pins.get("A", [])) != 1:
                break
            net = pins["A"][0]
        else:
            root = self.roots[net]
        for step in path:
            self.roots[step] = root
            if root is not None and step in self.driver:
                source = self.driver[step]
                if is_buffer(self.netlist.instances[source][0]):
                    self.clock_buffers.add(source)
        return root

    def port_of(self, root):
        """The clock port behind a root, through any chain of gates."""
        seen = set()
        while root is not None and root[0] == "gate":
            if root[1] in seen:
                fail(f"clock gates form a loop at {root[1]}")
            seen.add(root[1])
            root = self.roots.get(self.netlist.instances[root[1]][1]["CLK"][0])
        return root[1] if root else None

    def clock_of(self, instance, pin="CLK"):
        """(free-running or gated, clock port) of an instance's clock pin."""
        nets = self.netlist.instances[instance][1].get(pin, [])
        if len(nets) != 1:
            return None
        root = self.roots.get(nets[0])
        if root is None:
            return None
        state = "free" if root[0] == "port" else "gated"
        return state, self.port_of(root)

    def buffer_clock(self, instance):
        return self.clock_of(instance, "A")


# Level data

def read_report(level):
    path = os.path.join(level, "report.json")
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    figures = report.get("figures", {})
    missing = [name for name in CLASS_FIGURES + RUN_FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")
    return report.get("name", os.path.basename(level.rstrip("/"))), {name: float(figures[name]) for name in CLASS_FIGURES + RUN_FIGURES}


def read_instances(level):
    path = os.path.join(level, "power", "instances.tsv")
    lines = read_text(path).splitlines()
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        fail(f"{path}:1: header is not '{header}'")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: cannot parse: {line[:80]}")
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: cannot parse: {line[:80]}")
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            fail(f"{path}:{number}: total is not the sum of internal, switching and leakage")
        if fields[0] in rows:
            fail(f"{path}:{number}: instance {fields[0]} appears twice")
        rows[fields[0]] = (fields[1], internal * 1e3, switching * 1e3, leakage * 1e3)
    if not rows:
        fail(f"{path}: no instances")
    return rows


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(level):
    """Transitions a second on every annotated pin, keyed by instance.pin."""
    path = os.path.join(level, "activity", "activity.tcl")
    rates = {}
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        if line.startswith("foreach "):
            break
        match = ACTIVITY_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: cannot parse: {line[:80]}")
        try:
            rates[match.group(1).replace("\\", "")] = float(match.group(2))
        except ValueError:
            fail(f"{path}:{number}: cannot parse: {line[:80]}")
    if not rates:
        fail(f"{path}: no activity")
    return rates


def unit_of(name):
    return name.split(".")[0] if name.startswith("u_") and "." in name else None


def is_flop(cell, pins):
    return "CLK" in pins and not is_clock_gate(cell) and not cell.startswith("RM_")


def role_of(name, cell, pins, clocks):
    if cell.startswith("RM_"):
        return "sram"
    if name.startswith("spare_") and is_flop(cell, pins):
        state = clocks.clock_of(name)
        return "spare_flop_free" if state and state[0] == "free" else "spare_flop_gated"
    if name.startswith("spare_"):
        return "spare"
    if name in clocks.clock_buffers:
        state = clocks.buffer_clock(name)
        return "clock_buffer_free" if state and state[0] == "free" else "clock_buffer_gated"
    if is_clock_gate(cell):
        return "clock_gate"
    if is_flop(cell, pins):
        state = clocks.clock_of(name)
        if state is None:
            fail(f"flop {name} has a clock that leads to neither a clock port nor a clock gate")
        return "flop_free" if state[0] == "free" else "flop_gated"
    if cell.startswith("sg13g2_dlygate"):
        return "hold"
    if cell.startswith("sg13g2_buf_") and re.fullmatch(r"(input|output)\d+", name):
        return "port_buffer"
    if cell.startswith("sg13g2_buf_"):
        return "repair_buffer"
    if cell.startswith("sg13g2_tie"):
        return "tie"
    if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_antenna") or not pins:
        return "physical"
    return "logic"


class Level:
    def __init__(self, level, netlist_path, liberty_paths):
        self.name, self.figures = read_report(level)
        self.source = f"{level.rstrip('/')} and {netlist_path}"
        self.rows = read_instances(level)
        self.activity = read_activity(level)
        netlist = Netlist(netlist_path)
        liberty = {}
        for path in liberty_paths or default_liberty({cell for cell, _pins in netlist.instances.values()}):
            read_liberty(path, liberty)
        self.clocks = ClockNetwork(netlist, liberty)

        only_table = sorted(set(self.rows) - set(netlist.instances))
        only_netlist = sorted(set(netlist.instances) - set(self.rows))
        if only_table or only_netlist:
            examples = ", ".join((only_table + only_netlist)[:3])
            fail(f"{len(only_table)} instances of the power table are not in {netlist_path} and "
                 f"{len(only_netlist)} of its instances are not in the table (for example {examples})")
        for name, (cell, _pins) in netlist.instances.items():
            if self.rows[name][0] != cell:
                fail(f"{name} is {cell} in {netlist_path} but {self.rows[name][0]} in the power table")

        total = sum(sum(row[1:]) for row in self.rows.values())
        self.check_sum("the power table", total)
        self.check_sum("internal, switching and leakage", sum(self.figures[name] for name in CLASS_FIGURES[1:4]))
        self.check_sum("clock, sequential, combinational, macro and pad", sum(self.figures[name] for name in CLASS_FIGURES[4:]))

        self.netlist = netlist
        self.role = {}
        self.clock = {}
        for name, (cell, pins) in netlist.instances.items():
            self.role[name] = role_of(name, cell, pins, self.clocks)
            if is_flop(cell, pins) or name in self.clocks.clock_buffers:
                pin = "A" if name in self.clocks.clock_buffers else "CLK"
                self.clock[name] = self.clocks.clock_of(name, pin)

    def idle(self, name):
        """True when the flop's output changes in fewer than IDLE of its clock cycles."""
        clock_rate = self.activity.get(f"{name}.CLK")
        output_rate = self.activity.get(f"{name}.Q")
        if clock_rate is None or output_rate is None:
            fail(f"no activity on the clock or output of {name}")
        return clock_rate > 0 and 2 * output_rate < IDLE * clock_rate

    def check_sum(self, what, value):
        target = self.figures["power_mw"]
        if abs(value - target) > TOLERANCE * target:
            fail(f"{self.name}: {what} sums to {value:.4f} mW, power_mw is {target:.4f} mW")

    def power(self, name):
        return sum(self.rows[name][1:])

    def group(self, key):
        groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for name, row in self.rows.items():
            label = key(name)
            if label is None:
                continue
            entry = groups[label]
            entry[0] += 1
            for column in range(3):
                entry[column + 1] += row[column + 1]
        return groups

    def by_unit(self):
        return self.group(lambda name: unit_of(name) or ROLE_TITLES[self.role[name]])

    def by_role(self):
        return self.group(lambda name: self.role[name])


# Tables

def table(headings, rows, title=None):
    cells = [headings] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        parts = []
        for column, value in enumerate(row):
            parts.append(value.ljust(widths[column]) if column == 0 else value.rjust(widths[column]))
        return "  ".join(parts).rstrip()

    out = []
    if title:
        out += [title, "~" * len(title), ""]
    out += [rule, line(cells[0]), rule]
    out += [line(row) for row in cells[1:]]
    out += [rule, ""]
    return "\n".join(out)


def mw(value):
    return f"{value:.3f}"


def share(value, total):
    return f"{100 * value / total:.1f}"


def checked_total(level, what, values):
    total = sum(values)
    level.check_sum(what, total)
    return total


def class_table(level):
    figures = level.figures
    rows = [[name, mw(figures[name]), share(figures[name], figures["power_mw"])] for name in CLASS_FIGURES[1:]]
    rows.append(["power_mw", mw(figures["power_mw"]), "100.0"])
    text = table(["figure", "mW", "%"], rows, "Sign-off's class figures")
    run = [["workload_ns", f"{figures['workload_ns']:.1f}"],
           ["workload_energy_nj", f"{figures['workload_energy_nj']:.1f}"]]
    return text + "\n" + table(["run", "value"], run, "Workload run")


def group_rows(groups, order, total):
    rows = []
    for label in order:
        count, internal, switching, leakage = groups[label]
        power = internal + switching + leakage
        rows.append([label, count, mw(internal), mw(switching), mw(leakage), mw(power), share(power, total)])
    return rows


def unit_table(level):
    groups = level.by_unit()
    total = checked_total(level, "the table by unit", [sum(entry[1:]) for entry in groups.values()])
    units = sorted(label for label in groups if label.startswith("u_"))
    others = [title for _role, title in ROLES if title in groups]
    rows = group_rows(groups, units + others, total)
    rows.append(["total", len(level.rows), "", "", "", mw(total), "100.0"])
    return table(["unit or role", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "%"], rows,
                 "Power by unit")


def role_table(level):
    groups = level.by_role()
    total = checked_total(level, "the table by role", [sum(entry[1:]) for entry in groups.values()])
    order = [role for role, _title in ROLES if role in groups]
    rows = group_rows(groups, order, total)
    for row in rows:
        row[0] = ROLE_TITLES[row[0]]
    rows.append(["total", len(level.rows), "", "", "", mw(total), "100.0"])
    return table(["role", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "%"], rows,
                 "Power by cell role")


def has_enable(name):
    return re.search(r"\$_S?DFFE_", name) is not None


def free_flop_table(level):
    groups = defaultdict(lambda: [0, 0.0, 0, 0.0, 0, 0.0])
    rest = 0.0
    for name, role in level.role.items():
        if role not in ("flop_free", "spare_flop_free"):
            rest += level.power(name)
            continue
        owner = "spares" if role == "spare_flop_free" else unit_of(name) or "no unit name"
        entry = groups[(owner, level.clock[name][1])]
        power = level.power(name)
        entry[0] += 1
        entry[1] += power
        if level.idle(name):
            entry[2] += 1
            entry[3] += power
            if has_enable(name):
                entry[4] += 1
                entry[5] += power
    checked_total(level, "the table of free-running flops", [entry[1] for entry in groups.values()] + [rest])

    def columns(entry):
        count, power, idle, idle_power, enabled, enabled_power = entry
        return [count, mw(power), f"{1000 * power / count:.2f}" if count else "", idle, mw(idle_power), enabled,
                mw(enabled_power)]

    rows = []
    for owner, clock in sorted(groups, key=lambda key: (key[0] == "spares", key)):
        rows.append([owner, clock] + columns(groups[(owner, clock)]))
    totals = [sum(entry[column] for entry in groups.values()) for column in range(6)]
    rows.append(["free-running flops", ""] + columns(totals))
    rows.append(["all other cells", "", "", mw(rest), "", "", "", "", ""])
    rows.append(["total", "", "", mw(totals[1] + rest), "", "", "", "", ""])
    return table(["unit", "clock", "flops", "mW", "uW per flop", "idle flops", "idle mW", "idle with enable",
                  "idle with enable mW"], rows, "Flops on free-running clocks")


def gate_table(level):
    groups = defaultdict(lambda: [0, 0, 0.0])
    rest = 0.0
    below = defaultdict(int)
    for name, role in level.role.items():
        if role in ("flop_gated", "spare_flop_gated"):
            root = level.clocks.roots.get(level.netlist.instances[name][1]["CLK"][0])
            if root and root[0] == "gate":
                below[root[1]] += 1
    for name, role in level.role.items():
        if role != "clock_gate":
            rest += level.power(name)
            continue
        state = level.clocks.clock_of(name)
        if state is None:
            fail(f"clock gate {name} has a clock that leads to neither a clock port nor a clock gate")
        entry = groups[(state[1], state[0])]
        entry[0] += 1
        entry[1] += below[name]
        entry[2] += level.power(name)
    checked_total(level, "the table of clock gates", [entry[2] for entry in groups.values()] + [rest])
    rows = []
    for clock, state in sorted(groups):
        count, flops, power = groups[(clock, state)]
        rows.append([clock, "free-running" if state == "free" else "gated", count, flops, mw(power),
                     f"{1000 * power / count:.2f}"])
    gates = sum(entry[2] for entry in groups.values())
    rows.append(["clock gates", "", sum(entry[0] for entry in groups.values()),
                 sum(entry[1] for entry in groups.values()), mw(gates), ""])
    rows.append(["all other cells", "", "", "", mw(rest), ""])
    rows.append(["total", "", "", "", mw(gates + rest), ""])
    return table(["clock", "fed from", "gates", "flops below", "mW", "uW each"], rows, "Clock gates")


def clock_buffer_table(level):
    groups = defaultdict(lambda: [0, 0, 0, 0.0, 0.0, 0.0])
    rest = 0.0
    for name in level.rows:
        if name not in level.clocks.clock_buffers:
            rest += level.power(name)
            continue
        state, port = level.clock[name]
        entry = groups[(port, state, level.rows[name][0])]
        entry[0] += 1
        entry[1] += 1 if level.clocks.sinks[name] else 0
        entry[2] += level.clocks.sinks[name]
        entry[3] += level.rows[name][1]
        entry[4] += level.rows[name][2] + level.rows[name][3]
        entry[5] += level.power(name)
    checked_total(level, "the table of clock buffers", [entry[5] for entry in groups.values()] + [rest])

    def size(cell):
        match = re.search(r"_(\d+)$", cell)
        return int(match.group(1)) if match else 0

    rows = []
    for port, state, cell in sorted(groups, key=lambda key: (key[0], key[1] != "free", -size(key[2]), key[2])):
        count, leaves, sinks, internal, other, power = groups[(port, state, cell)]
        rows.append([port, "free-running" if state == "free" else "gated", cell, count, leaves, sinks,
                     mw(internal), mw(other), mw(power), f"{1000 * internal / count:.2f}",
                     f"{1000 * power / count:.2f}"])
    buffers = sum(entry[0] for entry in groups.values())
    clock_power = sum(entry[5] for entry in groups.values())
    rows.append(["clock buffers", "", "", buffers, "", "", "", "", mw(clock_power), "", ""])
    rows.append(["all other cells", "", "", "", "", "", "", "", mw(rest), "", ""])
    rows.append(["total", "", "", "", "", "", "", "", mw(clock_power + rest), "", ""])
    return table(["clock", "tree", "cell", "buffers", "leaves", "sinks", "internal mW", "switching and leakage mW",
                  "total mW", "internal uW each", "uW each"], rows, "Clock buffers by cell")


def tree_table(level):
    groups = defaultdict(lambda: [0, 0, 0, 0.0, 0.0])
    rest = 0.0
    for name in level.rows:
        if name not in level.clocks.clock_buffers:
            rest += level.power(name)
            continue
        state, port = level.clock[name]
        entry = groups[(port, state)]
        sinks = level.clocks.sinks[name]
        entry[0] += 1
        entry[1] += 1 if sinks else 0
        entry[2] += sinks
        entry[3] += level.power(name)
        entry[4] += level.power(name) if sinks else 0.0
    checked_total(level, "the table of clock trees", [entry[3] for entry in groups.values()] + [rest])
    rows = []
    for port, state in sorted(groups, key=lambda key: (key[0], key[1] != "free")):
        buffers, leaves, sinks, power, leaf_power = groups[(port, state)]
        rows.append([port, "free-running" if state == "free" else "gated", buffers, leaves, sinks, mw(power),
                     mw(leaf_power), f"{1000 * leaf_power / sinks:.2f}" if sinks else "",
                     f"{1000 * power / sinks:.2f}" if sinks else ""])
    clock_power = sum(entry[3] for entry in groups.values())
    rows.append(["clock buffers", "", "", "", "", mw(clock_power), "", "", ""])
    rows.append(["all other cells", "", "", "", "", mw(rest), "", "", ""])
    rows.append(["total", "", "", "", "", mw(clock_power + rest), "", "", ""])
    return table(["clock", "tree", "buffers", "leaves", "sinks", "total mW", "leaves mW", "leaf uW per sink",
                  "tree uW per sink"], rows, "Clock trees and their sinks")


def generated(source):
    return f".. Generated by lp/power_table.py from {source}, do not edit\n"


def breakdown(level):
    title = f"Power breakdown of {level.name}"
    parts = [generated(level.source), title, "-" * len(title), "",
             class_table(level), unit_table(level), role_table(level), free_flop_table(level),
             gate_table(level), tree_table(level), clock_buffer_table(level)]
    return "\n".join(parts)


def change_row(label, before, after, digits=3):
    difference = after - before
    percent = f"{100 * difference / before:+.1f}" if before else ""
    return [label, f"{before:.{digits}f}", f"{after:.{digits}f}", f"{difference:+.{digits}f}", percent]


def compare(before, after):
    # Power is energy over the run's length, so a longer run would read lower with no energy saved
    if after.figures["workload_ns"] != before.figures["workload_ns"]:
        raise Failure(f"the workload runs {after.figures['workload_ns']:.1f} ns in {after.name}, "
                      f"{before.figures['workload_ns']:.1f} ns in {before.name}")
    headings = ["", before.name, after.name, "change", "%"]
    rows = [change_row(name, before.figures[name], after.figures[name]) for name in CLASS_FIGURES]
    rows += [change_row(name, before.figures[name], after.figures[name], 1) for name in RUN_FIGURES]
    title = f"Power of {after.name} against {before.name}"
    parts = [generated(f"{before.source} and {after.source}"), title, "-" * len(title), "", table(["figure"] + headings[1:], rows, "By class")]

    for what, grouping, label in (("unit", Level.by_unit, None), ("role", Level.by_role, ROLE_TITLES)):
        old, new = grouping(before), grouping(after)
        for level, groups in ((before, old), (after, new)):
            checked_total(level, f"the table by {what}", [sum(entry[1:]) for entry in groups.values()])
        keys = set(old) | set(new)
        if what == "unit":
            order = sorted(key for key in keys if key.startswith("u_"))
            order += [title for _role, title in ROLES if title in keys]
        else:
            order = [role for role, _title in ROLES if role in keys]
        rows = []
        for key in order:
            rows.append(change_row(label[key] if label else key, sum(old[key][1:]) if key in old else 0.0,
                                   sum(new[key][1:]) if key in new else 0.0))
        rows.append(change_row("total", sum(sum(entry[1:]) for entry in old.values()),
                               sum(sum(entry[1:]) for entry in new.values())))
        parts.append(table([what] + [f"{name} mW" for name in headings[1:3]] + ["change mW", "%"], rows,
                           f"By {what}"))
    return "\n".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", help="Liberty for pin directions (default: the kit's typical)")
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("breakdown", help="tables of one level")
    one.add_argument("level", help="sign-off folder of the level")
    one.add_argument("netlist", help="final netlist of the level")
    two = commands.add_parser("compare", help="before-and-after tables of two levels")
    two.add_argument("before", help="sign-off folder of the level before")
    two.add_argument("before_netlist")
    two.add_argument("after", help="sign-off folder of the level after")
    two.add_argument("after_netlist")
    arguments = parser.parse_args()

    try:
        if arguments.command == "breakdown":
            text = breakdown(Level(arguments.level, arguments.netlist, arguments.liberty))
        else:
            before = Level(arguments.before, arguments.before_netlist, arguments.liberty)
            after = Level(arguments.after, arguments.after_netlist, arguments.liberty)
            text = compare(before, after)
    except Failure as error:
        sys.exit(f"power_table: FAIL, {error}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
