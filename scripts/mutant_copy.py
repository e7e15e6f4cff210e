#!/usr/bin/env python3
# Copy of the RTL with one surviving mutant of sign-off's draw, and the testbench file list for it
import os
import sys

# Each mutant is a parameter of its module, set on the one instance that sign-off mutated, so the
# other paths keep the intact logic. Every edit must match exactly once.
MUTANTS = {
    "corr_tie": [
        ("rtl/marker_corr.sv",
         "  parameter int MATCH = 32\n) (",
         "  parameter int MATCH = 32,\n  parameter bit MUTANT = 1'b0\n) ("),
        ("rtl/marker_corr.sv",
         "        best_phase = 2'd2;\n      end\n",
         "        best_phase = 2'd2;\n      end\n      best_phase[0] = best_phase[0] ^ MUTANT;\n"),
        ("rtl/divcomb.sv",
         "    .MATCH (MARKER_MATCH)\n  ) u_marker_corr_sat1 (",
         "    .MATCH (MARKER_MATCH),\n    .MUTANT (1'b1)\n  ) u_marker_corr_sat1 ("),
    ],
    "lock_loss": [
        ("rtl/marker_lock.sv",
         "module marker_lock (",
         "module marker_lock #(\n  parameter bit MUTANT = 1'b0\n) ("),
        ("rtl/marker_lock.sv",
         "assign loss_reached = ({1'b0, miss_count} + 5'd1 >= {1'b0, loss_misses});",
         "assign loss_reached = ((({1'b0, miss_count} + 5'd1) | {4'd0, MUTANT}) >= {1'b0, loss_misses});"),
        ("rtl/divcomb.sv",
         "  marker_lock u_marker_lock_ofdm (",
         "  marker_lock #(.MUTANT(1'b1)) u_marker_lock_ofdm ("),
    ],
    # Survivors of sign-off's draw on the repaired RTL. For the HUNT hits sign-off inverts or sticks
    # the match of a case item in the multiplexer of hit alone, so a HUNT peak takes the arm of VERIFY
    # or LOCK and is a hit only at a count at or above FRAME_LEN.
    "hunt_hit_sat0": [
        ("rtl/marker_lock.sv",
         "module marker_lock (",
         "module marker_lock #(\n  parameter bit MUTANT = 1'b0\n) ("),
        ("rtl/marker_lock.sv",
         "          if (ev_peak) begin\n            hit        = 1'b1;\n            boundary   = 1'b1;\n            state_next = (acq_hits",
         "          if (ev_peak) begin\n            hit        = ~MUTANT | expected;\n            boundary   = 1'b1;\n            state_next = (acq_hits"),
        ("rtl/divcomb.sv",
         "  marker_lock u_marker_lock_sat0 (",
         "  marker_lock #(.MUTANT(1'b1)) u_marker_lock_sat0 ("),
    ],
    "hunt_hit_sat1": [
        ("rtl/marker_lock.sv",
         "module marker_lock (",
         "module marker_lock #(\n  parameter bit MUTANT = 1'b0\n) ("),
        ("rtl/marker_lock.sv",
         "          if (ev_peak) begin\n            hit        = 1'b1;\n            boundary   = 1'b1;\n            state_next = (acq_hits",
         "          if (ev_peak) begin\n            hit        = ~MUTANT | expected;\n            boundary   = 1'b1;\n            state_next = (acq_hits"),
        ("rtl/divcomb.sv",
         "  marker_lock u_marker_lock_sat1 (",
         "  marker_lock #(.MUTANT(1'b1)) u_marker_lock_sat1 ("),
    ],
    # The tracker has one instance, so a per-path edit is made by a condition on the loop index
    "pair_step_bit3": [
        ("rtl/delay_tracker.sv",
         "(pair_anchor_step + pair_offset[p])",
         "((pair_anchor_step | ((p == 2) ? 17'h00008 : 17'h00000)) + pair_offset[p])"),
    ],
    "anchor_step_bit9": [
        ("rtl/delay_tracker.sv",
         "({17{pair_anchor[2]}} & rd_step[2])",
         "({17{pair_anchor[2]}} & rd_step[2] & ~17'h00200)"),
    ],
    # Revision B2's copy: the mute bit reaches the enable flop through one more register
    "mute_late": [
        ("rtl/combiner.sv",
         "  logic [2:0]      en_q;\n",
         "  logic [2:0]      en_q;\n  logic [2:0]      mute_late;\n\n"
         "  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n      mute_late <= 3'b000;\n"
         "    end else begin\n      mute_late <= cfg_mute;\n    end\n  end\n"),
        ("rtl/combiner.sv",
         "cfg_enable[p] & locked[p] & ~cfg_mute[p]",
         "cfg_enable[p] & locked[p] & ~mute_late[p]"),
    ],
    # The derivative's copy: the carry is filled in the pair-load cycle from the loaded address, not in the
    # rejoin cycle, so a path's carry holds a word some beats older than its join word
    "carry_stale": [
        ("rtl/delay_tracker.sv",
         "    logic fill_free;\n",
         "    logic fill_free;\n    logic [16:0] loaded;\n    logic loaded_need;\n    logic loaded_written;\n\n"
         "    assign loaded         = issue ? load_step : load_addr;\n"
         "    assign loaded_need    = loaded[2] & (loaded[1:0] != 2'd0);\n"
         "    assign loaded_written = $signed(wr_count[p] - loaded[16:2]) > 15'sd0;\n"),
        ("rtl/delay_tracker.sv",
         "(((running & frame_first & paired[p] & ~aligned[p] & ~(early_filled & first_written[p])) | fill_pending[p]) & addr_need)",
         "(running & load[p] & loaded_need) | (fill_pending[p] & addr_need)"),
        ("rtl/delay_tracker.sv",
         "assign rd_fill[p]    = (fill_want & fill_free) | early_fill;",
         "assign rd_fill[p]    = fill_want & fill_free;"),
        ("rtl/delay_tracker.sv",
         "(running ? first_written[p] : stamp_written) & ~wr_now[p];",
         "(running ? (load[p] ? loaded_written : first_written[p]) : stamp_written) & ~wr_now[p];"),
        ("rtl/delay_tracker.sv",
         "(running ? (early_load ? pair_addr[12:3] : rd_addr[p][12:3]) : stamp[p][12:3])",
         "(running ? (load[p] ? loaded[12:3] : rd_addr[p][12:3]) : stamp[p][12:3])"),
    ],
    # The derivative's copy: a joining candidate's fill launches in the rejoin cycle only, as in the third
    # patch before the fill in the frame's last beat, so a write of the path in the rejoin cycle delays it
    "fill_late_join": [
        ("rtl/delay_tracker.sv",
         "(running & frame_first & paired[p] & ~aligned[p] & ~(early_filled & first_written[p]))",
         "(running & frame_first & paired[p] & ~aligned[p])"),
        ("rtl/delay_tracker.sv",
         "assign rd_fill[p]    = (fill_want & fill_free) | early_fill;",
         "assign rd_fill[p]    = fill_want & fill_free;"),
    ],
    # Survivors of sign-off's draw in the derivative's fill logic. The tracker has one instance, so each
    # edit is made on its one path of gen_path by a condition on the loop index.
    "fill_every_cycle": [
        ("rtl/delay_tracker.sv",
         "(((running & frame_first & paired[p]",
         "(((((p == 0) ? 1'b1 : (running & frame_first)) & paired[p]"),
    ],
    "early_fill_aligned": [
        ("rtl/delay_tracker.sv",
         "last_beat & (paired[p] | pair_load[p]) & ~aligned[p] & early_need",
         "last_beat & (paired[p] | pair_load[p]) & ~((p == 2) ? 1'b0 : aligned[p]) & early_need"),
    ],
    "stamp_need_offset": [
        ("rtl/delay_tracker.sv",
         "stamp[p][2] & (stamp[p][1:0] != 2'd0);",
         "stamp[p][2] & ((p == 1) ? 1'b1 : (stamp[p][1:0] != 2'd0));"),
    ],
    "load_fill_offset": [
        ("rtl/delay_tracker.sv",
         "(~pair_addr[2] & (pair_addr[1:0] != 2'd0))",
         "(~pair_addr[2] & ((p == 2) ? (pair_addr[1:0] == 2'd0) : (pair_addr[1:0] != 2'd0)))"),
    ],
    "sat0_join_fill": [
        ("rtl/delay_tracker.sv",
         "(((running & frame_first & paired[p]",
         "(((((p == 0) ? 1'b0 : running) & frame_first & paired[p]"),
    ],
}

