#!/usr/bin/env python3
"""Ground and coupling capacitance of chosen nets in two SPEF files of one layout."""

import argparse
import collections
import sys

CAPACITANCE_UNITS_FF = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}


def fail(reason):
    print(f"FAIL coupling compare: {reason}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        fail(f"{path} line {line_number}: '{text}' is not a number")


class Spef:
    def __init__(self, path, wanted):
        self.path = path
        self.design = None
        self.unit = None
        self.scale = None
        self.nets = {}
        self.pin_nets = {}
        self.read(wanted)
        self.resolve()

    def read(self, wanted):
        names = {}
        section = None
        net = None
        try:
            spef = open(self.path)
        except OSError as error:
            fail(f"cannot read {self.path}: {error.strerror}")
        with spef:
            for line_number, line in enumerate(spef, 1):
                fields = line.split()
                if not fields:
                    continue
                keyword = fields[0]

                # Header and name map
                if keyword == "*DESIGN" and len(fields) > 1:
                    self.design = fields[1].strip('"')
                elif keyword == "*C_UNIT":
                    if len(fields) != 3 or fields[2].upper() not in CAPACITANCE_UNITS_FF:
                        fail(f"{self.path} line {line_number}: capacitance unit "
                             f"'{' '.join(fields[1:])}' cannot be converted to fF")
                    self.unit = f"{fields[1]} {fields[2]}"
                    self.scale = (number(fields[1], self.path, line_number)
                                  * CAPACITANCE_UNITS_FF[fields[2].upper()])
                elif keyword == "*NAME_MAP":
                    section = "names"
                elif section == "names" and keyword.startswith("*") and len(fields) == 2:
                    names[keyword] = plain(fields[1])

                # Nets
                elif keyword == "*D_NET":
                    if self.scale is None:
                        fail(f"{self.path} has no *C_UNIT before its first net")
                    if len(fields) < 3:
                        fail(f"{self.path} line {line_number}: *D_NET without a total")
                    name = names.get(fields[1], plain(fields[1]))
                    net = {"key": fields[1], "name": name,
                           "total": number(fields[2], self.path, line_number) * self.scale,
                           "ground": 0.0, "couplings": [], "wanted": name in wanted}
                    self.nets[name] = net
                    self.nets[fields[1]] = net
                    section = None
                elif keyword == "*CONN":
                    section = "connections"
                elif keyword == "*CAP":
                    section = "capacitance"
                elif keyword in ("*RES", "*INDUC", "*END"):
                    section = None
                elif section == "connections" and keyword in ("*I", "*P") and len(fields) > 1:
                    self.pin_nets[fields[1]] = net["name"]
                elif section == "capacitance" and net["wanted"]:
                    if len(fields) == 3:
                        net["ground"] += number(fields[2], self.path, line_number) * self.scale
                    elif len(fields) == 4:
                        value = number(fields[3], self.path, line_number) * self.scale
                        net["couplings"].append((fields[1], fields[2], value))
                    else:
                        fail(f"{self.path} line {line_number}: capacitance line with "
                             f"{len(fields)} fields")

        if self.scale is None:
            fail(f"{self.path} has no *C_UNIT")
        if not self.nets:
            fail(f"no net read from {self.path}")
        self.names = names

    def owner(self, node):
        """Net of a node, which is either NET:INDEX or an instance pin INSTANCE:PIN."""
        if node in self.pin_nets:
            return self.pin_nets[node]
        prefix, _, pin = node.partition(":")
        if prefix in self.nets:
            return self.nets[prefix]["name"]

        # A file of a few nets lacks the other nets' connections, so such a pin stays a pin
        instance = self.names.get(prefix, plain(prefix))
        return f"{instance}:{pin}" if pin else instance

    def resolve(self):
        for net in self.nets.values():
            if not net["wanted"] or "neighbours" in net:
                continue
            neighbours = collections.Counter()
            for first, second, value in net["couplings"]:
                other = second if self.owner(first) == net["name"] else first
                neighbours[self.owner(other)] += value
            net["neighbours"] = neighbours
            net["coupling"] = sum(neighbours.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="SPEF, for example the router's extraction")
    parser.add_argument("second", help="SPEF of the same layout, for example sign-off's")
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--labels", nargs=2, default=["first", "second"])
    parser.add_argument("--neighbours", type=int, default=5)
    arguments = parser.parse_args()

    wanted = {plain(name) for name in arguments.nets}
    files = [Spef(path, wanted) for path in (arguments.first, arguments.second)]

    if files[0].design != files[1].design:
        fail(f"the files are of designs {files[0].design} and {files[1].design}")
    for spef in files:
        missing = [name for name in arguments.nets if plain(name) not in spef.nets]
        if missing:
            fail(f"{', '.join(missing)} missing from {spef.path}")

    for label, spef in zip(arguments.labels, files):
        print(f"{label}: {spef.path} (capacitance unit {spef.unit}, shown in fF)")

    # One block per net
    width = max(12, *(len(label) for label in arguments.labels))
    for name in arguments.nets:
        print()
        print(f"net {name}")
        print(f"  {'':<{width}} {'total':>9} {'ground':>9} {'coupling':>9} {'share':>6} {'neighbours':>10}")
        print(f"  {'':<{width}} {'(fF)':>9} {'(fF)':>9} {'(fF)':>9} {'':>6} {'coupled/listed':>10}")
        for label, spef in zip(arguments.labels, files):
            net = spef.nets[plain(name)]
            share = net["coupling"] / net["total"] if net["total"] > 0 else 0.0
            coupled = sum(1 for value in net["neighbours"].values() if value > 0)
            neighbours = f"{coupled}/{len(net['neighbours'])}"
            print(f"  {label:<{width}} {net['total']:>9.2f} {net['ground']:>9.2f} {net['coupling']:>9.2f} "
                  f"{100 * share:>5.1f}% {neighbours:>10}")
            if abs(net["ground"] + net["coupling"] - net["total"]) > 0.01 * max(net["total"], 1.0):
                print(f"  {label:<{width}} note: ground and coupling add up to "
                      f"{net['ground'] + net['coupling']:.2f} fF, not the total")
        for label, spef in zip(arguments.labels, files):
            largest = [(other, value) for other, value
                       in spef.nets[plain(name)]["neighbours"].most_common(arguments.neighbours)
                       if value > 0]
            print(f"  largest in {label}: " + (", ".join(f"{other} {value:.2f}" for other, value in largest)
                                              or "none above 0 fF"))
        print(f"coupling_compare: {name}: " + ", ".join(
            f"{label} {spef.nets[plain(name)]['coupling']:.1f} of {spef.nets[plain(name)]['total']:.1f} fF"
            for label, spef in zip(arguments.labels, files)))


if __name__ == "__main__":
    main()
