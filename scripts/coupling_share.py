#!/usr/bin/env python3
"""Coupling capacitance of the coupling gate's nets as a share of their total, from a SPEF."""

import argparse
import csv
import sys

CAPACITANCE_UNITS_FF = {"FF": 1.0, "PF": 1e3, "NF": 1e6}


def fail(reason):
    print(f"FAIL coupling share: {reason}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Total and coupling capacitance in fF of every net, by name."""
    scale = None
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "*C_UNIT":
                scale = float(fields[1]) * CAPACITANCE_UNITS_FF[fields[2].upper()]
            elif keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*D_NET":
                if scale is None:
                    fail(f"{path} has no *C_UNIT before its first net")
                name = names.get(fields[1], fields[1])
                net = {"total": float(fields[2]) * scale, "coupling": 0.0}
                nets[plain(name)] = net
                section = None
            elif keyword == "*CAP":
                section = "capacitance"
            elif keyword in ("*RES", "*CONN", "*END", "*PORTS"):
                section = None
            elif section == "names" and keyword.startswith("*") and len(fields) == 2:
                names[keyword] = fields[1]
            elif section == "capacitance" and len(fields) == 4:
                net["coupling"] += float(fields[3]) * scale
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--nets", required=True, help="table of net, tree, level and length_um")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--run", required=True, help="run that made the SPEF")
    arguments = parser.parse_args()

    with open(arguments.nets) as table:
        guarded = list(csv.DictReader(table, delimiter="\t"))
    if not guarded:
        fail(f"no nets in {arguments.nets}")

    nets = read_spef(arguments.spef)
    if not nets:
        fail(f"no net read from {arguments.spef}")
    if not any(net["coupling"] > 0 for net in nets.values()):
        fail(f"no coupling capacitance in {arguments.spef}")
    missing = [row["net"] for row in guarded if plain(row["net"]) not in nets]
    if missing:
        fail(f"{len(missing)} nets missing from {arguments.spef}, such as {missing[0]}")

    # Rows by tree, level and share
    rows = []
    for row in guarded:
        net = nets[plain(row["net"])]
        share = net["coupling"] / net["total"] if net["total"] > 0 else 0.0
        rows.append((row["tree"], int(row["level"]), -share, row["net"], row["length_um"],
                     net["total"], net["coupling"], share))
    rows.sort(key=lambda row: (row[0] != "reset", row[0], row[1], row[2], row[3]))

    print(f"Coupling share of the guarded nets, run {arguments.run}, from {arguments.spef}")
    print(f"{'net':<40} {'tree':<9} {'level':>5} {'length (um)':>11} {'total (fF)':>10} "
          f"{'coupling (fF)':>13} {'share':>6}")
    for tree, level, _, name, length, total, coupling, share in rows:
        print(f"{name:<40} {tree:<9} {level:>5} {length:>11} {total:>10.2f} {coupling:>13.2f} "
              f"{100 * share:>5.1f}%")

    # Each tree's sum and its largest share
    for tree in sorted({row[0] for row in rows}, key=lambda tree: (tree != "reset", tree)):
        members = [row for row in rows if row[0] == tree]
        total = sum(row[5] for row in members)
        coupling = sum(row[6] for row in members)
        largest = max(members, key=lambda row: row[7])
        print(f"coupling_share: {tree}: {len(members)} nets, {coupling:.1f} of {total:.1f} fF coupled "
              f"({100 * coupling / total:.1f}%), largest share {100 * largest[7]:.1f}% on {largest[3]}")


if __name__ == "__main__":
    main()
