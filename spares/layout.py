# Reading a routed DEF: rows, cells, macros and net connections, and the
# clock and reset nets that a spare flop can join

import re
from collections import defaultdict

FILL_PREFIXES = ("sg13g2_fill_", "sg13g2_decap_")
CLOCK_DOMAINS = {"core_clk": "core", "phy_clk": "phy", "apb_clk": "apb"}
RESET_SOURCES = {"core": "u_core_reset_sync.release_n", "phy": "u_phy_reset_sync.release_n",
                 "apb": "u_apb_reset_sync.release_n"}
FLOP_PREFIX = "sg13g2_sdf"
CLOCK_GATE_PREFIXES = ("sg13g2_slgcp", "sg13g2_lgcp")


def lef_sizes(paths):
    sizes = {}
    pins = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1]
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, pins


class Layout:
    def __init__(self, path, lefs):
        self.sizes, self.pin_directions = lef_sizes(lefs)
        self.rows = []
        self.cells = {}
        self.nets = {}
        self.pin_nets = {}
        self.die = None
        self.units = 1000
        self._read(path)

    def _read(self, path):
        section = None
        net = None
        component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
        pin_pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
        with open(path) as file:
            for line in file:
                if section is None:
                    if line.startswith("UNITS DISTANCE MICRONS"):
                        self.units = int(line.split()[3])
                    elif line.startswith("DIEAREA"):
                        numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                        self.die = [n / self.units for n in numbers[:4]]
                    elif line.startswith("ROW "):
                        words = line.split()
                        self.rows.append({"name": words[1], "x": int(words[3]), "y": int(words[4]),
                                          "orient": words[5], "count": int(words[7]), "step": int(words[11])})
                    elif line.startswith("COMPONENTS"):
                        section = "components"
                    elif line.startswith("NETS"):
                        section = "nets"
                    continue
                if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                    section = None
                    continue
                if section == "components":
                    if not line.lstrip().startswith("-"):
                        continue
                    match = component.match(line)
                    if not match:
                        if "UNPLACED" in line:
                            raise ValueError(f"unplaced component: {line.strip()}")
                        raise ValueError(f"unread component line: {line.strip()}")
                    name, master, _status, x, y, orient = match.groups()
                    self.cells[name] = {"master": master, "x": int(x), "y": int(y), "orient": orient}
                elif section == "nets":
                    stripped = line.lstrip()
                    if stripped.startswith("- "):
                        head = stripped[2:].split("+")[0]
                        net = head.split()[0]
                        self.nets[net] = []
                        for inst, pin in pin_pair.findall(head[len(net):]):
                            self._connect(net, inst, pin)
                    elif net is not None and stripped.startswith("(") and "ROUTED" not in stripped \
                            and not stripped.startswith("( *"):
                        for inst, pin in pin_pair.findall(stripped.split("+")[0]):
                            self._connect(net, inst, pin)
                    if stripped.rstrip().endswith(";"):
                        net = None

    def _connect(self, net, inst, pin):
        if inst == "PIN":
            self.nets[net].append(("PIN", pin))
            return
        self.nets[net].append((inst, pin))
        self.pin_nets[(inst, pin)] = net

    def um(self, value):
        return value / self.units

    def centre(self, name):
        cell = self.cells[name]
        width, height = self.sizes[cell["master"]]
        return self.um(cell["x"]) + width / 2, self.um(cell["y"]) + height / 2

    def is_fill(self, name):
        return self.cells[name]["master"].startswith(FILL_PREFIXES)

    def is_macro(self, name):
        return self.cells[name]["master"].startswith("RM_")

    def driver(self, net):
        for inst, pin in self.nets[net]:
            if inst == "PIN":
                continue
            master = self.cells[inst]["master"]
            if self.pin_directions[master].get(pin) == "OUTPUT":
                return inst, pin
        return None

    def loads(self, net):
        loads = []
        for inst, pin in self.nets[net]:
            if inst == "PIN":
                continue
            master = self.cells[inst]["master"]
            if self.pin_directions[master].get(pin) != "OUTPUT":
                loads.append((inst, pin))
        return loads

    def clock_tree(self):
        # Nets reached from a clock port through buffers, inverters and clock
        # gates, with their domain, whether a gate lies between, and whether
        # they drive a flop's clock pin
        tree = {}
        for port, domain in CLOCK_DOMAINS.items():
            stack = [(port, False)]
            while stack:
                net, gated = stack.pop()
                if net in tree or net not in self.nets:
                    continue
                leaf = False
                for inst, pin in self.loads(net):
                    master = self.cells[inst]["master"]
                    if master.startswith(FLOP_PREFIX) and pin == "CLK":
                        leaf = True
                    elif master.startswith(("sg13g2_buf_", "sg13g2_inv_")) and pin == "A":
                        for out in ("X", "Y"):
                            if (inst, out) in self.pin_nets:
                                stack.append((self.pin_nets[(inst, out)], gated))
                    elif master.startswith(CLOCK_GATE_PREFIXES) and pin == "CLK":
                        if (inst, "GCLK") in self.pin_nets:
                            stack.append((self.pin_nets[(inst, "GCLK")], True))
                tree[net] = {"domain": domain, "leaf": leaf, "gated": gated}

        # Levels of buffers between a net and the registers, and whether it
        # clocks a macro
        def height(net, seen=()):
            node = tree[net]
            if "height" in node:
                return node["height"]
            levels = [0] if node["leaf"] else []
            node["macro"] = False
            for inst, pin in self.loads(net):
                master = self.cells[inst]["master"]
                if master.startswith("RM_"):
                    node["macro"] = True
                for out in ("X", "Y", "GCLK"):
                    following = self.pin_nets.get((inst, out))
                    if following in tree and following not in seen \
                            and master.startswith(("sg13g2_buf_", "sg13g2_inv_") + CLOCK_GATE_PREFIXES):
                        levels.append(height(following, seen + (net,)) + 1)
            node["height"] = min(levels) if levels else 99
            return node["height"]

        for net in tree:
            height(net)
        return tree

    def flop_domains(self, tree):
        domains = {}
        for net, node in tree.items():
            for inst, pin in self.loads(net):
                if pin == "CLK" and self.cells[inst]["master"].startswith(FLOP_PREFIX):
                    domains[inst] = node["domain"]
        return domains

    def reset_nets(self):
        # Nets reached from a domain's reset synchronizer output through
        # buffers, pairs of inverters and the test-mode reset bypass, with
        # the reset still active low
        nets = {}
        for domain, source in RESET_SOURCES.items():
            stack = [(source, 0)]
            seen = set()
            while stack:
                net, inversions = stack.pop()
                if (net, inversions) in seen or net not in self.nets:
                    continue
                seen.add((net, inversions))
                if inversions == 0:
                    nets[net] = domain
                for inst, pin in self.loads(net):
                    master = self.cells[inst]["master"]
                    if master.startswith("sg13g2_buf_") and pin == "A":
                        following = (self.pin_nets.get((inst, "X")), inversions)
                    elif master.startswith("sg13g2_inv_") and pin == "A":
                        following = (self.pin_nets.get((inst, "Y")), 1 - inversions)
                    elif master.startswith("sg13g2_mux2_") and pin in ("A0", "A1") \
                            and self.test_select(self.pin_nets.get((inst, "S"))) == pin:
                        following = (self.pin_nets.get((inst, "X")), inversions)
                    else:
                        continue
                    if following[0] is not None:
                        stack.append(following)
        return {net: domain for net, domain in nets.items()
                if any(pin == "RESET_B" or self.cells[inst]["master"].startswith("sg13g2_buf_")
                       for inst, pin in self.loads(net))}

    def test_select(self, net):
        # The multiplexer input that a select net passes in functional mode:
        # A0 for test_mode, A1 for its inverse, which synthesis also builds.
        # Repair can put the inverse behind a pair of inverters as well as
        # buffers, so the select is traced through both.
        source, inverted = self.driven_from(net)
        if source != "test_mode":
            return None
        return "A1" if inverted else "A0"

    def driven_from(self, net):
        # The port or net that drives this one through buffers and
        # inverters, and whether an odd count of inverters lies between.
        # Slew repair can put dozens of them in a row, so the walk has no
        # step limit and stops on a loop instead.
        inverted = False
        seen = set()
        while True:
            if net is None or any(inst == "PIN" for inst, _pin in self.nets.get(net, [])):
                return net, inverted
            if net in seen:
                raise ValueError(f"buffer and inverter loop through net {net}")
            seen.add(net)
            source = self.driver(net)
            master = self.cells[source[0]]["master"] if source is not None else ""
            if master.startswith("sg13g2_inv_"):
                inverted = not inverted
            elif not master.startswith("sg13g2_buf_"):
                return net, inverted
            net = self.pin_nets.get((source[0], "A"))

    def pin_points(self, net):
        return [self.centre(inst) for inst, _pin in self.nets[net] if inst != "PIN"]
