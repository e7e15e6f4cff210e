#!/usr/bin/env python3
# Copy of an abstract LEF with one known fault, for the self-test of the LEF comparison
import re
import sys

path, kind, output = sys.argv[1:]
text = open(path).read()

pins = [match for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S)
        if re.search(r"^\s*USE SIGNAL ;", match.group(2), re.M)]
if not pins:
    sys.exit(f"lef_fault: no signal pins in {path}")
pin = pins[len(pins) // 2]

if kind == "pin-moved":
    # First shape of a pin in mid-list, 0.48 um along x
    rect = re.compile(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
    shape = rect.search(text, pin.start(), pin.end())
    if shape is None:
        sys.exit(f"lef_fault: pin {pin.group(1)} has no RECT")
    x1, y1, x2, y2 = (float(value) for value in shape.groups())
    moved = f"RECT {x1 + 0.48:.3f} {y1:.3f} {x2 + 0.48:.3f} {y2:.3f} ;"
    text = text[:shape.start()] + moved + text[shape.end():]
    print(f"lef_fault: a shape of pin {pin.group(1)} moved by 0.48 um")
elif kind == "pin-removed":
    text = text[:pin.start()] + text[pin.end():]
    print(f"lef_fault: pin {pin.group(1)} removed")
elif kind == "size-changed":
    size = re.search(r"^(\s*SIZE\s+)(\S+)(\s+BY\s+\S+\s*;)", text, re.M)
    if size is None:
        sys.exit(f"lef_fault: no SIZE in {path}")
    width = float(size.group(2)) + 0.48
    text = text[:size.start()] + f"{size.group(1)}{width:.3f}{size.group(3)}" + text[size.end():]
    print(f"lef_fault: width {size.group(2)} made {width:.3f}")
else:
    sys.exit(f"lef_fault: unknown fault {kind}")

with open(output, "w") as handle:
    handle.write(text)