# The sources are those of the testbench's file list under SOURCE_DIR, the checkout by default
arguments = sys.argv[1:]
source = "."
if len(arguments) == 4 and arguments[0] == "--source":
    source = arguments[1]
    arguments = arguments[2:]
if len(arguments) != 2 or arguments[0] not in MUTANTS:
    sys.exit(f"usage: mutant_copy.py [--source SOURCE_DIR] {'|'.join(MUTANTS)} OUT_DIR")
name, out = arguments

with open(os.path.join(source, "tb/bench.f")) as handle:
    lines = handle.read().splitlines()
sources = {line: open(os.path.join(source, line)).read() for line in lines if line.startswith("rtl/")}

for path, old, new in MUTANTS[name]:
    count = sources[path].count(old)
    if count != 1:
        sys.exit(f"mutant_copy.py: {name}: {count} matches in {path} for {old!r}")
    sources[path] = sources[path].replace(old, new)

os.makedirs(os.path.join(out, "rtl"), exist_ok=True)
for path, text in sources.items():
    with open(os.path.join(out, path), "w") as handle:
        handle.write(text)
with open(os.path.join(out, "bench.f"), "w") as handle:
    for line in lines:
        if line in sources:
            line = os.path.join(out, line)
        elif line.startswith("tb/") and source != ".":
            line = os.path.join(source, line)
        handle.write(line + "\n")
print(f"mutant_copy.py: {name} written to {out}")
