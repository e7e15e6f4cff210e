#!/usr/bin/env python3
"""Proves the packed-array correlator equal to the unpacked one it replaced.

Usage: packed_equivalence.py OLD_MARKER_CORR NEW_MARKER_CORR PACKAGE CLOCK_GATE WORK_DIR
"""
import pathlib
import re
import subprocess
import sys

MATCH = 40
QUARTER_BITS = 9

old_rtl, new_rtl, package, clock_gate, work = sys.argv[1:6]
work = pathlib.Path(work)
work.mkdir(parents=True, exist_ok=True)

# The clock gate cell as plain logic. Both designs hold the same gate, so its
# model only has to let the solver see the gated clock.
(work / "cells.sv").write_text(
    "module sg13g2_slgcp_1 (input GATE, input CLK, input SCE, output GCLK);\n"
    "  assign GCLK = CLK & (GATE | SCE);\n"
    "endmodule\n")

# The reader flattens an unpacked array with element 0 at the top, the packed
# array has it at the bottom: rename the old bits to the new index.
arrays = [("shift_i", MATCH, 4), ("shift_q", MATCH, 4),
          ("x_quarter", 4, QUARTER_BITS), ("y_quarter", 4, QUARTER_BITS),
          ("x_quarter_next", 4, QUARTER_BITS), ("y_quarter_next", 4, QUARTER_BITS)]
renames = []
for name, count, width in arrays:
    renames += [f"rename \\{name}[{k}] \\old_{name}[{k}]" for k in range(count * width)]
for name, count, width in arrays:
    for k in range(count * width):
        element = count - 1 - k // width
        renames.append(f"rename \\old_{name}[{k}] \\{name}[{element * width + k % width}]")
(work / "rename_old.ys").write_text("\n".join(renames) + "\n")


def read(source, name):
    return (f"read_slang {package} {source} {clock_gate} {work / 'cells.sv'} --top marker_corr -G MATCH={MATCH}\n"
            "proc\nflatten\nopt_clean\nsplitnets\n"
            + (f"cd marker_corr\nscript {work / 'rename_old.ys'}\ncd\n" if name == "gold" else "")
            + f"rename marker_corr {name}\ndesign -stash {name}\n")


script = (read(old_rtl, "gold") + read(new_rtl, "gate")
          + "design -copy-from gold -as gold gold\ndesign -copy-from gate -as gate gate\n"
          "equiv_make gold gate equiv\nhierarchy -top equiv\nasync2sync\n"
          "equiv_simple -seq 2\nequiv_induct\nequiv_status -assert\n")
(work / "equiv.ys").write_text(script)

log = work / "equiv.log"
result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(work / "equiv.ys")],
                        stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
text = log.read_text() if log.exists() else ""
status = re.findall(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
if result.returncode != 0 or not status or status[-1][1] != "0":
    found = status[-1] if status else ("no", "an unknown number of")
    print(f"FAIL: {found[1]} points unproven, {found[0]} proven (yosys exit {result.returncode}), see {log}")
    sys.exit(1)
print(f"PASS: all {status[-1][0]} register and output points of marker_corr proved equal to the unpacked RTL")
