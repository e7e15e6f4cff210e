#!/usr/bin/env python3
"""Proves every register of a clock-gated divcomb equal to the RTL it came from.

Usage: gating_equivalence.py --old FILE... --new FILE... --work DIR [--timeout S]
"""
import argparse
import json
import pathlib
import re
import subprocess
import sys
import time

TOP = "divcomb"
SRAM = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
HELD_LOW = ("scan_en", "scan_mode")

# Gate types and their pins: clock, enable terms, gated clock
GATES = {
    "clock_gate": ("clk", ("enable", "test_enable"), "gated_clk"),
    "sg13g2_slgcp_1": ("CLK", ("GATE", "SCE"), "GCLK"),
}
ENABLED = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre"}

parser = argparse.ArgumentParser()
parser.add_argument("--old", nargs="+", required=True)
parser.add_argument("--new", nargs="+", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()

work = pathlib.Path(args.work)
work.mkdir(parents=True, exist_ok=True)
deadline = time.monotonic() + args.timeout


def fail(message):
    print(f"gating-equivalence: FAIL: {message}")
    sys.exit(1)


def yosys(script, name):
    (work / f"{name}.ys").write_text(script)
    log = work / f"{name}.log"
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(work / f"{name}.ys")],
                                stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL,
                                timeout=max(1, deadline - time.monotonic()))
    except subprocess.TimeoutExpired:
        fail(f"timeout of {args.timeout} s in step {name}, see {log}")
    except FileNotFoundError:
        fail("yosys not found")
    text = log.read_text() if log.exists() else ""
    return result.returncode, text, log


# The kit cells as black boxes. The SRAM's inputs become compared points and
# its read data is one free input shared by both designs.
cells = work / "cells.sv"
cells.write_text(
    "(* blackbox *)\n"
    "module sg13g2_slgcp_1 (input GATE, input CLK, input SCE, output GCLK);\n"
    "endmodule\n\n"
    "(* blackbox *)\n"
    f"module {SRAM} (\n"
    "  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [9:0] A_ADDR,\n"
    "  input [31:0] A_DIN, input A_DLY, output [31:0] A_DOUT, input [31:0] A_BM,\n"
    "  input A_BIST_CLK, input A_BIST_EN, input A_BIST_MEN, input A_BIST_WEN,\n"
    "  input A_BIST_REN, input [9:0] A_BIST_ADDR, input [31:0] A_BIST_DIN,\n"
    "  input [31:0] A_BIST_BM);\n"
    "endmodule\n")


# Elaborate and flatten one design, gates kept as cells, scan tied off
def read(files, name):
    for path in files:
        if not pathlib.Path(path).is_file():
            fail(f"missing RTL file {path}")
    held = "".join(f"connect -set {port} 1'b0\n" for port in HELD_LOW)
    script = (f"read_slang {' '.join(files)} {cells} --top {TOP} "
              f"--blackboxed-module clock_gate --blackboxed-module {SRAM}\n"
              f"hierarchy -top {TOP}\nproc\nflatten\nmemory_collect\nmemory_map\n"
              f"cd {TOP}\ndelete -port {' '.join('w:' + port for port in HELD_LOW)}\n{held}cd\n"
              f"opt_clean\ndffunmap\nopt_clean\nwrite_json {work / name}.json\n")
    code, _, log = yosys(script, f"read_{name}")
    if code != 0 or not (work / f"{name}.json").exists():
        fail(f"yosys exit {code} reading the {name} design, see {log}")
    return json.loads((work / f"{name}.json").read_text())


