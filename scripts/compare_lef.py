#!/usr/bin/env python3
# Pins and macro lines of two abstract LEF views of one block, compared; obstructions may differ
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

MACRO_LINES = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
SHAPES = ("RECT", "POLYGON", "PATH", "VIA")


def number(token):
    try:
        return str(Decimal(token).quantize(Decimal("0.0001")).normalize())
    except InvalidOperation:
        return token


def tokens(path):
    words = []
    with open(path) as handle:
        for line in handle:
            words.extend(line.split("#", 1)[0].replace(";", " ; ").split())
    return words


def statement(words, start):
    end = words.index(";", start)
    return words[start:end], end + 1


def read(path):
    try:
        return read_macros(tokens(path))
    except (IndexError, ValueError) as error:
        raise ValueError(f"{path} ends inside a statement or block, or is malformed ({error})") from error


def read_macros(words):
    macros = {}
    at = 0
    while at < len(words):
        if words[at] == "PROPERTYDEFINITIONS":
            while words[at:at + 2] != ["END", "PROPERTYDEFINITIONS"]:
                at += 1
        if words[at] != "MACRO":
            at += 1
            continue
        name = words[at + 1]
        macro = {"lines": {}, "pins": {}}
        at += 2
        while words[at] != "END":
            keyword = words[at]
            if keyword == "PIN":
                at = read_pin(words, at, macro)
            elif keyword == "OBS":
                while words[at] != "END":
                    at += 1
                at += 1
            else:
                line, at = statement(words, at)
                macro["lines"].setdefault(keyword, []).append(" ".join(number(word) for word in line[1:]))
        if words[at + 1] != name:
            raise ValueError(f"MACRO {name} ends as {words[at + 1]}")
        macros[name] = macro
        at += 2
    return macros


def read_pin(words, at, macro):
    name = words[at + 1]
    pin = {"attributes": {}, "antenna": [], "ports": Counter()}
    at += 2
    while words[at] != "END":
        if words[at] == "PORT":
            shapes = []
            layer = None
            at += 1
            while words[at] != "END":
                line, at = statement(words, at)
                if line[0] == "LAYER":
                    layer = line[1]
                elif line[0] in SHAPES:
                    if layer is None and line[0] != "VIA":
                        raise ValueError(f"pin {name}: {line[0]} before any LAYER")
                    shapes.append((layer, line[0], tuple(number(word) for word in line[1:])))
                elif line[0] != "CLASS":
                    raise ValueError(f"pin {name}: unexpected {line[0]} in PORT")
            pin["ports"][tuple(sorted(shapes))] += 1
            at += 1
        else:
            line, at = statement(words, at)
            if line[0].startswith("ANTENNA"):
                pin["antenna"].append(" ".join(number(word) for word in line))
            else:
                pin["attributes"].setdefault(line[0], []).append(" ".join(line[1:]))
    if words[at + 1] != name:
        raise ValueError(f"PIN {name} ends as {words[at + 1]}")
    if name in macro["pins"]:
        raise ValueError(f"pin {name} is defined twice")
    macro["pins"][name] = pin
    return at + 2


def pin_layers(macro):
    return {shape[0] for pin in macro["pins"].values() for port in pin["ports"] for shape in port}


def compare(reference, candidate):
    def line(lines, keyword):
        return " / ".join(lines[keyword]) if keyword in lines else "absent"

    faults = []
    for keyword in MACRO_LINES:
        if reference["lines"].get(keyword) != candidate["lines"].get(keyword):
            faults.append(f"{keyword} {line(reference['lines'], keyword)} against {line(candidate['lines'], keyword)}")
    for name in sorted(set(reference["pins"]) - set(candidate["pins"])):
        faults.append(f"pin {name} missing")
    for name in sorted(set(candidate["pins"]) - set(reference["pins"])):
        faults.append(f"pin {name} added")
    antenna = 0
    for name in sorted(set(reference["pins"]) & set(candidate["pins"])):
        first = reference["pins"][name]
        second = candidate["pins"][name]
        for keyword in sorted(set(first["attributes"]) | set(second["attributes"])):
            if first["attributes"].get(keyword) != second["attributes"].get(keyword):
                faults.append(f"pin {name} {keyword} {line(first['attributes'], keyword)} "
                              f"against {line(second['attributes'], keyword)}")
        if first["ports"] != second["ports"]:
            faults.append(f"pin {name} port shapes differ")
        antenna += first["antenna"] != second["antenna"]
    first_layers = pin_layers(reference)
    second_layers = pin_layers(candidate)
    if first_layers != second_layers:
        faults.append(f"pin layers {sorted(first_layers)} against {sorted(second_layers)}")
    return faults, antenna


def main():
    if len(sys.argv) != 3:
        print("usage: compare_lef.py REFERENCE.lef CANDIDATE.lef", file=sys.stderr)
        return 2
    reference_path, candidate_path = sys.argv[1:]
    try:
        views = [read(path) for path in (reference_path, candidate_path)]
    except (OSError, ValueError) as error:
        print(f"FAIL: cannot read the views: {error}")
        return 1
    for path, macros in zip((reference_path, candidate_path), views):
        if len(macros) != 1:
            print(f"FAIL: {path} has {len(macros)} macros")
            return 1
    (reference_name, reference), (candidate_name, candidate) = (next(iter(macros.items())) for macros in views)
    if reference_name != candidate_name:
        print(f"FAIL: macro {candidate_name} in {candidate_path} against {reference_name}")
        return 1
    if not reference["pins"]:
        print(f"FAIL: {reference_path} has no pins")
        return 1

    faults, antenna = compare(reference, candidate)
    if faults:
        more = f" and {len(faults) - 5} more" if len(faults) > 5 else ""
        print(f"FAIL: {candidate_path} against {reference_path}: {'; '.join(faults[:5])}{more}")
        return 1
    shapes = sum(sum(len(port) * count for port, count in pin["ports"].items()) for pin in reference["pins"].values())
    present = [keyword for keyword in MACRO_LINES if keyword in reference["lines"]]
    absent = [keyword for keyword in MACRO_LINES if keyword not in reference["lines"]]
    print(f"PASS: {candidate_path} has the {len(reference['pins'])} pins and {shapes} pin shapes of {reference_path} "
          f"on {', '.join(sorted(pin_layers(reference)))}, the same {', '.join(present)} lines "
          f"({', '.join(absent) or 'none'} absent in both); antenna figures differ on {antenna} pins, "
          f"obstructions not compared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
