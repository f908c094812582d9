#!/usr/bin/env python3
"""Net-by-net comparison of a hand-off SPEF with sign-off's extraction at the same corner."""

import argparse
import sys

# Both files come from the same extraction of the same DEF, and SPEF prints
# six significant digits, so a true copy agrees to about 1e-5. The smallest
# wrong factor to be caught is 1.11 for sign-off's 1.12 on capacitance at the
# slow corner (0.9%), and 0.1% sits well between the two.
TOLERANCE = 0.001

CAPACITANCE_UNITS = {"FF": 1e-3, "PF": 1.0}
RESISTANCE_UNITS = {"OHM": 1.0, "KOHM": 1e3}
HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
          "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT"}
DIRECTIONS = {"I", "O", "B"}
REPORTED = 10


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


class Spef:
    """Total capacitance (pF) and summed resistance (ohm) of each net of one file."""

    def __init__(self, path):
        self.path = path
        self.nets = {}
        self.faults = []
        self.names = {}
        self.capacitance_unit = None
        self.resistance_unit = None
        self.read()

    def fault(self, text):
        self.faults.append(f"{self.path}: {text}")

    def name(self, token):
        if token.startswith("*") and token[1:].isdigit():
            return self.names.get(token)
        return token

    def unit(self, words, table):
        value = number(words[1]) if len(words) == 3 else None
        if value is None or words[2].upper() not in table:
            return None
        return value * table[words[2].upper()]

    def read(self):
        try:
            handle = open(self.path)
        except OSError as error:
            self.fault(f"cannot be read ({error.strerror})")
            return
        section = None
        net = None
        lines = 0
        with handle:
            for line_number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                lines += 1
                if not self.parse(words, section):
                    self.fault(f"line {line_number} not parsed: {line.strip()[:100]}")
                    if len(self.faults) > REPORTED:
                        return
                    continue
                key = words[0]
                if key == "*NAME_MAP":
                    section = "map"
                elif key == "*PORTS":
                    section = "ports"
                elif key == "*D_NET":
                    net = self.start_net(words, line_number)
                    section = "net"
                elif key in ("*CONN", "*CAP", "*RES"):
                    section = key[1:].lower()
                elif key == "*END":
                    section = None
                    net = None
                elif section == "map":
                    self.names[key] = words[1]
                elif section == "res" and net is not None:
                    net[1] += float(words[3]) * self.resistance_unit
        if lines == 0:
            self.fault("is empty")
        elif net is not None or section in ("net", "conn", "cap", "res"):
            self.fault("ends inside a net")
        elif not self.nets and not self.faults:
            self.fault("has no nets")

    def parse(self, words, section):
        """Whether one line fits where it stands."""
        key = words[0]
        count = len(words)
        if key == "*C_UNIT":
            self.capacitance_unit = self.unit(words, CAPACITANCE_UNITS)
            return self.capacitance_unit is not None and section is None
        if key == "*R_UNIT":
            self.resistance_unit = self.unit(words, RESISTANCE_UNITS)
            return self.resistance_unit is not None and section is None
        if key in HEADER:
            return section is None and count >= 2
        if key in ("*NAME_MAP", "*PORTS"):
            return count == 1 and section in (None, "map")
        if key == "*D_NET":
            return (count == 3 and number(words[2]) is not None and section in (None, "map", "ports")
                    and None not in (self.capacitance_unit, self.resistance_unit))
        if key == "*CONN":
            return count == 1 and section == "net"
        if key == "*CAP":
            return count == 1 and section == "conn"
        if key == "*RES":
            return count == 1 and section in ("conn", "cap")
        if key == "*END":
            return count == 1 and section in ("conn", "cap", "res")
        if section == "map":
            return count == 2 and key.startswith("*") and key[1:].isdigit()
        if section == "ports":
            return count >= 2 and words[1] in DIRECTIONS
        if section == "conn":
            return key in ("*P", "*I") and count >= 3 and words[2] in DIRECTIONS
        if section == "cap":
            return key.isdigit() and count in (3, 4) and number(words[-1]) is not None
        if section == "res":
            return key.isdigit() and count == 4 and number(words[3]) is not None
        return False

    def start_net(self, words, line_number):
        name = self.name(words[1])
        if name is None:
            self.fault(f"line {line_number}: net {words[1]} is not in the name map")
            return None
        if name in self.nets:
            self.fault(f"line {line_number}: net {name} is given twice")
            return None
        net = [float(words[2]) * self.capacitance_unit, 0.0]
        self.nets[name] = net
        return net


