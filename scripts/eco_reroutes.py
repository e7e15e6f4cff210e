#!/usr/bin/env python3
"""Nets whose wires an ECO changed, from its start and final DEF, held against the ECO's log."""

import argparse
import re
import sys

ROUTE_KEYWORDS = {"ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"}
RESET_PINS = {"RESET_B", "SET_B", "RESET", "SET"}
CLOCK_PINS = {"CLK", "GATE_CLK"}


def fail(reason):
    print(f"FAIL eco reroutes: {reason}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


class Net:
    def __init__(self, name, text):
        self.name = name
        head, _, rest = text.partition(" + ")
        self.pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        self.routing = ""
        self.pieces = []
        match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", " + " + rest)
        if match:
            self.routing = (" + " + rest)[match.start():]
            self.pieces = pieces(self.routing)


def pieces(routing):
    """Wire statements as (layer, text, box) with the box in database units."""
    found = []
    tokens = routing.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
    statements = []
    for token in tokens:
        if token in ROUTE_KEYWORDS:
            statements.append([])
        elif token == "+":
            continue
        elif statements:
            statements[-1].append(token)
    for statement in statements:
        if not statement:
            continue
        layer = statement[0]
        xs, ys = [], []
        index = 1
        x = y = None
        while index < len(statement):
            if statement[index] == "RECT" and index + 6 < len(statement) and x is not None:
                offsets = [int(value) for value in statement[index + 2:index + 6]]
                xs += [x + offsets[0], x + offsets[2]]
                ys += [y + offsets[1], y + offsets[3]]
                index += 7
            elif statement[index] == "(":
                end = statement.index(")", index)
                values = statement[index + 1:end]
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                xs.append(x)
                ys.append(y)
                index = end + 1
            else:
                index += 1
        if xs:
            found.append((layer, " ".join(statement), (min(xs), min(ys), max(xs), max(ys))))
    return found


def read_nets(path):
    """Nets of a DEF by name, and its database units per um."""
    nets = {}
    units = None
    inside = False
    current = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                inside = stripped.startswith("NETS ")
                continue
            if stripped.startswith("END NETS"):
                break
            if stripped.startswith("- "):
                current = [stripped]
            elif current:
                current.append(stripped)
            if current and stripped.endswith(";"):
                text = " ".join(current)
                nets[text.split()[1]] = Net(text.split()[1], text[2:])
                current = []
    if not nets:
        fail(f"no NETS section in {path}")
    if not units:
        fail(f"no UNITS DISTANCE MICRONS in {path}")
    return nets, units


def read_log(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    touched = re.search(r"^\w+: (\d+) nets touched$", text, re.M)
    moved = re.search(r"^\w+: (\d+) other nets rerouted(?:: (.*))?$", text, re.M)
    names = moved.group(2).split() if moved and moved.group(2) else []
    if moved and len(names) != int(moved.group(1)):
        fail(f"{path} counts {moved.group(1)} other rerouted nets and names {len(names)}")
    return int(touched.group(1)) if touched else None, names if moved else None


def gap(first, second):
    dx = max(first[0] - second[2], second[0] - first[2], 0)
    dy = max(first[1] - second[3], second[1] - first[3], 0)
    return max(dx, dy)


def length(net_pieces):
    """Wire length of the straight pieces, without RECT patches and vias."""
    total = 0
    for _, text, box in net_pieces:
        if "RECT" not in text and text.count("(") == 2:
            total += box[2] - box[0] + box[3] - box[1]
    return total


def kind(net):
    pins = {pin for _, pin in net.pins}
    if pins & RESET_PINS:
        return "reset"
    if pins & CLOCK_PINS:
        return "clock"
    return ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="routed DEF that the ECO started from")
    parser.add_argument("final", help="routed DEF that the ECO wrote")
    parser.add_argument("--log", required=True, help="the ECO's log")
    arguments = parser.parse_args()

    (start, units), (final, final_units) = read_nets(arguments.start), read_nets(arguments.final)
    if units != final_units:
        fail(f"the DEF files have {units} and {final_units} units per um")
    logged_touched, logged_moved = read_log(arguments.log)

    # Counted by name, as a comparison of the two files by net name sees it
    by_name = sorted(name for name in start.keys() | final.keys()
                     if name not in start or name not in final or start[name].routing != final[name].routing)

    # A net of the start that is gone by name but shares a pin with exactly one new net was renamed
    gone = [name for name in start if name not in final]
    added = [name for name in final if name not in start]
    renamed = {}
    for old in gone:
        matches = [new for new in added if start[old].pins & final[new].pins]
        if len(matches) == 1:
            renamed[old] = matches[0]

    pairs = [(name, name) for name in start if name in final]
    pairs += list(renamed.items())
    pairs += [(name, None) for name in gone if name not in renamed]
    pairs += [(None, name) for name in added if name not in renamed.values()]

    touched, moved = [], []
    for old, new in pairs:
        if old is None or new is None:
            touched.append((old, new))
        elif start[old].pins != final[new].pins:
            touched.append((old, new))
        elif start[old].routing != final[new].routing:
            moved.append(new)
    touched_final = [final[new] for _, new in touched if new is not None]

    print(f"start: {arguments.start} ({len(start)} nets)")
    print(f"final: {arguments.final} ({len(final)} nets)")
    print(f"log:   {arguments.log} ({'no' if logged_touched is None else logged_touched} touched, "
          f"{'no list of' if logged_moved is None else len(logged_moved)} other rerouted)")
    print()
    for old, new in sorted(renamed.items()):
        print(f"renamed: {plain(old)} -> {plain(new)}")

    # Each moved net: its wire length before and after, and the piece it gave up that lies
    # nearest to a touched net's new wire on the same layer
    print()
    print(f"{'net':<24} {'kind':<6} {'before_um':>9} {'after_um':>9} {'layer':<7} {'x_um':>9} {'y_um':>9} "
          f"{'gap_um':>7}  nearest touched net")
    for name in sorted(moved):
        now_texts = {text for _, text, _ in final[name].pieces}
        lost = [piece for piece in start[name].pieces if piece[1] not in now_texts]
        best = None
        for layer, _, box in lost:
            for other in touched_final:
                for other_layer, _, other_box in other.pieces:
                    if other_layer == layer and (best is None or gap(box, other_box) < best[0]):
                        best = (gap(box, other_box), other.name, layer, box)
        lengths = [length(net.pieces) / units for net in (start[name], final[name])]
        row = f"{plain(name):<24} {kind(final[name]):<6} {lengths[0]:>9.2f} {lengths[1]:>9.2f} "
        if best is None:
            print(row + "no touched wire on the layers of its old pieces")
            continue
        distance, other, layer, box = best
        print(row + f"{layer:<7} {box[0] / units:>9.2f} {box[1] / units:>9.2f} "
              f"{distance / units:>7.2f}  {plain(other)}")

    print()
    print(f"eco_reroutes: {len(by_name)} nets differ by name, {len(touched) + len(moved)} nets after "
          f"{len(renamed)} renames: {len(touched)} touched, {len(moved)} moved")
    guarded = [plain(name) for name in sorted(moved) if kind(final[name])]
    if guarded:
        print(f"eco_reroutes: moved nets on reset or clock pins: {' '.join(guarded)}")

    # The log must account for every net
    problems = []
    if logged_touched is None or logged_moved is None:
        fail(f"{arguments.log} gives no count of touched nets or no list of other rerouted nets")
    if len(touched) != logged_touched:
        problems.append(f"{len(touched)} nets with changed pins against {logged_touched} touched in the log")
    unlogged = sorted(set(plain(name) for name in moved) - set(logged_moved))
    missing = sorted(set(logged_moved) - set(plain(name) for name in moved))
    if unlogged:
        problems.append(f"moved but not in the log: {' '.join(unlogged)}")
    if missing:
        problems.append(f"in the log but not moved: {' '.join(missing)}")
    if problems:
        fail("; ".join(problems))
    print("PASS eco reroutes: every changed net is touched by the ECO or named in its log")


if __name__ == "__main__":
    main()