# A gated register becomes an enable register on the gate's own clock.
# The gate's latch holds GATE | SCE through the high phase, so a rising edge
# reaches the register exactly when the enable sampled at that edge is 1.
def ungate(module, name):
    cells = module["cells"]
    next_bit = 1 + max((bit for net in module["netnames"].values()
                        for bit in net["bits"] if isinstance(bit, int)), default=1)

    def new_bit():
        nonlocal next_bit
        next_bit += 1
        return next_bit - 1

    def gate_cell(kind, inputs, output):
        cell_name = f"$gating${kind}${len(cells)}"
        width = {"A_SIGNED": "0", "A_WIDTH": "1", "B_SIGNED": "0", "B_WIDTH": "1", "Y_WIDTH": "1"}
        cells[cell_name] = {
            "hide_name": 1, "type": kind, "parameters": width, "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [inputs[0]], "B": [inputs[1]], "Y": [output]}}

    gates = {}
    for cell_name, cell in cells.items():
        if cell["type"] in GATES:
            clock, terms, gated = GATES[cell["type"]]
            pins = cell["connections"]
            gates[pins[gated][0]] = (cell_name, pins[clock][0], [pins[term][0] for term in terms])

    # Nested gates: root clock and the AND of the enables
    resolved = {}

    def resolve(bit, depth=0):
        if bit in resolved:
            return resolved[bit]
        if depth > len(gates):
            fail(f"{name}: clock gates form a loop")
        _, clock, terms = gates[bit]
        enable = new_bit()
        gate_cell("$or", terms, enable)
        if clock in gates:
            root, outer = resolve(clock, depth + 1)
            both = new_bit()
            gate_cell("$and", [outer, enable], both)
            root, enable = root, both
        else:
            root = clock
        resolved[bit] = (root, enable)
        return resolved[bit]

    gated = 0
    for cell_name, cell in list(cells.items()):
        pins = cell["connections"]
        if cell["type"] in GATES:
            users = [(pin, bits) for pin, bits in pins.items()
                     if pin != GATES[cell["type"]][0] and cell["port_directions"][pin] == "input"]
        elif "CLK" in pins and pins["CLK"][0] in gates:
            if cell["type"] not in ENABLED:
                fail(f"{name}: gated register {cell_name} of type {cell['type']} has no enable form")
            if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
                fail(f"{name}: gated register {cell_name} samples on the falling edge")
            root, enable = resolve(pins["CLK"][0])
            cell["type"] = ENABLED[cell["type"]]
            cell["parameters"]["EN_POLARITY"] = "1"
            cell["port_directions"]["EN"] = "input"
            pins["CLK"] = [root]
            pins["EN"] = [enable]
            gated += 1
            continue
        else:
            users = [(pin, bits) for pin, bits in pins.items()
                     if cell["port_directions"].get(pin) == "input"]
        for pin, bits in users:
            if any(bit in gates for bit in bits):
                fail(f"{name}: a gated clock drives {cell_name} pin {pin}, which is no register clock")
    for port, data in module["ports"].items():
        if any(bit in gates for bit in data["bits"]):
            fail(f"{name}: a gated clock reaches port {port}")

    for cell_name, _, _ in gates.values():
        del cells[cell_name]
    module["netnames"] = {net: data for net, data in module["netnames"].items()
                          if not any(bit in gates for bit in data["bits"])}
    return len(gates), gated


# Register bits by their public names
def registers(module):
    names = {}
    for net, data in module["netnames"].items():
        if data.get("hide_name", 0):
            continue
        for index, bit in enumerate(data["bits"]):
            names.setdefault(bit, []).append(f"{net}[{index}]" if len(data["bits"]) > 1 else net)
    found = []
    for cell_name, cell in module["cells"].items():
        if cell["type"] in ENABLED or cell["type"] in ENABLED.values():
            for bit in cell["connections"]["Q"]:
                found.append(tuple(sorted(names.get(bit, [f"{cell_name}?"]))))
    return found


old = read(args.old, "old")
new = read(args.new, "new")
print(f"gating-equivalence: {', '.join(HELD_LOW)} held at 0 in both designs (functional mode)")

designs = {}
for label, design in (("old", old), ("new", new)):
    module = design["modules"][TOP]
    gate_count, gated = ungate(module, label)
    print(f"gating-equivalence: {label} RTL has {gate_count} clock gates, "
          f"{gated} gated registers turned into enable registers")
    designs[label] = module

old_bits = registers(designs["old"])
new_bits = registers(designs["new"])
old_names = {name for bit in old_bits for name in bit}
new_names = {name for bit in new_bits for name in bit}
unpaired = ([("old", bit[0]) for bit in old_bits if not set(bit) & new_names]
            + [("new", bit[0]) for bit in new_bits if not set(bit) & old_names])
for label, bit in unpaired[:20]:
    print(f"gating-equivalence: register bit {bit} of the {label} RTL has no partner")
if unpaired:
    fail(f"{len(unpaired)} register bits unpaired")

sram = old["modules"][SRAM]
combined = {"creator": old["creator"], "modules": {"gold": designs["old"], "gate": designs["new"], SRAM: sram}}
(work / "pair.json").write_text(json.dumps(combined))

# Pairing, then the proof. Depth 1 takes the bulk at once. A stage gated on
# the valid flag of the stage before it matches a free-running one only with
# the cycle before in view, so what is left gets depth 4.
code, text, log = yosys(
    f"read_json {work / 'pair.json'}\nequiv_make gold gate equiv\nhierarchy -top equiv\n"
    f"write_json {work / 'points.json'}\n"
    "cutpoint -blackbox -noscopeinfo\nasync2sync\nequiv_simple -seq 2\n"
    "equiv_induct -seq 1\nequiv_induct -seq 4\nequiv_status -assert\n", "proof")
status = re.findall(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
found = re.search(r"Found (\d+) \$equiv cells", text)

# Every register bit, SRAM input and output must be a compared point
if not (work / "points.json").exists():
    fail(f"yosys exit {code} before pairing, see {log}")
equiv = json.loads((work / "points.json").read_text())["modules"]["equiv"]
compared_in, compared_out = set(), set()
for cell in equiv["cells"].values():
    if cell["type"] == "$equiv":
        compared_in.update(cell["connections"]["A"] + cell["connections"]["B"])
        compared_out.update(cell["connections"]["Y"])
inputs = {bit for data in equiv["ports"].values() if data["direction"] == "input" for bit in data["bits"]}
missing = []
counts = {"SRAM input": 0, "output": 0}
for cell_name, cell in equiv["cells"].items():
    pins = cell["connections"]
    if cell["type"] in ENABLED.values() or cell["type"] in ENABLED:
        missing += [f"register {cell_name} Q[{i}]" for i, bit in enumerate(pins["Q"]) if bit not in compared_in]
    elif cell["type"] == SRAM:
        for pin, bits in pins.items():
            if cell["port_directions"][pin] != "input":
                continue
            counts["SRAM input"] += len(bits)
            missing += [f"{cell_name}.{pin}[{i}]" for i, bit in enumerate(bits)
                        if not (isinstance(bit, str) or bit in compared_out or bit in inputs)]
for port, data in equiv["ports"].items():
    if data["direction"] == "output":
        counts["output"] += len(data["bits"])
        missing += [f"output {port}[{i}]" for i, bit in enumerate(data["bits"])
                    if not (isinstance(bit, str) or bit in compared_out)]
for point in missing[:20]:
    print(f"gating-equivalence: {point} is no compared point")
if missing:
    fail(f"{len(missing)} registers, SRAM inputs or outputs not compared")
print(f"gating-equivalence: compared {len(old_bits)} register bits of the old RTL with "
      f"{len(new_bits)} of the new, {counts['SRAM input']} SRAM input pins and {counts['output']} output bits")

unproven = {}
for net in re.findall(r"^\s+Unproven \$equiv \S+: \\(\S+)_gold\b", text, re.M):
    unproven[net] = unproven.get(net, 0) + 1
for net, bits in list(unproven.items())[:40]:
    print(f"gating-equivalence: unproven {net} ({bits} bits)")
if code != 0 or not status or not found or status[-1][1] != "0":
    proved, left = status[-1] if status else ("no", "an unknown number of")
    fail(f"{left} points unproven, {proved} proved (yosys exit {code}), see {log}")
print(f"gating-equivalence: {status[-1][0]} of {found.group(1)} points proved")
