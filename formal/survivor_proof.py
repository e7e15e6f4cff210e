#!/usr/bin/env python3
"""Proves the derivative's tracker and buffer controllers equal to a copy with one fill-logic mutant.

Usage: survivor_proof.py --source COPY --mutant NAME --work DIR [--depth N] [--timeout S]
"""
import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent
MACRO = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
SOURCES = ("clock_gate.sv", "delay_tracker.sv", "buf_ctrl.sv", "sram_1024x64.sv")
ENABLED = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe"}

# Registers of the mutated path that may differ between the copies. Every
# other register of the scope must be equal in both in every cycle. "pending"
# is the tracker's fill_pending flag, "early" its early_filled flag.
MUTANTS = {
    "fill_every_cycle": {"path": 0, "tracker": "pending", "inputs": ()},
    "early_fill_aligned": {"path": 2, "tracker": "early", "inputs": ("enable_held", "stall_unlocked")},
    "stamp_need_offset": {"path": 1, "tracker": "pending", "inputs": ()},
    # Caught by the directed runs, so neither may prove
    "sat0_join_fill": {"path": 0, "tracker": "pending", "inputs": ()},
    "carry_stale": {"path": 0, "tracker": "pending", "inputs": ()},
}

parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True, help="patched copy of the derivative")
parser.add_argument("--mutant", required=True, choices=sorted(MUTANTS))
parser.add_argument("--work", required=True)
parser.add_argument("--depth", type=int, default=4)
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()

work = pathlib.Path(args.work).resolve()
source = pathlib.Path(args.source).resolve()
work.mkdir(parents=True, exist_ok=True)
plan = MUTANTS[args.mutant]
deadline = time.monotonic() + args.timeout


def fail(message):
    print(f"survivor-proof: {args.mutant}: FAIL: {message}")
    sys.exit(1)


def run(command, log):
    try:
        with open(log, "w") as handle:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work,
                                  timeout=max(1, deadline - time.monotonic())).returncode
    except subprocess.TimeoutExpired:
        fail(f"timeout of {args.timeout} s in {command[0]}, see {log}")
    except FileNotFoundError:
        fail(f"{command[0]} not found")


# Mutant copy of the RTL
copy = work / "mutant"
code = run([sys.executable, str(ROOT / "scripts/mutant_copy.py"), "--source", str(source), args.mutant, str(copy)],
           work / "mutant_copy.log")
if code != 0:
    fail(f"no mutant copy, see {work / 'mutant_copy.log'}")


# Elaborate one copy of the scope: clock gates and the macro kept as cells
def elaborate(label, rtl):
    files = [str(pathlib.Path(rtl) / name) for name in SOURCES]
    for path in files:
        if not os.path.isfile(path):
            fail(f"missing RTL file {path}")
    script = work / f"read_{label}.ys"
    script.write_text(f"read_slang {' '.join(files)} {HERE / 'fill_scope.sv'} {HERE / 'cells.sv'} "
                      f"--top fill_scope --blackboxed-module clock_gate\n"
                      f"hierarchy -top fill_scope\nproc\nflatten\nsetattr -set keep 1 t:$dff t:$aldff\nopt_clean\n"
                      f"write_json {label}_raw.json\n")
    if run(["yosys", "-q", "-s", str(script)], work / f"read_{label}.log") != 0:
        fail(f"yosys could not read the {label} copy, see {work / f'read_{label}.log'}")
    return json.loads((work / f"{label}_raw.json").read_text())["modules"]["fill_scope"]


