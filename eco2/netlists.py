# Readers for release 1.4's netlist, DEF and spare map, and for the fix netlist

import csv
import re

OUTPUT_PINS = {"X", "Y", "Q", "L_LO", "L_HI", "GCLK"}


def plain(name):
    """A net or instance name as the netlist writes it, without DEF escapes."""
    return name.replace("\\[", "[").replace("\\]", "]").lstrip("\\").strip()


def read_verilog_cells(path):
    """Instances of a flat netlist: name -> (master, {pin: net})."""
    text = open(path).read()
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)", body):
            pins[pin] = plain(net)
        cells[plain(name)] = (master, pins)
    return cells


def drivers_and_loads(cells):
    drivers = {}
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if not net or net.startswith("1'b"):
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (name, master, pin)
            else:
                loads.setdefault(net, []).append((name, master, pin))
    return drivers, loads


def read_def(path):
    """Components (name -> master, x, y in um) and nets (name -> pins, routing layers)."""
    data = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", data).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", data, re.S | re.M).group(1)
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)", statement)
        x = int(place.group(1)) / units if place else None
        y = int(place.group(2)) / units if place else None
        components[plain(words[1])] = (words[2], x, y)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", data, re.S | re.M).group(1)
    for statement in section.split(";\n"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        head = statement.split("+")[0]
        name = plain(head.split()[1])
        pins = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        layers = sorted(set(re.findall(r"(?:ROUTED|NEW) (\w+)", statement)))
        vias = sorted(set(re.findall(r"\) (\w*[Vv]ia\w*)", statement)))
        nets[name] = {"pins": pins, "layers": layers, "vias": vias}
    return components, nets


def read_spare_map(path):
    rows = [row for row in csv.reader(open(path)) if row and not row[0].startswith("#")]
    header = rows[0]
    return [dict(zip(header, row)) for row in rows[1:]]


def read_fix_netlist(path):
    """The fix module: ordered list of (instance, master, {pin: net}); ports by direction."""
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instances = []
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        master, name, pins_text = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)", pins_text):
            pins[pin] = plain(net)
        instances.append((name, master, pins))
    header = text[:text.index(");")]
    inputs = [plain(n) for n in re.findall(r"input\s+wire\s+(\\\S+\s|\w+)", header)]
    outputs = [plain(n) for n in re.findall(r"output\s+wire\s+(\\\S+\s|\w+)", header)]
    return instances, inputs, outputs