def deviation(value, reference):
    """Relative difference from sign-off's value; 0 where both are 0."""
    if reference == 0:
        return 0.0 if value == 0 else float("inf")
    return (value - reference) / reference


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", help="hand-off SPEF")
    parser.add_argument("signoff", help="sign-off's SPEF of the same corner")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE,
                        help=f"largest relative difference of a net's total (default {TOLERANCE})")
    arguments = parser.parse_args()

    handoff = Spef(arguments.handoff)
    signoff = Spef(arguments.signoff)
    faults = handoff.faults + signoff.faults
    for fault in faults:
        print(f"spef-compare: {fault}")
    if faults:
        print(f"spef-compare: FAIL, {len(faults)} faults in reading the files")
        return 1

    only_handoff = sorted(set(handoff.nets) - set(signoff.nets))
    only_signoff = sorted(set(signoff.nets) - set(handoff.nets))
    both = sorted(set(handoff.nets) & set(signoff.nets))
    print(f"spef-compare: {len(handoff.nets)} nets in {handoff.path}, {len(signoff.nets)} in {signoff.path}, "
          f"{len(both)} in both")

    # Nets missing from either file
    for name in only_handoff[:REPORTED]:
        print(f"spef-compare: net {name} is in the hand-off SPEF only")
    for name in only_signoff[:REPORTED]:
        print(f"spef-compare: net {name} is in sign-off's SPEF only")

    # Totals of each net
    worst = {"capacitance": (0.0, None), "resistance": (0.0, None)}
    outside = {"capacitance": [], "resistance": []}
    for name in both:
        for index, quantity in enumerate(("capacitance", "resistance")):
            value = handoff.nets[name][index]
            reference = signoff.nets[name][index]
            difference = deviation(value, reference)
            if abs(difference) > abs(worst[quantity][0]):
                worst[quantity] = (difference, name)
            if abs(difference) > arguments.tolerance:
                outside[quantity].append((name, value, reference, difference))

    units = {"capacitance": "pF", "resistance": "ohm"}
    for quantity in ("capacitance", "resistance"):
        outside[quantity].sort(key=lambda item: -abs(item[3]))
        for name, value, reference, difference in outside[quantity][:REPORTED]:
            print(f"spef-compare: net {name}: {quantity} {value:.6g} {units[quantity]} against sign-off's "
                  f"{reference:.6g} ({difference:+.3%}), outside {arguments.tolerance:.3%}")
    for quantity in ("capacitance", "resistance"):
        difference, name = worst[quantity]
        where = f" on {name}" if name else ""
        print(f"spef-compare: {quantity}: worst difference {difference:+.4%}{where}, "
              f"{len(outside[quantity])} of {len(both)} nets outside {arguments.tolerance:.3%}")

    failed = len(only_handoff) + len(only_signoff) + len(outside["capacitance"]) + len(outside["resistance"])
    if failed:
        print(f"spef-compare: FAIL, {len(only_handoff)} nets in the hand-off only, {len(only_signoff)} in "
              f"sign-off's only, {len(outside['capacitance'])} capacitance and {len(outside['resistance'])} "
              f"resistance totals outside tolerance")
        return 1
    print(f"spef-compare: PASS, {len(both)} nets within {arguments.tolerance:.3%}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