# A gated register becomes an enable register on the free clock. The gate's
# latch holds enable | test_enable through the high phase, so the register
# sees a rising edge exactly when that term is 1 at the edge.
def ungate(module, label):
    cells = module["cells"]
    next_bit = [2 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))]

    def new_bit():
        next_bit[0] += 1
        return next_bit[0] - 1

    gates = {}
    for name, cell in cells.items():
        if cell["type"] == "clock_gate":
            pins = cell["connections"]
            gates[pins["gated_clk"][0]] = (name, pins["clk"][0], pins["enable"][0], pins["test_enable"][0])
    for name, cell in list(cells.items()):
        pins = cell["connections"]
        if cell["type"] in ENABLED and pins["CLK"][0] in gates:
            _, clock, enable, test = gates[pins["CLK"][0]]
            if clock in gates:
                fail(f"{label}: nested clock gate at {name}")
            term = new_bit()
            cells[f"$ungate${name}"] = {
                "hide_name": 1, "type": "$or", "attributes": {},
                "parameters": {"A_SIGNED": "0", "A_WIDTH": "1", "B_SIGNED": "0", "B_WIDTH": "1", "Y_WIDTH": "1"},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": [enable], "B": [test], "Y": [term]}}
            cell["type"] = ENABLED[cell["type"]]
            cell["parameters"]["EN_POLARITY"] = "1"
            cell["port_directions"]["EN"] = "input"
            pins["CLK"] = [clock]
            pins["EN"] = [term]
        elif cell["type"] != "clock_gate":
            for pin, bits in pins.items():
                if cell["port_directions"].get(pin) == "input" and any(bit in gates for bit in bits):
                    fail(f"{label}: a gated clock drives {name} pin {pin}")
    for name, _, _, _ in gates.values():
        del cells[name]
    module["netnames"] = {net: data for net, data in module["netnames"].items()
                          if not any(bit in gates for bit in data["bits"])}
    return len(gates)


# Macro pins become ports of the scope, and every register is probed by name
def expose(module, label):
    ports = module["ports"]
    memories = 0
    for name, cell in list(module["cells"].items()):
        if cell["type"] == "clock_gate" or cell["type"].startswith("sg13g2"):
            fail(f"{label}: cell {name} of type {cell['type']} left")
        if cell["type"] != MACRO:
            continue
        path = int(re.match(r"gen_buffer\[(\d)\]", name).group(1))
        pins = cell["connections"]
        ports[f"mem{path}_dout"] = {"direction": "input", "bits": pins["A_DOUT"]}
        for pin, port in (("A_MEN", "men"), ("A_WEN", "wen"), ("A_ADDR", "addr"), ("A_BM", "bm"), ("A_DIN", "din")):
            if any(not isinstance(bit, int) for bit in pins[pin]):
                fail(f"{label}: macro pin {pin} of path {path} is tied")
            ports[f"mem{path}_{port}"] = {"direction": "output", "bits": pins[pin]}
        del module["cells"][name]
        memories += 1
    if memories != 3:
        fail(f"{label}: {memories} macros, not 3")
    probes = {}
    for name, cell in module["cells"].items():
        if cell["type"] in ENABLED or cell["type"] in ENABLED.values():
            register = name.replace("$driver$", "")
            port = "q_" + re.sub(r"[^A-Za-z0-9]+", "_", register).strip("_")
            ports[port] = {"direction": "output", "bits": cell["connections"]["Q"]}
            probes[register] = (port, len(cell["connections"]["Q"]))
    return probes


scopes = {}
for label, rtl in (("rtl", source / "rtl"), ("mutant", copy / "rtl")):
    module = elaborate(label, rtl)
    gates = ungate(module, label)
    probes = expose(module, label)
    design = {"creator": "survivor_proof.py", "modules": {f"scope_{label}": module}}
    (work / f"scope_{label}.json").write_text(json.dumps(design))
    scopes[label] = (module, probes)
    print(f"survivor-proof: {args.mutant}: {label} copy, {gates} clock gates, "
          f"{sum(width for _, width in probes.values())} register bits")

rtl_probes, mutant_probes = scopes["rtl"][1], scopes["mutant"][1]
if set(rtl_probes) != set(mutant_probes):
    fail(f"registers without a partner: {sorted(set(rtl_probes) ^ set(mutant_probes))}")
for register in rtl_probes:
    if rtl_probes[register][1] != mutant_probes[register][1]:
        fail(f"register {register} differs in width")

# Miter
m = plan["path"]
buffer = f"gen_buffer[{m}].u_buf_ctrl"
tracker_flag = {"pending": f"u_delay_tracker.fill_pending[{m}:{m}]",
                "early": f"u_delay_tracker.gen_path[{m}].early_filled"}[plan["tracker"]]
free = {tracker_flag} | {f"{buffer}.{name}" for name in ("fill_sampled", "fill_captured", "capture", "carry")}
missing = free - set(rtl_probes)
if missing:
    fail(f"no register {sorted(missing)}")

module = scopes["rtl"][0]
inputs = [(name, len(data["bits"])) for name, data in module["ports"].items()
          if data["direction"] == "input" and not name.startswith("mem")]
outputs = [(name, len(data["bits"])) for name, data in module["ports"].items()
           if data["direction"] == "output" and not name.startswith(("mem", "q_"))]
memory_ports = [(name, len(data["bits"])) for name, data in module["ports"].items()
                if name.startswith("mem") and data["direction"] == "output"]


def q_name(copy_label, register):
    return f"{copy_label}_{rtl_probes[register][0]}"


def vector(width):
    return f"[{width - 1}:0] " if width > 1 else ""


def q(copy_label, register):
    return f"{copy_label}_{rtl_probes[register][0]}"


lines = ["module miter ("]
lines += [f"  input {vector(width)}{name}," for name, width in inputs]
lines += [f"  input [63:0] free_{copy_label}{p}," for copy_label in "ab" for p in range(3)]
lines[-1] = lines[-1].rstrip(",")
lines += [");", ""]
for copy_label in "ab":
    for name, width in outputs + memory_ports:
        lines.append(f"  wire {vector(width)}{copy_label}_{name};")
    for register, (port, width) in rtl_probes.items():
        lines.append(f"  wire {vector(width)}{copy_label}_{port};")
    lines.append(f"  reg [63:0] {' '.join(f'rdata_{copy_label}{p}' + (',' if p < 2 else ';') for p in range(3))}")
lines.append("")
for copy_label, label in (("a", "rtl"), ("b", "mutant")):
    connections = [f".{name}({name})" for name, _ in inputs]
    connections += [f".{name}({copy_label}_{name})" for name, _ in outputs + memory_ports]
    connections += [f".mem{p}_dout(rdata_{copy_label}{p})" for p in range(3)]
    connections += [f".{port}({copy_label}_{port})" for port, _ in rtl_probes.values()]
    lines.append(f"  scope_{label} {copy_label} (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")

# Macro model. One macro per path serves both copies, with a read port each.
# Both copies must write alike, so one array stands for both memories. The
# read data is free per port, and equal when both ports read the same row in
# the same cycle. A real memory gives one such choice, so the model holds
# every behaviour of the design, and more.
lines.append("  // Macros")
for p in range(3):
    lines.append(f"  wire read_a{p} = a_mem{p}_men & ~a_mem{p}_wen;")
    lines.append(f"  wire read_b{p} = b_mem{p}_men & ~b_mem{p}_wen;")
    lines.append("  always @(posedge clk) begin")
    lines.append(f"    if (read_a{p}) rdata_a{p} <= free_a{p};")
    lines.append(f"    if (read_b{p}) rdata_b{p} <= free_b{p};")
    lines.append("  end")
    lines.append("  always @* begin")
    lines.append(f"    if (read_a{p} && read_b{p} && a_mem{p}_addr == b_mem{p}_addr) assume (free_a{p} == free_b{p});")
    lines.append("  end")
lines.append("")

# Input assumptions
lines.append("  // Inputs")
lines.append("  reg [2:0] enable_1, enable_2, stalled_1;")
lines.append("  always @(posedge clk) begin")
lines.append("    enable_1 <= cfg_enable;")
lines.append("    enable_2 <= enable_1;")
lines.append("    stalled_1 <= stalled;")
lines.append("  end")
lines.append("  always @* begin")
lines.append("    assume (!scan_en);")
lines.append("    if ($initstate) assume (!rst_n);")
if "enable_held" in plan["inputs"]:
    lines.append("    assume (((cfg_enable ^ enable_1) & (enable_1 ^ enable_2)) == 3'b000);")
if "stall_unlocked" in plan["inputs"]:
    lines.append("    assume ((locked & (stalled | stalled_1)) == 3'b000);")
lines.append("  end")
lines.append("")

# Same state at power-up, also in the registers without reset
lines.append("  // Power-up")
lines.append("  always @* begin")
lines.append("    if ($initstate) begin")
for register in rtl_probes:
    lines.append(f"      assume ({q('a', register)} == {q('b', register)});")
for p in range(3):
    lines.append(f"      assume (rdata_a{p} == rdata_b{p});")
lines.append("    end")
lines.append("  end")
lines.append("")

# Relational invariants
t = "u_delay_tracker"
addr = f"{q('a', f'{t}.rd_addr[{m}]')}"


def need(shift):
    return f"({shift}[2] && {shift}[1:0] != 2'd0)"


def path_reg(copy_label, name):
    return q(copy_label, f"{buffer}.{name}")


invariants = []
for register in rtl_probes:
    if register not in free:
        invariants.append((f"{q('a', register)} == {q('b', register)}", register))
for p in range(3):
    if p != m:
        invariants.append((f"rdata_a{p} == rdata_b{p}", f"macro read data of path {p}"))
for p in range(3):
    invariants.append((f"a_mem{p}_wen == b_mem{p}_wen && (!a_mem{p}_wen || (a_mem{p}_men == b_mem{p}_men && "
                       f"a_mem{p}_addr == b_mem{p}_addr && a_mem{p}_bm == b_mem{p}_bm && a_mem{p}_din == b_mem{p}_din))",
                       f"writes of path {p}"))

# Carry of the mutated path as a beat will see it: K1 one cycle on, K2 two
lines.append("  // Carry of the mutated path")
for copy_label in "ab":
    sampled = f"({path_reg(copy_label, 'read_sampled')} | {path_reg(copy_label, 'fill_sampled')})"
    captured = f"({path_reg(copy_label, 'read_captured')} | {path_reg(copy_label, 'fill_captured')})"
    lines.append(f"  wire [23:0] next_carry_{copy_label} = {captured} ? {path_reg(copy_label, 'capture')}[63:40] : "
                 f"{path_reg(copy_label, 'carry')};")
    lines.append(f"  wire [23:0] later_carry_{copy_label} = {sampled} ? rdata_{copy_label}{m}[63:40] : "
                 f"next_carry_{copy_label};")
lines.append("")

pending = f"{t}.fill_pending[{m}:{m}]"
read_sampled = path_reg("a", "read_sampled")
read_captured = path_reg("a", "read_captured")
invariants += [
    (f"!{read_sampled} || rdata_a{m} == rdata_b{m}", "a beat's read data"),
    (f"!{read_captured} || {path_reg('a', 'capture')} == {path_reg('b', 'capture')}", "a beat's capture"),
    (f"!({read_captured} && {need(path_reg('a', 'shift_captured'))}) || "
     f"{path_reg('a', 'carry')} == {path_reg('b', 'carry')}", "the carry of a captured beat"),
    (f"!({read_sampled} && {need(path_reg('a', 'shift_sampled'))}) || next_carry_a == next_carry_b",
     "the carry of a sampled beat"),
    (f"!({q('a', f'{t}.aligned')}[{m}] && {need(addr)} && !{q('a', pending)} && !{q('b', pending)}) || "
     f"later_carry_a == later_carry_b",
     "the carry of the next beat of an aligned path"),
]
early = f"{t}.gen_path[{m}].early_filled"
invariants.append((f"!({q('a', early)} && {q('b', early)}) || later_carry_a == later_carry_b",
                   "the carry after an early fill"))
if plan["tracker"] == "pending":
    invariants.append((f"{q('a', tracker_flag)} == {q('b', tracker_flag)} || ({q('a', f'{t}.frame_next')} && "
                       f"!{q('a', f'{t}.frame_ready')} && !{need(addr)})",
                       "the pending fill in the cycle after a start"))
else:
    lines.append("  reg aligned_1;")
    lines.append(f"  always @(posedge clk) aligned_1 <= {q('a', f'{t}.aligned')}[{m}];")
    invariants.append((f"{q('a', tracker_flag)} == {q('b', tracker_flag)} || (aligned_1 && "
                       f"{q('a', f'{t}.frame_first')})", "the early fill flag after the last beat"))

lines.append("  // Invariants and outputs")
lines.append("  always @* begin")
lines.append("`ifdef OUTPUTS")
for condition, _ in invariants:
    lines.append(f"    assume ({condition});")
for name, _ in outputs:
    lines.append(f"    assert (a_{name} == b_{name});")
lines.append("`else")
for condition, _ in invariants:
    lines.append(f"    assert ({condition});")
lines.append("`endif")
lines.append("  end")
lines.append("")
lines.append("endmodule")
(work / "miter.sv").write_text("\n".join(lines) + "\n")
(work / "invariants.txt").write_text("".join(f"{what}: {condition}\n" for condition, what in invariants))
print(f"survivor-proof: {args.mutant}: {len(invariants)} invariants, {len(outputs)} output ports compared, "
      f"mutated path {m}, assumptions: scan_en low, reset in the first cycle, same power-up state"
      f"{''.join(', ' + name for name in plan['inputs'])}")


# Both proofs
def prove(task, define):
    sby = work / f"{task}.sby"
    sby.write_text(f"[options]\nmode prove\ndepth {args.depth}\n\n[engines]\nsmtbmc yices\n\n[script]\n"
                   f"read_json scope_rtl.json\nread_json scope_mutant.json\n"
                   f"read_verilog -formal -sv {define} miter.sv\nprep -top miter\n\n"
                   f"[files]\n{work / 'scope_rtl.json'}\n{work / 'scope_mutant.json'}\n{work / 'miter.sv'}\n")
    started = time.monotonic()
    code = run(["sby", "-f", str(sby)], work / f"{task}.log")
    status = (work / task / "status").read_text().split() if (work / task / "status").exists() else ["MISSING"]
    seconds = time.monotonic() - started
    print(f"survivor-proof: {args.mutant}: {task}: {' '.join(status)} after {seconds:.0f} s (sby exit {code})")
    return code == 0 and status[0] == "PASS"


if not prove("invariants", ""):
    fail(f"the relational invariants do not prove, see {work / 'invariants.log'}")
if not prove("outputs", "-DOUTPUTS"):
    fail(f"the outputs do not prove under the invariants, see {work / 'outputs.log'}")
print(f"survivor-proof: {args.mutant}: PASS")
