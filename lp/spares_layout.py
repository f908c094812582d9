# Reading release 1.6's layouts for its spares: port pins, logic domains,
# free row sites at placement, and the spare clusters

import os
import re
import sys
from collections import defaultdict

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "spares"))
from layout import CLOCK_DOMAINS, CLOCK_GATE_PREFIXES, Layout  # noqa: E402
from plan import CLUSTER, Rows  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_([a-z]+)(\d+)$")
TIE_NET = re.compile(r"^spare_(\d+)_zero(\d+)$")
DOMAINS = ("core", "phy", "apb")
PORT_CLOCKS = {domain: port for port, domain in CLOCK_DOMAINS.items()}

# Offset of a pin shape's centre under the pin's orientation
TURNS = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
         "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
         "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}


def kit_lefs(paths=None):
    if paths:
        return paths
    ref = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    return [os.path.join(ref, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
            os.path.join(ref, "sg13g2_sram", "lef", "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
            os.path.join(ref, "sg13g2_sram", "lef", "RM_IHPSG13_2P_512x32_c2_bm_bist.lef")]


def spare_masters():
    # Master of each spare name's kind and number, in the plan's order
    masters = {}
    for kind, master, count in CLUSTER:
        first = sum(1 for name in masters if name.startswith(kind) and name[len(kind):].isdigit())
        for number in range(first, first + count):
            masters[f"{kind}{number}"] = master
    return masters


class FlowLayout(Layout):
    def __init__(self, path, lefs):
        super().__init__(path, lefs)
        self.ports = {}
        self.status = {}
        self.blockages = []
        self._read_pins(path)
        if not self.ports:
            raise ValueError(f"{path}: no signal port pins")

        # Net pins of components that the DEF lacks are set aside
        self.dangling = []
        for net, pins in self.nets.items():
            kept = [(inst, pin) for inst, pin in pins if inst == "PIN" or inst in self.cells]
            if len(kept) != len(pins):
                self.dangling.extend((net, inst, pin) for inst, pin in pins if inst != "PIN" and inst not in self.cells)
                self.nets[net] = kept
        for net, inst, pin in self.dangling:
            self.pin_nets.pop((inst, pin), None)

    def _read_pins(self, path):
        section = None
        pin = None
        shape = (0.0, 0.0)
        rect = re.compile(r"LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
        place = re.compile(r"(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
        status = re.compile(r"^\s*-\s+(\S+)\s.*\+\s+(PLACED|FIXED|FIRM|COVER)\s")
        with open(path) as file:
            for line in file:
                if section is None:
                    if line.startswith("COMPONENTS"):
                        section = "components"
                    elif line.startswith("PINS"):
                        section = "pins"
                    elif line.startswith("BLOCKAGES"):
                        section = "blockages"
                    elif line.startswith("NETS"):
                        break
                    continue
                if line.startswith("END "):
                    section = None
                    continue
                stripped = line.strip()
                if section == "components":
                    match = status.match(line)
                    if match:
                        self.status[match.group(1)] = match.group(2)
                    continue
                if section == "blockages":
                    numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                    if stripped.startswith("- PLACEMENT") and len(numbers) >= 4:
                        self.blockages.append(tuple(n / self.units for n in numbers[-4:]))
                    continue
                if stripped.startswith("- "):
                    words = stripped.split()
                    pin = words[1] if "USE SIGNAL" in stripped or "USE CLOCK" in stripped \
                        or "+ USE" not in stripped else None
                    shape = (0.0, 0.0)
                if pin is None:
                    continue
                match = rect.search(stripped)
                if match:
                    low_x, low_y, high_x, high_y = (int(n) for n in match.groups())
                    shape = ((low_x + high_x) / 2, (low_y + high_y) / 2)
                match = place.search(stripped)
                if match:
                    x, y, orient = match.groups()
                    dx, dy = TURNS[orient](*shape)
                    self.ports[pin] = ((int(x) + dx) / self.units, (int(y) + dy) / self.units)
                    pin = None

    def logic_cells(self):
        return [name for name in self.cells if not self.is_fill(name) and not self.is_macro(name)
                and not SPARE.match(name)]

    def is_clocked(self, name):
        pins = self.pin_directions[self.cells[name]["master"]]
        return "CLK" in pins and "GCLK" not in pins

    def domains(self, tree):
        # Domains of each cell: a register or clock gate takes its clock's,
        # a tree cell its tree's, and other logic those of the registers and
        # SRAM ports that launch into it or capture from it
        found = defaultdict(set)
        launches = defaultdict(list)
        captures = defaultdict(list)
        for net, node in tree.items():
            source = self.driver(net)
            if source is not None:
                found[source[0]].add(node["domain"])
            for inst, pin in self.loads(net):
                if pin == "CLK":
                    found[inst].add(node["domain"])
        for (inst, pin), net in self.pin_nets.items():
            master = self.cells[inst]["master"]
            direction = self.pin_directions[master].get(pin)
            if self.is_macro(inst):
                clock = self.pin_nets.get((inst, pin.split("_")[0] + "_CLK"))
                domain = tree[clock]["domain"] if clock in tree else None
            elif self.is_clocked(inst) and self.pin_nets.get((inst, "CLK")) in tree:
                domain = tree[self.pin_nets[(inst, "CLK")]]["domain"]
            else:
                continue
            if domain is None or pin.endswith("CLK"):
                continue
            if direction == "OUTPUT":
                launches[domain].append(net)
            else:
                captures[domain].append(net)
        stops = set(found) | {name for name in self.cells if self.is_macro(name) or self.is_fill(name)}
        outputs = defaultdict(list)
        inputs = defaultdict(list)
        for (inst, pin), net in self.pin_nets.items():
            if self.pin_directions[self.cells[inst]["master"]].get(pin) == "OUTPUT":
                outputs[inst].append(net)
            else:
                inputs[inst].append(net)
        for domain in DOMAINS:
            # Forward from the launch pins
            stack = list(launches[domain])
            seen = set()
            while stack:
                net = stack.pop()
                if net in seen or net not in self.nets:
                    continue
                seen.add(net)
                for inst, _pin in self.loads(net):
                    if inst in stops or domain in found[inst]:
                        continue
                    found[inst].add(domain)
                    stack.extend(outputs[inst])
            # Back from the capture pins
            stack = list(captures[domain])
            seen = set()
            while stack:
                net = stack.pop()
                if net in seen or net not in self.nets:
                    continue
                seen.add(net)
                source = self.driver(net)
                if source is None or source[0] in stops or domain in found[source[0]]:
                    continue
                found[source[0]].add(domain)
                stack.extend(inputs[source[0]])
        return found

    def gate_sinks(self, gate):
        # Registers behind a clock gate, through buffers and inverters
        stack = [self.pin_nets.get((gate, "GCLK"))]
        sinks = []
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen or net not in self.nets:
                continue
            seen.add(net)
            for inst, pin in self.loads(net):
                master = self.cells[inst]["master"]
                if master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
                    stack.extend(self.pin_nets.get((inst, out)) for out in ("X", "Y"))
                elif master.startswith(CLOCK_GATE_PREFIXES):
                    stack.append(self.pin_nets.get((inst, "GCLK")))
                elif pin == "CLK" or self.is_macro(inst):
                    sinks.append(inst)
        return sinks

    def macro_captures(self):
        # Registers fed from an SRAM output through logic alone
        stack = [net for (inst, pin), net in self.pin_nets.items() if self.is_macro(inst)
                 and self.pin_directions[self.cells[inst]["master"]].get(pin) == "OUTPUT"]
        captures = set()
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads(net):
                master = self.cells[inst]["master"]
                if self.is_macro(inst) or self.is_fill(inst):
                    continue
                if "CLK" in self.pin_directions[master]:
                    captures.add(inst)
                    continue
                stack.extend(net for (name, out), net in self._outputs(inst))
        return captures

    def _outputs(self, inst):
        master = self.cells[inst]["master"]
        return [((inst, pin), self.pin_nets[(inst, pin)]) for pin, direction in self.pin_directions[master].items()
                if direction == "OUTPUT" and (inst, pin) in self.pin_nets]

    def reset_only_nets(self):
        # Reset nets that drive nothing but their own domain's register
        # resets and the buffers of its reset tree, with whether they drive
        # such buffers
        owners = self.flop_domains(self.clock_tree())
        chosen = {}
        for net, domain in self.reset_nets().items():
            loads = self.loads(net)
            resets = [owners.get(inst) == domain for inst, pin in loads if pin == "RESET_B"]
            buffers = [self.cells[inst]["master"].startswith(("sg13g2_buf_", "sg13g2_inv_")) and pin == "A"
                       for inst, pin in loads if pin != "RESET_B"]
            if resets and all(resets) and all(buffers):
                chosen[net] = (domain, bool(buffers))
        return chosen


class FreeRows(Rows):
    # Free sites of a placed layout: every row site that no cell, macro halo
    # or placement blockage takes, or with movable set, that no macro, halo,
    # blockage or fixed cell takes
    def __init__(self, layout, halo, movable=False):
        self.layout = layout
        self.rows = layout.rows
        self.free = [np.ones(row["count"], dtype=bool) for row in self.rows]
        self.index = {}
        units = layout.units
        order = sorted(range(len(self.rows)), key=lambda index: self.rows[index]["y"])
        bottoms = np.array([self.rows[index]["y"] / units for index in order])
        boxes = []
        for name, cell in layout.cells.items():
            if movable and not layout.is_macro(name) and layout.status[name] == "PLACED":
                continue
            width, height = layout.sizes[cell["master"]]
            margin = halo if layout.is_macro(name) else 0.0
            boxes.append((cell["x"] / units - margin, cell["y"] / units - margin,
                          cell["x"] / units + width + margin, cell["y"] / units + height + margin))
        boxes.extend(layout.blockages)
        row_height = layout.sizes["sg13g2_inv_1"][1]
        for low_x, low_y, high_x, high_y in boxes:
            first = np.searchsorted(bottoms, low_y - row_height + 1e-6, side="left")
            last = np.searchsorted(bottoms, high_y - 1e-6, side="left")
            for index in order[first:last]:
                self.block(index, round(low_x * units), round(high_x * units))
