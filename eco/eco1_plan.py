#!/usr/bin/env python3
"""Edit list of release 1.1's netlist change, written as Tcl for the ECO's first layout stage, and
the wrapper that gives the patch logic the registers as release 1.0 stores them.

Usage: eco1_plan.py stored START_NETLIST WRAPPER.v
       eco1_plan.py START_NETLIST PATCH_NETLIST WRAPPER.v EDITS.tcl SUMMARY.txt
"""

import collections
import re
import sys

DIES = 16
PREFIX = "eco1_"

# Output pins of the kit's cells and macros
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def bare(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def is_output(pin):
    return pin in OUTPUT_PINS or pin.startswith(("A_DOUT", "B_DOUT"))


def is_sequential(cell):
    return cell.startswith("RM_") or re.match(r"sg13g2_(s?df|dl|s?lgcp)", cell) is not None


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        text = open(path).read()
        for match in INSTANCE.finditer(text):
            name = bare(match.group(2))
            self.cells[name] = match.group(1)
            self.pins[name] = {pin: bare(net) for pin, net in CONNECTION.findall(match.group(3))}
        self.assigns = {bare(left): bare(right)
                        for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M)}
        self.index()

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if is_output(pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def output_net(self, name):
        return next(net for pin, net in self.pins[name].items() if is_output(pin))

    def register(self, name):
        matches = [inst for inst in self.cells
                   if inst.split("$")[0] == name and is_sequential(self.cells[inst])]
        if len(matches) != 1:
            raise SystemExit(f"eco1_plan: register {name} found {len(matches)} times in the start netlist")
        return matches[0]

    def q_net(self, name):
        """The register's output net, and whether it holds the complement. The cells have no
        asynchronous set, so a register that resets to 1 is stored inverted."""
        inst = self.register(name)
        net = self.pins[inst]["Q"]
        inverted = re.search(r"\$_DFFE?_[PN][PN]1", inst) is not None
        if inverted == (net == name):
            raise SystemExit(f"eco1_plan: register {name} drives {net}, which its reset value does not explain")
        return net, inverted

    def cone(self, nets):
        # combinational cells behind the given nets, up to registers, macros and ports
        gates = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net not in self.driver:
                continue
            inst, _ = self.driver[net]
            if inst in gates or is_sequential(self.cells[inst]):
                continue
            gates.add(inst)
            stack.extend(net for pin, net in self.pins[inst].items() if not is_output(pin))
        return gates


class Edits:
    def __init__(self):
        self.lines = []
        self.nets_made = 0
        self.cells_made = 0
        self.copies = 0
        self.rewired = 0

    def net(self, name):
        self.lines.append(f"eco_net {{{name}}}")
        self.nets_made += 1

    def cell(self, name, master):
        self.lines.append(f"eco_cell {{{name}}} {master}")
        self.cells_made += 1

    def connect(self, inst, pin, net):
        self.lines.append(f"eco_connect {{{inst}}} {pin} {{{net}}}")


def leaf_copies(netlist, leaf):
    """The leaf net and its copies behind buffers"""
    leaf_nets = {leaf}
    stack = [leaf]
    while stack:
        net = stack.pop()
        for inst, pin in netlist.loads[net]:
            cell = netlist.cells[inst]
            if re.match(r"sg13g2_buf_", cell):
                out = netlist.output_net(inst)
                if out not in leaf_nets:
                    leaf_nets.add(out)
                    stack.append(out)
    return leaf_nets


def entries(netlist, targets, leaf):
    """Copies of the leaf net read by the cone of the target pins"""
    leaf_nets = leaf_copies(netlist, leaf)
    cone = netlist.cone({netlist.pins[inst][pin] for inst, pin in targets})
    return {net for inst in cone for pin, net in netlist.pins[inst].items()
            if not is_output(pin) and net in leaf_nets and not re.match(r"sg13g2_buf_", netlist.cells[inst])}


def substitute(netlist, edits, targets, leaf, new_net, tag):
    """Replace the leaf net, and its buffered copies, by new_net in the cones of the target pins.
    A cone gate that also feeds other logic is copied, so that the other logic keeps the old
    function."""
    leaf_nets = leaf_copies(netlist, leaf)
    target_nets = {netlist.pins[inst][pin] for inst, pin in targets}
    cone = netlist.cone(target_nets)
    cone -= {inst for inst in cone if re.match(r"sg13g2_buf_", netlist.cells[inst])
             and netlist.output_net(inst) in leaf_nets}
    for inst in cone:
        if re.match(r"sg13g2_inv_", netlist.cells[inst]) and netlist.pins[inst]["A"] in leaf_nets:
            raise SystemExit(f"eco1_plan: {tag}: an inverted copy of {leaf} enters the cone at {inst}")

    # gates between the leaf and the targets, in order from the leaf
    affected = []
    reached = set()
    frontier = set(leaf_nets)
    while frontier:
        following = set()
        for net in frontier:
            for inst, pin in netlist.loads[net]:
                if inst in cone and inst not in reached:
                    reached.add(inst)
                    affected.append(inst)
                    following.add(netlist.output_net(inst))
        frontier = following
    # a gate comes after every affected gate that drives it
    order = []
    placed = set()
    while len(order) < len(affected):
        progress = False
        for inst in affected:
            if inst in placed:
                continue
            drivers = {netlist.driver.get(net, (None,))[0] for pin, net in netlist.pins[inst].items()
                       if not is_output(pin)}
            if drivers & (reached - placed):
                continue
            order.append(inst)
            placed.add(inst)
            progress = True
        if not progress:
            raise SystemExit(f"eco1_plan: {tag}: a loop among the affected gates")

    target_set = set(targets)
    renamed = {}
    for inst in order:
        out = netlist.output_net(inst)
        inside = [(load, pin) for load, pin in netlist.loads[out] if load in reached or (load, pin) in target_set]
        outside = [(load, pin) for load, pin in netlist.loads[out] if (load, pin) not in inside]
        inputs = {}
        for pin, net in netlist.pins[inst].items():
            if is_output(pin):
                continue
            if net in leaf_nets:
                inputs[pin] = new_net
            elif renamed.get(net, net) != net:
                inputs[pin] = renamed[net]
        if not outside:
            for pin, net in inputs.items():
                edits.connect(inst, pin, net)
                netlist.pins[inst][pin] = net
                edits.rewired += 1
            continue
        copy = f"{PREFIX}{tag}_copy{edits.copies}"
        copy_net = f"{copy}_out"
        edits.copies += 1
        edits.cell(copy, netlist.cells[inst])
        edits.net(copy_net)
        netlist.cells[copy] = netlist.cells[inst]
        netlist.pins[copy] = {}
        for pin, net in netlist.pins[inst].items():
            net = copy_net if is_output(pin) else inputs.get(pin, net)
            edits.connect(copy, pin, net)
            netlist.pins[copy][pin] = net
        renamed[out] = copy_net
    for inst, pin in targets:
        net = netlist.pins[inst][pin]
        replacement = new_net if net in leaf_nets else renamed.get(net)
        if replacement and replacement != net:
            edits.connect(inst, pin, replacement)
            netlist.pins[inst][pin] = replacement
            edits.rewired += 1
    netlist.index()
    return len(order)


# Patch logic inputs that come from registers: bus name, width, and each bit's register
def register_inputs():
    buses = {"cfg_enable": ["u_regs.cfg_enable"], "reg_req": ["u_apb_bridge.reg_req"],
             "reg_write": ["u_apb_bridge.reg_write"],
             "die_state": [f"u_die_ctx.g_die[{bit // 4}].state[{bit % 4}]" for bit in range(4 * DIES)],
             "die_kind": [f"u_die_ctx.g_die[{bit // 3}].kind[{bit % 3}]" for bit in range(3 * DIES)],
             "cfg_die_ce": [f"u_regs.cfg_die_ce[{bit}]" for bit in range(4 * DIES)],
             "cfg_die_lun": [f"u_regs.cfg_die_lun[{bit}]" for bit in range(DIES)],
             "cfg_die_mapped": [f"u_regs.cfg_die_mapped[{bit}]" for bit in range(DIES)],
             "reg_addr": [None, None] + [f"u_apb_bridge.reg_addr[{bit}]" for bit in range(2, 12)],
             "reg_wdata": [f"u_apb_bridge.reg_wdata[{bit}]" for bit in range(9)]}
    return buses


def stored_wrapper(start):
    """A wrapper of the patch logic that takes each register as release 1.0 stores it. The cells
    have no asynchronous set, so a register that resets to 1 is stored inverted, and the wrapper
    inverts it back for synthesis to fold into the logic."""
    lines = ["// generated by eco/eco1_plan.py from release 1.0's routed netlist",
             "module nce_eco1_stored (",
             "    input  wire [15:0] start_ok,"]
    connections = ["        .start_ok        (start_ok),"]
    for bus, registers in register_inputs().items():
        low = next(index for index, register in enumerate(registers) if register)
        high = len(registers) - 1
        mask = 0
        for bit, register in enumerate(registers):
            if register and start.q_net(register)[1]:
                mask |= 1 << bit
        width = f"[{high}:{low}] " if high > 0 else ""
        lines.append(f"    input  wire {width}{bus},")
        value = bus if mask == 0 else f"{bus} ^ {high + 1}'h{mask:x}"
        if low > 0 and mask:
            value = f"{bus} ^ {high - low + 1}'h{mask >> low:x}"
        connections.append(f"        .{bus:<15} ({value}),")
    lines += ["    input  wire        error_in,",
              "    output wire [15:0] urgent_start_ok,",
              "    output wire        map_request,",
              "    output wire        error_out",
              ");",
              "",
              "    nce_eco1_logic u_logic ("]
    lines += connections
    lines += ["        .error_in        (error_in),",
              "        .urgent_start_ok (urgent_start_ok),",
              "        .map_request     (map_request),",
              "        .error_out       (error_out)",
              "    );",
              "",
              "endmodule"]
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "stored":
        with open(sys.argv[3], "w") as handle:
            handle.write(stored_wrapper(Netlist(sys.argv[2])))
        return
    start_path, patch_path, wrapper_path, edits_path, summary_path = sys.argv[1:6]
    start = Netlist(start_path)
    patch = Netlist(patch_path)
    if patch.assigns:
        raise SystemExit(f"eco1_plan: the patch netlist has assignments, which this plan does not take: {patch.assigns}")
    if open(wrapper_path).read() != stored_wrapper(start):
        raise SystemExit(f"eco1_plan: {wrapper_path} does not match the start netlist's register polarities")

    # patch inputs on the start netlist's registers, as stored
    edits = Edits()
    start_ok, inverted = start.q_net("u_seq.start_ok")
    if inverted:
        raise SystemExit("eco1_plan: start_ok is stored inverted")
    inputs = {}
    for bus, registers in register_inputs().items():
        for bit, register in enumerate(registers):
            if register:
                name = bus if len(registers) == 1 else f"{bus}[{bit}]"
                inputs[name] = start.q_net(register)[0]
    for die in range(DIES):
        flag = start.register(f"u_die_ctx.flag_urgent_read[{die}]")
        found = entries(start, [(flag, "D")], start_ok)
        if len(found) != 1:
            raise SystemExit(f"eco1_plan: start_ok enters flag_urgent_read[{die}] on {len(found)} nets")
        inputs[f"start_ok[{die}]"] = found.pop()
    answer_error = start.register("u_apb_bridge.answer_error")
    inputs["error_in"] = start.pins[answer_error]["D"]

    outputs = [f"urgent_start_ok[{die}]" for die in range(DIES)] + ["map_request", "error_out"]

    # patch cells and their nets
    names = {}
    for name in sorted(patch.cells):
        for pin, net in patch.pins[name].items():
            if net in inputs:
                names[net] = inputs[net]
            elif net not in names:
                names[net] = PREFIX + re.sub(r"[\[\]]", "_", net).strip("_")
                edits.net(names[net])
    for name in sorted(patch.cells):
        cell = PREFIX + name.strip("_")
        edits.cell(cell, patch.cells[name])
        for pin, net in sorted(patch.pins[name].items()):
            edits.connect(cell, pin, names[net])
        start.cells[cell] = patch.cells[name]
        start.pins[cell] = {pin: names[net] for pin, net in patch.pins[name].items()}
    logic_cells = edits.cells_made
    missing = [port for port in outputs if port not in names]
    unused = [port for port in inputs if port not in names and port != "error_in"]
    if missing:
        raise SystemExit(f"eco1_plan: patch outputs without a driver: {missing}")

    start.index()

    # cells that drive a load, none of which may lose its last one
    driving = {inst for inst in start.cells if not is_sequential(start.cells[inst])
               and any(is_output(pin) for pin in start.pins[inst]) and start.loads.get(start.output_net(inst))}

    # change A: start_ok in each die's urgent read flag
    summary = []
    for die in range(DIES):
        flag = start.register(f"u_die_ctx.flag_urgent_read[{die}]")
        count = substitute(start, edits, [(flag, "D")], start_ok,
                           names[f"urgent_start_ok[{die}]"], f"a{die}")
        summary.append(f"die {die}: start_ok replaced in {count} gates of flag_urgent_read[{die}]")

    # change B: reg_req in the die map registers, and the refusal into the held answer
    map_registers = [start.register(f"u_regs.cfg_die_{field}[{bit}]")
                     for field, width in (("ce", 4 * DIES), ("lun", DIES), ("mapped", DIES))
                     for bit in range(width)]
    count = substitute(start, edits, [(register, "D") for register in map_registers],
                       inputs["reg_req"], names["map_request"], "b")
    summary.append(f"die map: reg_req replaced in {count} gates of {len(map_registers)} registers")
    edits.connect(answer_error, "D", names["error_out"])
    edits.rewired += 1

    dead = sorted(inst for inst in driving if not start.loads.get(start.output_net(inst)))
    if dead:
        raise SystemExit(f"eco1_plan: the edit leaves cells without a load: {dead}")

    with open(edits_path, "w") as handle:
        handle.write("# generated by eco/eco1_plan.py from the start netlist and the patch logic\n")
        handle.write("\n".join(edits.lines) + "\n")
    with open(summary_path, "w") as handle:
        handle.write("\n".join(summary) + "\n")
        handle.write(f"patch logic cells {logic_cells}\n")
        handle.write(f"copied gates {edits.copies}\n")
        handle.write(f"cells added {edits.cells_made}\n")
        handle.write(f"pins rewired {edits.rewired}\n")
        handle.write(f"nets added {edits.nets_made}\n")
        handle.write(f"patch inputs unused {len(unused)} {' '.join(unused)}\n")
    print(open(summary_path).read(), end="")


if __name__ == "__main__":
    main()
